#!/usr/bin/env python3
# ==============================================================================
# gating_share.py : share of flops behind clock gates in a netlist
# ==============================================================================

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]\.$\\]+)\s*\)")
KEYWORDS = {"module", "wire", "input", "output", "inout", "assign", "reg"}

FLOP_PREFIXES = ("DFF", "SDF", "DHL", "DLL")
GATE_PREFIX = "ICG"
BUFFER_PREFIXES = ("BUF", "INV", "HB")


def read_instances(path):
    with open(path) as netlist:
        text = netlist.read()
    instances = []
    for cell, name, body in STATEMENT.findall(text):
        if cell in KEYWORDS:
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        instances.append((cell, name.strip(), pins))
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--least", type=float, default=92.0, help="least share in percent")
    arguments = parser.parse_args()

    instances = read_instances(arguments.netlist)
    if not instances:
        print(f"gating share: no instance read from {arguments.netlist}")
        return 1

    # Drivers of clock nets
    gate_outputs = set()
    buffer_input = {}
    for cell, _, pins in instances:
        if cell.startswith(GATE_PREFIX) and "GCLK" in pins:
            gate_outputs.add(pins["GCLK"])
        elif cell.startswith(BUFFER_PREFIXES) and "A" in pins and "Y" in pins:
            buffer_input[pins["Y"]] = pins["A"]

    # Flops, traced back through buffers and inverters
    flops = 0
    gated = 0
    ungated = []
    for cell, name, pins in instances:
        if not cell.startswith(FLOP_PREFIXES):
            continue
        clock = pins.get("CLK")
        if clock is None:
            print(f"gating share: flop {name} ({cell}) has no CLK pin")
            return 1
        flops += 1
        seen = set()
        while clock not in gate_outputs and clock in buffer_input and clock not in seen:
            seen.add(clock)
            clock = buffer_input[clock]
        if clock in gate_outputs:
            gated += 1
        else:
            ungated.append(name)

    if flops == 0:
        print(f"gating share: no flop found in {arguments.netlist}")
        return 1
    share = 100.0 * gated / flops
    print(f"gating share: {gated} of {flops} flops behind clock gates, {share:.2f}% (least {arguments.least}%)")
    for name in ungated[:20]:
        print(f"  ungated: {name}")
    if share < arguments.least:
        print("gating share: FAIL")
        return 1
    print("gating share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
