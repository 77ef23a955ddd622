#!/usr/bin/env python3
# ==============================================================================
# activity_pins.py : net activity of a flat netlist onto its pins
# ==============================================================================
"""Usage: activity_pins.py NETLIST SAIF SCOPE OUT

The simulator writes the activity of a gate-level run as one SAIF entry per
net of the block (SCOPE, such as rqt_tb/dut). The timer matches SAIF entries
to pins only, so this script writes a SAIF with the same scope in which every
pin of every cell, and every port, carries the entry of its net. It fails on a
file it can't read, a scope that isn't there, or a cell pin whose net has no
entry."""

import re
import sys

# ------------------------------------------------------------------------------
# SAIF
# ------------------------------------------------------------------------------

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_saif(path, scope):
    """Header values and {net: (T0, T1, TX, TC)} of the nets directly in scope."""
    with open(path) as source:
        tokens = TOKEN.findall(source.read())
    header = {}
    nets = {}
    path_names = []
    wanted = scope.split("/")
    stack = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            keyword = tokens[position + 1]
            if keyword in ("TIMESCALE", "DURATION") and not path_names:
                header[keyword] = " ".join(tokens[position + 2:tokens.index(")", position)])
            if keyword == "INSTANCE":
                path_names.append(unescape(tokens[position + 2]))
                stack.append("INSTANCE")
                position += 3
                continue
            if keyword == "NET" and path_names == wanted:
                position = read_nets(tokens, position + 2, nets)
                continue
            stack.append(keyword)
            position += 2
            continue
        if token == ")":
            if stack and stack.pop() == "INSTANCE":
                path_names.pop()
        position += 1
    if "DURATION" not in header or "TIMESCALE" not in header:
        raise ValueError(f"{path}: no DURATION or TIMESCALE")
    if not nets:
        raise ValueError(f"{path}: no net entries under {scope}")
    return header, nets


def read_nets(tokens, position, nets):
    """Entries (name (T0 a) (T1 b) (TX c) (TC d) ...) up to the closing bracket."""
    while tokens[position] == "(":
        name = unescape(tokens[position + 1])
        values = {}
        position += 2
        while tokens[position] == "(":
            values[tokens[position + 1]] = tokens[position + 2]
            position += 4
        nets[name] = tuple(int(values.get(key, 0)) for key in ("T0", "T1", "TX", "TC"))
        position += 1
    return position + 1


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

MODULE = re.compile(r"^\s*module\s+(\S+)\s*\((.*?)\);(.*?)^\s*endmodule", re.MULTILINE | re.DOTALL)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", re.MULTILINE)
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
KEYWORDS = {"module", "wire", "input", "output", "inout", "assign", "reg"}


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    """Port bits and [(instance, {pin: net})] of the netlist's one module."""
    with open(path) as source:
        text = source.read()
    modules = MODULE.findall(text)
    if len(modules) != 1:
        raise ValueError(f"{path}: {len(modules)} modules, one expected")
    _, _, body = modules[0]
    ports = []
    for _, high, low, name in PORT.findall(body):
        if high:
            step = 1 if int(low) >= int(high) else -1
            ports += [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]
        else:
            ports.append(name)
    instances = []
    for cell, name, connections in STATEMENT.findall(body):
        if cell in KEYWORDS:
            continue
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            if net.startswith("{"):
                bits = [net_name(bit) for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = net_name(net)
        instances.append((net_name(name), pins))
    return ports, instances


# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------


def entry(name, values):
    t0, t1, tx, tc = values
    return f"({escape(name)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))"


def main():
    if len(sys.argv) != 5:
        print(__doc__)
        return 1
    netlist, saif, scope, out = sys.argv[1:]
    try:
        header, nets = read_saif(saif, scope)
        ports, instances = read_netlist(netlist)
    except (OSError, ValueError) as error:
        print(f"activity pins: {error}")
        return 1

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )", "(DIVIDER / )",
             f"(TIMESCALE {header['TIMESCALE']})", f"(DURATION {header['DURATION']})"]
    for name in scope.split("/"):
        lines.append(f"(INSTANCE {escape(name)}")

    missing = [port for port in ports if port not in nets]
    lines.append("(NET")
    lines += [entry(port, nets[port]) for port in ports if port in nets]
    lines.append(")")

    pin_count = 0
    missing_pins = []
    for name, pins in instances:
        if not pins:
            continue
        lines.append(f"(INSTANCE {escape(name)}")
        lines.append("(NET")
        for pin, net in pins.items():
            if net in nets:
                lines.append(entry(pin, nets[net]))
                pin_count += 1
            elif not net.startswith("1'b"):
                missing_pins.append(f"{name}/{pin} ({net})")
        lines.append(")")
        lines.append(")")
    lines += [")"] * (len(scope.split("/")) + 1)

    with open(out, "w") as target:
        target.write("\n".join(lines) + "\n")
    print(f"activity pins: {len(ports) - len(missing)} ports and {pin_count} cell pins from {len(nets)} nets, "
          f"duration {header['DURATION']} x {header['TIMESCALE']}")
    if missing or missing_pins:
        for name in (missing + missing_pins)[:10]:
            print(f"activity pins: no entry for {name}")
        print(f"activity pins: FAIL, {len(missing)} ports and {len(missing_pins)} cell pins without an entry")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
