# ==============================================================================
# scan_shift_netlist.py : netlist reading and simulation runs for gate checks
# ==============================================================================

import json
import os
import re
import shlex
import signal
import subprocess
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.MULTILINE)
MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^\s*endmodule", re.MULTILINE | re.DOTALL)
ANSI_OUTPUT = re.compile(r"\boutput\s+(?:wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)")
PLAIN_OUTPUT = re.compile(r"^\s*output\s+(?:\[[^\]]*\])?\s*([^;]+);", re.MULTILINE)
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
KEYWORDS = {"module", "wire", "input", "output", "inout", "assign", "reg", "endmodule"}

FLOP_PREFIXES = ("SDF", "DFF")
BUFFER_PREFIXES = ("BUF", "HB")
INVERTER_PREFIXES = ("INV", "CKINV")
GATE_PREFIX = "ICG"


class CheckError(Exception):
    """A check that cannot run: missing file, tool or netlist content."""


def plain_name(name):
    """Instance or net name without the escape of a Verilog identifier."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


# ------------------------------------------------------------------------------
# Cell pins
# ------------------------------------------------------------------------------

def cell_key(cell):
    return THRESHOLD.sub("_ASAP7_75t_R", cell)


def read_outputs(paths):
    """Output pins of every module in the given model files."""
    outputs = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, header, body in MODULE.findall(text):
            pins = set(ANSI_OUTPUT.findall(header or ""))
            for group in PLAIN_OUTPUT.findall(body):
                pins.update(p.strip() for p in group.split(",") if p.strip())
            outputs[cell_key(name)] = pins
    return outputs


def cell_models(cells_dir):
    """The kit's behavioural cell files, without the reduced flop file."""
    cells_dir = Path(cells_dir)
    files = sorted(cells_dir.glob("asap7sc7p5t_*.v")) + [cells_dir / "empty.v"]
    missing = [str(f) for f in files if not f.is_file()]
    if len(files) < 2 or missing:
        raise CheckError(f"cell models missing in {cells_dir}: {', '.join(missing) or 'asap7sc7p5t_*.v'}")
    return files


def threshold_copies(cells_dir, out_dir):
    """Run-time copies of the cell models for the LVT and SLVT names."""
    copies = []
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    for source in cell_models(cells_dir):
        text = source.read_text(errors="replace")
        for flavour in ("L", "SL"):
            target = out_dir / f"{source.stem}_{flavour}.v"
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            copies.append(target)
    return copies


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

class Netlist:
    """Top module of a flat gate-level netlist: ports, instances and drivers."""

    def __init__(self, path, outputs):
        self.path = Path(path)
        if not self.path.is_file():
            raise CheckError(f"netlist {path} not found")
        self.text = self.path.read_text(errors="replace")
        header = re.search(r"^\s*module\s+(\w+)\s*\(", self.text, re.MULTILINE)
        if header is None:
            raise CheckError(f"no module in {path}")
        self.top = header.group(1)

        # Ports
        self.ports = {}
        for direction, msb, lsb, names in PORT.findall(self.text.split("endmodule")[0]):
            for name in names.split(","):
                name = name.strip()
                if name:
                    width = abs(int(msb) - int(lsb)) + 1 if msb else 0
                    self.ports[name] = (direction, width)
        self.port_bits = set()
        for name, (_, width) in self.ports.items():
            if width:
                self.port_bits.update(f"{name}[{i}]" for i in range(width))
            else:
                self.port_bits.add(name)

        # Instances and drivers
        self.instances = {}
        self.drivers = {}
        unknown = set()
        for cell, name, body in STATEMENT.findall(self.text):
            if cell in KEYWORDS:
                continue
            name = plain_name(name)
            pins = {pin: plain_name(net) for pin, net in CONNECTION.findall(body)}
            self.instances[name] = (cell, pins)
            if cell_key(cell) not in outputs:
                unknown.add(cell)
                continue
            for pin in outputs[cell_key(cell)]:
                if pin in pins and pins[pin] and not pins[pin].startswith("{"):
                    self.drivers[pins[pin]] = (name, pin)
        if unknown:
            raise CheckError(f"no model for cells {', '.join(sorted(unknown)[:8])}")
        if not self.instances:
            raise CheckError(f"no instance read from {path}")

    def cell(self, name):
        return self.instances[name][0]

    def pins(self, name):
        return self.instances[name][1]

    def driver(self, net):
        return self.drivers.get(net)

    def clock_port(self, net, cache):
        """The port that clocks a net, through clock gates, buffers and inverters."""
        path = []
        while net not in cache:
            if net in self.port_bits:
                cache[net] = net
                break
            driver = self.driver(net)
            if driver is None:
                cache[net] = None
                break
            cell = self.cell(driver[0])
            path.append(net)
            if cell.startswith(GATE_PREFIX):
                net = self.pins(driver[0]).get("CLK")
            elif cell.startswith(BUFFER_PREFIXES + INVERTER_PREFIXES):
                net = self.pins(driver[0]).get("A")
            else:
                cache[net] = None
                break
        for step in path:
            cache[step] = cache[net]
        return cache[net]

    def rewrite_pin(self, instance, pin, net):
        """Netlist text with one pin of one instance moved to another net."""
        cell = self.cell(instance)
        escaped = re.escape(instance)
        pattern = re.compile(rf"^(\s*{re.escape(cell)}\s+\\?{escaped}\s*\()(.*?)(\);)", re.MULTILINE | re.DOTALL)
        match = pattern.search(self.text)
        if match is None:
            raise CheckError(f"instance {instance} not found in the netlist text")
        body, count = re.subn(rf"\.{pin}\s*\([^()]*\)", f".{pin}({net_text(net)})", match.group(2))
        if count != 1:
            raise CheckError(f"pin {pin} of {instance} not found in the netlist text")
        return self.text[:match.start(2)] + body + self.text[match.end(2):]


def net_text(net):
    """A net name as written in a netlist, escaped where needed."""
    if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", net):
        return net
    return "\\" + net + " "


def add_wire(text, name):
    """Netlist text with one more wire declared after the top's port list."""
    end = text.index(");") + 2
    return text[:end] + f"\n wire {name};" + text[end:]


# ------------------------------------------------------------------------------
# Design settings
# ------------------------------------------------------------------------------

def clock_periods(design_json):
    """Clock periods in ns by port, from the design description."""
    try:
        design = json.loads(Path(design_json).read_text())
        return {c["port"]: float(c["period_ns"]) for c in design["clocks"]}
    except (OSError, KeyError, ValueError) as error:
        raise CheckError(f"clock periods not readable from {design_json}: {error}")


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

def file_list(path, bench, netlist, models, cells):
    """Simulator argument file: bench and netlist as sources, models as libraries."""
    lines = [str(bench), str(netlist)]
    lines += [f"-v {m}" for m in models]
    lines += [f"-v {c}" for c in cells]
    Path(path).write_text("\n".join(lines) + "\n")


def simulate(template, files, top, log, timeout):
    """Runs the simulator command; returns exit status, output lines and seconds."""
    if not template:
        raise CheckError("no simulator command given")
    command = template.format(files=shlex.quote(str(files)), top=shlex.quote(top))
    start = time.monotonic()
    with open(log, "w") as output:
        process = subprocess.Popen(command, shell=True, stdout=output, stderr=subprocess.STDOUT,
                                   cwd=os.path.dirname(os.path.abspath(log)), start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # The whole process group goes, the simulator's workers with it.
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    seconds = time.monotonic() - start
    lines = Path(log).read_text(errors="replace").splitlines()
    return status, lines, seconds
