#!/usr/bin/env python3
# Idle power check

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "tests" / "scan"))

import scan_shift as scan  # noqa: E402
from scan_shift import CheckError  # noqa: E402

FLOW_RESULTS = ROOT / "build" / "flow" / "results" / "asap7" / "aucilla_tst" / "base"
SCOPE = "idle_tb/dut"
LIMIT_PCT = 15.0
ANNOTATED_PCT = 95.0
FRAME = 128
CORE_PERIOD_NS = 0.909
FAB_PERIOD_NS = 2.5


def say(message):
    print(f"idle_power: {message}", flush=True)


# Read the full load of a sign-off run
def full_load(report_path):
    if not report_path.is_file():
        raise CheckError(f"{report_path} is missing")
    try:
        report = json.loads(report_path.read_text())
    except ValueError as error:
        raise CheckError(f"{report_path} is not JSON: {error}")
    check = report.get("checks", {}).get("power")
    if not isinstance(check, dict):
        raise CheckError(f"{report_path} holds no power check")
    if check.get("status") != "pass":
        raise CheckError(f"the sign-off power check did not pass ({check.get('status')})")
    figures = check.get("figures", {})
    values = {}
    for key in ("power_mw", "macro_power_mw"):
        value = figures.get(key, report.get("figures", {}).get(key))
        if isinstance(value, dict):
            value = value.get("value")
        if not isinstance(value, (int, float)):
            raise CheckError(f"{report_path} has no figure {key}")
        values[key] = float(value)

    # Find the corner in the check's total line
    corner = None
    for item in check.get("items", []):
        match = re.search(r"\bcorner (\S+)$", item.get("text", ""))
        if item.get("name") == "total" and match:
            corner = match.group(1)
    if corner is None:
        raise CheckError(f"{report_path} names no corner for power")
    return values["power_mw"], values["macro_power_mw"], corner


# Take the Liberty and SPEF that the sign-off power run read
def signoff_inputs(script):
    if not script.is_file():
        raise CheckError(f"{script} is missing")
    found = {}
    for line in script.read_text().splitlines():
        match = re.match(r"set ::so::(libs|spef) (.*)$", line)
        if match:
            words = re.findall(r'"((?:[^"\\]|\\.)*)"', match.group(2))
            found[match.group(1)] = [ROOT / re.sub(r"\\(.)", r"\1", word) for word in words]
    if not found.get("libs") or len(found.get("spef", [])) != 1:
        raise CheckError(f"{script} does not set the Liberty and SPEF of the power session")
    return found["libs"], found["spef"][0]


def newer(target, sources):
    return target.is_file() and all(target.stat().st_mtime > source.stat().st_mtime for source in sources)


# Build the testbench
def build(netlist, models, folder, cpus, jobs):
    binary = folder / "obj_dir" / "idle_tb"
    macros = sorted((ROOT / "sim" / "macros").glob("*.sv"))
    sources = [HERE / "idle_tb.sv", HERE.parent / "scan" / "icg_latch.sv", *models, *macros, netlist]

    # Compile at -O0, because a few thousand cycles run faster than the optimizer
    command = ["taskset", "-c", cpus, "verilator", "--binary", "--timing", "--trace", "--trace-underscore", "-j", str(jobs),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0", "--output-split", "5000",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "--top-module", "idle_tb", "-Mdir", str(folder / "obj_dir"), "-o", "idle_tb",
               *map(str, sources)]
    stamp = folder / "build.cmd"
    if newer(binary, sources) and stamp.is_file() and stamp.read_text() == " ".join(command):
        say(f"testbench is up to date in {folder}")
        return binary
    stamp.unlink(missing_ok=True)
    say(f"building with verilator in {folder}")
    start = time.monotonic()
    log = folder / "build.log"
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
        except subprocess.TimeoutExpired:
            raise CheckError("verilator build ran past 60 minutes")
    if result.returncode != 0 or not binary.is_file():
        raise CheckError("verilator build failed:\n" + "\n".join(log.read_text().splitlines()[-20:]))
    stamp.write_text(" ".join(command))
    say(f"built in {time.monotonic() - start:.0f} s")
    return binary


# Run the testbench and check its window
def simulate(binary, folder, cpus, settle_frames, window_frames):
    vcd = folder / "idle.vcd"
    vcd.unlink(missing_ok=True)
    log = folder / "sim.log"
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["taskset", "-c", cpus, str(binary), f"+vcd={vcd}",
                                     f"+settle_frames={settle_frames}", f"+window_frames={window_frames}"],
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
        except subprocess.TimeoutExpired:
            raise CheckError("simulation ran past 30 minutes")
    text = log.read_text()
    if result.returncode != 0 or "idle_tb: done" not in text:
        raise CheckError(f"simulation exited with {result.returncode}:\n" + "\n".join(text.splitlines()[-10:]))
    for line in text.splitlines():
        if line.startswith("idle_tb:") and not line.endswith(" done"):
            say(line.split(":", 1)[1].strip())
    if not vcd.is_file() or vcd.stat().st_size == 0:
        raise CheckError(f"the simulation wrote no {vcd}")
    say(f"simulated in {time.monotonic() - start:.0f} s, {vcd.stat().st_size / 1e6:.1f} MB of activity")
    return vcd


# Count the clock edges that the dump holds for the design's ports
def clock_edges(vcd):
    codes = {}
    scopes = []
    with open(vcd) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["$scope"]:
                scopes.append(words[2])
            elif words[:1] == ["$upscope"]:
                scopes.pop()
            elif words[:1] == ["$var"] and scopes == SCOPE.split("/") and words[4] in ("core_clk", "fab_clk"):
                codes[words[3]] = words[4]
            elif words[:1] == ["$enddefinitions"]:
                break
        if set(codes.values()) != {"core_clk", "fab_clk"}:
            raise CheckError(f"{vcd} holds no core_clk and fab_clk under {SCOPE}")
        # Skip the values dumped at the first time, which are no edges
        edges = dict.fromkeys(codes.values(), 0)
        times = 0
        for line in handle:
            if line[:1] == "#":
                times += 1
            elif times > 1 and line[:1] in "01" and line[1:].strip() in codes:
                edges[codes[line[1:].strip()]] += 1
    return edges


# Run the power session and read its lines
def power_session(arguments, libs, spef, vcd, folder):
    environment = dict(os.environ,
                       IDLE_LIBS=" ".join(map(str, libs)), IDLE_ODB=str(arguments.odb), IDLE_SPEF=str(spef),
                       IDLE_LAYER_RC=str(arguments.platform_rc), IDLE_SDC=str(arguments.sdc),
                       IDLE_VCD=str(vcd), IDLE_SCOPE=SCOPE)
    log = folder / "power.log"
    command = ["taskset", "-c", arguments.cpus, "openroad", "-no_init", "-no_splash", "-threads", "3",
               "-exit", str(HERE / "idle_power.tcl")]
    say(f"power session in openroad, log {log}")
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    cwd=folder, timeout=3600)
        except subprocess.TimeoutExpired:
            raise CheckError("power session ran past 60 minutes")
    text = log.read_text()
    if result.returncode != 0 or "IDLE POWER DONE" not in text:
        raise CheckError(f"power session exited with {result.returncode}:\n" + "\n".join(text.splitlines()[-15:]))
    if re.search(r"^\[?(ERROR|Error)", text, re.M):
        raise CheckError(f"power session reported an error, see {log}")
    say(f"power session took {time.monotonic() - start:.0f} s")

    # Read the result lines
    found = {"power": {}, "clocks": {}, "gates": {}, "origins": {}, "behind": {}, "largest": {}}
    patterns = {
        "POWER": (r"POWER (\w+) (\d+) (\S+) (\S+) (\S+) (\S+)", "power"),
        "CLOCKPINS": (r"CLOCKPINS (\w+) (\d+) (\d+) (\d+)", "clocks"),
        "GATE": (r"GATE (\S+) (\S+) (\S+)", "gates"),
        "ORIGIN": (r"ORIGIN (\S+) (\d+)", "origins"),
        "BEHIND": (r"(BEHIND) (\d+) (\d+)", "behind"),
        "LARGEST": (r"LARGEST (\S+) (\S+)", "largest"),
    }
    for line in text.splitlines():
        keyword = line.split(" ", 1)[0]
        if keyword not in patterns:
            continue
        pattern, table = patterns[keyword]
        match = re.fullmatch(pattern, line.strip())
        if match is None:
            raise CheckError(f"cannot parse '{line}' in {log}")
        try:
            name, *values = match.groups()
            if table == "gates":
                values = [float(values[0]), values[1]]
            else:
                values = [float(value) for value in values]
        except ValueError:
            raise CheckError(f"cannot parse '{line}' in {log}")
        found[table][name] = values
    if "BEHIND" not in found["behind"]:
        raise CheckError(f"power session did not walk the gated clock trees, see {log}")
    for group in ("std_cells", "macros"):
        if group not in found["power"]:
            raise CheckError(f"power session gave no {group} line, see {log}")
    for clock in ("core_clk", "fab_clk"):
        if clock not in found["clocks"]:
            raise CheckError(f"power session gave no {clock} clock pins, see {log}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Idle standard-cell power against the sign-off full load")
    parser.add_argument("netlist", type=Path, nargs="?", default=FLOW_RESULTS / "6_final.v")
    parser.add_argument("--odb", type=Path, default=FLOW_RESULTS / "6_final.odb")
    parser.add_argument("--report", type=Path, default=ROOT / "build" / "signoff" / "aucilla_tst" / "report.json")
    parser.add_argument("--power-script", type=Path,
                        help="the sign-off power session script (default: power/power.tcl beside the report)")
    parser.add_argument("--spef", help="a SPEF file, or 'placement' for estimates (default: the sign-off one)")
    parser.add_argument("--kit-liberty", action="store_true",
                        help="read the kit's TT Liberty instead of the sign-off session's list")
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints" / "func.sdc")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "power" / "idle")
    parser.add_argument("--settle-frames", type=int, default=10)
    parser.add_argument("--window-frames", type=int, default=4)
    parser.add_argument("--cpus", default="8-10")
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()
    arguments.platform_rc = arguments.platform / "setRC.tcl"
    for name in ("netlist", "odb", "report", "sdc", "build", "power_script"):
        if getattr(arguments, name) is not None:
            setattr(arguments, name, getattr(arguments, name).absolute())
    if arguments.spef and arguments.spef != "placement":
        arguments.spef = Path(arguments.spef).absolute()
    start = time.monotonic()

    # Read the full load first, so that a bad report fails at once
    power_mw, macro_mw, corner = full_load(arguments.report)
    full_cells_mw = power_mw - macro_mw
    say(f"full load from {arguments.report}: {power_mw:.3f} mW, macros {macro_mw:.3f} mW, "
        f"standard cells {full_cells_mw:.3f} mW at corner {corner}")
    if full_cells_mw <= 0:
        raise CheckError(f"the full-load standard-cell power is {full_cells_mw:.3f} mW")

    # Choose the Liberty and parasitics
    script = arguments.power_script or arguments.report.parent / "power" / "power.tcl"
    if arguments.kit_liberty or arguments.spef:
        cell_liberty, macro_liberty = scan.liberty_files(arguments.platform)
        libs = cell_liberty + macro_liberty if arguments.kit_liberty else signoff_inputs(script)[0]
        spef = arguments.spef or signoff_inputs(script)[1]
        say(f"development run: {'kit TT Liberty' if arguments.kit_liberty else 'sign-off Liberty'}, "
            f"parasitics {spef}")
    else:
        libs, spef = signoff_inputs(script)
        say(f"sign-off power session {script}: {len(libs)} Liberty files, parasitics {spef}")
    corner_names = {name for path in libs for name in re.findall(r"_(TT|SS|FF)_", path.name)}
    if corner_names and corner_names != {corner}:
        raise CheckError(f"the Liberty is for {', '.join(sorted(corner_names))}, the full load for {corner}")
    for path in [*libs, arguments.netlist, arguments.odb, arguments.sdc]:
        if not path.is_file():
            raise CheckError(f"{path} is missing")
    if spef != "placement" and not Path(spef).is_file():
        raise CheckError(f"{spef} is missing")
    arguments.build.mkdir(parents=True, exist_ok=True)

    # Generate cell models from the netlist's masters
    cell_liberty, macro_liberty = scan.liberty_files(arguments.platform)
    say(f"parsing {arguments.netlist}")
    netlist = scan.Netlist(arguments.netlist)
    if netlist.module != "aucilla_tst":
        raise CheckError(f"top module is {netlist.module}, not aucilla_tst")
    design = scan.Design(netlist, scan.read_liberty(cell_liberty + macro_liberty))
    gates = sum(design.kinds.get(master) == "gate" for master, _ in netlist.instances.values())
    say(f"{len(netlist.instances)} instances, {gates} clock gates")
    models_folder = arguments.build / "models"
    models = [models_folder / "cells.v", models_folder / "extra_cells.v"]
    if not newer(models[1], [arguments.netlist]):
        say("generating cell models with yosys")
        models = scan.write_cell_models(cell_liberty, design, models_folder)

    # Simulate the idle ports
    binary = build(arguments.netlist, models, arguments.build, arguments.cpus, arguments.jobs)
    vcd = simulate(binary, arguments.build, arguments.cpus, arguments.settle_frames, arguments.window_frames)

    # Check that both clocks ran through the window
    edges = clock_edges(vcd)
    cycles = arguments.window_frames * FRAME
    say(f"dump holds {edges['core_clk']} core_clk and {edges['fab_clk']} fab_clk edges")
    if abs(edges["core_clk"] - 2 * cycles) > 1 or edges["fab_clk"] < 2 * int(cycles * CORE_PERIOD_NS / FAB_PERIOD_NS):
        raise CheckError(f"the window should hold {2 * cycles} core_clk edges and the fab_clk edges of the same time")

    # Measure the window's power
    found = power_session(arguments, libs, spef, vcd, arguments.build)
    failed = False

    # Check that the simulation gave the activity
    # Pins that only a clock port reaches keep the SDC's rate, which is exact while their clock runs free.
    pins = sum(count[0] for count in found["origins"].values())
    for origin, count in sorted(found["origins"].items()):
        say(f"{int(count[0])} of {int(pins)} pins have activity from {origin}")
    covered = sum(found["origins"].get(origin, [0])[0] for origin in ("vcd", "constant", "clock"))
    share = 100.0 * covered / pins if pins else 0.0
    if share < ANNOTATED_PCT:
        say(f"FAIL only {share:.1f}% of pins have simulated, constant or free-running clock activity "
            f"(at least {ANNOTATED_PCT:g}%)")
        failed = True
    behind, free_running = found["behind"]["BEHIND"]
    say(f"{int(behind)} pins behind clock gates, {int(free_running)} of them at the free-running rate")
    if free_running:
        say("FAIL pins behind clock gates took the free-running clock rate instead of the simulation's")
        failed = True
    for clock, (count, toggling, simulated) in sorted(found["clocks"].items()):
        say(f"{clock}: {int(toggling)} of {int(count)} register clock pins toggle, "
            f"{int(simulated)} of them with simulated activity")
    if found["clocks"]["core_clk"][2] == 0:
        say("FAIL no core_clk register clock pin toggles in the simulation, so the window is broken")
        failed = True
    running = {name: rate for name, (rate, _) in found["gates"].items() if rate > 0}
    say(f"{len(found['gates']) - len(running)} of {len(found['gates'])} clock gates stopped")
    for name, rate in sorted(running.items()):
        say(f"gate {name} toggles {rate / 1e6:.1f} million times a second")
    for name, (watts,) in sorted(found["largest"].items(), key=lambda entry: -entry[1][0]):
        say(f"largest idle cell {name} {watts * 1e6:.2f} uW")

    # Compare with the full load
    cells_count, internal, switching, leakage, total = found["power"]["std_cells"]
    idle_mw = total * 1e3
    ratio = 100.0 * idle_mw / full_cells_mw
    say(f"idle standard cells: {idle_mw:.4f} mW over {int(cells_count)} instances "
        f"(internal {internal * 1e3:.4f}, switching {switching * 1e3:.4f}, leakage {leakage * 1e3:.4f})")
    say(f"idle macros, left out: {found['power']['macros'][4] * 1e3:.4f} mW")
    say(f"full-load standard cells: {full_cells_mw:.4f} mW (power_mw - macro_power_mw)")
    verdict = "PASS" if ratio <= LIMIT_PCT else "FAIL"
    say(f"{verdict} idle is {ratio:.2f}% of full load (at most {LIMIT_PCT:g}%)")
    failed = failed or verdict == "FAIL"
    say(f"{time.monotonic() - start:.0f} s in all")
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
    print("IDLE POWER PASS" if status == 0 else "IDLE POWER FAIL", flush=True)
    sys.exit(status)
