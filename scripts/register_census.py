#!/usr/bin/env python3
"""Register census by unit"""

import argparse
import collections
import glob
import os
import re
import sys

FAMILIES = ("$_SDFF_", "$_SDFFE_", "$_DFFE_", "$_DFF_", "other")
THRESHOLDS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
GENERATE_PREFIX = "g_"
SHARED = "shared"
PORTS = "output ports"
PORT_UNITS = ("u_ingress", "u_egress")
FIRST_UNITS = ("u_crossbar", "u_req_fifo", "u_ingress", "u_egress", "u_path_assign", "u_conn_mem", "u_frame",
               "u_ahb_slave", "u_status_sync")

TOKEN = re.compile(r"""
    (?P<skip>\s+|/\*.*?\*/|//[^\n]*|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
  | (?P<bad>.)
""", re.X | re.S)
YOSYS_TYPE = re.compile(r"\$_([A-Z]+)_([A-Z0-9]*_)?$")
BIT_INDEX = re.compile(r"(\[\d+\])+$")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")


class CannotRun(Exception):
    pass


def say(text):
    print(f"register_census: {text}", flush=True)


def read_lef(directory):
    paths = sorted(glob.glob(os.path.join(directory, "*.lef")))
    if not paths:
        raise CannotRun(f"no LEF files in {directory}")
    masters = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = {"name": words[1], "area": None, "block": False, "pins": {}}
                    masters[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macro["area"] = float(words[1]) * float(words[3])
                elif words[0] == "CLASS" and pin is None:
                    macro["block"] = words[1] == "BLOCK"
                elif words[0] == "PIN":
                    pin = words[1].split("[")[0]
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1].split("[")[0] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro["name"]:
                    macro = None
    missing = [name for name, macro in masters.items() if macro["area"] is None]
    if missing:
        raise CannotRun(f"LEF macro {missing[0]} has no SIZE")
    if not masters:
        raise CannotRun(f"no MACRO in the LEF files of {directory}")
    say(f"read {len(masters)} masters from {len(paths)} LEF files")
    return masters


class Netlist:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.ranges = {}
        self.directions = {}
        self.cells = {}
        self.assigns = []
        self.modules = []

    def fail(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        raise CannotRun(f"{self.path}:{line}: {message}")

    def statements(self):
        tokens = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == "skip":
                continue
            if kind == "bad":
                self.fail(match.start(), f"unexpected character {match.group()!r}")
            value = match.group()
            if kind == "escaped":
                kind, value = "name", value[1:]
            if kind == "name" and value in ("endmodule", "endprimitive") and not tokens:
                yield [(kind, value, match.start())]
                continue
            tokens.append((kind, value, match.start()))
            if value == ";" and kind == "symbol":
                yield tokens
                tokens = []
        if tokens:
            self.fail(tokens[0][2], "statement without its semicolon at the end of the file")


def expand(netlist, tokens, index):
    kind, value, position = tokens[index]
    if value == "{" and kind == "symbol":
        bits = []
        index += 1
        while True:
            part, index = expand(netlist, tokens, index)
            bits.extend(part)
            if tokens[index][1] == ",":
                index += 1
            elif tokens[index][1] == "}":
                return bits, index + 1
            else:
                netlist.fail(tokens[index][2], f"unexpected {tokens[index][1]!r} in a concatenation")
    if kind == "number":
        width = int(value.split("'")[0]) if "'" in value and value.split("'")[0] else 1
        return [None] * width, index + 1
    if kind != "name":
        netlist.fail(position, f"unexpected {value!r} in a connection")
    index += 1
    if index < len(tokens) and tokens[index][1] == "[":
        first = int(tokens[index + 1][1])
        if tokens[index + 2][1] == ":":
            last = int(tokens[index + 3][1])
            step = 1 if last >= first else -1
            return [(value, bit) for bit in range(first, last + step, step)], index + 5
        return [(value, first)], index + 3
    if value in netlist.ranges:
        first, last = netlist.ranges[value]
        step = 1 if last >= first else -1
        return [(value, bit) for bit in range(first, last + step, step)], index
    return [(value, None)], index


def parse_declaration(netlist, tokens):
    keyword = tokens[0][1]
    index = 1
    if index < len(tokens) and tokens[index][1] in ("wire", "reg", "signed"):
        index += 1
    span = None
    if tokens[index][1] == "[":
        span = (int(tokens[index + 1][1]), int(tokens[index + 3][1]))
        if tokens[index + 2][1] != ":" or tokens[index + 4][1] != "]":
            netlist.fail(tokens[index][2], "unparsed range")
        index += 5
    while index < len(tokens) - 1:
        kind, value, position = tokens[index]
        if kind != "name":
            netlist.fail(position, f"unexpected {value!r} in a declaration")
        if span is not None:
            netlist.ranges[value] = span
        if keyword in ("input", "output", "inout"):
            netlist.directions[value] = keyword
        index += 1
        if tokens[index][1] == ",":
            index += 1
        elif tokens[index][1] != ";":
            netlist.fail(tokens[index][2], f"unexpected {tokens[index][1]!r} in a declaration")


def parse_instance(netlist, tokens):
    master = tokens[0][1]
    if tokens[1][0] != "name" or tokens[2][1] != "(":
        netlist.fail(tokens[0][2], f"unparsed statement starting {master!r}")
    name = tokens[1][1]
    pins = {}
    index = 3
    while tokens[index][1] != ")":
        if tokens[index][1] != "." or tokens[index + 1][0] != "name" or tokens[index + 2][1] != "(":
            netlist.fail(tokens[index][2], f"instance {name} has a connection that is not by name")
        pin = tokens[index + 1][1]
        if tokens[index + 3][1] == ")":
            bits, index = [], index + 4
        else:
            bits, index = expand(netlist, tokens, index + 3)
            if tokens[index][1] != ")":
                netlist.fail(tokens[index][2], f"unparsed connection of {name}/{pin}")
            index += 1
        pins[pin] = bits
        if tokens[index][1] == ",":
            index += 1
    if tokens[index + 1][1] != ";":
        netlist.fail(tokens[index][2], f"unparsed end of instance {name}")
    if name in netlist.cells:
        netlist.fail(tokens[1][2], f"instance {name} is declared twice")
    netlist.cells[name] = (master, pins)


def read_netlist(path, top):
    if not os.path.isfile(path):
        raise CannotRun(f"{path} does not exist")
    with open(path, errors="replace") as handle:
        netlist = Netlist(handle.read(), path)
    say(f"parsing {path} ({len(netlist.text) // 1024} KiB)")

    # Walk the statements of every module
    current = None
    for tokens in netlist.statements():
        keyword = tokens[0][1]
        if keyword == "module":
            current = tokens[1][1]
            netlist.modules.append(current)
        elif current is None:
            netlist.fail(tokens[0][2], f"{keyword!r} outside a module")
        elif keyword in ("endmodule", "endprimitive"):
            current = None
        elif current != top:
            continue
        elif keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            parse_declaration(netlist, tokens)
        elif keyword == "assign":
            split = [index for index, token in enumerate(tokens) if token[1] == "="]
            if len(split) != 1:
                netlist.fail(tokens[0][2], "unparsed assign")
            left, end = expand(netlist, tokens, 1)
            right, last = expand(netlist, tokens, split[0] + 1)
            if end != split[0] or tokens[last][1] != ";" or len(left) != len(right):
                netlist.fail(tokens[0][2], "unparsed assign")
            netlist.assigns.extend(zip(left, right))
        elif tokens[0][0] == "name":
            parse_instance(netlist, tokens)
        else:
            netlist.fail(tokens[0][2], f"unparsed statement starting {keyword!r}")
    if current is not None:
        raise CannotRun(f"{path}: module {current} has no endmodule")
    if top not in netlist.modules:
        raise CannotRun(f"{path}: no module {top} (modules: {' '.join(netlist.modules[:5]) or 'none'})")
    say(f"module {top}: {len(netlist.cells)} instances, {len(netlist.directions)} ports, "
        f"{len(netlist.assigns)} assigned bits")
    return netlist


def function_of(master):
    return VT_SUFFIX.sub("", master)


def threshold_of(master):
    found = VT_SUFFIX.search(master)
    return THRESHOLDS[found.group(1)] if found else "none"


def unit_of(name, top):
    parts = name.split(".")
    if len(parts) == 1:
        return top
    if parts[0].startswith(GENERATE_PREFIX) and parts[0].endswith("]") and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def family_of(yosys_type):
    if yosys_type is None:
        return "other"
    for family in FAMILIES[:-1]:
        if yosys_type.startswith(family):
            return family
    return "other"


class Design:
    def __init__(self, netlist, masters, top):
        self.top = top
        self.masters = masters
        self.cells = netlist.cells
        self.kind = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.constants = set()
        self.flops = []
        self.problems = collections.Counter()

        # Join assigned bits
        parent = {}

        def find(bit):
            while parent.get(bit, bit) != bit:
                bit = parent[bit]
            return bit

        for left, right in netlist.assigns:
            if left is None:
                raise CannotRun("assign to a constant")
            if right is None:
                self.constants.add(left)
                continue
            parent[find(left)] = find(right)
        self.constants = {find(bit) for bit in self.constants}
        self.find = find if parent else (lambda bit: bit)

        # Classify the cells
        hierarchy = set(netlist.modules)
        for name, (master, pins) in self.cells.items():
            lef = masters.get(master)
            if lef is None:
                if master in hierarchy:
                    raise CannotRun(f"{name} is an instance of module {master}, flatten the netlist first")
                raise CannotRun(f"{name}: master {master} is not in the LEF files")
            for pin in pins:
                if pin not in lef["pins"]:
                    raise CannotRun(f"{name}: master {master} has no pin {pin}")
            if lef["block"]:
                self.kind[name] = "macro"
            elif "GCLK" in lef["pins"]:
                self.kind[name] = "clock gate"
            elif "CLK" in lef["pins"] and "D" in lef["pins"]:
                self.kind[name] = "flop"
            elif function_of(master).startswith("BUF"):
                self.kind[name] = "buffer"
            else:
                self.kind[name] = "gate"

        # Connect drivers and loads
        for port, direction in netlist.directions.items():
            bits, _ = expand(netlist, [("name", port, 0)], 0)
            for bit in bits:
                bit = self.find(bit)
                if direction == "input":
                    self.driver[bit] = ("port", port)
                else:
                    self.loads[bit].append(None)
        for name, (master, pins) in self.cells.items():
            directions = masters[master]["pins"]
            for pin, bits in pins.items():
                for bit in bits:
                    if bit is None:
                        continue
                    bit = self.find(bit)
                    if directions[pin] == "OUTPUT":
                        if bit in self.driver:
                            raise CannotRun(f"net {format_bit(bit)} has two drivers, {self.driver[bit][1]} and {name}")
                        self.driver[bit] = ("cell", name)
                    else:
                        self.loads[bit].append(name)

        # Name the flip-flops
        for name, kind in self.kind.items():
            if kind != "flop":
                continue
            found = YOSYS_TYPE.search(name)
            yosys_type = found.group() if found else None
            register = name[:found.start()] if found else name
            group = BIT_INDEX.sub("", register)
            self.flops.append({"name": name, "master": self.cells[name][0], "type": yosys_type,
                               "family": family_of(yosys_type), "group": group, "unit": unit_of(name, self.top)})
        counts = collections.Counter(self.kind.values())
        say("cells: " + ", ".join(f"{counts[kind]} {kind}s" for kind in sorted(counts)))

    def endpoint_unit(self, name):
        return unit_of(name, self.top) if self.kind[name] in ("flop", "macro", "clock gate") else None

    def output_bits(self, name):
        master, pins = self.cells[name]
        directions = self.masters[master]["pins"]
        for pin, bits in pins.items():
            if directions[pin] == "OUTPUT":
                for bit in bits:
                    if bit is not None:
                        yield self.find(bit)

    def input_bit(self, name, pin):
        bits = self.cells[name][1].get(pin, [])
        return self.find(bits[0]) if bits and bits[0] is not None else None

    def source_of(self, bit):
        if bit is None or bit in self.constants:
            return ("constant", None)
        return self.driver.get(bit, ("undriven", None))

    def cones(self):
        """Units reached by each gate and buffer up to the next register, macro, clock gate or output port."""
        interned = {}
        cone = {}
        loops = 0
        for start, kind in self.kind.items():
            if kind not in ("gate", "buffer") or start in cone:
                continue
            stack = [(start, False)]
            visiting = set()
            while stack:
                name, done = stack.pop()
                if done:
                    reached = set()
                    for bit in self.output_bits(name):
                        for load in self.loads.get(bit, ()):
                            if load is None:
                                reached.add(PORTS)
                            elif self.endpoint_unit(load) is not None:
                                reached.add(self.endpoint_unit(load))
                            elif load in cone:
                                reached.update(cone[load])
                    key = frozenset(reached)
                    cone[name] = interned.setdefault(key, key)
                    visiting.discard(name)
                    continue
                if name in cone:
                    continue
                if name in visiting:
                    loops += 1
                    continue
                visiting.add(name)
                stack.append((name, True))
                for bit in self.output_bits(name):
                    for load in self.loads.get(bit, ()):
                        if load is not None and self.endpoint_unit(load) is None and load not in cone:
                            if load not in visiting:
                                stack.append((load, False))
                            else:
                                loops += 1
        if loops:
            self.problems["combinational loop"] += loops
        return cone


def format_bit(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def port_pattern(unit):
    return re.sub(r"^(\w+)\[\d+\]\.", r"\1[p].", unit)


def unit_order(units, top):
    def key(unit):
        base = unit.split(".")[-1]
        first = FIRST_UNITS.index(base) if base in FIRST_UNITS else len(FIRST_UNITS)
        special = unit in (top, SHARED, PORTS, "unloaded")
        numbers = [int(number) for number in re.findall(r"\[(\d+)\]", unit)]
        return (special, first, base, numbers, unit)
    return sorted(units, key=key)


def simple_table(header, rows):
    cells = [[str(value) for value in header]] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def with_port_summary(rows_by_unit, order, columns):
    """Unit rows with an average and a total row after each group of per-port units."""
    rows = []
    for index, unit in enumerate(order):
        rows.append([unit] + rows_by_unit[unit])
        pattern = port_pattern(unit)
        following = order[index + 1] if index + 1 < len(order) else None
        if pattern != unit and (following is None or port_pattern(following) != pattern):
            members = [rows_by_unit[other] for other in order if port_pattern(other) == pattern]
            total = [sum(row[column] for row in members) for column in range(columns)]
            rows.append([f"{pattern} average"] + [format_number(value / len(members)) for value in total])
            rows.append([f"{pattern} total"] + total)
    return rows


def format_number(value):
    if isinstance(value, float):
        return f"{value:.1f}" if value != int(value) else str(int(value))
    return str(value)


def area_text(value):
    return f"{value:.2f}"


def census(design, cone):
    top = design.top
    masters = design.masters
    cells = design.cells

    def function(name):
        return function_of(cells[name][0])

    def area(name):
        return masters[cells[name][0]]["area"]

    def behind_buffers(source):
        path = []
        while source[0] == "cell" and design.kind[source[1]] == "buffer":
            path.append(source[1])
            source = design.source_of(design.input_bit(source[1], "A"))
        return source, path

    # Count the flip-flops
    say(f"counting {len(design.flops)} flip-flops")
    units = collections.defaultdict(collections.Counter)
    groups = collections.defaultdict(lambda: collections.defaultdict(collections.Counter))
    types = collections.Counter()
    for flop in design.flops:
        units[flop["unit"]][flop["family"]] += 1
        groups[flop["unit"]][flop["group"]][flop["family"]] += 1
        types[(flop["type"] or "none", flop["master"])] += 1

    # Trace the gates in front of every D pin
    say("tracing the driver of every D pin")
    direct = collections.defaultdict(collections.Counter)
    logic = collections.defaultdict(collections.Counter)
    group_logic = collections.defaultdict(collections.Counter)
    logic_units = collections.defaultdict(set)
    for flop in design.flops:
        source = design.source_of(design.input_bit(flop["name"], "D"))
        if source[0] == "undriven":
            design.problems["undriven D pin"] += 1
        direct[flop["unit"]][function(source[1]) if source[0] == "cell" else source[0]] += 1
        source, path = behind_buffers(source)
        label = function(source[1]) if source[0] == "cell" else source[0]
        logic[flop["unit"]][label] += 1
        group_logic[(flop["unit"], flop["group"])][label] += 1
        if source[0] == "cell" and design.kind[source[1]] in ("gate", "buffer"):
            logic_units[source[1]].add(flop["unit"])
    front_cells = collections.defaultdict(collections.Counter)
    front_area = collections.defaultdict(float)
    for name, reached in logic_units.items():
        unit = next(iter(reached)) if len(reached) == 1 else SHARED
        front_cells[unit][function(name)] += 1
        front_area[unit] += area(name)

    # Attribute the buffers
    say("attributing the buffers by the units that their loads reach")
    buffers = collections.defaultdict(collections.Counter)
    buffer_area = collections.defaultdict(float)
    roots = collections.Counter()
    root_units = collections.defaultdict(set)
    for name, kind in design.kind.items():
        if kind != "buffer":
            continue
        reached = cone[name]
        unit = next(iter(reached)) if len(reached) == 1 else (SHARED if reached else "unloaded")
        buffers[unit][(function(name), threshold_of(cells[name][0]))] += 1
        buffer_area[unit] += area(name)
        root, _ = behind_buffers(design.source_of(design.input_bit(name, "A")))
        roots[root] += 1
        root_units[root] |= reached

    # Count the front-gate inputs on each tree
    front_inputs = collections.Counter()
    for name in logic_units:
        master, pins = cells[name]
        for pin, bits in pins.items():
            if masters[master]["pins"][pin] == "INPUT" and bits and bits[0] is not None:
                root, _ = behind_buffers(design.source_of(design.find(bits[0])))
                front_inputs[root] += 1

    # Sum the design
    standard_area = sum(area(name) for name, kind in design.kind.items() if kind != "macro")
    macro_area = sum(area(name) for name, kind in design.kind.items() if kind == "macro")
    by_function = collections.defaultdict(collections.Counter)
    function_area = collections.defaultdict(float)
    for name, kind in design.kind.items():
        by_function[function(name)][threshold_of(cells[name][0])] += 1
        function_area[function(name)] += area(name)
    front_total = collections.Counter()
    for name in logic_units:
        front_total[function(name)] += 1
    return {"units": units, "groups": groups, "types": types, "direct": direct, "logic": logic,
            "group_logic": group_logic, "front_cells": front_cells, "front_area": front_area, "buffers": buffers,
            "buffer_area": buffer_area, "roots": roots, "root_units": root_units, "front_inputs": front_inputs,
            "standard_area": standard_area, "macro_area": macro_area, "by_function": by_function,
            "function_area": function_area, "front_total": front_total}


def nearest_source(design, root):
    """Closest register or input port behind a gate, found breadth first."""
    kind, name = root
    if kind != "cell":
        return name or kind
    if design.kind[name] != "gate":
        return name
    queue = collections.deque([name])
    seen = {name}
    while queue and len(seen) < 500:
        cell = queue.popleft()
        master, pins = design.cells[cell]
        for pin, bits in sorted(pins.items()):
            if design.masters[master]["pins"][pin] != "INPUT" or not bits or bits[0] is None:
                continue
            source = design.source_of(design.find(bits[0]))
            if source[0] == "port":
                return source[1]
            if source[0] != "cell" or source[1] in seen:
                continue
            if design.kind[source[1]] in ("flop", "macro", "clock gate"):
                return source[1]
            seen.add(source[1])
            queue.append(source[1])
    return "none found"


def write_tables(design, result, path):
    top = design.top
    units = result["units"]
    lines = []

    # Flip-flops by unit
    order = unit_order(units, top)
    rows_by_unit = {unit: [sum(units[unit].values())] + [units[unit][family] for family in FAMILIES]
                    + [len(result["groups"][unit])] for unit in order}
    rows = with_port_summary(rows_by_unit, order, len(FAMILIES) + 2)
    total = collections.Counter()
    for unit in order:
        total.update(units[unit])
    rows.append(["design", sum(total.values())] + [total[family] for family in FAMILIES]
                + [sum(len(result["groups"][unit]) for unit in order)])
    lines += ["Flip-flops by unit", "------------------", ""]
    lines.append(simple_table(["Unit", "Flip-flops"] + list(FAMILIES) + ["Groups"], rows))

    # Flip-flop types
    rows = [[yosys_type, master, count] for (yosys_type, master), count in sorted(result["types"].items())]
    lines += ["Flip-flop types", "---------------", ""]
    lines.append(simple_table(["Yosys type", "Cell", "Count"], rows))

    # Gates in front of the D pins
    logic = result["logic"]
    overall = collections.Counter()
    for counter in logic.values():
        overall.update(counter)
    shown = ["OA211x2", "AND2x2"]
    shown += [label for label, _ in overall.most_common() if label not in shown][:4]
    rows_by_unit = {}
    for unit in order:
        counts = logic[unit]
        through = result["direct"][unit]
        buffered = sum(count for label, count in through.items() if label.startswith("BUF"))
        rows_by_unit[unit] = ([sum(counts.values())] + [counts[label] for label in shown]
                              + [sum(counts.values()) - sum(counts[label] for label in shown), buffered,
                                 sum(result["front_cells"][unit].values()), round(result["front_area"][unit], 2)])
    rows = with_port_summary(rows_by_unit, order, len(shown) + 5)
    if result["front_cells"][SHARED]:
        rows.append([SHARED] + [""] * (len(shown) + 3) + [sum(result["front_cells"][SHARED].values()),
                                                          round(result["front_area"][SHARED], 2)])
    every = [sum(overall.values())] + [overall[label] for label in shown]
    every += [every[0] - sum(every[1:]), sum(count for unit in order for label, count in result["direct"][unit].items()
                                             if label.startswith("BUF")),
              sum(sum(counter.values()) for counter in result["front_cells"].values()),
              round(sum(result["front_area"].values()), 2)]
    rows.append(["design"] + every)
    rows = [[format_number(value) if isinstance(value, float) else value for value in row] for row in rows]
    lines += ["Gates in front of the flip-flops", "--------------------------------", ""]
    lines.append("Each D pin is counted by the first cell behind it that is not a buffer. The buffered column counts "
                 "the D pins whose own driver is a buffer. Gate cells and area count each such cell once, in the "
                 "unit of the flip-flops that it feeds.\n")
    lines.append(simple_table(["Unit", "D pins"] + shown + ["Other", "Buffered", "Gate cells", "Area (um2)"], rows))

    # Synthesis buffers by unit
    buffers = result["buffers"]
    kinds = [("BUFx2", "LVT"), ("BUFx2", "RVT"), ("BUFx2", "SLVT")]
    buffer_units = unit_order([unit for unit in buffers if unit not in (SHARED, PORTS, "unloaded")], top)
    rows_by_unit = {}
    for unit in buffer_units + [unit for unit in (SHARED, PORTS, "unloaded") if unit in buffers]:
        counts = buffers[unit]
        others = sum(count for kind, count in counts.items() if kind not in kinds)
        slvt = sum(count for (cell, vt), count in counts.items() if vt == "SLVT")
        rows_by_unit[unit] = ([counts[kind] for kind in kinds] + [others, sum(counts.values()), slvt,
                                                                   round(result["buffer_area"][unit], 2)])
    listed = list(rows_by_unit)
    rows = with_port_summary(rows_by_unit, listed, len(kinds) + 4)
    every = [sum(rows_by_unit[unit][column] for unit in listed) for column in range(len(kinds) + 4)]
    rows.append(["design"] + every)
    rows = [[format_number(value) if isinstance(value, float) else value for value in row] for row in rows]
    lines += ["Synthesis buffers by unit", "-------------------------", ""]
    lines.append(f"A buffer is given to the unit whose flip-flops, macros or clock gates its loads reach, through "
                 f"buffers and gates up to the next register. A buffer whose loads reach several units is counted "
                 f"as {SHARED}, and one that reaches only output ports as {PORTS}.\n")
    lines.append(simple_table(["Unit", "BUFx2 LVT", "BUFx2 RVT", "BUFx2 SLVT", "Other BUF", "Buffers", "SLVT",
                               "Area (um2)"], rows))

    # Largest buffer trees
    rows = []
    for root, count in result["roots"].most_common(12):
        cell = function_of(design.cells[root[1]][0]) if root[0] == "cell" else root[0]
        rows.append([root[1] or root[0], cell, nearest_source(design, root), count,
                     len(result["root_units"][root]), result["front_inputs"][root]])
    lines += ["Largest buffer trees", "--------------------", ""]
    lines.append("A tree is named by the first cell behind it that is not a buffer, and by the nearest register or "
                 "input port behind that cell. Front-gate inputs are inputs of the gates in front of flip-flops "
                 "that the tree or its root drives.\n")
    lines.append(simple_table(["Root", "Cell", "Nearest register or port", "Buffers", "Units reached",
                               "Front-gate inputs"], rows))

    # Design totals
    standard = result["standard_area"]
    by_function = result["by_function"]
    function_area = result["function_area"]
    flop_area = sum(design.masters[flop["master"]]["area"] for flop in design.flops)
    rows = [["Flip-flops", len(design.flops), area_text(flop_area), f"{100 * flop_area / standard:.1f}%"]]
    for family in FAMILIES:
        rows.append([f"Flip-flops {family}", total[family], "", ""])
    for cell in ("OA211x2", "AND2x2", "OA21x2", "NOR2x1", "AOI21x1"):
        count = sum(by_function[cell].values())
        rows.append([f"{cell} cells", count, area_text(function_area[cell]),
                     f"{100 * function_area[cell] / standard:.1f}%"])
        rows.append([f"{cell} cells in front of a flip-flop", result["front_total"][cell], "", ""])
    rows.append(["BUFx2 cells", sum(by_function["BUFx2"].values()), area_text(function_area["BUFx2"]),
                 f"{100 * function_area['BUFx2'] / standard:.1f}%"])
    for vt in ("SLVT", "LVT", "RVT"):
        rows.append([f"BUFx2 cells {vt}", by_function["BUFx2"][vt], "", ""])
    every_buffer = [cell for cell in by_function if cell.startswith("BUF")]
    buffer_total = sum(function_area[cell] for cell in every_buffer)
    rows.append(["Buffers of every size", sum(sum(by_function[cell].values()) for cell in every_buffer),
                 area_text(buffer_total), f"{100 * buffer_total / standard:.1f}%"])
    rows.append(["Standard cells", sum(1 for kind in design.kind.values() if kind != "macro"), area_text(standard),
                 "100.0%"])
    rows.append(["Macros", sum(1 for kind in design.kind.values() if kind == "macro"),
                 area_text(result["macro_area"]), ""])
    lines += ["Design totals", "-------------", ""]
    lines.append("Area is the LEF cell size, and shares are of the synthesized standard-cell area without macros.\n")
    lines.append(simple_table(["Figure", "Count", "Area (um2)", "Share"], rows))

    # Register groups of each unit
    lines += ["Register groups", "---------------", ""]
    lines.append("Groups of the per-port units are summed over the ports, and the per-port column gives the count "
                 "in one port (a range where the ports differ). The gates in front are the three most common.\n")
    patterns = []
    for unit in order:
        if port_pattern(unit) not in patterns:
            patterns.append(port_pattern(unit))
    for pattern in patterns:
        members = [unit for unit in order if port_pattern(unit) == pattern]
        merged = collections.defaultdict(collections.Counter)
        per_port = collections.defaultdict(list)
        front = collections.defaultdict(collections.Counter)
        for unit in members:
            for group, counts in result["groups"][unit].items():
                name = port_pattern(group) if len(members) > 1 else group
                merged[name].update(counts)
                per_port[name].append(sum(counts.values()))
                front[name].update(result["group_logic"][(unit, group)])
        rows = []
        for name in sorted(merged):
            counts = merged[name]
            sizes = per_port[name] + [0] * (len(members) - len(per_port[name]))
            common = front[name].most_common()
            text = ", ".join(f"{label} {count}" for label, count in common[:3])
            rest = sum(count for _, count in common[3:])
            if rest:
                text += f", other {rest}"
            row = [name]
            if len(members) > 1:
                row.append(str(min(sizes)) if min(sizes) == max(sizes) else f"{min(sizes)} to {max(sizes)}")
            rows.append(row + [sum(counts.values())] + [counts[family] for family in FAMILIES] + [text])
        header = ["Group"] + (["Per port"] if len(members) > 1 else []) + ["Flip-flops"] + list(FAMILIES)
        title = members[0] if len(members) == 1 else f"{pattern} ({len(members)} ports)"
        lines += [title, "~" * len(title), ""]
        lines.append(simple_table(header + ["Gates in front"], rows))

    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        masters = read_lef(options.lef_dir)
        netlist = read_netlist(options.netlist, options.top)
        design = Design(netlist, masters, options.top)
        if not design.flops:
            raise CannotRun(f"{options.netlist} holds no flip-flops")
        say("following every gate and buffer to the registers that it reaches")
        cone = design.cones()
        result = census(design, cone)
        if design.problems:
            raise CannotRun(", ".join(f"{count} x {problem}" for problem, count in design.problems.items()))
        write_tables(design, result, options.out)
    except (CannotRun, OSError, ValueError, IndexError) as error:
        say(f"FAIL {error}")
        return 1

    # Report the totals
    total = collections.Counter(flop["family"] for flop in design.flops)
    say("flip-flops " + ", ".join(f"{family} {total[family]}" for family in FAMILIES)
        + f", total {len(design.flops)}")
    for cell in ("OA211x2", "AND2x2", "BUFx2"):
        counts = result["by_function"][cell]
        share = 100 * result["function_area"][cell] / result["standard_area"]
        say(f"{cell} {sum(counts.values())} cells ({counts['SLVT']} SLVT), {share:.1f}% of the standard-cell area")
    say(f"standard-cell area {result['standard_area']:.1f} um2")
    say(f"wrote {options.out}")
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
