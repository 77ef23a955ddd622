#!/usr/bin/env python3
# ==============================================================================
# hold_table.py : table of the holds of every sink in stalls runs of the bench
# ==============================================================================
"""Usage: hold_table.py --out FILE LOG...

Reads logs of the bench's stalls run, each named seed=N,period=P.log beside a
file seed=N,period=P.status that holds the simulator's exit status, and writes a reStructuredText table with one row for each hold of every sink: the
seed, the clk period, the release cycle, whether the hold began on a CU
boundary, the result behind the held CU, the point at which the interface
specification, section 2.6, first allows its decision (the latest of the held
CU's result, 61st level and 61st reconstruction transfers taken), the cycle of
its offer, the distance from the point and the margin to the bench's bound. A
run whose check failed stays in the table as a miss, with the bench's error.

The bench holds every sink once in each run whose seed is 1 modulo 3 and in no
other run. Exits 0 when every run ends with BENCH PASS and has the bench's line
for each hold it makes; 1 when a run fails, lacks such a line, or has one that
the bench should not make, or the simulator's exit status is not 0; 2 when a
log or status file is missing, misnamed or unreadable, or a log has no last
line of the bench (a time-out or a crash)."""

import argparse
import re
import sys
from pathlib import Path

NAME = re.compile(r"seed=(\d+),period=([0-9.]+)\.log$")
HOLD = re.compile(r"hold of res, lvl and rec: release at cycle (\d+), began (on|off) a CU boundary; "
                  r"result (\d+)(?: \(CU (\d+)\))?: point (\d+) \(result taken (\d+), level 61 (\d+), "
                  r"reconstruction 61 (\d+)\), offered at cycle (\d+), (-?\d+) cycles after the point, bound (\d+)$")
HOLD_ERROR = re.compile(r"ERROR hold of (res, lvl and rec|every sink)(: .*)$")
ERROR = re.compile(r"ERROR (.*)$")


class LogError(Exception):
    pass


def read_log(path):
    match = NAME.search(path.name)
    if not match:
        raise LogError(f"{path}: not named seed=N,period=P.log")
    if not path.is_file():
        raise LogError(f"{path}: missing")
    seed, period = int(match.group(1)), match.group(2)
    status_path = path.with_suffix(".status")
    if not status_path.is_file():
        raise LogError(f"{status_path}: missing")
    status_text = status_path.read_text().strip()
    if not status_text.isdigit():
        raise LogError(f"{status_path}: '{status_text}' is not an exit status")
    lines = path.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    if not verdicts:
        raise LogError(f"{path}: no BENCH PASS or BENCH FAIL line (time-out or crash)")
    holds = []
    hold_errors = []
    errors = []
    for line in lines:
        found = HOLD.search(line)
        if found:
            holds.append(found.groups())
            continue
        found = HOLD_ERROR.search(line)
        if found:
            hold_errors.append(found.group(1) + found.group(2))
        found = ERROR.search(line)
        if found:
            errors.append(found.group(1))
    if int(status_text) != 0:
        errors.append(f"simulator exit status {status_text}")
    return seed, period, verdicts[-1] == "BENCH PASS" and int(status_text) == 0, holds, hold_errors, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("logs", nargs="*")
    args = parser.parse_args()
    if not args.logs:
        print("hold table: no log given")
        return 2

    rows = []
    problems = []
    try:
        runs = sorted((read_log(Path(name)) for name in args.logs), key=lambda run: (run[0], float(run[1])))
    except LogError as error:
        print(f"hold table: {error}")
        return 2

    for seed, period, passed, holds, hold_errors, errors in runs:
        expected = 1 if seed % 3 == 1 else 0
        run = f"seed {seed} at {period} ns"
        if len(holds) != expected:
            problems.append(f"{run}: {len(holds)} lines of a hold of every sink, {expected} expected")
        if not passed:
            problems.append(f"{run}: BENCH FAIL ({len(errors)} errors; first: {errors[0] if errors else 'none'})")
        for (release, boundary, result, cu, point, taken, level, recon, offer, distance, bound) in holds:
            miss = "; ".join(hold_errors)
            verdict = "miss: " + miss if miss else ("pass" if passed else "run failed")
            rows.append([str(seed), period, release, boundary, result if cu is None else f"{result} (CU {cu})",
                         f"{point} (res {taken}, lvl {level}, rec {recon})", offer, distance,
                         str(int(bound) - int(distance)), verdict])
        if expected and not holds:
            rows.append([str(seed), period, "-", "-", "-", "-", "-", "-", "-",
                         "miss: " + ("; ".join(hold_errors) or "no line of the hold")])

    header = ["Seed", "Period ns", "Release", "Boundary", "Result behind", "Point (taken at)", "Offer",
              "After point", "Margin", "Verdict"]
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) if rows else len(header[i])
              for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    text = [rule, " ".join(header[i].ljust(widths[i]) for i in range(len(header))).rstrip(), rule]
    for row in rows:
        text.append(" ".join(row[i].ljust(widths[i]) for i in range(len(row))).rstrip())
    text.append(rule)
    Path(args.out).write_text("\n".join(text) + "\n")
    print("\n".join(text))

    for problem in problems:
        print(f"hold table: FAIL {problem}")
    status = 1 if problems else 0
    print(f"hold table: {'FAIL' if status else 'PASS'}, {len(runs)} runs, {len(rows)} holds of every sink")
    return status


if __name__ == "__main__":
    sys.exit(main())
