#!/usr/bin/env python3
# Scan shift simulation

import argparse
import gzip
import os
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
CLOCKS = ["core_clk", "fab_clk"]
LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
FLAVOURS = ["RVT", "LVT", "SLVT"]
MACRO_LIBERTY = ["fakeram7_128x64.lib", "fakeregfile_128x64.lib"]


class CheckError(Exception):
    pass


def say(message):
    print(f"scan_shift: {message}", flush=True)


# Find the TT Liberty of every cell group
def liberty_files(platform):
    folder = platform / "lib" / "NLDM"
    cells = []
    for group in LIBRARY_GROUPS:
        for flavour in FLAVOURS:
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if not found:
                raise CheckError(f"no TT Liberty for {group} {flavour} in {folder}")
            cells.append(found[0])
    macros = [folder / name for name in MACRO_LIBERTY]
    for path in macros:
        if not path.is_file():
            raise CheckError(f"{path} is missing")
    return cells, macros


LIBERTY_ITEM = re.compile(
    r'\b(cell|pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)'
    r'|\b(direction|function)\s*:\s*"?([^";\n]*)"?\s*;')


# Read pin directions and output functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        for match in LIBERTY_ITEM.finditer(text):
            group, name, attribute, value = match.groups()
            if group == "cell":
                cell = cells.setdefault(name, {"direction": {}, "function": {}})
                pin = None
            elif group is not None:
                pin = name
            elif cell is not None and pin is not None:
                cell[attribute][pin] = value.strip()
    return cells


# Classify a master by its Liberty function
def cell_kind(master, liberty):
    if master.startswith("SDFH"):
        return "flop"
    if master.startswith("ICG"):
        return "gate"
    cell = liberty[master]
    inputs = [pin for pin, way in cell["direction"].items() if way == "input"]
    outputs = [pin for pin, way in cell["direction"].items() if way == "output"]
    if inputs == ["A"] and outputs == ["Y"]:
        function = cell["function"].get("Y", "").replace(" ", "")
        if function in ("A", "(A)"):
            return "buffer"
        if function in ("!A", "(!A)", "A'"):
            return "inverter"
    return "other"


TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
""", re.S | re.X)


# Flat netlist, split into single-bit nets
class Netlist:

    def __init__(self, path):
        self.path = path
        self.text = path.read_text()
        self.tokens = []
        self.position = 0
        self.ranges = {}
        self.directions = {}
        self.ports = []
        self.instances = {}
        self.assigns = []
        self.module = None
        self.tokenize()
        self.parse()

    def line_of(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def fail(self, message, offset=None):
        if offset is None:
            offset = self.tokens[min(self.position, len(self.tokens) - 1)][2]
        raise CheckError(f"{self.path}:{self.line_of(offset)}: {message}")

    def tokenize(self):
        text = self.text
        offset = 0
        while offset < len(text):
            match = TOKEN.match(text, offset)
            if match is None:
                raise CheckError(f"{self.path}:{self.line_of(offset)}: unparsed text "
                                 f"'{text[offset:offset + 40].splitlines()[0]}'")
            kind = match.lastgroup
            if kind == "escaped":
                self.tokens.append(("name", match.group()[1:], offset))
            elif kind not in ("space", "comment"):
                self.tokens.append((kind, match.group(), offset))
            offset = match.end()
        self.tokens.append(("end", "", offset))

    def peek(self):
        return self.tokens[self.position]

    def take(self, kind=None, value=None):
        token = self.tokens[self.position]
        if (kind and token[0] != kind) or (value and token[1] != value):
            self.fail(f"expected {value or kind}, found '{token[1]}'")
        self.position += 1
        return token[1]

    def parse(self):
        self.take("name", "module")
        self.module = self.take("name")
        self.take("symbol", "(")
        while self.peek()[1] != ")":
            self.ports.append(self.take("name"))
            if self.peek()[1] == ",":
                self.take()
        self.take("symbol", ")")
        self.take("symbol", ";")

        # Read declarations, assigns and instances
        while True:
            kind, word, _ = self.peek()
            if kind != "name":
                self.fail(f"unexpected '{word}'")
            if word == "endmodule":
                self.take()
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word == "assign":
                self.take()
                target = self.expression()
                self.take("symbol", "=")
                source = self.expression()
                self.take("symbol", ";")
                if len(target) != len(source):
                    self.fail("assign with unequal widths")
                self.assigns.extend(zip(target, source))
            else:
                self.instance()
        if self.peek()[0] != "end":
            self.fail("text after endmodule; only one flat module is expected")

    def declaration(self):
        direction = self.take()
        bounds = None
        if self.peek()[1] == "[":
            self.take()
            msb = int(self.take("number"))
            self.take("symbol", ":")
            lsb = int(self.take("number"))
            self.take("symbol", "]")
            bounds = (msb, lsb)
        while True:
            name = self.take("name")
            if bounds:
                self.ranges[name] = bounds
            if direction != "wire":
                self.directions[name] = direction
            if self.take("symbol") == ";":
                break

    def instance(self):
        master = self.take("name")
        if self.peek()[1] == "#":
            self.fail("parameterized instances are not expected")
        name = self.take("name")
        self.take("symbol", "(")
        pins = {}
        while self.peek()[1] == ".":
            self.take()
            pin = self.take("name")
            self.take("symbol", "(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take("symbol", ")")
            if self.peek()[1] == ",":
                self.take()
        self.take("symbol", ")")
        self.take("symbol", ";")
        if name in self.instances:
            self.fail(f"instance {name} is declared twice")
        self.instances[name] = (master, pins)

    # Expand an expression to bits, MSB first
    def expression(self):
        kind, word, _ = self.peek()
        if word == "{":
            self.take()
            bits = self.expression()
            while self.peek()[1] == ",":
                self.take()
                bits += self.expression()
            self.take("symbol", "}")
            return bits
        if kind == "number":
            self.take()
            return self.constant(word)
        name = self.take("name")
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take("number"))
            low = high
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take("number"))
            self.take("symbol", "]")
            step = -1 if high >= low else 1
            return [(name, index) for index in range(high, low + step, step)]
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        return [(name, None)]

    def constant(self, word):
        match = re.fullmatch(r"(\d+)\s*'[sS]?([bBhH])\s*([0-9a-fA-F_]+)", word)
        if not match:
            self.fail(f"constant {word} is not supported")
        width = int(match.group(1))
        base = 2 if match.group(2) in "bB" else 16
        value = int(match.group(3).replace("_", ""), base)
        return [(f"1'b{(value >> bit) & 1}", None) for bit in range(width - 1, -1, -1)]

    def port_bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            return [(name, index) for index in range(min(msb, lsb), max(msb, lsb) + 1)]
        return [(name, None)]


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


# Read the chain plan from the flow settings
def read_chain_plan(config):
    match = re.search(r"^\s*(?:export\s+)?SCAN_CHAINS\s*[:?]?=\s*(.+)$", config.read_text(), re.M)
    if not match:
        raise CheckError(f"SCAN_CHAINS is not set in {config}")
    words = match.group(1).split()
    if len(words) % 3:
        raise CheckError(f"SCAN_CHAINS in {config} is not in clock, first, last groups")
    plan = {}
    for clock, first, last in zip(words[0::3], words[1::3], words[2::3]):
        if clock not in CLOCKS:
            raise CheckError(f"SCAN_CHAINS names {clock}, which the testbench does not drive")
        for chain in range(int(first), int(last) + 1):
            plan[chain] = clock
    return plan


# Net drivers and cell classes
class Design:

    def __init__(self, netlist, liberty):
        self.netlist = netlist
        self.liberty = liberty
        self.kinds = {}
        self.drivers = defaultdict(list)
        self.physical = set()

        # Find each net's drivers
        for name, direction in netlist.directions.items():
            if direction == "input":
                for bit in netlist.port_bits(name):
                    self.drivers[bit].append(("port", bit_name(bit)))
        for target, source in netlist.assigns:
            self.drivers[target].append(("assign", source))
        for name, (master, pins) in netlist.instances.items():
            if master not in liberty:
                if not pins:
                    self.physical.add(master)
                    continue
                raise CheckError(f"no Liberty cell for {master} ({name})")
            if master not in self.kinds:
                self.kinds[master] = cell_kind(master, liberty)
            directions = liberty[master]["direction"]
            for pin, bits in pins.items():
                way = directions.get(pin)
                if way is None:
                    raise CheckError(f"{name} connects pin {pin}, which {master} does not have")
                if way == "output":
                    for bit in bits:
                        self.drivers[bit].append(("pin", name, pin))

        for bit, sources in self.drivers.items():
            if len(sources) > 1:
                raise CheckError(f"net {bit_name(bit)} has {len(sources)} drivers")

    def driver(self, bit):
        sources = self.drivers.get(bit)
        return sources[0] if sources else None

    def single_bit(self, instance, pin):
        master, pins = self.netlist.instances[instance]
        bits = pins.get(pin)
        if not bits or len(bits) != 1:
            raise CheckError(f"{instance} ({master}) has no single net on pin {pin}")
        return bits[0]

    # Walk a chain back from its scan_out
    # Every net has one driver, so the walk back cannot branch, while a walk
    # forward from scan_in would meet the functional fanout of every QN.
    def trace_chain(self, chain):
        flops = []
        inversions = 0
        buffers = 0
        seen = set()
        bit = ("scan_out", chain)
        while True:
            if bit in seen:
                raise CheckError(f"chain {chain} loops at net {bit_name(bit)}")
            seen.add(bit)
            source = self.driver(bit)
            if source is None:
                raise CheckError(f"chain {chain} breaks at undriven net {bit_name(bit)}")
            if source[0] == "port":
                if bit != ("scan_in", chain):
                    raise CheckError(f"chain {chain} starts at port {source[1]}, not scan_in[{chain}]")
                break
            if source[0] == "assign":
                bit = source[1]
                continue
            _, instance, pin = source
            master = self.netlist.instances[instance][0]
            kind = self.kinds[master]
            if kind == "flop" and pin == "QN":
                flops.append(instance)
                inversions += 1
                bit = self.single_bit(instance, "SI")
            elif kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                buffers += kind == "buffer"
                bit = self.single_bit(instance, "A")
            else:
                raise CheckError(f"chain {chain} passes through {instance} ({master}) pin {pin}")
        flops.reverse()
        return flops, inversions, buffers

    # Follow a clock net back to its port
    def clock_port(self, bit, cache):
        path = []
        port = None
        while port is None:
            if bit in cache:
                port = cache[bit]
                break
            path.append(bit)
            source = self.driver(bit)
            if source is None or len(path) > 256:
                port = ""
            elif source[0] == "port":
                port = source[1]
            elif source[0] == "assign":
                bit = source[1]
            else:
                _, instance, pin = source
                kind = self.kinds[self.netlist.instances[instance][0]]
                if kind == "gate" and pin == "GCLK":
                    bit = self.single_bit(instance, "CLK")
                elif kind in ("buffer", "inverter"):
                    bit = self.single_bit(instance, "A")
                else:
                    port = ""
        for step in path:
            cache[step] = port
        return port


# Trace and check every chain
def trace(design, plan):
    netlist = design.netlist
    flops = [name for name, (master, _) in netlist.instances.items() if design.kinds.get(master) == "flop"]
    say(f"{len(netlist.instances)} instances, {len(flops)} scan flops, "
        f"{len(design.physical)} physical-only masters")

    chains = {}
    problems = defaultdict(list)
    membership = Counter()
    clock_cache = {}
    for chain in sorted(plan):
        try:
            members, inversions, buffers = design.trace_chain(chain)
        except CheckError as error:
            problems[chain].append(str(error))
            continue
        chains[chain] = (members, inversions, buffers)
        membership.update(members)

        # Check the clock and the last stage
        clocks = Counter(design.clock_port(design.single_bit(flop, "CLK"), clock_cache) for flop in members)
        if set(clocks) != {plan[chain]}:
            found = ", ".join(f"{count} on {port or 'no port'}" for port, count in sorted(clocks.items()))
            problems[chain].append(f"chain {chain} should be on {plan[chain]}, flops are {found}")
        if not members:
            problems[chain].append(f"chain {chain} has no flops")
        elif "meta_q" in members[-1]:
            problems[chain].append(f"chain {chain} ends on synchronizer stage {members[-1]}")

    # Check that every scan flop sits on exactly one chain
    coverage = []
    missing = [flop for flop in flops if membership[flop] == 0]
    repeated = [flop for flop in flops if membership[flop] > 1]
    if missing and len(chains) == len(plan):
        coverage.append(f"{len(missing)} scan flops on no chain, for example {missing[0]}")
    if repeated:
        coverage.append(f"{len(repeated)} scan flops on more than one chain, for example {repeated[0]}")
    return chains, problems, coverage


# Generate run-time cell models
# Yosys cannot read the state table of the ICG cells and leaves them out,
# so each ICG master in use gets a wrapper around the hand-written latch model.
def write_cell_models(cell_liberty, design, folder):
    folder.mkdir(parents=True, exist_ok=True)
    models = folder / "cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in cell_liberty)
    script += f"write_verilog -noattr {models}"
    result = subprocess.run(["yosys", "-q", "-l", str(folder / "yosys.log"), "-p", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not models.is_file():
        raise CheckError(f"yosys could not write the cell models:\n{result.stdout[-2000:]}")

    # Add clock gates and physical-only cells
    extras = folder / "extra_cells.v"
    lines = []
    for master in sorted(master for master, kind in design.kinds.items() if kind == "gate"):
        lines.append(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                     f"  icg_latch gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                     f"endmodule\n")
    for master in sorted(design.physical):
        lines.append(f"module {master};\nendmodule\n")
    extras.write_text("".join(lines))
    return [models, extras]


# Build the testbench with Verilator
def build(netlist_path, models, folder, cpus, jobs):
    # Compile the C++ at -O0, because the run is a few thousand cycles and
    # optimizing the flattened netlist would take minutes.
    command = ["taskset", "-c", cpus, "verilator", "--binary", "--timing", "-j", str(jobs),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0", "--output-split", "5000",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "--top-module", "scan_shift_tb", "-Mdir", str(folder / "obj_dir"), "-o", "scan_shift",
               str(HERE / "scan_shift_tb.sv"), str(HERE / "icg_latch.sv"),
               *map(str, models), *map(str, sorted((ROOT / "sim" / "macros").glob("*.sv"))),
               str(netlist_path)]
    log = folder / "build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = log.read_text().splitlines()[-20:]
        raise CheckError("verilator build failed:\n" + "\n".join(tail))
    return folder / "obj_dir" / "scan_shift"


# Run the testbench and read its chain lines
def simulate(binary, table, folder, cpus):
    log = folder / "sim.log"
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["taskset", "-c", cpus, str(binary), f"+chains={table}"],
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
        except subprocess.TimeoutExpired:
            raise CheckError("simulation ran past 30 minutes")
    text = log.read_text()
    if result.returncode != 0 or "scan_shift_tb: done" not in text:
        raise CheckError(f"simulation exited with {result.returncode}:\n" + "\n".join(text.splitlines()[-10:]))
    for line in text.splitlines():
        if line.startswith("scan_shift_tb:") and " chain " not in line and not line.endswith(" done"):
            say(line.split(":", 1)[1].strip())
    results = {}
    for match in re.finditer(r"^scan_shift_tb: chain (\d+) sent (\d+) checked (\d+) wrong (\d+) first (-?\d+)$",
                             text, re.M):
        chain, sent, checked, wrong, first = map(int, match.groups())
        results[chain] = (sent, checked, wrong, first)
    return results


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a gate-level netlist")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "scan" / "final")
    parser.add_argument("--config", type=Path, default=ROOT / "flow" / "config.mk")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--cpus", default="8-10")
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()
    start = time.monotonic()
    failed = False

    # Check the inputs
    for path in (arguments.netlist, arguments.config, HERE / "scan_shift_tb.sv", HERE / "icg_latch.sv"):
        if not path.is_file():
            raise CheckError(f"{path} is missing")
    arguments.build.mkdir(parents=True, exist_ok=True)
    plan = read_chain_plan(arguments.config)
    for clock in CLOCKS:
        on_clock = [chain for chain in plan if plan[chain] == clock]
        if on_clock:
            say(f"chains {min(on_clock)} to {max(on_clock)} planned on {clock}")

    # Read Liberty and the netlist
    cell_liberty, macro_liberty = liberty_files(arguments.platform)
    say(f"reading {len(cell_liberty) + len(macro_liberty)} Liberty files")
    liberty = read_liberty(cell_liberty + macro_liberty)
    say(f"parsing {arguments.netlist}")
    netlist = Netlist(arguments.netlist)
    if netlist.module != "aucilla_tst":
        raise CheckError(f"top module is {netlist.module}, not aucilla_tst")
    for port in ("scan_mode", "scan_en", "scan_in", "scan_out", "core_clk", "fab_clk"):
        if port not in netlist.directions:
            raise CheckError(f"port {port} is missing")
    width = len(netlist.port_bits("scan_in"))
    if sorted(plan) != list(range(width)) or len(netlist.port_bits("scan_out")) != width:
        raise CheckError(f"SCAN_CHAINS covers chains {sorted(plan)}, the ports have {width}")
    design = Design(netlist, liberty)

    # Trace the chains
    say(f"tracing {len(plan)} chains")
    chains, problems, coverage = trace(design, plan)
    for line in coverage:
        say(f"FAIL {line}")
        failed = True
    for chain in sorted(problems):
        for line in problems[chain]:
            say(f"FAIL {line}")

    # Write the chain table for the testbench
    table = arguments.build / "chains.txt"
    with open(table, "w") as handle:
        for chain in sorted(plan):
            if chain in chains:
                members, inversions, _ = chains[chain]
                handle.write(f"{chain} {CLOCKS.index(plan[chain])} {len(members)} {inversions % 2}\n")
            else:
                handle.write(f"{chain} -1 0 0\n")

    # Build and run the simulation
    say("generating cell models with yosys")
    models = write_cell_models(cell_liberty, design, arguments.build / "models")
    say(f"building with verilator in {arguments.build}")
    build_start = time.monotonic()
    binary = build(arguments.netlist, models, arguments.build, arguments.cpus, arguments.jobs)
    say(f"built in {time.monotonic() - build_start:.0f} s, simulating")
    simulation_start = time.monotonic()
    results = simulate(binary, table, arguments.build, arguments.cpus)
    say(f"simulated in {time.monotonic() - simulation_start:.0f} s")

    # Report one line a chain
    for chain in sorted(plan):
        label = f"chain {chain:2d} {plan[chain]:8s}"
        if chain not in chains:
            say(f"{label} FAIL, not traced")
            failed = True
            continue
        members, inversions, buffers = chains[chain]
        figures = f"length {len(members):4d} inversions {inversions:4d} buffers {buffers:4d}"
        if chain not in results:
            say(f"{label} {figures} FAIL, no result from the simulation")
            failed = True
            continue
        sent, checked, wrong, first = results[chain]
        if problems[chain]:
            verdict = "FAIL, see above"
        elif checked != sent or sent <= len(members):
            verdict = f"FAIL, {checked} of {sent} bits checked"
        elif wrong:
            verdict = f"FAIL, {wrong} of {checked} bits wrong, first at cycle {first}"
        else:
            verdict = f"pass, {checked} bits"
        if not verdict.startswith("pass"):
            failed = True
        say(f"{label} {figures} {verdict}")

    say(f"{sum(len(chain[0]) for chain in chains.values())} flops on {len(chains)} chains, "
        f"{time.monotonic() - start:.0f} s in all")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        status = main()
    except CheckError as error:
        say(f"FAIL {error}")
        status = 1
    except Exception as error:
        say(f"FAIL {type(error).__name__}: {error}")
        status = 1
    print("SCAN SHIFT PASS" if status == 0 else "SCAN SHIFT FAIL", flush=True)
    sys.exit(status)
