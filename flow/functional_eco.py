#!/usr/bin/env python3
# ==============================================================================
# functional_eco.py : reset gating of the drain valids, netlist patch
# ==============================================================================
"""Usage: functional_eco.py BASE_NETLIST OUT_NETLIST
       functional_eco.py --revert ROUTED_NETLIST OUT_NETLIST

Applies the functional ECO of the drain's valids to a synthesized netlist of
the ECO base RTL. In that netlist each of res_valid, lvl_valid and rec_valid is
driven by an inverter. Each inverter becomes a NOR2 whose second input is the
synchronized core reset (the inverted output of u_core_rst_sync.q), so that the
valid is 0 while the reset is asserted. Stops with an error if the netlist does
not have that shape.

With --revert, turns the ECO's NOR2 behind each port's output buffer in a
routed netlist back into an inverter of its first input, for the proof of the
rest of the layout against the ECO base's RTL."""

import re
import sys

PORTS = ("res_valid", "lvl_valid", "rec_valid")
RESET_FLOP = r"\u_core_rst_sync.q$_DFF_P_"
INVERTER = re.compile(r"INVx\d+_ASAP7_75t_[RLS]L?$")
NOR2 = "NOR2x1_ASAP7_75t_R"

INSTANCE = re.compile(r"^(\s*)(\S+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def revert(routed, out):
    text = open(routed).read()
    instances = [(m, dict(PIN.findall(m.group(4)))) for m in INSTANCE.finditer(text)]
    drivers = {}
    for match, pins in instances:
        for pin in ("Y", "QN", "Q"):
            if pin in pins:
                drivers[pins[pin]] = (match, pins)

    edits = []
    for port in PORTS:
        buffer = drivers.get(port)
        if buffer is None or not buffer[0].group(2).startswith("BUF"):
            sys.exit(f"functional_eco: {port} is not driven by an output buffer")
        gate = drivers.get(buffer[1]["A"])
        if gate is None or gate[0].group(2) != NOR2 or set(gate[1]) != {"A", "B", "Y"}:
            sys.exit(f"functional_eco: the buffer of {port} is not driven by the ECO's {NOR2}")
        match, pins = gate
        line = f"{match.group(1)}INVx1_ASAP7_75t_R {match.group(3)} (.A({pins['A']}), .Y({pins['Y']}));"
        edits.append((match.start(), match.end(), line))
        print(f"functional_eco: {match.group(3)} {NOR2} -> INVx1_ASAP7_75t_R, A {pins['A']}, Y {pins['Y']}")

    for start, end, line in sorted(edits, reverse=True):
        text = text[:start] + line + text[end:]
    with open(out, "w") as handle:
        handle.write(f"// Written by flow/functional_eco.py --revert from {routed}\n")
        handle.write(text)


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
    if len(sys.argv) == 4 and sys.argv[1] == "--revert":
        revert(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 3:
        main(sys.argv[1], sys.argv[2])
    else:
        sys.exit(__doc__)
