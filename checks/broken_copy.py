#!/usr/bin/env python3
# ==============================================================================
# broken_copy.py : faulty copies of a layout or the RTL for the checks' own tests
# ==============================================================================
"""Write a copy of a netlist, DEF or RTL folder with one known fault, which the
project's check for that property must then fail:

  broken_copy.py ungated NETLIST OUT     every flop clocked straight from clk
  broken_copy.py pin_swap DEF OUT PIN_A PIN_B
                                         two pins' places exchanged
  broken_copy.py rtl FAULT RTL_DIR OUT_DIR
                                         the RTL with one line changed, FAULT
                                         a name of RTL_FAULTS
"""

import os
import re
import shutil
import sys

FLOP = re.compile(r"^(\s*(?:DFF|SDF)\w*\s+\S+\s*\()(.*?)(\);)", re.MULTILINE | re.DOTALL)
CLOCK_PIN = re.compile(r"\.CLK\s*\(\s*(\\\S+\s|[\w\[\]\.$\\]+)\s*\)")
PIN_PLACE = r"(    - {name} \+ NET {name} \+.*?\+ (?:FIXED|PLACED) )(\( -?\d+ -?\d+ \) \w+)( ;)"


def ungated(source, target):
    text = open(source).read()
    count = 0

    def rewire(match):
        nonlocal count
        body, replaced = CLOCK_PIN.subn(".CLK(clk)", match.group(2))
        count += replaced
        return match.group(1) + body + match.group(3)

    text = FLOP.sub(rewire, text)
    if not count:
        sys.exit("broken_copy: no flop clock pin found in " + source)
    with open(target, "w") as out:
        out.write(f"// Broken copy written by checks/broken_copy.py: {count} flops clocked from clk\n" + text)
    print(f"broken copy: {count} flops clocked straight from clk, in {target}")


def pin_swap(source, target, first, second):
    text = open(source).read()
    places = []
    for name in (first, second):
        pattern = re.compile(PIN_PLACE.format(name=re.escape(name)), re.DOTALL)
        found = pattern.search(text)
        if not found:
            sys.exit(f"broken_copy: pin {name} has no place in {source}")
        places.append((pattern, found.group(2)))
    for (pattern, _), (_, place) in zip(places, reversed(places)):
        text = pattern.sub(lambda match: match.group(1) + place + match.group(3), text, count=1)
    with open(target, "w") as out:
        out.write(text)
    print(f"broken copy: places of {first} and {second} exchanged, in {target}")


# Faults of the RTL for the bench's own checks: file, line, its replacement
RTL_FAULTS = {
    # ring reset two ring cycles late at its assertion, on time at release
    "ring_reset_late": (
        "rqt.sv",
        "assign ring_rst = ~ring_rst_n_sync;",
        "logic [1:0] ring_rst_late; always_ff @(posedge ring_clk) ring_rst_late <= {ring_rst_late[0], ~ring_rst_n_sync}; "
        "assign ring_rst = ring_rst_late[1] & ~ring_rst_n_sync;"),
    # ring reset asserted straight from the port, released through the synchronizer
    "ring_reset_early": (
        "rqt.sv",
        "assign ring_rst = ~ring_rst_n_sync;",
        "assign ring_rst = ~ring_rst_n_sync | ~ring_rst_n;"),
    # a read that finds the request FIFO full is tracked as forwarded
    "request_full_unflagged": (
        "ring_node.sv",
        "assign core_open     = !ring_clear && !request_full;",
        "assign core_open     = !ring_clear;"),
    # crossing FIFOs never full: a fifth request overwrites the first
    "fifo_never_full": (
        "async_fifo.sv",
        "assign write_full = (write_gray == {~read_gray_synced[2:1], read_gray_synced[0]});",
        "assign write_full = 1'b0;"),
    # a descriptor taken only into an empty queue
    "desc_queue_single": (
        "rqt_input.sv",
        "assign desc_ready  = ~entry_full[write_pointer] & ~core_rst;",
        "assign desc_ready  = (entry_full == 2'b00) & ~core_rst;"),
    # a CU decided while the result before it still waits
    "decision_before_result": (
        "out_drain.sv",
        "assign decision_ready = active & ~reading & ~res_offer;",
        "assign decision_ready = active & ~reading;"),
}


def rtl(fault, source, target):
    if fault not in RTL_FAULTS:
        sys.exit(f"broken_copy: unknown RTL fault {fault}; known: {' '.join(RTL_FAULTS)}")
    name, line, replacement = RTL_FAULTS[fault]
    if os.path.exists(target):
        shutil.rmtree(target)
    shutil.copytree(source, target)
    path = os.path.join(target, name)
    text = open(path).read()
    if text.count(line) != 1:
        sys.exit(f"broken_copy: {fault}: the line to change occurs {text.count(line)} times in {name}")
    with open(path, "w") as out:
        out.write(f"// Broken copy written by checks/broken_copy.py: fault {fault}\n" + text.replace(line, replacement))
    print(f"broken copy: fault {fault} in {name}, in {target}")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "ungated":
        ungated(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 6 and sys.argv[1] == "pin_swap":
        pin_swap(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5])
    elif len(sys.argv) == 5 and sys.argv[1] == "rtl":
        rtl(sys.argv[2], sys.argv[3], sys.argv[4])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
