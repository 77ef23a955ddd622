#!/usr/bin/env python3
# ==============================================================================
# vt_share.py : share of each threshold flavour in a netlist or DEF
# ==============================================================================
"""Usage: vt_share.py [--most PERCENT] NETLIST_OR_DEF

Counts the kit's standard cells of a flat Verilog netlist or a DEF by their
threshold flavour, from the name's ending (_ASAP7_75t_R, _L or _SL). Fill,
decap and tap cells carry no logic and are counted apart, as are the macros.
Fails when SLVT cells pass PERCENT (35) of the logic cells, and when the file
is missing or holds no standard cell."""

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL = re.compile(r"^(\w+)_ASAP7_75t_(\w+)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Instance statements of a Verilog netlist, and components of a DEF
VERILOG_INSTANCE = re.compile(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", re.MULTILINE)
DEF_COMPONENTS = re.compile(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", re.MULTILINE | re.DOTALL)
DEF_COMPONENT = re.compile(r"^\s*-\s+\S+\s+(\S+)", re.MULTILINE)
KEYWORDS = {"module", "wire", "input", "output", "inout", "assign", "reg"}


def masters(path):
    with open(path) as source:
        text = source.read()
    if path.endswith(".def"):
        section = DEF_COMPONENTS.search(text)
        if not section:
            raise ValueError(f"{path}: no COMPONENTS section")
        return DEF_COMPONENT.findall(section.group(1))
    return [cell for cell in VERILOG_INSTANCE.findall(text) if cell not in KEYWORDS]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("design", help="flat Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--most", type=float, default=35.0, help="largest SLVT share of the logic cells, in percent")
    arguments = parser.parse_args()

    try:
        names = masters(arguments.design)
    except (OSError, ValueError) as error:
        print(f"vt share: {error}")
        print("vt share: FAIL")
        return 1

    logic = Counter()
    physical = Counter()
    others = Counter()
    for name in names:
        match = CELL.match(name)
        if not match:
            others[name] += 1
        elif match.group(2) not in FLAVOURS:
            print(f"vt share: {name} has no known threshold flavour")
            print("vt share: FAIL")
            return 1
        elif PHYSICAL.match(match.group(1)):
            physical[match.group(2)] += 1
        else:
            logic[match.group(2)] += 1

    total = sum(logic.values())
    if total == 0:
        print(f"vt share: no standard cell read from {arguments.design}")
        print("vt share: FAIL")
        return 1

    print(f"vt share: {arguments.design}")
    print(f"  {'flavour':8} {'logic cells':>12} {'share':>8} {'fill, decap, tap':>17}")
    for flavour, label in FLAVOURS.items():
        print(f"  {label:8} {logic[flavour]:12d} {100.0 * logic[flavour] / total:7.2f}% {physical[flavour]:17d}")
    print(f"  {'all':8} {total:12d} {100.0:7.2f}% {sum(physical.values()):17d}")
    print(f"  other instances (macros): {sum(others.values())} of {len(others)} kinds")

    share = 100.0 * logic["SL"] / total
    verdict = "PASS" if share <= arguments.most else "FAIL"
    print(f"vt share: SLVT {logic['SL']} of {total} logic cells, {share:.2f}% (most {arguments.most:g}%): {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
