#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py : scan shift simulation through every chain
# ==============================================================================
"""Usage: scan_shift.py [options] NETLIST

Traces every scan chain of a gate-level netlist from its scan output back to
its scan input and compares the chains with the stitch report (by default
scan_chains.rpt beside the netlist; without one, the traced lengths and the
specification's clocks are taken). Then shifts a pattern through all chains at
once in the simulator, each on its own clock, with the ports that the shift
constraints hold at their values, and checks that each scan output shows the
pattern after exactly the chain's length with the chain's inversion. Prints
one line a chain and a verdict line. Exits 0 on PASS, 1 when a chain fails,
2 when the check cannot run or the simulation does not complete.

--break cut|swap writes a copy of the netlist with one chain broken (a scan
input left open, or the scan inputs of two flops of one chain exchanged) and
checks that copy instead, which must fail."""

import argparse
import random
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift_netlist import (CheckError, FLOP_PREFIXES, BUFFER_PREFIXES, INVERTER_PREFIXES, REPOSITORY,
                                Netlist, add_wire, cell_models, clock_periods, file_list, read_outputs,
                                simulate, threshold_copies)

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SCAN_ENABLE = "scan_en"

# Inputs that the shift constraints leave free are held at these values, or 0.
# The scan flops have no reset, so the resets are simply held inactive.
IDLE_INPUTS = {"rst_n": 1, "ring_rst_n": 1}

# Pattern a chain: random bits, then a walking one and a walking zero
RANDOM_BITS = 96
WALK_BITS = 32
PATTERN_BITS = RANDOM_BITS + 2 * WALK_BITS

# Shift cycles after the pattern has left each chain
TAIL_CYCLES = 8


# ------------------------------------------------------------------------------
# Stitch report
# ------------------------------------------------------------------------------

def tcl_word(word):
    """A name as the layout's Tcl report writes it, without its quoting."""
    if word.startswith("{") and word.endswith("}"):
        return word[1:-1]
    return re.sub(r"\\(.)", r"\1", word)


def read_report(path):
    """Chains of the stitch report: number, clock, length, first and last flop."""
    chains = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        if len(fields) != 5:
            raise CheckError(f"unexpected line in {path}: {line}")
        number, clock, length, first, last = fields
        chains[int(number)] = dict(clock=clock, length=int(length), first=tcl_word(first), last=tcl_word(last))
    if sorted(chains) != list(range(len(chains))):
        raise CheckError(f"chains of {path} are not numbered 0 to {len(chains) - 1}")
    return chains


# ------------------------------------------------------------------------------
# Chains in the netlist
# ------------------------------------------------------------------------------

def trace_chain(netlist, k):
    """Flops of chain k from scan input to scan output, inversions and fault."""
    net = f"{SCAN_OUT}[{k}]"
    flops = []
    inversions = 0
    seen = set()
    while net != f"{SCAN_IN}[{k}]":
        if net in netlist.port_bits and netlist.driver(net) is None:
            return flops[::-1], inversions, f"reaches port {net}"
        driver = netlist.driver(net)
        if driver is None:
            return flops[::-1], inversions, f"net {net} has no driver"
        name = driver[0]
        if name in seen:
            return flops[::-1], inversions, f"loop at {name}"
        seen.add(name)
        cell = netlist.cell(name)
        pins = netlist.pins(name)
        if cell.startswith(FLOP_PREFIXES) and driver[1] == "QN" and "SI" in pins:
            flops.append(name)
            inversions += 1
            net = pins["SI"]
        elif cell.startswith(BUFFER_PREFIXES) and "A" in pins:
            net = pins["A"]
        elif cell.startswith(INVERTER_PREFIXES) and "A" in pins:
            inversions += 1
            net = pins["A"]
        else:
            return flops[::-1], inversions, f"path through {cell} {name}"
    return flops[::-1], inversions, None


def structure(netlist, report, count):
    """Chains as traced, with every structural fault found."""
    chains = []
    faults = []
    clock_cache = {}
    on_chain = set()
    for k in range(count):
        flops, inversions, fault = trace_chain(netlist, k)
        chain = dict(flops=flops, inversions=inversions, faults=[])
        if fault:
            chain["faults"].append(fault)
        clocks = {netlist.clock_port(netlist.pins(f).get("CLK"), clock_cache) for f in flops}
        chain["clock"] = next(iter(clocks)) if len(clocks) == 1 else None
        if len(clocks) > 1:
            chain["faults"].append(f"flops on {len(clocks)} clocks")
        if flops:
            # Each SDFH flop drives QN, so a chain inverts once a flop.
            if inversions % 2 != len(flops) % 2:
                chain["faults"].append(f"{inversions} inversions for {len(flops)} flops")
        expected = report.get(k) if report else None
        if expected and not fault:
            if len(flops) != expected["length"]:
                chain["faults"].append(f"{len(flops)} flops traced, report {expected['length']}")
            if flops and (flops[0] != expected["first"] or flops[-1] != expected["last"]):
                chain["faults"].append("first or last flop differs from the report")
            if chain["clock"] != expected["clock"]:
                chain["faults"].append(f"clocked by {chain['clock']}, report {expected['clock']}")
        on_chain.update(flops)
        chains.append(chain)

    scan_flops = {n for n, (cell, pins) in netlist.instances.items() if cell.startswith(FLOP_PREFIXES)}
    loose = scan_flops - on_chain
    if loose:
        faults.append(f"{len(loose)} flops on no chain, e.g. {sorted(loose)[0]}")
    return chains, faults, len(scan_flops)


# ------------------------------------------------------------------------------
# Broken copies
# ------------------------------------------------------------------------------

def break_netlist(netlist, chains, kind, k, path):
    """Copy of the netlist with chain k cut open or two of its flops exchanged."""
    flops = chains[k]["flops"]
    if len(flops) < 4:
        raise CheckError(f"chain {k} too short to break")
    if kind == "cut":
        victim = flops[len(flops) // 2]
        text = add_wire(netlist.rewrite_pin(victim, "SI", "scan_shift_open"), "scan_shift_open")
        note = f"chain {k}: scan input of flop {len(flops) // 2} ({victim}) left open"
    else:
        first = flops[len(flops) // 3]
        second = flops[2 * len(flops) // 3]
        first_net = netlist.pins(first)["SI"]
        second_net = netlist.pins(second)["SI"]
        netlist.text = netlist.rewrite_pin(first, "SI", second_net)
        text = netlist.rewrite_pin(second, "SI", first_net)
        note = f"chain {k}: scan inputs of flops {len(flops) // 3} and {2 * len(flops) // 3} exchanged"
    Path(path).write_text(f"// Broken copy written by checks/scan_shift.py: {note}\n" + text)
    return note


# ------------------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------------------

def chain_pattern(k, seed):
    """Pattern bits of chain k, first bit shifted in first."""
    draw = random.Random(seed * 1000 + k)
    bits = [draw.randint(0, 1) for _ in range(RANDOM_BITS)]
    one = (7 * k + 5) % WALK_BITS
    bits += [1 if i == one else 0 for i in range(WALK_BITS)]
    bits += [0 if i == one else 1 for i in range(WALK_BITS)]
    return bits


def write_bench(path, netlist, domains, patterns, cycles, periods, held):
    """Bench that shifts the patterns; prints the scan outputs of each cycle."""
    lines = [
        "// ==============================================================================",
        "// scan_shift_tb.sv : generated by checks/scan_shift.py, do not edit",
        "// ==============================================================================",
        "",
        "`timescale 1ns/100fs",
        "",
        "module scan_shift_tb;",
        "",
    ]

    # Ports
    connections = []
    for name, (direction, width) in netlist.ports.items():
        vector = f"[{width - 1}:0] " if width else ""
        if direction == "input":
            value = held.get(name, 0)
            lines.append(f"  reg  {vector}{name} = {max(width, 1)}'d{value};")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f".{name}({name})")
    lines += ["", f"  {netlist.top} dut ("]
    lines += [f"    {c}," for c in connections[:-1]] + [f"    {connections[-1]}", "  );", ""]

    # Patterns
    for k, bits in patterns.items():
        text = "".join(str(b) for b in reversed(bits))
        lines.append(f"  localparam [{len(bits) - 1}:0] PATTERN_{k} = {len(bits)}'b{text};")
    lines.append("")

    # One process a clock: drive before the rising edge, sample after it
    for clock, members in domains.items():
        half = periods[clock] / 2
        lines += [
            f"  integer cycle_{clock};",
            f"  initial begin : shift_{clock}",
        ]
        for k in members:
            lines.append(f"    {SCAN_IN}[{k}] = PATTERN_{k}[0];")
        samples = ", ".join(f"{SCAN_OUT}[{k}]" for k in members)
        lines += [
            f"    for (cycle_{clock} = 0; cycle_{clock} < {cycles[clock]}; cycle_{clock} = cycle_{clock} + 1) begin",
            f"      #{half:.4f} {clock} = 1'b1;",
            f"      #{half:.4f} {clock} = 1'b0;",
            f"      $display(\"SHIFT {clock} %0d %b\", cycle_{clock}, {{{samples}}});",
        ]
        for k in members:
            lines.append(f"      {SCAN_IN}[{k}] = (cycle_{clock} + 1 < {PATTERN_BITS}) ? "
                         f"PATTERN_{k}[cycle_{clock} + 1] : 1'b0;")
        lines += ["    end", "  end", ""]

    total = max(cycles[c] * periods[c] for c in domains) + 1
    lines += [
        "  initial begin",
        f"    #{total:.4f};",
        "    $display(\"SHIFT done\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

def read_samples(lines, domains):
    """Scan output values of each chain, one character a cycle."""
    samples = {k: [] for members in domains.values() for k in members}
    done = False
    for line in lines:
        fields = line.split()
        if fields[:2] == ["SHIFT", "done"]:
            done = True
        if len(fields) != 4 or fields[0] != "SHIFT" or fields[1] not in domains:
            continue
        members = domains[fields[1]]
        bits = fields[3].lower()
        if len(bits) != len(members):
            continue
        for k, bit in zip(members, bits):
            samples[k].append(bit)
    return {k: "".join(v) for k, v in samples.items()}, done


def find_length(observed, bits):
    """Lengths and inversions at which the pattern shows in the observed stream."""
    found = []
    for inverted in (0, 1):
        wanted = "".join(str(b ^ inverted) for b in bits)
        start = observed.find(wanted)
        while start >= 0:
            found.append((start + 1, inverted))
            start = observed.find(wanted, start + 1)
    return sorted(found)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def run(arguments):
    started = time.monotonic()
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # Inputs
    models = sorted(Path(arguments.models).glob("*.v"))
    if not models:
        raise CheckError(f"no memory model in {arguments.models}")
    cells = cell_models(arguments.cells)
    outputs = read_outputs(list(cells) + models)
    netlist = Netlist(arguments.netlist, outputs)
    report_path = Path(arguments.chains) if arguments.chains else Path(arguments.netlist).parent / "scan_chains.rpt"
    report = read_report(report_path) if arguments.chains or report_path.is_file() else None
    count = len(report) if report else arguments.count
    periods = clock_periods(arguments.design)
    held = dict(IDLE_INPUTS)
    held.update(shift_constants(arguments.sdc))

    # Broken copy in place of the netlist
    if arguments.breaks:
        chains, _, _ = structure(netlist, report, count)
        broken = out / f"broken_{arguments.breaks}.v"
        note = break_netlist(netlist, chains, arguments.breaks, arguments.break_chain, broken)
        print(f"scan shift: checking a broken copy, {note}")
        netlist = Netlist(broken, outputs)

    # Structure
    chains, faults, flop_count = structure(netlist, report, count)
    if report is None:
        print(f"scan shift: no stitch report at {report_path}; lengths and clocks come from the netlist")
    # Without a report, chains 0 to 14 run on clk and the last on ring_clk
    # (specification, section 6.4), and the traced lengths are taken.
    for k, chain in enumerate(chains):
        chain["length"] = report[k]["length"] if report else len(chain["flops"])
        chain["clock_port"] = report[k]["clock"] if report else ("ring_clk" if k == count - 1 else "clk")
        if not report and chain["clock"] != chain["clock_port"]:
            chain["faults"].append(f"clocked by {chain['clock']}, {chain['clock_port']} expected")
        if chain["clock_port"] not in periods:
            raise CheckError(f"chain {k}: clock {chain['clock_port']} has no period in {arguments.design}")

    # Bench
    domains = {}
    for k, chain in enumerate(chains):
        domains.setdefault(chain["clock_port"], []).append(k)
    cycles = {c: max(chains[k]["length"] for k in members) + PATTERN_BITS + TAIL_CYCLES
              for c, members in domains.items()}
    patterns = {k: chain_pattern(k, arguments.seed) for k in range(count)}
    bench = out / "scan_shift_tb.sv"
    write_bench(bench, netlist, domains, patterns, cycles, periods, held)
    files = out / "files.f"
    file_list(files, bench, netlist.path.resolve(), models, list(cells) + threshold_copies(arguments.cells, out / "cells"))

    # Simulation
    status, lines, seconds = simulate(arguments.simulate, files, "scan_shift_tb", out / "simulation.log",
                                      arguments.timeout)
    samples, done = read_samples(lines, domains)
    problems = []
    if status is None:
        problems.append(f"simulation timed out after {arguments.timeout} s")
    elif status != 0:
        problems.append(f"simulation exited with {status}")
    elif not done:
        problems.append("simulation ended before the bench finished")

    # Chains
    print(f"scan shift: {netlist.path}, {flop_count} scan flops, {count} chains, "
          f"inputs held {', '.join(f'{p}={v}' for p, v in sorted(held.items()))}, simulated in {seconds:.0f} s")
    print(f"{'chain':>5} {'clock':<9} {'length':>6} {'found':>6} {'inverts':<7} result")
    failed = 0
    for k, chain in enumerate(chains):
        expected_inversion = chain["length"] % 2
        observed = samples.get(k, "")
        found = find_length(observed, patterns[k]) if observed else []
        reasons = list(chain["faults"])
        if len(observed) < cycles[chain["clock_port"]]:
            reasons.append(f"{len(observed)} of {cycles[chain['clock_port']]} cycles sampled")
        if not found:
            unknown = sum(1 for b in observed if b not in "01")
            reasons.append(f"pattern not seen ({unknown} of {len(observed)} samples unknown)")
            found_text, inverts = "-", "-"
        else:
            length, inverted = found[0]
            found_text = ",".join(str(f[0]) for f in found)
            inverts = "yes" if inverted else "no"
            if len(found) > 1:
                reasons.append("pattern seen more than once")
            if length != chain["length"]:
                reasons.append(f"pattern after {length} cycles, expected {chain['length']}")
            if inverted != expected_inversion:
                reasons.append(f"inversion {'yes' if inverted else 'no'}, expected "
                               f"{'yes' if expected_inversion else 'no'}")
        verdict = "FAIL" if reasons else "PASS"
        failed += bool(reasons)
        print(f"{k:>5} {chain['clock_port']:<9} {chain['length']:>6} {found_text:>6} {inverts:<7} {verdict}"
              + (f"  ({'; '.join(reasons)})" if reasons else ""))
    for problem in faults + problems:
        print(f"scan shift: {problem}")

    elapsed = time.monotonic() - started
    if problems:
        print(f"scan shift: FAIL, the simulation did not complete ({problems[0]}) in {elapsed:.0f} s")
        return 2
    if failed or faults:
        print(f"scan shift: FAIL, {failed} of {count} chains failed in {elapsed:.0f} s")
        return 1
    print(f"scan shift: PASS, {count} of {count} chains shift with their length and inversion in {elapsed:.0f} s")
    return 0


def shift_constants(sdc):
    """Ports that the shift-mode constraints hold by case analysis."""
    held = {}
    try:
        text = Path(sdc).read_text()
    except OSError as error:
        raise CheckError(f"shift constraints not readable: {error}")
    for value, port in re.findall(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]", text):
        held[port] = int(value)
    if held.get(SCAN_ENABLE) != 1:
        raise CheckError(f"{sdc} does not hold {SCAN_ENABLE} at 1")
    return held


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("--chains", help="stitch report, by default scan_chains.rpt beside the netlist")
    parser.add_argument("--count", type=int, default=16, help="chains, where no report is found")
    parser.add_argument("--simulate", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--cells", required=True, help="folder of the kit's behavioural cell models")
    parser.add_argument("--models", default=str(REPOSITORY / "models"), help="folder of the memory models")
    parser.add_argument("--design", default=str(REPOSITORY / "design.json"), help="design description")
    parser.add_argument("--sdc", default=str(REPOSITORY / "constraints" / "rqt_shift.sdc"),
                        help="shift-mode constraints")
    parser.add_argument("--out", required=True, help="folder for the bench, the log and broken copies")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=540)
    parser.add_argument("--break", dest="breaks", choices=["cut", "swap"], help="check a broken copy")
    parser.add_argument("--break-chain", type=int, default=3, help="chain that --break breaks")
    arguments = parser.parse_args()
    try:
        return run(arguments)
    except (CheckError, OSError) as error:
        print(f"scan shift: FAIL, cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
