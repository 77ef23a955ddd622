#!/usr/bin/env python3
# ==============================================================================
# equiv_netlist.py : netlist copy without the scan outputs, for eqcheck
# ==============================================================================
"""Usage: equiv_netlist.py NETLIST COPY PORT

Writes COPY, the structural netlist NETLIST with the output port PORT taken off
the top module's port list and kept as a wire. eqcheck then compares the
functional outputs alone, as the reference has no scan chains."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, copy, port = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    ports = [p.strip() for p in header.group(1).split(",")]
    if port not in ports:
        sys.exit("equiv_netlist: %s is no port of the top module" % port)
    kept = ",\n    ".join(p for p in ports if p != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                          r"\1wire\2%s;" % port, text, count=1, flags=re.M)
    if count != 1:
        sys.exit("equiv_netlist: no output declaration of %s" % port)
    with open(copy, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
