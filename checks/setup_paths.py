#!/usr/bin/env python3
# ==============================================================================
# setup_paths.py : setup endpoints tabled by unit and kind
# ==============================================================================
"""Tables the endpoints that flow/setup_paths.tcl wrote for one stage.

Each endpoint gets a kind (memory, clock gate enable, input or output port,
crossing, register), its start and end unit, and a mark where both registers
lie in the leaf loop. The threshold-voltage estimate scales each RVT and LVT
cell of the path by the mean SLVT/RVT and SLVT/LVT delay ratios of common
cells in the kit's slow-corner Liberty, read at run time: a path whose slack
with every cell in SLVT reaches the target is counted as closable by
threshold voltage and sizing, the others need skew or logic moved. Fails on
a line that it can't read and on an empty table.
"""

import argparse
import gzip
import os
import re
import statistics
import sys
from collections import defaultdict

# Units whose registers carry a 4x4 TU from its first predicted beat back to
# the leaf predictor's inputs
LEAF_LOOP = ("u_leaf_delay", "u_fwd_xform.u_leaf", "u_quant_merge", "u_quant", "u_dequant",
             "u_inv_xform.u_leaf", "u_recon_merge", "u_recon", "u_nbr_store", "u_leaf_ref", "u_leaf_pred")

RATIO_CELLS = {
    ("SIMPLE", "211120"): ("NAND2x1", "NOR2x1", "XOR2x2", "AND2x2", "OR3x2", "FAx1"),
    ("AO", "211120"): ("AO21x1", "AO22x1", "AO32x1"),
    ("OA", "211120"): ("OA21x2", "OA222x2", "OAI21x1"),
    ("INVBUF", "220122"): ("INVx2", "BUFx2", "BUFx6f"),
}
SUFFIX = {"RVT": "R", "LVT": "L", "SLVT": "SL"}


class TableError(Exception):
    pass


def rise_delay(text, cell, suffix):
    """Mean of the first row of a cell's first cell_rise table."""
    start = text.find(f"cell ({cell}_ASAP7_75t_{suffix})")
    if start < 0:
        raise TableError(f"cell {cell}_ASAP7_75t_{suffix} not in the library")
    table = text.find("cell_rise", start)
    match = re.search(r"values\s*\(([^;]*)\);", text[table:table + 4000], re.S)
    if table < 0 or not match:
        raise TableError(f"no cell_rise table for {cell}_ASAP7_75t_{suffix}")
    numbers = [float(value) for value in re.findall(r"[-\d.eE]+", match.group(1))]
    return statistics.mean(numbers[:7])


def slvt_ratios(platform):
    """SLVT delay over RVT and over LVT at the slow corner."""
    ratios = {"R": [], "L": []}
    for (group, date), cells in RATIO_CELLS.items():
        texts = {}
        for flavour in SUFFIX:
            path = os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{group}_{flavour}_SS_nldm_{date}.lib.gz")
            with gzip.open(path, "rt") as handle:
                texts[flavour] = handle.read()
        for cell in cells:
            fast = rise_delay(texts["SLVT"], cell, "SL")
            ratios["R"].append(fast / rise_delay(texts["RVT"], cell, "R"))
            ratios["L"].append(fast / rise_delay(texts["LVT"], cell, "L"))
    return {flavour: statistics.mean(values) for flavour, values in ratios.items()}


def unit_of(name):
    """Unit of a register or pin: the first one or two instance levels."""
    if "/" not in name:
        return "port"
    parts = name.split("/")[0].split(".")
    if len(parts) > 2 and parts[0] in ("u_fwd_xform", "u_inv_xform"):
        return ".".join(parts[:2])
    return parts[0]


def register_of(name):
    """A register's name without bit indices and pin."""
    base = name.split("/")[0] if "/" in name else name
    base = base.replace("$_DFF_P_", "")
    return re.sub(r"\\?\[\d+\\?\]", "[*]", base)


def in_leaf_loop(unit):
    return any(unit == prefix or unit.startswith(prefix + ".") for prefix in LEAF_LOOP)


def read_paths(path):
    rows = []
    header = None
    worst = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            if line.startswith("#"):
                if header is None:
                    header = line
                match = re.match(r"# worst slack (-?[\d.]+) ps$", line)
                if match:
                    worst = float(match.group(1))
                continue
            fields = line.split()
            if len(fields) != 11:
                raise TableError(f"{path}:{number}: {len(fields)} fields, expected 11")
            try:
                row = {
                    "end": fields[0], "start": fields[1], "slack": float(fields[2]),
                    "launch": fields[3], "capture": fields[4], "delay": float(fields[5]),
                    "cells": int(fields[6]), "R": int(fields[7]), "L": int(fields[8]), "SL": int(fields[9]),
                    "memory": int(fields[10]),
                }
            except ValueError as error:
                raise TableError(f"{path}:{number}: {error}") from None
            if row["R"] + row["L"] + row["SL"] > row["cells"]:
                raise TableError(f"{path}:{number}: more flavoured cells than cells")
            rows.append(row)
    if header is None:
        raise TableError(f"{path}: no header line")
    if worst is None:
        raise TableError(f"{path}: no worst slack line")
    if rows and min(row["slack"] for row in rows) < worst - 0.05:
        raise TableError(f"{path}: an endpoint lies under the worst slack of {worst} ps")
    return header, worst, rows


def kind_of(row):
    end_instance, _, end_pin = row["end"].rpartition("/")
    if end_pin == "ENA":
        return "clock gate enable"
    if row["memory"] or (end_instance and "_DFF_" not in end_instance):
        return "memory"
    if "/" not in row["start"]:
        return "input port"
    if "/" not in row["end"]:
        return "output port"
    if row["launch"] != row["capture"]:
        return "crossing"
    return "register"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("paths", help="endpoint file of flow/setup_paths.tcl")
    parser.add_argument("--target", type=float, default=0.0, help="slack to reach, in ps")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--pairs", type=int, default=25, help="register pairs listed")
    arguments = parser.parse_args()

    try:
        header, worst, rows = read_paths(arguments.paths)
        bound = re.search(r"under (-?[\d.]+) ps", header)
        if not bound:
            raise TableError(f"{arguments.paths}: no slack bound in the header")
        if not rows and worst < float(bound.group(1)):
            raise TableError(f"{arguments.paths}: no endpoint, but the worst slack {worst} ps lies under the bound")
        ratios = slvt_ratios(arguments.platform)
    except (OSError, TableError) as error:
        print(f"setup paths: {error}", file=sys.stderr)
        return 1

    for row in rows:
        row["kind"] = kind_of(row)
        row["start_unit"] = unit_of(row["start"])
        row["end_unit"] = unit_of(row["end"])
        row["leaf"] = in_leaf_loop(row["start_unit"]) and in_leaf_loop(row["end_unit"])
        gain = 0.0
        if row["cells"]:
            share = (row["R"] * (1 - ratios["R"]) + row["L"] * (1 - ratios["L"])) / row["cells"]
            gain = row["delay"] * share
        row["slvt_slack"] = row["slack"] + gain
        row["closable"] = row["slvt_slack"] >= arguments.target

    failing = [row for row in rows if row["slack"] < arguments.target]
    print(header.lstrip("# "))
    print(f"SLVT delay ratios at SS: {ratios['R']:.3f} of RVT, {ratios['L']:.3f} of LVT")
    print(f"endpoints listed {len(rows)}, under the target of {arguments.target:g} ps {len(failing)}, "
          f"worst slack {worst:.1f} ps")
    print()

    print("By kind of endpoint (under the target)")
    print(f"{'kind':20s} {'ends':>6s} {'worst':>8s} {'leaf loop':>9s} {'closable':>9s}")
    kinds = defaultdict(list)
    for row in failing:
        kinds[row["kind"]].append(row)
    for kind in ("register", "memory", "clock gate enable", "input port", "output port", "crossing"):
        group = kinds.get(kind, [])
        worst = f"{min(r['slack'] for r in group):.1f}" if group else "-"
        print(f"{kind:20s} {len(group):6d} {worst:>8s} {sum(r['leaf'] for r in group):9d} "
              f"{sum(r['closable'] for r in group):9d}")
    print()

    print("By end unit (under the target)")
    print(f"{'unit':28s} {'ends':>6s} {'worst':>8s} {'depth':>9s} {'delay ps':>13s} {'RVT/LVT/SLVT':>14s} "
          f"{'leaf':>5s} {'closable':>8s}")
    units = defaultdict(list)
    for row in failing:
        units[row["end_unit"]].append(row)
    for unit, group in sorted(units.items(), key=lambda item: min(r["slack"] for r in item[1])):
        depth = f"{statistics.mean(r['cells'] for r in group):.0f}/{max(r['cells'] for r in group)}"
        delay = f"{statistics.mean(r['delay'] for r in group):.0f}/{max(r['delay'] for r in group):.0f}"
        flavours = "/".join(str(sum(r[f] for r in group)) for f in ("R", "L", "SL"))
        print(f"{unit:28s} {len(group):6d} {min(r['slack'] for r in group):8.1f} {depth:>9s} {delay:>13s} "
              f"{flavours:>14s} {sum(r['leaf'] for r in group):5d} {sum(r['closable'] for r in group):8d}")
    print()

    print(f"Worst start and end registers (bits merged, under the target, {arguments.pairs} at most)")
    print(f"{'start':44s} {'end':44s} {'ends':>5s} {'worst':>7s} {'depth':>5s} {'delay':>6s} {'SLVT est':>8s} leaf")
    pairs = defaultdict(list)
    for row in failing:
        pairs[(register_of(row["start"]), register_of(row["end"]))].append(row)
    ranked = sorted(pairs.items(), key=lambda item: min(r["slack"] for r in item[1]))
    for (start, end), group in ranked[:arguments.pairs]:
        worst = min(group, key=lambda r: r["slack"])
        print(f"{start[:44]:44s} {end[:44]:44s} {len(group):5d} {worst['slack']:7.1f} {worst['cells']:5d} "
              f"{worst['delay']:6.0f} {worst['slvt_slack']:8.1f} {'yes' if worst['leaf'] else 'no'}")
    print()

    closable = sum(row["closable"] for row in failing)
    print(f"setup paths: {len(failing)} endpoints under {arguments.target:g} ps, {closable} closable by threshold "
          f"voltage and sizing by the estimate, {len(failing) - closable} need skew or logic moved, "
          f"{sum(row['leaf'] for row in failing)} in the leaf loop")
    return 0


if __name__ == "__main__":
    sys.exit(main())
