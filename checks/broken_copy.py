#!/usr/bin/env python3
# ==============================================================================
# broken_copy.py : faulty copies of a layout for the checks' own tests
# ==============================================================================
"""Write a copy of a netlist or DEF with one known fault, which the project's
check for that property must then fail:

  broken_copy.py ungated NETLIST OUT     every flop clocked straight from clk
  broken_copy.py pin_swap DEF OUT PIN_A PIN_B
                                         two pins' places exchanged
"""

import re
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


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "ungated":
        ungated(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 6 and sys.argv[1] == "pin_swap":
        pin_swap(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
