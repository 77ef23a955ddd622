#!/usr/bin/env python3
# ==============================================================================
# hold_correlation.py : hold slack of one stage against a later one
# ==============================================================================
"""hold_correlation.py ESTIMATE REFERENCE [--below PS]: for every endpoint in
both lists (written by flow/hold_slacks.tcl) whose estimated hold slack is
under PS (default 40), the change from the estimate to the reference, with its
percentiles by kind of endpoint pin. Exits 1 on an unreadable line, an empty
list or no common endpoint."""

import argparse
import sys

PERCENTILES = (0.1, 1.0, 5.0, 50.0)


def read_slacks(path):
    slacks = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            try:
                if len(fields) != 2:
                    raise ValueError
                slacks[fields[0]] = float(fields[1])
            except ValueError:
                sys.exit(f"hold correlation: {path}:{number}: cannot read '{line.rstrip()}'")
    if not slacks:
        sys.exit(f"hold correlation: {path} holds no endpoint")
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    position = share / 100.0 * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimate")
    parser.add_argument("reference")
    parser.add_argument("--below", type=float, default=40.0)
    arguments = parser.parse_args()
    estimate = read_slacks(arguments.estimate)
    reference = read_slacks(arguments.reference)

    groups = {"all": [], "SI": [], "D": [], "other": []}
    for endpoint, slack in estimate.items():
        if endpoint not in reference or slack >= arguments.below:
            continue
        change = reference[endpoint] - slack
        pin = endpoint.rsplit("/", 1)[-1]
        groups["all"].append(change)
        groups[pin if pin in ("SI", "D") else "other"].append(change)
    if not groups["all"]:
        sys.exit("hold correlation: no endpoint in both lists under the limit")

    print(f"Hold slack change from {arguments.estimate} to {arguments.reference}, ps,")
    print(f"endpoints under {arguments.below:.0f} ps in the estimate")
    print(f"{'pins':<6} {'count':>7} " + " ".join(f"{'p' + format(share, 'g'):>7}" for share in PERCENTILES) + f" {'least':>7}")
    for name, changes in groups.items():
        if not changes:
            continue
        row = " ".join(f"{percentile(changes, share):7.1f}" for share in PERCENTILES)
        print(f"{name:<6} {len(changes):7d} {row} {min(changes):7.1f}")


if __name__ == "__main__":
    main()
