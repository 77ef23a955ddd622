#!/usr/bin/env python3
# ==============================================================================
# floorplan_check.py : placed layout against floorplan and scan targets
# ==============================================================================
"""Usage: floorplan_check.py FLOORPLAN_DEF PLACED_DEF

Reads the floorplan and placed DEF of the layout flow, the flow's settings
(flow/settings.tcl), the specification's limits (signoff/rqt.limits.toml) and
the kit's LEF views named by PLATFORM_DIR. Prints one line per check and exits
1 if any check fails."""

import math
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict

# ------------------------------------------------------------------------------
# Targets of the specification
# ------------------------------------------------------------------------------

# Outline (Feodosia-RQT specification, section 2; architecture plan, section 8)
ASPECT = 1.6
ASPECT_TOLERANCE = 0.03
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01

# Density after scan and repair above which the rest of the core is crowded
# (design review, finding R8)
PLACED_UTILIZATION_MAX = 0.66
REGION_DENSITY_MAX = 0.80
REGION_SIZE = 20.0

# Depth of the macro-free band along the south edge, in um
SOUTH_BAND = 20.0

# Pins (interface specification, section 1.2)
SOUTH_INTERFACES = ["desc", "orig", "res", "lvl", "rec"]
WEST_GROUPS = ["scan_en", "scan_in[]", "scan_out[]", "ring_rst_n", "ring_in_valid",
               "ring_in_data[]", "ring_out_valid", "ring_out_data[]", "ring_clk",
               "rst_n", "clk"]

# Side that each memory's pins face, by wrapper instance (architecture plan, section 8)
MACRO_FACING = {
    "u_line_buf": "east",
    "u_orig_buf": "east",
    "u_fwd_tp": "west",
    "u_inv_tp": "east",
    "u_rec_mem": "west",
    "u_lvl_mem": "west",
}

# Scan (specification, section 6.4)
CORE_CHAINS = 15
CHAIN_BALANCE = 0.01

# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------


def statements(text, section):
    """The statements of one DEF section, each as a list of tokens."""
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.split() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    design["die"] = tuple(map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()))
    rows = [tuple(map(int, m.groups())) + (m.group(0),)
            for m in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)]
    design["rows"] = [(x, y, x + count * step, y) for x, y, count, _by, step, _stepy, _text in rows]
    design["components"] = {}
    for tokens in statements(text, "COMPONENTS"):
        name, master = tokens[1], tokens[2]
        place = None
        for i, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (int(tokens[i + 2]), int(tokens[i + 3]), tokens[i + 5], token)
        design["components"][name] = (master, place)
    design["pins"] = {}
    for tokens in statements(text, "PINS"):
        name = tokens[1]
        layer = tokens[tokens.index("LAYER") + 1] if "LAYER" in tokens else None
        place = None
        for i, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                place = (int(tokens[i + 2]), int(tokens[i + 3]))
        use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
        direction = tokens[tokens.index("DIRECTION") + 1] if "DIRECTION" in tokens else "INPUT"
        design["pins"][name] = (layer, place, use, direction)
    design["nets"] = {}
    for tokens in statements(text, "NETS"):
        terminals = []
        i = 2
        while i < len(tokens) and tokens[i] == "(":
            terminals.append((tokens[i + 1], tokens[i + 2]))
            i += 4
        design["nets"][tokens[1]] = terminals
    return design


def read_lefs(paths):
    """Size and pins of each cell: {name: (width, height, {pin: (direction, box)})}."""
    cells = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = [0.0, 0.0, {}]
                elif name and words[0] == "SIZE":
                    cells[name][0], cells[name][1] = float(words[1]), float(words[3])
                elif name and words[0] == "PIN":
                    pin = words[1]
                    cells[name][2][pin] = ["INPUT", None]
                elif pin and words[0] == "DIRECTION":
                    cells[name][2][pin][0] = words[1]
                elif pin and words[0] == "RECT" and cells[name][2][pin][1] is None:
                    cells[name][2][pin][1] = tuple(map(float, words[1:5]))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return cells


def read_settings():
    script = ("foreach name {PLATFORM_DIR FLOW_RESULTS FLOW_NETLIST FLOW_SDC} { set env($name) . }\n"
              "source flow/settings.tcl\n"
              "foreach name [info globals] {\n"
              "  if {[array exists $name] || $name in {env tcl_platform}} continue\n"
              "  puts \"$name\\t[set $name]\"\n"
              "}\n")
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    return dict(line.split("\t", 1) for line in output.splitlines() if "\t" in line)


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

failures = []


def report(ok, text):
    print("%s  %s" % ("pass" if ok else "FAIL", text))
    if not ok:
        failures.append(text)


def core_box(design):
    rows = design["rows"]
    height = 0.27 * design["units"]
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + height)


def instance_box(design, cells, name):
    master, (x, y, orient, _status) = design["components"][name]
    width, height = (v * design["units"] for v in cells[master][:2])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def area_of(design, cells, kinds):
    """Area in um2 of the placed components of the given kinds: macro, tap, cell."""
    total = 0.0
    for master, _place in design["components"].values():
        kind = "macro" if master.startswith("fake") else "tap" if master.startswith("TAPCELL") else "cell"
        if kind in kinds:
            total += cells[master][0] * cells[master][1]
    return total


def check_outline(floorplan, placed, cells):
    units = placed["units"]
    lx, ly, ux, uy = core_box(placed)
    width, height = (ux - lx) / units, (uy - ly) / units
    aspect = width / height
    report(abs(aspect - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
           "outline %.3f x %.3f um, %.3f:1 (target %.1f:1 within %d%%)"
           % (width, height, aspect, ASPECT, ASPECT_TOLERANCE * 100))
    start = area_of(floorplan, cells, {"macro", "cell"}) / (width * height)
    report(abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE,
           "starting utilization %.1f%% of the synthesized netlist (target %.0f%% within %.0f)"
           % (100 * start, 100 * UTILIZATION, 100 * UTILIZATION_TOLERANCE))
    now = area_of(placed, cells, {"macro", "cell", "tap"}) / (width * height)
    report(now <= PLACED_UTILIZATION_MAX,
           "placed utilization %.1f%% with scan, taps and repair (at most %.0f%%)"
           % (100 * now, 100 * PLACED_UTILIZATION_MAX))


def check_density(placed, cells):
    """Placed cell area over row area, in the south band and in squares of the rest."""
    units = placed["units"]
    lx, ly, ux, uy = core_box(placed)
    band_top = ly + SOUTH_BAND * units
    step = REGION_SIZE * units
    row_area = defaultdict(float)
    cell_area = defaultdict(float)

    def region(x, y):
        if y < band_top:
            return ("band", int((x - lx) // (3 * step)))
        return (int((x - lx) // step), int((y - band_top) // step))

    row_height = 0.27 * units
    for x0, y0, x1, _y in placed["rows"]:
        x = x0
        while x < x1:
            key = region(x, y0)
            chunk = min(x1, x + (step - (x - lx) % step)) - x
            row_area[key] += chunk * row_height
            x += chunk
    for name, (master, place) in placed["components"].items():
        if master.startswith("fake") or place is None:
            continue
        width, height = (v * units for v in cells[master][:2])
        cell_area[region(place[0] + width / 2, place[1] + height / 2)] += width * height
    densities = {key: cell_area[key] / row_area[key] for key in row_area if row_area[key] > 0.25 * step * step}
    band = [d for key, d in densities.items() if key[0] == "band"]
    rest = [d for key, d in densities.items() if key[0] != "band"]
    worst = max(densities, key=densities.get)
    report(max(densities.values()) <= REGION_DENSITY_MAX,
           "placed density: south band %.0f to %.0f%%, rest %.0f to %.0f%%, worst region %s at %.0f%% (at most %.0f%%)"
           % (100 * min(band), 100 * max(band), 100 * min(rest), 100 * max(rest), worst,
              100 * densities[worst], 100 * REGION_DENSITY_MAX))


def check_macros(placed, cells):
    units = placed["units"]
    lx, ly, ux, uy = core_box(placed)
    macros = [n for n, (m, _p) in placed["components"].items() if m.startswith("fake")]
    report(len(macros) == 10, "%d macros (10 planned)" % len(macros))
    for name in sorted(macros):
        master, (x, y, orient, status) = placed["components"][name]
        box = instance_box(placed, cells, name)
        report(status == "FIXED", "%s is fixed" % name)
        report(box[1] - ly >= SOUTH_BAND * units,
               "%s starts %.2f um above the south edge (band of %.0f um)" % (name, (box[1] - ly) / units, SOUTH_BAND))
        report(lx <= box[0] and box[2] <= ux and ly <= box[1] and box[3] <= uy, "%s lies in the core" % name)

        # Side of the signal pins in the cell's own frame, then as placed
        pins = [b for p, (d, b) in cells[master][2].items() if p not in ("VDD", "VSS") and b]
        width = cells[master][0]
        own = "west" if all(b[2] <= 0.5 * width for b in pins) else "east" if all(b[0] >= 0.5 * width for b in pins) else "mixed"
        flips = {"N": {}, "FN": {"west": "east", "east": "west"}, "S": {"west": "east", "east": "west"}, "FS": {}}
        facing = flips.get(orient, {}).get(own, own) if orient in flips else "turned"
        wanted = next((side for key, side in MACRO_FACING.items() if key in name), None)
        report(facing == wanted, "%s pins face %s (%s wanted)" % (name, facing, wanted))

        # Room in front of the pins: rows of logic, not the core edge or another macro
        front = (box[2], box[1], box[2] + 14 * units, box[3]) if facing == "east" else (box[0] - 14 * units, box[1], box[0], box[3])
        blocked = front[0] < lx or front[2] > ux or any(
            other != name and front[0] < ob[2] and ob[0] < front[2] and front[1] < ob[3] and ob[1] < front[3]
            for other in macros for ob in [instance_box(placed, cells, other)])
        report(not blocked, "%s has at least 14 um of rows in front of its pins" % name)
    for i, a in enumerate(macros):
        for b in macros[i + 1:]:
            ab, bb = instance_box(placed, cells, a), instance_box(placed, cells, b)
            if ab[0] < bb[2] and bb[0] < ab[2] and ab[1] < bb[3] and bb[1] < ab[3]:
                report(False, "%s overlaps %s" % (a, b))


def bits(design, prefix):
    found = []
    for name in design["pins"]:
        match = re.fullmatch(re.escape(prefix) + r"\[(\d+)\]", name)
        if match:
            found.append((int(match.group(1)), name))
    return [name for _i, name in sorted(found)]


def check_pins(placed, settings):
    sides = defaultdict(list)
    lx, ly, ux, uy = placed["die"]
    signal = {n: p for n, p in placed["pins"].items() if p[2] == "SIGNAL"}
    unplaced = [n for n, p in signal.items() if p[1] is None]
    report(not unplaced, "every signal pin placed%s" % (": missing " + " ".join(unplaced[:5]) if unplaced else ""))
    for name, (layer, place, _use, _direction) in signal.items():
        if place is None:
            continue
        x, y = place
        distances = {"west": x - lx, "south": y - ly, "east": ux - x, "north": uy - y}
        sides[min(distances, key=distances.get)].append((name, x, y, layer))

    south = []
    for interface in SOUTH_INTERFACES:
        south += [interface + "_valid", interface + "_ready"] + bits(placed, interface + "_data")
    west = []
    for group in WEST_GROUPS:
        west += bits(placed, group[:-2]) if group.endswith("[]") else [group]
    placed_south = [n for n, _x, _y, _l in sorted(sides["south"], key=lambda p: p[1])]
    placed_west = [n for n, _x, _y, _l in sorted(sides["west"], key=lambda p: p[2])]
    report(not sides["north"] and not sides["east"],
           "no pin on the north or east edge (%d, %d)" % (len(sides["north"]), len(sides["east"])))
    report(placed_south == south, "south edge: %d pins in the order of the interface specification, west to east" % len(south))
    report(placed_west == west, "west edge: %d pins in the stated order, south to north" % len(west))
    if placed_south != south:
        first = next((i for i, (a, b) in enumerate(zip(placed_south, south)) if a != b), min(len(south), len(placed_south)))
        print("      first difference at south pin %d: %s placed, %s wanted" % (
            first, placed_south[first] if first < len(placed_south) else "-", south[first] if first < len(south) else "-"))
    if placed_west != west:
        first = next((i for i, (a, b) in enumerate(zip(placed_west, west)) if a != b), min(len(west), len(placed_west)))
        print("      first difference at west pin %d: %s placed, %s wanted" % (
            first, placed_west[first] if first < len(placed_west) else "-", west[first] if first < len(west) else "-"))
    top = settings["signal_layers"].split("-")[1]
    high = [n for n, p in signal.items() if p[0] and int(p[0][1:]) > int(top[1:])]
    report(not high, "signal pins on %s or below" % top)


def check_layers(placed, settings):
    with open("signoff/rqt.limits.toml", "rb") as handle:
        limits = tomllib.load(handle)["routing"]
    signal_top = settings["signal_layers"].split("-")[1]
    clock_top = settings["clock_layers"].split("-")[1]
    report(signal_top == limits["top_layer"],
           "signal routing %s, top %s (limit %s)" % (settings["signal_layers"], signal_top, limits["top_layer"]))
    report(clock_top == limits["top_layer"], "clock routing %s within the signal layers" % settings["clock_layers"])
    report(settings["supply_pin_layer"] == limits["top_supply_layer"],
           "supply pins on %s (limit %s)" % (settings["supply_pin_layer"], limits["top_supply_layer"]))
    supply = [n for n, p in placed["pins"].items() if p[2] in ("POWER", "GROUND")]
    report(all(placed["pins"][n][0] == limits["top_supply_layer"] for n in supply) or not supply,
           "supply pins of the DEF on %s" % limits["top_supply_layer"])


def check_chains(placed, cells, settings):
    components = placed["components"]
    loads = defaultdict(list)
    driver = {}
    net_of = {}
    for net, terminals in placed["nets"].items():
        for inst, pin in terminals:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if placed["pins"][pin][3] == "OUTPUT":
                    loads[net].append((inst, pin))
                else:
                    driver[net] = (inst, pin)
                continue
            direction = cells[components[inst][0]][2].get(pin, ["INPUT"])[0]
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def is_scan(inst):
        return inst in components and components[inst][0].startswith("SDFH")

    def clock_port(inst):
        net = net_of.get((inst, "CLK"))
        for _step in range(64):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return pin
            master = components[source][0]
            if master.startswith("ICG"):
                net = net_of.get((source, "CLK"))
            elif re.match(r"(BUF|INV|HB|CKINV)", master):
                net = net_of.get((source, "A"))
            else:
                return None
        return None

    def next_in_chain(net):
        """Scan inputs or scan outputs reached from a net through buffers and inverters."""
        found = []
        stack = [(net, 0)]
        while stack:
            current, inversions = stack.pop()
            for inst, pin in loads[current]:
                if inst == "PIN" and pin.startswith(settings["scan_out_port"] + "["):
                    found.append(("PIN", pin, inversions))
                elif is_scan(inst) and pin == "SI":
                    found.append((inst, pin, inversions))
                elif inst != "PIN" and re.match(r"(BUF|HB)", components[inst][0]):
                    stack.append((net_of.get((inst, "Y")), inversions))
                elif inst != "PIN" and re.match(r"(INV|CKINV)", components[inst][0]):
                    stack.append((net_of.get((inst, "Y")), inversions + 1))
        return found

    scan_flops = {n for n in components if is_scan(n)}
    plain_flops = [n for n, (m, _p) in components.items() if re.match(r"(DFF|DHL|DLL)", m)]
    report(not plain_flops, "every flop is a scan flop (%d scan flops, %d others)" % (len(scan_flops), len(plain_flops)))

    chains = []
    seen = set()
    for k in range(CORE_CHAINS + 1):
        start = net_of.get(("PIN", "%s[%d]" % (settings["scan_in_port"], k)))
        chain = []
        net = start
        fault = None
        while net is not None:
            found = next_in_chain(net)
            if len(found) != 1:
                fault = "%d scan terminals after %s" % (len(found), chain[-1] if chain else "the scan input")
                break
            inst, pin, _inv = found[0]
            if inst == "PIN":
                if pin != "%s[%d]" % (settings["scan_out_port"], k):
                    fault = "ends on %s" % pin
                break
            if inst in seen:
                fault = "reaches %s twice" % inst
                break
            seen.add(inst)
            chain.append(inst)
            net = net_of.get((inst, "QN"))
        chains.append(chain)
        report(fault is None and chain, "chain %d: %d flops from %s[%d] to %s[%d]%s" % (
            k, len(chain), settings["scan_in_port"], k, settings["scan_out_port"], k, "" if fault is None else ", " + fault))
    report(seen == scan_flops, "every scan flop on one chain (%d of %d)" % (len(seen & scan_flops), len(scan_flops)))

    lengths = [len(c) for c in chains[:CORE_CHAINS]]
    mean = sum(lengths) / len(lengths)
    report(max(lengths) - min(lengths) <= max(1, CHAIN_BALANCE * mean),
           "chains 0 to %d balanced: %d to %d flops (within %.0f%%)" % (CORE_CHAINS - 1, min(lengths), max(lengths), 100 * CHAIN_BALANCE))
    for k, chain in enumerate(chains):
        wanted = "ring_clk" if k == int(settings["scan_ring_chain"]) else "clk"
        clocks = {clock_port(inst) for inst in chain}
        report(clocks == {wanted}, "chain %d clocked by %s only (%s)" % (k, wanted, " ".join(sorted(map(str, clocks)))))
    pattern = settings["sync_first_stage"].replace(".", r"\.").replace("*", ".*")
    ends = [c[-1] for c in chains if c and re.fullmatch(pattern, c[-1].replace("\\", ""))]
    report(not ends, "no chain ends on a synchronizer's first stage%s" % (": " + " ".join(ends) if ends else ""))


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        sys.exit("floorplan_check: PLATFORM_DIR is not set")
    settings = read_settings()
    lefs = [os.path.join(platform, "lef", name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef", "fakeregfile_64x64.lef", "fakeram7_128x64.lef")]
    cells = read_lefs(lefs)
    floorplan = read_def(sys.argv[1])
    placed = read_def(sys.argv[2])

    check_outline(floorplan, placed, cells)
    check_density(placed, cells)
    check_macros(placed, cells)
    check_pins(placed, settings)
    check_layers(placed, settings)
    check_chains(placed, cells, settings)

    print("floorplan check: %d failed" % len(failures))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
