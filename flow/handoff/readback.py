#!/usr/bin/env python3
"""Aucilla-TST hand-off read-back"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from openroad import Design, Tech

DESIGN = "aucilla_tst"
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "scan_shift")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"

SIDES = [
    (r"^ing_", "west"),
    (r"^egr_", "east"),
    (r"^ahb_", "north"),
    (r"^(core_clk|fab_clk|core_rst_n|fab_rst_n)$", "north"),
    (r"^scan_", "south"),
]

# Port budgets at the slow corner in ps, counted from the mean clock arrival at the registers
CORE_PERIOD = 909.0
FAB_PERIOD = 2500.0
INGRESS_INPUT_DELAY = 410.0
EGRESS_OUTPUT_DELAY = 365.0
AHB_DELAY = 1250.0

# Output loads of the budgets in fF
EGRESS_LOAD = 5.0
AHB_LOAD = 10.0

# Arc types that Liberty counts as combinational, a missing timing_type among them
COMBINATIONAL = ("combinational", "combinational_rise", "combinational_fall")

# Commands that read a file or the environment, at the start of a command
FILE_READS = re.compile(r"(?:^|[\[;{])\s*(source|include|open|exec|load|file|glob|package|read_\w+)\b|(env\()")

# Read-back of one SDC, in a fresh openroad
CHECK_SDC = Path(__file__).with_name("check_sdc.tcl")

# The slave decodes a transfer from HTRANS[1] alone, so HTRANS[0] drives nothing and has no arc. Its arcs are
# asked for again as soon as the netlist connects it.
UNREAD_INPUTS = ("ahb_htrans[0]",)

failures = []
unread = set()


def report(name, ok, detail):
    print(f"readback: {name}: {detail} ... {'ok' if ok else 'FAIL'}", flush=True)
    if not ok:
        failures.append(f"{name}: {detail}")
    return ok


def need_file(path):
    return report("file", path.is_file(), f"{path} {'present' if path.is_file() else 'missing'}")


def expected_side(name):
    for pattern, side in SIDES:
        if re.match(pattern, name):
            return side
    return None


def read_netlist(path):
    """Port directions of the block's module, by bit"""
    text = path.read_text()
    header = re.search(rf"^module\s+{DESIGN}\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        report("netlist", False, f"no module {DESIGN} in {path}")
        return {}
    listed = [name.strip() for name in header.group(1).split(",")]
    ports = {}
    declared = set()
    lines = text[header.end():].splitlines()
    for line in lines:
        if not line.strip():
            continue
        found = re.match(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;\s*$", line)
        if not found:
            if re.match(r"^\s*(wire|reg|supply0|supply1)\b|^\s*\S+\s+\S+\s*\(|^\s*endmodule", line):
                break
            report("netlist", False, f"unparsed line after the port list: {line.strip()}")
            continue
        direction, msb, lsb, name = found.groups()
        declared.add(name)
        if msb is None:
            ports[name] = direction
        else:
            step = 1 if int(lsb) >= int(msb) else -1
            for bit in range(int(msb), int(lsb) + step, step):
                ports[f"{name}[{bit}]"] = direction
    for name in listed:
        report("netlist", name in declared, f"port {name} {'declared' if name in declared else 'not declared'}")
    print(f"readback: netlist: {len(ports)} port bits in {path}", flush=True)
    body = text[header.end():]
    for name in UNREAD_INPUTS:
        if name in ports and f"({name})" not in body:
            unread.add(name)
            print(f"readback: netlist: {name} is connected to nothing", flush=True)
    return ports


# Run the pin script with place_pin recording its arguments, in an interpreter of its own
PIN_READER = r"""
interp create pin_reader
pin_reader eval {
  set placed {}
  proc place_pin {args} {
    set name [lindex $args [lsearch -exact $args -pin_name]+1]
    set layer [lindex $args [lsearch -exact $args -layer]+1]
    lassign [lindex $args [lsearch -exact $args -location]+1] x y
    lappend ::placed [format "%s %s %s %s" $name $layer $x $y]
  }
}
set status [catch { pin_reader eval [list source {PATH}] } message]
set rows [pin_reader eval { join $::placed "\n" }]
interp delete pin_reader
if { $status } { error $message }
set rows
"""


def read_pin_layers(design, path, width, height, units):
    """Side and layer of every port as the floorplan's pin script places it"""
    try:
        rows = design.evalTclString(PIN_READER.replace("PATH", str(path)))
    except Exception as error:
        report("pin script", False, f"{path} could not be run: {error}")
        return {}
    pins = {}
    for row in rows.splitlines():
        fields = row.split()
        if len(fields) != 4:
            report("pin script", False, f"unparsed placement: {row}")
            continue
        name, layer = fields[:2]
        x, y = (round(float(value) * units) for value in fields[2:])
        sides = [side for side, edge in (("west", x == 0), ("east", x == width), ("south", y == 0),
                                         ("north", y == height)) if edge]
        pins[name] = (sides[0] if len(sides) == 1 else "inside", layer)
    print(f"readback: pin script: {len(pins)} pins placed by {path}", flush=True)
    return pins


def parse_liberty(path):
    """Group tree of a Liberty file; every line must be a group, an attribute or a comment"""
    root = {"type": "root", "name": "", "attributes": {}, "complex": {}, "groups": []}
    stack = [root]
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or re.fullmatch(r"/\*.*\*/", text):
            continue
        group = re.fullmatch(r"(\w+)\s*\(\s*\"?([^\"]*?)\"?\s*\)\s*\{", text)
        simple = re.fullmatch(r"(\w+)\s*:\s*([^;]*?)\s*;?", text)
        compound = re.fullmatch(r"(\w+)\s*\((.*)\)\s*;", text)
        if group:
            node = {"type": group.group(1), "name": group.group(2), "attributes": {}, "complex": {}, "groups": []}
            stack[-1]["groups"].append(node)
            stack.append(node)
        elif text == "}":
            if len(stack) == 1:
                report(path.name, False, f"line {number}: closing brace outside any group")
                continue
            stack.pop()
        elif simple:
            stack[-1]["attributes"][simple.group(1)] = simple.group(2).strip('"')
        elif compound:
            stack[-1]["complex"].setdefault(compound.group(1), []).append(compound.group(2))
        else:
            report(path.name, False, f"line {number}: unparsed: {text}")
    if len(stack) != 1:
        report(path.name, False, f"{len(stack) - 1} groups left open at the end")
    return root


def numbers(argument):
    return [float(value) for value in argument.strip().strip('"').replace('"', "").split(",")]


def table_value(table, templates, load):
    """The table's value at the given output load, linear between its points as the timer does"""
    rows = table["complex"].get("values", [])
    if len(rows) != 1 or '","' in rows[0]:
        return None
    values = numbers(rows[0])
    if table["name"] == "scalar":
        return values[0] if len(values) == 1 else None
    indices = table["complex"].get("index_1") or templates.get(table["name"])
    if not indices:
        return None
    index = numbers(indices[0])
    if len(index) != len(values) or len(index) < 2:
        return None
    segment = 0
    while segment < len(index) - 2 and load > index[segment + 1]:
        segment += 1
    low, high = index[segment], index[segment + 1]
    return values[segment] + (values[segment + 1] - values[segment]) * (load - low) / (high - low)


def liberty_arcs(root, path):
    """{pin: {'direction': d, 'arcs': [(related, type, {table: group})]}} of the block's cell, and its templates"""
    libraries = [group for group in root["groups"] if group["type"] == "library"]
    if len(libraries) != 1:
        report(path.name, False, f"{len(libraries)} library groups")
        return {}, {}
    library = libraries[0]
    templates = {group["name"]: group["complex"].get("index_1") for group in library["groups"]
                 if group["type"] == "lu_table_template"}
    cells = [group for group in library["groups"] if group["type"] == "cell" and group["name"] == DESIGN]
    if not report(path.name, len(cells) == 1, f"library {library['name']} holds cell {DESIGN} {len(cells)} time(s)"):
        return {}, templates
    pins = {}
    members = list(cells[0]["groups"])
    while members:
        group = members.pop(0)
        if group["type"] == "bus":
            members.extend(group["groups"])
            continue
        if group["type"] != "pin":
            continue
        arcs = []
        for timing in group["groups"]:
            if timing["type"] != "timing":
                continue
            tables = {table["type"]: table for table in timing["groups"]}
            kind = timing["attributes"].get("timing_type", "combinational")
            arcs.append((timing["attributes"].get("related_pin"), kind, tables))
        pins[group["name"]] = {"direction": group["attributes"].get("direction"), "arcs": arcs}
    return pins, templates


def worst_arc(pins, templates, pin, related, kind, tables, load=0.0):
    """The larger of the rise and fall figures of one arc, or None where the arc or a table is missing"""
    entry = pins.get(pin)
    if not entry:
        return None
    figures = []
    for arc_related, arc_kind, arc_tables in entry["arcs"]:
        if arc_related != related or arc_kind != kind:
            continue
        for name in tables:
            if name not in arc_tables:
                return None
            value = table_value(arc_tables[name], templates, load)
            if value is None:
                return None
            figures.append(value)
    return max(figures) if figures else None


def read_arrivals(path):
    arrivals = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["clock", "corner", "mean_ps"]:
        report("arrival", False, f"{path} has no header line")
        return arrivals
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 3 or not re.fullmatch(r"-?\d+(\.\d+)?", fields[2]):
            report("arrival", False, f"unparsed line in {path}: {line}")
            continue
        arrivals[fields[0]] = float(fields[2])
        print(f"readback: arrival: mean arrival of {fields[0]} at {fields[1]} is {float(fields[2]):.1f} ps", flush=True)
    return arrivals


def sdc_reads_nothing(path):
    """True where no command of the SDC reads a file or the environment; comment lines are skipped"""
    clean = True
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        for found in FILE_READS.finditer(line):
            what = f"reads a file ({found.group(1)})" if found.group(1) else "reads the environment"
            clean = report(path.name, False, f"line {number} {what}: {line.strip()}") and clean
    if clean:
        report(path.name, True, "no command reads a file or the environment")
    return clean


def check_sdc(path, corner, arcs, log):
    """Read the SDC back in a fresh openroad and return its exit status and output lines"""
    environment = dict(os.environ,
                       CHECK_SDC=str(path), CHECK_DESIGN=DESIGN, CHECK_NETLIST=str(netlist_path),
                       CHECK_SPEF=str(spef_path), CHECK_WORK=str(arguments.work),
                       CHECK_LEFS=" ".join(str(lef) for lef in [arguments.tech_lef, *arguments.lef]),
                       CHECK_LIBS=" ".join(str(lib) for lib in getattr(arguments, f"liberty_{corner}")),
                       CHECK_ARCS=" ".join(f"{{{source}}} {{{target}}}" for source, target in arcs))
    print(f"readback: {path.name}: reading back with the netlist, the SPEF and the kit at {corner}", flush=True)
    started = time.monotonic()
    with open(log, "w") as output:
        status = subprocess.run([shutil.which("openroad"), "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 str(CHECK_SDC)], env=environment, stdout=output, stderr=subprocess.STDOUT).returncode
    print(f"readback: {path.name}: openroad ended with status {status} after {time.monotonic() - started:.0f} s, "
          f"log {log}", flush=True)
    return status, log.read_text().splitlines()


def judge_sdc(path, status, lines):
    """Failures of one SDC read-back; returns the arcs that it classified"""
    kinds = {}
    reading = False
    done = False
    for line in lines:
        if line.startswith("check_sdc: reading "):
            reading = True
        elif re.search(r"\[(WARNING|ERROR) |^(Warning|Error): ", line):
            report(path.name, False, f"{'while reading or timing the SDC' if reading else 'while loading'}: {line}")
        elif line.startswith("check_sdc: error: ") or line.startswith("check_sdc: missing: "):
            report(path.name, False, line.split(": ", 2)[2])
        elif line.startswith("check_sdc: setup: "):
            report(path.name, False, f"check_setup: {line.split(': ', 2)[2]}")
        elif line.startswith("check_sdc: arc: "):
            source, target, kind = line.split(": ", 2)[2].split()
            kinds[(source, target)] = kind
        elif line.startswith("check_sdc: done"):
            done = True
        elif line.startswith("check_sdc: "):
            print(f"readback: {path.name}: {line.split(': ', 1)[1]}", flush=True)
    report(path.name, status == 0 and done, f"read-back {'completed' if done else 'did not complete'}, "
           f"exit status {status}")
    return kinds


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--views", required=True, type=Path)
parser.add_argument("--tech-lef", required=True, type=Path)
parser.add_argument("--pins", required=True, type=Path)
parser.add_argument("--lef", required=True, type=Path, nargs="+", help="the kit's cell LEFs and the macros' LEFs")
for corner in CORNERS:
    parser.add_argument(f"--liberty-{corner}", required=True, type=Path, nargs="+",
                        help=f"the kit's Liberty at the {corner} corner, with the macros' models")
parser.add_argument("--work", required=True, type=Path, help="folder for the SDC read-backs' logs and Liberty copies")
parser.add_argument("--jobs", type=int, default=1, help="SDC read-backs run at once")
arguments = parser.parse_args()

# Check the files
lef_path = arguments.views / f"{DESIGN}.lef"
netlist_path = arguments.views / f"{DESIGN}.v"
spef_path = arguments.views / f"{DESIGN}.spef"
liberty_paths = {corner: arguments.views / f"{DESIGN}_{corner}.lib" for corner in CORNERS}
arrival_paths = {corner: arguments.views / f"clock_arrival_{corner}.tsv" for corner in CORNERS}
sdc_paths = {(mode, corner): arguments.views / f"{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS}
present = {path: need_file(path) for path in
           [arguments.tech_lef, arguments.pins, lef_path, netlist_path, spef_path, *arrival_paths.values(),
            *liberty_paths.values(), *sdc_paths.values()]}
kit = [*arguments.lef, *[lib for corner in CORNERS for lib in getattr(arguments, f"liberty_{corner}")]]
missing = [path for path in kit if not path.is_file()]
report("kit", not missing, f"{len(kit) - len(missing)} of {len(kit)} LEF and Liberty files present"
       + "".join(f", {path} missing" for path in missing))

# Read the netlist
netlist = read_netlist(netlist_path) if present[netlist_path] else {}
report("netlist", bool(netlist), f"{len(netlist)} port bits")

# Load the abstract and the timing models as a cell
tech = Tech()
loaded = {}
for path, read in [(arguments.tech_lef, tech.readLef), (lef_path, tech.readLef),
                   *[(path, tech.readLiberty) for path in liberty_paths.values()]]:
    if not present[path]:
        continue
    print(f"readback: reading {path}", flush=True)
    try:
        read(str(path))
        loaded[path] = True
    except Exception as error:
        report("read", False, f"{path} could not be read: {error}")
design = Design(tech)

# Abstract pins against the netlist
master = None
for library in tech.getDB().getLibs():
    master = master or library.findMaster(DESIGN)
report("lef", master is not None, f"macro {DESIGN} {'read' if master else 'not found'} in {lef_path}")
lef_pins = {}
if master:
    width, height = master.getWidth(), master.getHeight()
    units = tech.getDB().getTech().getDbUnitsPerMicron()
    print(f"readback: lef: {DESIGN} is {width / units:.3f} x {height / units:.3f} um with {len(master.getMTerms())} pins",
          flush=True)
    for term in master.getMTerms():
        boxes = [box for pin in term.getMPins() for box in pin.getGeometry()]
        lef_pins[term.getName()] = (term.getIoType(), term.getSigType(), boxes)

pin_layers = {}
if master and present[arguments.pins]:
    pin_layers = read_pin_layers(design, arguments.pins, width, height, units)

signal_pins = {name: entry for name, entry in lef_pins.items() if name not in SUPPLIES}
if master:
    for name in sorted(set(netlist) - set(signal_pins)):
        report("lef", False, f"netlist port {name} has no pin in the abstract")
    for name in sorted(set(signal_pins) - set(netlist)):
        report("lef", False, f"abstract pin {name} is no port of the netlist")
    mismatched = 0
    for name in sorted(set(netlist) & set(signal_pins)):
        direction = signal_pins[name][0].lower()
        if direction != netlist[name]:
            mismatched += 1
            report("lef", False, f"{name} is {direction} in the abstract and {netlist[name]} in the netlist")
    report("lef", mismatched == 0, f"directions of {len(set(netlist) & set(signal_pins))} pins against the netlist")

# Abstract pin sides and layers against the floorplan
for name in sorted(signal_pins):
    io_type, sig_type, boxes = signal_pins[name]
    side = expected_side(name)
    planned = pin_layers.get(name)
    if side is None or planned is None:
        report("lef side", False, f"{name} has no side rule or no row in the pin script")
        continue
    if planned[0] != side:
        report("pin script", False, f"{name} is placed {planned[0]} by the pin script, but belongs {side}")
    if not boxes:
        report("lef side", False, f"{name} has no shape")
        continue
    layers = sorted({box.getTechLayer().getName() for box in boxes})
    distances = {
        "west": min(box.xMin() for box in boxes),
        "east": width - max(box.xMax() for box in boxes),
        "south": min(box.yMin() for box in boxes),
        "north": height - max(box.yMax() for box in boxes),
    }
    found = min(distances, key=distances.get) if min(distances.values()) == 0 else "inside"
    report("lef side", found == side and layers == [planned[1]],
           f"{name} on {found} {' '.join(layers)}, planned {side} {planned[1]}")

# Supply pins
for name, use in SUPPLIES.items():
    if name not in lef_pins:
        report("lef supply", False, f"{name} missing")
        continue
    io_type, sig_type, boxes = lef_pins[name]
    layers = sorted({box.getTechLayer().getName() for box in boxes})
    report("lef supply", sig_type == use and layers == [SUPPLY_LAYER],
           f"{name} is {sig_type} with {len(boxes)} shapes on {' '.join(layers) or 'no layer'}, "
           f"must be {use} on {SUPPLY_LAYER}")

# Timing model pins against the netlist
arrivals = {}
for corner, path in arrival_paths.items():
    arrivals[corner] = read_arrivals(path) if present[path] else {}
    for clock in ("core_clk", "fab_clk"):
        if clock not in arrivals[corner]:
            report("arrival", False, f"no mean arrival of {clock} at {corner}")
combinational = {corner: [] for corner in CORNERS}
worst = {}
for corner, path in liberty_paths.items():
    if not present[path]:
        continue
    library = f"{DESIGN}_{corner}"
    if loaded.get(path):
        listing = design.evalTclString(
            f"join [lmap pin [get_lib_pins -quiet {library}/{DESIGN}/*] "
            "{ if { [$pin is_bus] } { continue } ; format {%s %s} [get_name $pin] [get_property $pin direction] }] \\n")
        model_pins = dict(line.split() for line in listing.splitlines() if line.strip())
        report(library, bool(model_pins), f"{len(model_pins)} pins read by the timer")
        for name in sorted(set(netlist) - set(model_pins)):
            report(library, False, f"netlist port {name} has no pin in the timing model")
        for name in sorted(set(model_pins) - set(netlist) - set(SUPPLIES)):
            report(library, False, f"timing model pin {name} is no port of the netlist")
        mismatched = 0
        for name in sorted(set(netlist) & set(model_pins)):
            if model_pins[name] != netlist[name]:
                mismatched += 1
                report(library, False,
                       f"{name} is {model_pins[name]} in the timing model and {netlist[name]} in the netlist")
        report(library, mismatched == 0, f"directions of {len(set(netlist) & set(model_pins))} pins against the netlist")
    else:
        report(library, False, "not read by the timer, so its pins and directions are not compared")

    # Parse the arcs
    print(f"readback: parsing {path}", flush=True)
    pins, templates = liberty_arcs(parse_liberty(path), path)

    # Supply pins, which the model writes as plain inputs
    for name in SUPPLIES:
        entry = pins.get(name)
        count = len(entry["arcs"]) if entry else None
        report(f"{corner} supply", entry is not None and count == 0,
               f"{name} is {entry['direction'] if entry else 'missing'} with {count} arcs, must carry none")

    # Port arcs, and their budgets at the slow corner
    for name in sorted(netlist):
        if name in unread:
            count = len(pins[name]["arcs"]) if name in pins else None
            report(f"{corner} arc", count == 0, f"{name} drives nothing, so it has no arcs ({count} found)")
            continue
        if name.startswith("ing_"):
            checks = [("core_clk", "setup_rising", CORE_PERIOD - INGRESS_INPUT_DELAY, 0.0),
                      ("core_clk", "hold_rising", None, 0.0)]
        elif name.startswith("egr_"):
            checks = [("core_clk", "rising_edge", CORE_PERIOD - EGRESS_OUTPUT_DELAY, EGRESS_LOAD)]
        elif name.startswith("ahb_") and netlist[name] == "input":
            checks = [("fab_clk", "setup_rising", FAB_PERIOD - AHB_DELAY, 0.0),
                      ("fab_clk", "hold_rising", None, 0.0)]
        elif name.startswith("ahb_"):
            checks = [("fab_clk", "rising_edge", FAB_PERIOD - AHB_DELAY, AHB_LOAD)]
        else:
            checks = []
        for clock, kind, budget, load in checks:
            tables = ("cell_rise", "cell_fall") if kind == "rising_edge" else ("rise_constraint", "fall_constraint")
            value = worst_arc(pins, templates, name, clock, kind, tables, load)
            if value is None:
                report(f"{corner} arc", False, f"{name} has no {kind} arc from {clock} with both tables")
                continue
            if budget is None or corner != "slow":
                report(f"{corner} arc", True, f"{name} {kind} {clock} {value:.1f} ps")
                continue
            if clock not in arrivals["slow"]:
                report(f"{corner} budget", False, f"{name} {kind} {value:.1f} ps, no mean arrival of {clock}")
                continue
            # The model's setup counts from the clock port, less the insertion delay, and its clock-to-output
            # counts from the clock port with the insertion delay, so both move by the mean arrival.
            mean = arrivals["slow"][clock]
            if kind == "setup_rising":
                counted = value + mean
                formula = f"{value:.1f} + {mean:.1f}"
            else:
                counted = value - mean
                formula = f"{value:.1f} - {mean:.1f}"
            report(f"{corner} budget", counted <= budget,
                   f"{name} {kind} {clock} {formula} = {counted:.1f} ps, budget {budget:.0f} ps")
            group = (name.split("_")[0], kind, budget)
            if group not in worst or counted > worst[group][0]:
                worst[group] = (counted, name)

    # Collect the combinational arcs from an input to an output
    for name, entry in sorted(pins.items()):
        if entry["direction"] != "output":
            continue
        for related, kind, _ in entry["arcs"]:
            for source in (related or "").split():
                if kind in COMBINATIONAL and pins.get(source, {}).get("direction") == "input":
                    combinational[corner].append((source, name))
    print(f"readback: {corner}: {len(combinational[corner])} combinational arcs from an input to an output",
          flush=True)

# Read back each SDC that reads nothing outside itself
# The functional read-back of each corner also traces that corner's combinational arcs through the netlist.
readable = [key for key, path in sdc_paths.items() if present[path] and sdc_reads_nothing(path)]
classified = {}
if present[netlist_path] and present[spef_path] and not missing:
    arguments.work.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        runs = {(mode, corner): pool.submit(check_sdc, sdc_paths[mode, corner], corner,
                                            combinational[corner] if mode == "func" else [],
                                            arguments.work / f"check_{mode}_{corner}.log")
                for mode, corner in readable}
    for (mode, corner), run in runs.items():
        kinds = judge_sdc(sdc_paths[mode, corner], *run.result())
        if mode == "func":
            classified[corner] = kinds
else:
    report("sdc", False, "no SDC read back, because the netlist, the SPEF or a kit file is missing")

# Fail each combinational arc unless its paths all run through a register's asynchronous clear or preset
for corner in CORNERS:
    for source, target in combinational[corner]:
        kind = classified.get(corner, {}).get((source, target))
        detail = {"clear": "passes only through an asynchronous clear or preset",
                  "logic": "is combinational, through logic in the netlist",
                  "none": "is combinational, with no path in the netlist",
                  None: "is combinational and was not classified"}[kind]
        report(f"{corner} arc", kind == "clear", f"{source} to {target} {detail}")

# Summary
for (interface, kind, budget), (counted, name) in sorted(worst.items()):
    print(f"readback: worst {interface} {kind} at slow: {counted:.1f} ps at {name}, budget {budget:.0f} ps", flush=True)
for corner, arcs in combinational.items():
    print(f"readback: combinational arcs from an input to an output at {corner}: {len(arcs)}", flush=True)
if failures:
    print(f"readback: FAIL, {len(failures)} failure(s)", flush=True)
    for failure in failures:
        print(f"readback: FAIL {failure}", flush=True)
    sys.exit(1)
print("readback: PASS", flush=True)
