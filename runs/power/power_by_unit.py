#!/usr/bin/env python3
"""Standard-cell power by group and unit"""

import argparse
import collections
import json
import math
import os
import re
import sys

import odb

TOLERANCE_PCT = 0.5
PORTS = 8
WORD = 64
UNITS = (
    ["u_crossbar", "u_req_fifo"]
    + [f"g_port[{port}].u_ingress" for port in range(PORTS)]
    + [f"g_port[{port}].u_egress" for port in range(PORTS)]
    + ["u_path_assign", "u_conn_mem", "u_frame", "u_ahb_slave", "u_status_sync", "others"]
)
UNIT_PATTERN = re.compile(r"^(g_port\[\d+\]\.u_(?:ingress|egress)|u_\w+)[./]")
OUTPUT_UNITS = [
    (re.compile(r"^egr_data\[(\d+)\]$"), lambda bit: f"g_port[{int(bit) // WORD}].u_egress"),
    (re.compile(r"^egr_(?:valid|parity)\[(\d+)\]$"), lambda port: f"g_port[{port}].u_egress"),
    (re.compile(r"^egr_sof$"), lambda: "u_frame"),
    (re.compile(r"^ahb_"), lambda: "u_ahb_slave"),
]
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "CORE_ANTENNACELL"}
CLOCK_GATE_MASTER = re.compile(r"^ICG")
GROUP_UNITS = 4
SMALL_GROUP = 0.01


class CannotRun(Exception):
    pass


def say(text):
    print(f"power_by_unit: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


def unit_of(name):
    found = UNIT_PATTERN.match(name)
    if found and found.group(1) in UNITS:
        return found.group(1)
    return "others"


def register_group(name):
    stem = name.split("$", 1)[0]
    stem = re.sub(r"(\[\d+\])+$", "", stem)
    return re.sub(r"^g_port\[\d+\]", "g_port[*]", stem)


def output_unit(name):
    for pattern, unit in OUTPUT_UNITS:
        found = pattern.match(name)
        if found:
            return unit(*found.groups())
    return "others"


def read_table(path):
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    rows = {}
    with open(path) as table:
        first = table.readline().rstrip("\n")
        if first != header:
            raise CannotRun(f"{path} line 1 is not the expected header: {first[:80]!r}")
        for number, line in enumerate(table, start=2):
            if not line.endswith("\n"):
                raise CannotRun(f"{path} line {number} has no line end, so the table was cut short")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise CannotRun(f"{path} line {number} has {len(fields)} fields, not 6")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise CannotRun(f"{path} line {number} has a field that is not a number")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise CannotRun(f"{path} line {number} has a power that is not finite")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-18:
                raise CannotRun(f"{path} line {number}: the parts do not add up to total_w")
            if fields[0] in rows:
                raise CannotRun(f"{path} line {number} repeats instance {fields[0]}")
            rows[fields[0]] = (fields[1], total, leakage)
    return rows


def read_figures(path):
    with open(path) as report:
        figures = json.load(report).get("figures", {})
    wanted = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
              "combinational_power_mw", "leakage_power_mw"]
    missing = [key for key in wanted if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise CannotRun(f"{path} has no figure {', '.join(missing)}")
    return {key: float(figures[key]) for key in wanted}


def classify(inst):
    master = inst.getMaster()
    if master.isBlock():
        return "macro"
    if master.getType() in PHYSICAL_TYPES:
        return "physical"
    if CLOCK_GATE_MASTER.match(master.getName()):
        return "gate"
    if any(term.getSigType() == "CLOCK" and term.getIoType() == "INPUT" for term in master.getMTerms()):
        return "register"
    return "logic"


def input_terms(net):
    for term in net.getITerms():
        if term.isInputSignal():
            yield term


def output_nets(inst):
    for term in inst.getITerms():
        if term.isOutputSignal() and term.getNet() is not None:
            yield term.getNet()


def trace_clock(block, kinds):
    # Walk from every clock port through any cell but a register or macro, as the timer propagates clocks
    roots = [bterm.getNet() for bterm in block.getBTerms()
             if bterm.getIoType() == "INPUT" and bterm.getNet() is not None
             and bterm.getNet().getSigType() == "CLOCK"]
    if not roots:
        raise CannotRun("no input port drives a net marked CLOCK")
    children = collections.defaultdict(set)
    parent = {}
    sinks = collections.defaultdict(list)
    root_cells = set()
    seen_nets = set()
    queue = [(net, None) for net in roots]
    while queue:
        net, driver = queue.pop()
        if net.getId() in seen_nets:
            continue
        seen_nets.add(net.getId())
        for term in input_terms(net):
            inst = term.getInst()
            name = plain(inst.getName())
            kind = kinds[name]
            if kind in ("register", "macro") or (kind == "gate" and term.getMTerm().getSigType() != "CLOCK"):
                sinks[driver].append((name, term.getMTerm().getName()))
                continue
            if kind == "physical":
                continue
            if driver is None:
                root_cells.add(name)
            else:
                children[driver].add(name)
                parent[name] = driver
            for out in output_nets(inst):
                queue.append((out, name))
    return roots, root_cells, children, parent, sinks


def clock_shares(cells, children, sinks):
    # Collect each clock cell's sinks through the cells below it
    below = {}

    def sinks_below(top):
        stack = [(top, False)]
        while stack:
            name, expanded = stack.pop()
            if name in below:
                continue
            if expanded:
                found = set(sinks.get(name, ()))
                for child in children.get(name, ()):
                    found |= below[child]
                below[name] = frozenset(found)
                continue
            stack.append((name, True))
            for child in children.get(name, ()):
                if child not in below:
                    stack.append((child, False))
        return below[top]

    return {name: sinks_below(name) for name in cells}


def logic_cones(block, kinds, logic):
    # Number the endpoints by unit, so that each unit is one run of bits
    endpoints = []
    for inst in block.getInsts():
        name = plain(inst.getName())
        if kinds[name] in ("register", "macro", "gate"):
            for term in inst.getITerms():
                if term.isInputSignal() and term.getNet() is not None:
                    endpoints.append((unit_of(name), ("pin", name, term.getMTerm().getName())))
    for bterm in block.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            endpoints.append((output_unit(bterm.getName()), ("port", bterm.getName())))
    endpoints.sort(key=lambda item: UNITS.index(item[0]))
    bit_of = {key: index for index, (_, key) in enumerate(endpoints)}
    ranges = {}
    for index, (unit, _) in enumerate(endpoints):
        start, end = ranges.get(unit, (index, index))
        ranges[unit] = (start, index + 1)
    say(f"{len(endpoints)} endpoints for the logic cones")

    # Note each logic cell's direct endpoints and logic loads
    direct = {}
    loads = {}
    for name, inst in logic.items():
        mask = 0
        next_cells = set()
        for net in output_nets(inst):
            for term in input_terms(net):
                load = plain(term.getInst().getName())
                kind = kinds[load]
                if kind == "logic" and load in logic:
                    next_cells.add(load)
                elif kind in ("register", "macro", "gate"):
                    mask |= 1 << bit_of[("pin", load, term.getMTerm().getName())]
            for bterm in net.getBTerms():
                if bterm.getIoType() == "OUTPUT":
                    mask |= 1 << bit_of[("port", bterm.getName())]
        direct[name] = mask
        loads[name] = next_cells

    # Merge the cones in reverse topological order
    cone = {}
    state = {}
    for top in logic:
        if top in cone:
            continue
        stack = [(top, False)]
        while stack:
            name, expanded = stack.pop()
            if expanded:
                mask = direct[name]
                for load in loads[name]:
                    mask |= cone[load]
                cone[name] = mask
                state[name] = "done"
                continue
            if state.get(name) == "done":
                continue
            if state.get(name) == "open":
                raise CannotRun(f"combinational loop through {name}")
            state[name] = "open"
            stack.append((name, True))
            for load in loads[name]:
                if state.get(load) != "done":
                    if state.get(load) == "open":
                        raise CannotRun(f"combinational loop through {load}")
                    stack.append((load, False))

    # Choose each cell's unit by the majority of its endpoints
    owner = {}
    shared = 0
    empty = 0
    for name, mask in cone.items():
        if mask == 0:
            owner[name] = "others"
            empty += 1
            continue
        low = (mask & -mask).bit_length() - 1
        high = mask.bit_length()
        counts = {}
        for unit, (start, end) in ranges.items():
            if end <= low or start >= high:
                continue
            count = ((mask >> start) & ((1 << (end - start)) - 1)).bit_count()
            if count:
                counts[unit] = count
        if len(counts) > 1:
            shared += 1
        owner[name] = max(counts, key=lambda unit: (counts[unit], -UNITS.index(unit)))
    return owner, shared, empty


def check_figure(failures, label, measured, reported):
    error = 100.0 * (measured - reported) / reported if reported else float("inf")
    ok = abs(error) <= TOLERANCE_PCT
    say(f"{label}: {measured:.3f} mW against the report's {reported:.3f} mW, {error:+.2f}% ... "
        f"{'ok' if ok else 'FAIL'}")
    if not ok:
        failures.append(label)


def table(lines, headings, rows, widths):
    lines.append("  ".join(heading.ljust(width) if index == 0 else heading.rjust(width)
                           for index, (heading, width) in enumerate(zip(headings, widths))))
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        if row is None:
            lines.append("  ".join("-" * width for width in widths))
            continue
        lines.append("  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))))
    lines.append("")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--run", required=True)
    options = parser.parse_args()

    # Read the power table and the report
    for path in (options.instances, options.odb, options.report):
        if not os.path.isfile(path):
            raise CannotRun(f"{path} does not exist")
    say(f"reading {options.instances}")
    rows = read_table(options.instances)
    say(f"{len(rows)} instances in the power table")
    figures = read_figures(options.report)

    # Read the database and sort the instances
    say(f"reading {options.odb}")
    database = odb.dbDatabase.create()
    odb.read_db(database, options.odb)
    if database.getChip() is None or database.getChip().getBlock() is None:
        raise CannotRun(f"{options.odb} holds no block")
    block = database.getChip().getBlock()
    kinds = {}
    masters = {}
    logic = {}
    for inst in block.getInsts():
        name = plain(inst.getName())
        kinds[name] = classify(inst)
        masters[name] = inst.getMaster().getName()
        if kinds[name] == "logic":
            logic[name] = inst
    say(f"{len(kinds)} instances in block {block.getName()}: "
        + ", ".join(f"{count} {kind}" for kind, count in sorted(collections.Counter(kinds.values()).items())))
    absent = [name for name in rows if name not in kinds]
    if absent:
        raise CannotRun(f"{len(absent)} instances of the power table are not in the database, first {absent[0]}")
    # Require a row for fill and decap too, so that a table cut short after the logic is still caught
    unpowered = [name for name in kinds if name not in rows]
    if unpowered:
        raise CannotRun(f"{len(unpowered)} instances of the database have no row in the power table, "
                        f"first {unpowered[0]}")
    for name, (cell, _, _) in rows.items():
        if masters[name] != cell:
            raise CannotRun(f"{name} is {masters[name]} in the database and {cell} in the table")

    # Trace the clock network
    roots, root_cells, children, parent, sinks = trace_clock(block, kinds)
    clock_cells = set(root_cells) | {child for group in children.values() for child in group}
    say(f"clock network from {', '.join(net.getName() for net in roots)}: {len(clock_cells)} cells, "
        f"{sum(len(group) for group in sinks.values())} sinks")
    below = clock_shares(clock_cells, children, sinks)

    # Split the clock power over the sinks
    milliwatt = {name: total * 1e3 for name, (_, total, _) in rows.items()}
    groups = {"clock": 0.0, "sequential": 0.0, "combinational": 0.0}
    leakage = {"standard": 0.0, "macro": 0.0}
    unit_power = {unit: collections.Counter() for unit in UNITS}
    sink_share = collections.Counter()
    split_cells = 0
    idle_clock = 0
    for name in clock_cells:
        power = milliwatt[name]
        groups["clock"] += power
        if kinds[name] == "gate":
            unit_power[unit_of(name)]["clock"] += power
            continue
        # Give a dummy load the sinks of the net that it loads, because it only balances that net
        reached = below[name]
        driver = name
        while not reached and driver in parent:
            driver = parent[driver]
            reached = below[driver]
        if not below[name]:
            idle_clock += 1
        if not reached:
            unit_power[unit_of(name)]["clock"] += power
            continue
        if len({unit_of(sink) for sink, _ in reached}) > 1:
            split_cells += 1
        for sink in reached:
            sink_share[sink] += power / len(reached)
            unit_power[unit_of(sink[0])]["clock"] += power / len(reached)
    say(f"{split_cells} clock cells drive sinks of more than one unit and are split by sink count, "
        f"{idle_clock} drive no sink and share their driver's sinks")

    # Give the logic cells to the units of their cones
    logic_cells = {name: inst for name, inst in logic.items() if name not in clock_cells}
    owner, shared, empty = logic_cones(block, kinds, logic_cells)
    say(f"{len(logic_cells)} logic cells, {shared} of them with endpoints in more than one unit "
        f"(given to the majority), {empty} with no endpoint")

    # Add up groups and units
    flops = collections.Counter()
    group_power = collections.defaultdict(collections.Counter)
    for name, kind in kinds.items():
        leak = rows[name][2] * 1e3
        if kind == "macro":
            leakage["macro"] += leak
            continue
        leakage["standard"] += leak
        if name in clock_cells:
            continue
        if kind == "register":
            groups["sequential"] += milliwatt[name]
            unit_power[unit_of(name)]["sequential"] += milliwatt[name]
            flops[register_group(name)] += 1
            group_power[register_group(name)]["sequential"] += milliwatt[name]
        else:
            groups["combinational"] += milliwatt[name]
            if kind == "logic":
                unit_power[owner[name]]["combinational"] += milliwatt[name]
            elif kind == "gate":
                unit_power[unit_of(name)]["combinational"] += milliwatt[name]
    for (name, _), share in sink_share.items():
        group_power[register_group(name)]["clock tree"] += share

    # Compare with the report
    failures = []
    check_figure(failures, "clock", groups["clock"], figures["clock_power_mw"])
    check_figure(failures, "sequential", groups["sequential"], figures["sequential_power_mw"])
    check_figure(failures, "combinational", groups["combinational"], figures["combinational_power_mw"])
    standard = sum(groups.values())
    check_figure(failures, "standard cells", standard, figures["power_mw"] - figures["macro_power_mw"])
    check_figure(failures, "leakage with macros", leakage["standard"] + leakage["macro"],
                 figures["leakage_power_mw"])
    units_total = sum(sum(power.values()) for power in unit_power.values())
    check_figure(failures, "sum of units", units_total, standard)

    # Write the tables
    lines = [f"Aucilla-TST run {options.run}, block {block.getName()} ({os.path.basename(options.odb)}): "
             "standard-cell power in mW at TT with the workload activity", ""]
    group_rows = [(group, f"{groups[group]:.3f}", f"{figures[group + '_power_mw']:.3f}",
                   f"{100.0 * groups[group] / standard:.1f}") for group in ("clock", "sequential", "combinational")]
    group_rows += [None, ("standard cells", f"{standard:.3f}",
                          f"{figures['power_mw'] - figures['macro_power_mw']:.3f}", "100.0"),
                   ("leakage", f"{leakage['standard']:.3f}", f"{figures['leakage_power_mw']:.3f}",
                    f"{100.0 * leakage['standard'] / standard:.1f}")]
    table(lines, ["Group", "mW", "Report mW", "Share %"], group_rows, [16, 8, 10, 8])
    lines.append(f"The report's leakage includes the macros ({leakage['macro']:.3f} mW), the leakage line here is")
    lines.append("standard cells only and is part of the three groups above.")
    lines.append("")

    def unit_row(label, power):
        total = sum(power.values())
        return (label, f"{power['clock']:.3f}", f"{power['sequential']:.3f}", f"{power['combinational']:.3f}",
                f"{total:.3f}", f"{100.0 * total / standard:.1f}")

    ingress = sum((unit_power[unit] for unit in UNITS if unit.endswith("u_ingress")), collections.Counter())
    egress = sum((unit_power[unit] for unit in UNITS if unit.endswith("u_egress")), collections.Counter())
    unit_rows = []
    for unit in UNITS:
        unit_rows.append(unit_row(unit, unit_power[unit]))
        if unit == f"g_port[{PORTS - 1}].u_ingress":
            unit_rows.append(unit_row("ingress ports", ingress))
        if unit == f"g_port[{PORTS - 1}].u_egress":
            unit_rows.append(unit_row("egress ports", egress))
    unit_rows += [None, unit_row("total", sum(unit_power.values(), collections.Counter()))]
    table(lines, ["Unit", "Clock", "Sequential", "Comb.", "Total", "Share %"], unit_rows, [22, 8, 10, 8, 8, 8])

    merged = {"ingress ports": ingress, "egress ports": egress}
    merged.update({unit: unit_power[unit] for unit in UNITS if "g_port" not in unit and unit != "others"})
    top = sorted(merged, key=lambda unit: -sum(merged[unit].values()))[:GROUP_UNITS]
    prefixes = {"ingress ports": "g_port[*].u_ingress", "egress ports": "g_port[*].u_egress"}
    register_rows = []
    for unit in top:
        prefix = prefixes.get(unit, unit) + "."
        members = [name for name in group_power if name.startswith(prefix)]
        members.sort(key=lambda name: -sum(group_power[name].values()))
        unit_total = sum(merged[unit].values())
        small = collections.Counter()
        small_flops = 0
        small_groups = 0
        for name in members:
            power = group_power[name]
            if sum(power.values()) < SMALL_GROUP * unit_total:
                small += power
                small_flops += flops[name]
                small_groups += 1
                continue
            register_rows.append((name, flops[name], f"{power['sequential']:.3f}", f"{power['clock tree']:.3f}",
                                  f"{power['sequential'] + power['clock tree']:.3f}"))
        if small_groups:
            label = "smaller group" if small_groups == 1 else "smaller groups"
            register_rows.append((f"{prefix}* ({small_groups} {label})", small_flops,
                                  f"{small['sequential']:.3f}", f"{small['clock tree']:.3f}",
                                  f"{small['sequential'] + small['clock tree']:.3f}"))
        register_rows.append(None)
    table(lines, ["Register group", "Flops", "Sequential", "Clock tree", "Total"], register_rows[:-1],
          [44, 6, 10, 10, 8])
    lines.append("The clock tree column holds the buffers and inverters above each group, shared out per sink.")
    lines.append("The clock gates are left out of it and stay with their units above.")
    lines.append("")

    with open(options.output, "w") as output:
        output.write("\n".join(lines))
    print("\n".join(lines), flush=True)
    say(f"wrote {options.output}")

    if failures:
        say(f"FAIL {', '.join(failures)} off the report by more than {TOLERANCE_PCT}%")
        return 1
    say(f"PASS standard cells {standard:.3f} mW in {len(UNITS)} units")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except CannotRun as error:
        say(f"FAIL could not run: {error}")
        status = 2
    except SystemExit:
        raise
    except BaseException as error:
        say(f"FAIL could not run: {error!r}")
        status = 2
    sys.exit(status)
