#!/usr/bin/env python3
# ==============================================================================
# functional_eco.py : reset gating of the drain valids, netlist patch
# ==============================================================================
"""Usage: functional_eco.py BASE_NETLIST OUT_NETLIST

Applies the functional ECO of the drain's valids to a synthesized netlist of
the ECO base RTL. In that netlist each of res_valid, lvl_valid and rec_valid is
driven by an inverter. Each inverter becomes a NOR2 whose second input is the
synchronized core reset (the inverted output of u_core_rst_sync.q), so that the
valid is 0 while the reset is asserted. Stops with an error if the netlist does
not have that shape."""

import re
import sys

PORTS = ("res_valid", "lvl_valid", "rec_valid")
RESET_FLOP = r"\u_core_rst_sync.q$_DFF_P_"
INVERTER = re.compile(r"INVx\d+_ASAP7_75t_[RLS]L?$")
NOR2 = "NOR2x1_ASAP7_75t_R"

INSTANCE = re.compile(r"^(\s*)(\S+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def main(base, out):
    text = open(base).read()
    instances = [(m, dict(PIN.findall(m.group(4)))) for m in INSTANCE.finditer(text)]
    by_name = {m.group(3): (m, pins) for m, pins in instances}

    if RESET_FLOP not in by_name:
        sys.exit(f"functional_eco: no instance {RESET_FLOP}")
    reset_net = by_name[RESET_FLOP][1].get("QN")
    if not reset_net:
        sys.exit(f"functional_eco: {RESET_FLOP} has no QN connection")

    edits = []
    for port in PORTS:
        drivers = [(m, pins) for m, pins in instances if pins.get("Y") == port]
        if len(drivers) != 1:
            sys.exit(f"functional_eco: {port} has {len(drivers)} drivers, 1 expected")
        match, pins = drivers[0]
        if not INVERTER.match(match.group(2)) or set(pins) != {"A", "Y"}:
            sys.exit(f"functional_eco: {port} is driven by {match.group(2)} {match.group(3)}, not by an inverter")
        line = (f"{match.group(1)}{NOR2} {match.group(3)} ("
                f".A({pins['A']}), .B({reset_net}), .Y({port}));")
        edits.append((match.start(), match.end(), line))
        print(f"functional_eco: {match.group(3)} {match.group(2)} -> {NOR2}, A {pins['A']}, B {reset_net}, Y {port}")

    for start, end, line in sorted(edits, reverse=True):
        text = text[:start] + line + text[end:]
    with open(out, "w") as handle:
        handle.write(f"// Written by flow/functional_eco.py from {base}\n")
        handle.write(text)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
