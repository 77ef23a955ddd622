#!/usr/bin/env python3
# ==============================================================================
# hold_buffers.py : hold buffers by class, area and power
# ==============================================================================
"""Table of the hold buffer chains that flow/hold_buffers.tcl writes.

  hold_buffers.py CHAINS [--design FILE] [--power FILE] [--out FILE]

CHAINS is the chain table of one stage; --design defaults to the file beside
it whose name ends in _design.tsv. --power names the power summary at the
three loads, whose per-instance file lies beside it (_instances.tsv). Exits 1
on a missing file or column, a line that does not parse, an unknown class, a
chain without a padded pin, a count that disagrees between the files, or an
empty table."""

import argparse
import math
import os
import re
import sys

CLASSES = ["scan", "data", "memory", "port", "other"]
CLASS_NAMES = {
    "scan":   "scan input (SI)",
    "data":   "functional D",
    "memory": "memory input",
    "port":   "output port",
    "other":  "other logic",
}
SHARES = ["leaf", "gate", "none"]
SHARE_NAMES = {
    "leaf": "same leaf clock net",
    "gate": "same clock gate, other leaf",
    "none": "different clock gates",
}
LOADS = ["workload", "partial", "idle"]

CHAIN_COLUMNS = [
    "chain", "buffers", "masters", "count", "area_um2", "class", "padded_pins", "padded_classes",
    "hold_slack_ps", "launch_pin", "launch_master", "launch_flop", "capture_flop", "launch_leaf",
    "capture_leaf", "launch_gate", "capture_gate", "shared", "launch_arrival_ps",
    "capture_arrival_ps", "arrival_difference_ps",
]
CLOCK_COLUMNS = CHAIN_COLUMNS[11:]
DESIGN_COLUMNS = ["item", "name", "value", "area_um2"]
DESIGN_ITEMS = ["stage", "database", "parasitics", "corner", "placed_cells", "hold_buffers"]
POWER_COLUMNS = [
    "load", "activity", "annotated_pins", "standard_cell_w", "sequential_w", "combinational_w",
    "clock_w", "hold_buffers", "hold_internal_w", "hold_switching_w", "hold_leakage_w", "hold_total_w",
]
INSTANCE_COLUMNS = ["load", "instance", "internal_w", "switching_w", "leakage_w", "total_w"]

HISTOGRAM_BIN_PS = 5.0


class Fault(Exception):
    pass


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

def read_rows(path, columns):
    if not os.path.isfile(path):
        raise Fault(f"{path}: missing")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines:
        raise Fault(f"{path}: empty")
    header = lines[0].split("\t")
    missing = [column for column in columns if column not in header]
    if missing:
        raise Fault(f"{path}: missing columns {', '.join(missing)}")
    if header != columns:
        raise Fault(f"{path}: columns {header} where {columns} are expected")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise Fault(f"{path} line {number}: {len(fields)} fields where {len(columns)} are expected")
        if any(field == "" for field in fields):
            raise Fault(f"{path} line {number}: an empty field")
        rows.append((number, dict(zip(columns, fields))))
    if not rows:
        raise Fault(f"{path}: no rows")
    return rows


def number(text, where, kind=float):
    try:
        value = kind(text)
    except ValueError:
        raise Fault(f"{where}: '{text}' is not a number")
    if kind is float and not math.isfinite(value):
        raise Fault(f"{where}: '{text}' is not finite")
    return value


def read_chains(path):
    chains = []
    seen = set()
    for line, row in read_rows(path, CHAIN_COLUMNS):
        where = f"{path} line {line}"
        buffers = row["buffers"].split(",")
        masters = row["masters"].split(",")
        count = number(row["count"], where, int)
        if count < 1 or len(buffers) != count or len(masters) != count:
            raise Fault(f"{where}: {count} buffers, {len(buffers)} names and {len(masters)} masters")
        for name in buffers:
            if not re.fullmatch(r"hold\d+", name):
                raise Fault(f"{where}: '{name}' is not a hold buffer")
            if name in seen:
                raise Fault(f"{where}: '{name}' is in two chains")
            seen.add(name)
        area = number(row["area_um2"], where)
        if area <= 0:
            raise Fault(f"{where}: area {area}")

        chain_class = row["class"]
        if chain_class not in CLASSES:
            raise Fault(f"{where}: unknown class '{chain_class}'")
        if row["padded_pins"] == "-":
            raise Fault(f"{where}: no padded pin")
        pins = row["padded_pins"].split(",")
        classes = row["padded_classes"].split(",")
        if len(pins) != len(classes):
            raise Fault(f"{where}: {len(pins)} padded pins with {len(classes)} classes")
        for pin_class in classes:
            if pin_class not in CLASSES:
                raise Fault(f"{where}: unknown class '{pin_class}' of a padded pin")
        if chain_class != next(name for name in CLASSES if name in classes):
            raise Fault(f"{where}: class '{chain_class}' for padded pins of {row['padded_classes']}")
        if row["hold_slack_ps"] != "INF":
            number(row["hold_slack_ps"], where)
        if row["launch_pin"] == "-":
            raise Fault(f"{where}: no launching pin")

        clock = [row[column] for column in CLOCK_COLUMNS]
        if all(field == "-" for field in clock):
            row["clocked"] = False
        else:
            if chain_class not in ("scan", "data") or "-" in clock[:4] or "-" in clock[7:]:
                raise Fault(f"{where}: partial clock columns for a {chain_class} chain")
            if row["shared"] not in SHARES:
                raise Fault(f"{where}: unknown sharing '{row['shared']}'")
            same_leaf = row["launch_leaf"] == row["capture_leaf"]
            same_gate = row["launch_gate"] == row["capture_gate"] and row["launch_gate"] != "-"
            expected = "leaf" if same_leaf else "gate" if same_gate else "none"
            if row["shared"] != expected:
                raise Fault(f"{where}: sharing '{row['shared']}' where the names give '{expected}'")
            launch = number(row["launch_arrival_ps"], where)
            capture = number(row["capture_arrival_ps"], where)
            difference = number(row["arrival_difference_ps"], where)
            if abs(capture - launch - difference) > 0.15:
                raise Fault(f"{where}: arrival difference {difference} ps against {capture} - {launch} ps")
            row["clocked"] = True
            row["difference"] = difference

        row["count"] = count
        row["area"] = area
        row["buffer_list"] = buffers
        row["master_list"] = masters
        chains.append(row)
    return chains


def read_design(path):
    design = {}
    masters = {}
    for line, row in read_rows(path, DESIGN_COLUMNS):
        where = f"{path} line {line}"
        if row["item"] == "design":
            design[row["name"]] = row
        elif row["item"] == "master":
            masters[row["name"]] = (number(row["value"], where, int), number(row["area_um2"], where))
        else:
            raise Fault(f"{where}: unknown item '{row['item']}'")
    missing = [item for item in DESIGN_ITEMS if item not in design]
    if missing:
        raise Fault(f"{path}: missing {', '.join(missing)}")
    cells = number(design["placed_cells"]["value"], path, int)
    cell_area = number(design["placed_cells"]["area_um2"], path)
    buffers = number(design["hold_buffers"]["value"], path, int)
    if cells < 1 or cell_area <= 0:
        raise Fault(f"{path}: {cells} placed cells of {cell_area} um2")
    if sum(count for count, _ in masters.values()) != buffers:
        raise Fault(f"{path}: buffers by master do not add up to {buffers}")
    return {
        "stage": design["stage"]["value"],
        "database": design["database"]["value"],
        "parasitics": design["parasitics"]["value"],
        "corner": design["corner"]["value"],
        "cells": cells,
        "cell_area": cell_area,
        "buffers": buffers,
        "masters": masters,
    }


def read_power(path, buffers):
    loads = {}
    for line, row in read_rows(path, POWER_COLUMNS):
        where = f"{path} line {line}"
        load = row["load"]
        if load not in LOADS or load in loads:
            raise Fault(f"{where}: load '{load}'")
        values = {column: number(row[column], where) for column in POWER_COLUMNS[3:] if column != "hold_buffers"}
        count = number(row["hold_buffers"], where, int)
        if count != buffers:
            raise Fault(f"{where}: power of {count} buffers where the design has {buffers}")
        parts = values["sequential_w"] + values["combinational_w"] + values["clock_w"]
        if abs(parts - values["standard_cell_w"]) > 1e-6 * max(values["standard_cell_w"], 1e-9):
            raise Fault(f"{where}: the groups do not add up to the standard-cell power")
        if values["standard_cell_w"] <= 0:
            raise Fault(f"{where}: no standard-cell power")
        loads[load] = values
    missing = [load for load in LOADS if load not in loads]
    if missing:
        raise Fault(f"{path}: no row for {', '.join(missing)}")

    instances = os.path.splitext(path)[0] + "_instances.tsv"
    per_instance = {load: {} for load in LOADS}
    for line, row in read_rows(instances, INSTANCE_COLUMNS):
        where = f"{instances} line {line}"
        if row["load"] not in LOADS:
            raise Fault(f"{where}: load '{row['load']}'")
        per_instance[row["load"]][row["instance"]] = number(row["total_w"], where)
    for load in LOADS:
        total = sum(per_instance[load].values())
        if len(per_instance[load]) != buffers:
            raise Fault(f"{instances}: {len(per_instance[load])} buffers at the {load} load where the design has {buffers}")
        if abs(total - loads[load]["hold_total_w"]) > 1e-4 * max(loads[load]["hold_total_w"], 1e-12) + 1e-12:
            raise Fault(f"{instances}: the {load} buffers add up to {total} W, not {loads[load]['hold_total_w']} W")
    return loads, per_instance


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def table(chains, design, power):
    lines = []
    add = lines.append
    add(f"stage:      {design['stage']}")
    add(f"database:   {design['database']}")
    add(f"parasitics: {design['parasitics']}")
    add(f"corner:     {design['corner']}")
    add(f"design:     {design['cells']} placed cells, {design['cell_area']:.1f} um2 of standard cells, "
        f"{design['buffers']} hold buffers in {len(chains)} chains")
    add("")

    add("Hold buffers by the pin that their chain pads")
    add("")
    add(f"{'class':<18} {'chains':>7} {'buffers':>8} {'area um2':>9} {'of cells':>9} {'of area':>8}")
    by_class = {name: [row for row in chains if row["class"] == name] for name in CLASSES}
    for name in CLASSES + ["total"]:
        rows = chains if name == "total" else by_class[name]
        count = sum(row["count"] for row in rows)
        area = sum(row["area"] for row in rows)
        label = "total" if name == "total" else CLASS_NAMES[name]
        add(f"{label:<18} {len(rows):>7} {count:>8} {area:>9.1f} {percent(count, design['cells']):>8.2f}% "
            f"{percent(area, design['cell_area']):>7.2f}%")
    add("")

    add("Hold buffers by master")
    add("")
    add(f"{'master':<20} {'buffers':>8} {'area um2':>9}")
    for master in sorted(design["masters"]):
        count, area = design["masters"][master]
        add(f"{master:<20} {count:>8} {area:>9.1f}")
    add("")

    scan = by_class["scan"]
    add("Scan input chains by the clocks of their launching and capturing flops")
    add("")
    add(f"{'clocks':<30} {'chains':>7} {'buffers':>8}")
    for share in SHARES:
        rows = [row for row in scan if row["clocked"] and row["shared"] == share]
        add(f"{SHARE_NAMES[share]:<30} {len(rows):>7} {sum(row['count'] for row in rows):>8}")
    rows = [row for row in scan if not row["clocked"]]
    add(f"{'no launching flop':<30} {len(rows):>7} {sum(row['count'] for row in rows):>8}")
    add("")

    differences = [row["difference"] for row in scan if row["clocked"]]
    add(f"Scan input chains by clock arrival at capture minus launch ({design['corner']} corner, ps)")
    add("")
    if differences:
        low = math.floor(min(differences) / HISTOGRAM_BIN_PS)
        high = math.floor(max(differences) / HISTOGRAM_BIN_PS)
        add(f"{'from':>6} {'to':>6} {'chains':>7} {'buffers':>8}")
        for index in range(low, high + 1):
            start = index * HISTOGRAM_BIN_PS
            rows = [row for row in scan if row["clocked"] and start <= row["difference"] < start + HISTOGRAM_BIN_PS]
            add(f"{start:>6.0f} {start + HISTOGRAM_BIN_PS:>6.0f} {len(rows):>7} {sum(row['count'] for row in rows):>8}")
        add(f"mean {sum(differences) / len(differences):.1f} ps, least {min(differences):.1f} ps, "
            f"most {max(differences):.1f} ps, {len(differences)} chains")
    else:
        add("no scan input chain with a launching flop")
    add("")

    if power:
        loads, per_instance = power
        add("Hold buffer power against standard-cell power (typical corner)")
        add("")
        header = f"{'load':<9} {'cells mW':>9} {'buffers mW':>11} {'share':>7}"
        for name in CLASSES:
            header += f" {name:>8}"
        add(header + "   (mW by class)")
        for load in LOADS:
            cells = loads[load]["standard_cell_w"]
            buffers = loads[load]["hold_total_w"]
            line = f"{load:<9} {cells * 1e3:>9.3f} {buffers * 1e3:>11.4f} {percent(buffers, cells):>6.2f}%"
            for name in CLASSES:
                try:
                    total = sum(per_instance[load][buffer] for row in by_class[name] for buffer in row["buffer_list"])
                except KeyError as missing:
                    raise Fault(f"no {load} power for buffer {missing}")
                line += f" {total * 1e3:>8.4f}"
            add(line)
        add("")
    else:
        add("Power: not given")
        add("")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Hold buffers by class, area and power")
    parser.add_argument("chains")
    parser.add_argument("--design")
    parser.add_argument("--power")
    parser.add_argument("--out")
    args = parser.parse_args()
    design_path = args.design or os.path.splitext(args.chains)[0] + "_design.tsv"
    try:
        design = read_design(design_path)
        chains = read_chains(args.chains)
        buffers = sum(row["count"] for row in chains)
        if buffers != design["buffers"]:
            raise Fault(f"{args.chains}: {buffers} buffers in chains where the design has {design['buffers']}")
        for master, (count, _) in design["masters"].items():
            listed = sum(row["master_list"].count(master) for row in chains)
            if listed != count:
                raise Fault(f"{args.chains}: {listed} buffers of {master} where the design has {count}")
        power = read_power(args.power, design["buffers"]) if args.power else None
        lines = table(chains, design, power)
    except Fault as fault:
        print(f"hold buffers: FAIL: {fault}")
        return 1
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    print(f"hold buffers: PASS: {design['buffers']} buffers in {len(chains)} chains classified")
    return 0


if __name__ == "__main__":
    sys.exit(main())
