#!/usr/bin/env python3
# ==============================================================================
# hold_release.py : result delays after a hold of every sink
# ==============================================================================
"""Usage: hold_release.py --simulate COMMAND --cells FILE --out DIR [options]

Runs the bench's stalls runs of design.json in the simulator with
tests/hold/hold_release_monitor.sv bound into the bench, at the clock period of
design.json. The bench holds all three output sinks for 2,500 cycles once in
every stalls run whose seed is 1 modulo 3, and no sink in the others. For each
such hold the monitor gives the cycles from the release to the first and the
second result transfer, watching until the second one comes or the run ends.
Every hold must have its second result within the limit (default 512, the
bench's NEXT_RESULT_CYCLES).

Exits 0 on PASS; 1 when a delay is past the limit, a run has another number of
holds than the bench makes, or a line of the monitor cannot be read; 2 when a
run does not complete (time-out, crash, no end-of-run line) or there is no run
to check."""

import argparse
import glob
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
MONITOR = REPOSITORY / "tests" / "hold" / "hold_release_monitor.sv"
TAG = "HOLD RELEASE"

LIMIT_LINE = re.compile(r"HOLD RELEASE limit (\d+) cycles$")
DELAY_LINE = re.compile(r"HOLD RELEASE (FAIL )?at cycle (\d+) after (\d+) results: first result (\d+) and "
                        r"second result (\d+) cycles after the release, limit (\d+)$")
AGAIN_LINE = re.compile(r"HOLD RELEASE FAIL at cycle (\d+) after (\d+) results: every sink held again "
                        r"at cycle (\d+) before the second result, limit (\d+)$")
ENDED_LINE = re.compile(r"HOLD RELEASE FAIL at cycle (\d+) after (\d+) results: run ended (\d+) cycles "
                        r"after the release with (\d+) results behind it, limit (\d+)$")
HELD_LINE = re.compile(r"HOLD RELEASE FAIL run ended in a hold of every sink begun at cycle (\d+)$")
END_LINE = re.compile(r"HOLD RELEASE end of run: holds (\d+), measured (\d+), failed (\d+)$")


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

def plusarg(arguments, name):
    for word in arguments.split():
        if word.startswith(f"+{name}="):
            return word.split("=", 1)[1]
    return None


def select_runs(bench, extra_seeds):
    """Stalls runs of the bench, each with the number of holds of every sink it makes."""
    runs = []
    for arguments in bench["plusargs"]:
        if plusarg(arguments, "test") != "stalls":
            continue
        seed = plusarg(arguments, "seed")
        if seed is None or not seed.isdigit():
            raise CheckError(f"stalls run without a seed in design.json: '{arguments}'")
        runs.append((arguments, 1 if int(seed) % 3 == 1 else 0))
    listed = {plusarg(arguments, "seed") for arguments, _ in runs}
    for seed in extra_seeds:
        if str(seed) not in listed:
            runs.append((f"+test=stalls +seed={seed}", 1 if seed % 3 == 1 else 0))
    if not any(expected for _, expected in runs):
        raise CheckError("no stalls run in design.json holds every sink")
    return runs


def write_file_list(design, path, cells):
    bench = design["bench"]
    lines = ["+incdir+" + folder for folder in design["inc"] + bench["inc"]]
    lines += ["+define+" + macro for macro in design.get("defines", []) + bench.get("defines", [])]
    for pattern in design["files"] + bench["files"]:
        found = sorted(glob.glob(str(REPOSITORY / pattern)))
        if not found:
            raise CheckError(f"no file matches {pattern}")
        lines += found
    if not MONITOR.is_file():
        raise CheckError(f"{MONITOR} missing")
    if not Path(cells).is_file():
        raise CheckError(f"cell models {cells} missing")
    lines += [str(MONITOR), f"-v {cells}"]
    path.write_text("\n".join(lines) + "\n")


def simulate(template, values, log, timeout):
    """Runs the simulator from the repository; returns exit status (None on time-out) and seconds."""
    command = template.format(**{key: shlex.quote(value) if key != "plusargs" else value
                                 for key, value in values.items()})
    start = time.monotonic()
    with open(log, "w") as output:
        process = subprocess.Popen(command, shell=True, stdout=output, stderr=subprocess.STDOUT,
                                   cwd=REPOSITORY, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    return status, time.monotonic() - start


# ------------------------------------------------------------------------------
# Monitor lines
# ------------------------------------------------------------------------------

def read_log(log, limit):
    """Holds, problems (text, exit code) and the end-of-run counts of one run's log."""
    holds = []
    problems = []
    end = None
    limit_seen = None
    for number, line in enumerate(Path(log).read_text(errors="replace").splitlines(), 1):
        if TAG not in line:
            continue
        text = line[line.index(TAG):].rstrip()
        if match := LIMIT_LINE.match(text):
            limit_seen = int(match[1])
        elif match := DELAY_LINE.match(text):
            failed, cycle, before, first, second, line_limit = match.groups()
            holds.append((int(cycle), int(before), int(first), int(second)))
            if int(line_limit) != limit or (int(second) > limit) != bool(failed):
                problems.append((f"line {number} disagrees with the limit of {limit}: {text}", 1))
            elif failed:
                problems.append((f"second result {second} cycles after the release at cycle {cycle}, "
                                 f"past the limit of {limit}", 1))
        elif AGAIN_LINE.match(text) or ENDED_LINE.match(text) or HELD_LINE.match(text):
            problems.append((text[len(TAG) + 1:], 1))
        elif match := END_LINE.match(text):
            end = tuple(int(group) for group in match.groups())
        else:
            problems.append((f"line {number} not understood: {text}", 1))
    if limit_seen != limit:
        problems.append((f"the monitor gives a limit of {limit_seen}, not {limit}", 1))
    return holds, problems, end


def check_run(arguments, expected, template, files, top, timescale, period, limit, out, timeout):
    name = arguments.lstrip("+").replace(" +", ",")
    log = out / f"{name}.log"
    values = {"files": str(files), "top": top, "timescale": timescale,
              "plusargs": f"{arguments} +period_ns={period} +hold_release_limit={limit}"}
    status, seconds = simulate(template, values, log, timeout)
    holds, problems, end = read_log(log, limit)

    # A run that failed a hold ends with exit status 1 from the monitor's $error.
    if status is None:
        problems.append((f"timed out after {timeout:.0f} s", 2))
    elif end is None:
        problems.append((f"no end-of-run line (exit status {status})", 2))
    elif status != 0 and not (status == 1 and end[2] > 0):
        problems.append((f"exit status {status}", 2))
    if end is not None:
        if end[0] != expected:
            problems.append((f"every sink held {end[0]} times, the bench does so "
                             f"{'once' if expected == 1 else 'never'} in this run", 1))
        if end[1] != len(holds):
            problems.append((f"{end[1]} holds measured, {len(holds)} lines read", 1))
    return name, holds, problems, seconds


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def run(arguments):
    started = time.monotonic()
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads((REPOSITORY / "design.json").read_text())
    bench = design["bench"]
    period = arguments.period or design["clocks"][0]["period_ns"]
    timescale = bench.get("timescale") or "1ns/1ps"
    runs = select_runs(bench, arguments.seeds)
    runs = [(f"{run_arguments} {arguments.plusargs}".strip(), expected) for run_arguments, expected in runs]
    files = out / "files.f"
    write_file_list(design, files, arguments.cells)
    print(f"hold release: {len(runs)} runs at {period} ns, limit {arguments.limit} cycles")

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda entry: check_run(entry[0], entry[1], arguments.simulate, files, bench["top"],
                                                        timescale, period, arguments.limit, out, arguments.timeout),
                                runs))

    # One line a hold, then each problem
    status = 0
    delays = []
    print(f"{'run':<36} {'release':>8} {'before':>6} {'first':>6} {'second':>6}  verdict")
    for name, holds, problems, seconds in results:
        for cycle, before, first, second in holds:
            verdict = "PASS" if second <= arguments.limit else "FAIL"
            print(f"{name:<36} {cycle:>8} {before:>6} {first:>6} {second:>6}  {verdict}")
            delays.append(second)
        if not holds:
            print(f"{name:<36} {'-':>8} {'-':>6} {'-':>6} {'-':>6}  no hold")
        for text, code in problems:
            print(f"  FAIL  ({name}) {text}")
            status = max(status, code)
        print(f"  {name}: {seconds:.1f} s")
    if not delays:
        print("  FAIL  no hold of every sink in any run")
        status = max(status, 1)

    elapsed = time.monotonic() - started
    if status:
        print(f"hold release: FAIL in {elapsed:.0f} s")
    else:
        holds = f"{len(delays)} hold{'s' if len(delays) > 1 else ''} of every sink"
        print(f"hold release: PASS, {holds} in {len(runs)} runs, second result at most {max(delays)} cycles "
              f"after the release, limit {arguments.limit}, in {elapsed:.0f} s")
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {files}, {top}, {timescale} and {plusargs}")
    parser.add_argument("--cells", required=True, help="the kit's model of the clock gate cell")
    parser.add_argument("--out", required=True, help="folder for the file list and the logs")
    parser.add_argument("--limit", type=int, default=512, help="cycles from the release to the second result")
    parser.add_argument("--period", type=float, help="clock period in ns, by default that of design.json")
    parser.add_argument("--seeds", type=int, nargs="*", default=[], help="further stalls seeds")
    parser.add_argument("--plusargs", default="", help="added to every run")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=600)
    arguments = parser.parse_args()
    try:
        return run(arguments)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"hold release: FAIL, cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
