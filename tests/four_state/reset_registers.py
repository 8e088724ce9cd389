#!/usr/bin/env python3
# Reset register list for the four-state run

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

RESET_TYPES = ("$sdff", "$sdffe", "$sdffce", "$adff", "$adffe")
BITWISE = {"$and": "&", "$or": "|", "$xor": "^"}
LOGIC = {"$logic_and": "&&", "$logic_or": "||"}
REDUCE = {"$reduce_or": "|", "$reduce_bool": "|", "$reduce_and": "&", "$reduce_xor": "^"}
COMPARE = {"$eq": "==", "$ne": "!="}
NAME_PATTERN = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?$")


class ListError(Exception):
    pass


def say(message):
    print(f"four_state: {message}", flush=True)


def run_yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        tail = "\n".join(result.stderr.splitlines()[-10:] + result.stdout.splitlines()[-10:])
        raise ListError(f"yosys failed, see {log}\n{tail}")
    return result.stdout


def blackbox_stubs(stdcell, macros, build):
    # Keep only the port declarations, because yosys reads no UDP
    cells = []
    keep = False
    for line in Path(stdcell).read_text().splitlines():
        if line.startswith("module "):
            keep = True
            cells.append(line)
        elif keep and re.match(r"\s*(input|output)\b", line):
            cells.append(line)
        elif line.startswith("endmodule") and keep:
            cells.append(line)
            keep = False
    (build / "cells.v").write_text("\n".join(cells) + "\n")

    models = []
    contents = {}
    for path in macros:
        keep = False
        module = None
        for line in Path(path).read_text().splitlines():
            if line.startswith("module "):
                keep = True
                module = line.split()[1]
                contents[module] = []
            if keep:
                models.append(line)
                if ");" in line:
                    models.append("endmodule")
                    keep = False
            found = re.match(r"\s*output\s+logic\s*\[(\d+):0\]\s*(\w+)", line)
            if module and found:
                contents[module].append((found.group(2), int(found.group(1)) + 1, 0))
            found = re.match(r"\s*logic\s*\[(\d+):0\]\s*(\w+)\s*\[(\d+)\];", line)
            if module and found:
                contents[module].append((found.group(2), int(found.group(1)) + 1, int(found.group(3))))
    (build / "macros.sv").write_text("\n".join(models) + "\n")
    return contents


def read_design(files, top, build):
    sources = " ".join(files)
    front = (f"read_verilog -lib {build}/cells.v; "
             f"read_slang --no-implicit-memories --empty-blackboxes --top {top} {sources} {build}/macros.sv")

    # Synchronous resets become $sdff cells in opt_dff
    run_yosys(f"{front}; hierarchy -top {top}; proc; opt_clean; opt_dff; opt_clean; "
              f"write_json {build}/registers.json", build / "yosys.log")
    netlist = json.loads((build / "registers.json").read_text())["modules"][top]

    # The elaborated tree gives the unpacked dimensions and the ports
    tree = run_yosys(f"{front.replace('read_slang', 'read_slang --dump-ast --ast-compilation-only')}",
                     build / "ast.log")
    (build / "ast.json").write_text(tree)
    return netlist, json.loads(tree)


def declarations(tree):
    shapes = {}
    ports = set()

    def walk(node, path):
        if isinstance(node, list):
            for item in node:
                walk(item, path)
            return
        if not isinstance(node, dict):
            return
        kind = node.get("kind")
        if kind == "Instance":
            walk(node.get("body"), [] if path is None else path + [node["name"]])
            return
        if path is None:
            for key in ("members", "body"):
                if key in node:
                    walk(node[key], path)
            return
        if kind == "GenerateBlockArray":
            for block in node.get("members", []):
                if block.get("kind") == "GenerateBlock" and not block.get("isUninstantiated"):
                    walk(block.get("members"), path + [f"{node['name']}[{block['constructIndex']}]"])
            return
        if kind == "GenerateBlock":
            if not node.get("isUninstantiated"):
                walk(node.get("members"), path + ([node["name"]] if node.get("name") else []))
            return
        name = ".".join(path + [node.get("name", "")])
        if kind in ("Variable", "Net"):
            shapes[name] = node.get("type", "")
        elif kind == "Port":
            ports.add(name)
        for key in ("members", "body"):
            if key in node:
                walk(node[key], path)

    walk(tree, None)
    return shapes, ports


def unpacked_dims(type_text):
    if "$" not in type_text:
        return []
    tail = type_text.split("$", 1)[1]
    dims = re.findall(r"\[(-?\d+):(-?\d+)\]", tail)
    if not dims or "".join(f"[{a}:{b}]" for a, b in dims) != tail:
        raise ListError(f"cannot read the unpacked dimensions of type {type_text}")
    return [(int(a), int(b)) for a, b in dims]


class Design:
    def __init__(self, netlist, shapes, ports):
        self.netlist = netlist
        self.shapes = shapes
        self.ports = ports
        self.names = {}
        self.drivers = {}
        self.copies = {}
        for name, net in netlist["netnames"].items():
            if net["hide_name"] or name not in shapes:
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append((name, index))
        for cell in netlist["cells"].values():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for index, bit in enumerate(cell["connections"][port]):
                        if isinstance(bit, int):
                            self.drivers[bit] = (cell, port, index)

    def best_name(self, bit, register=False):
        # Name a register bit by its deepest variable, and a clock or reset by its shallowest net
        candidates = self.names.get(bit, [])
        if not candidates:
            return None
        depth = -1 if register else 1
        return min(candidates, key=lambda item: (item[0] in self.ports, depth * item[0].count("."), len(item[0]), item[0]))

    def width(self, name):
        return len(self.netlist["netnames"][name]["bits"])

    def flat(self, name):
        # Concatenate the words of an unpacked array in declaration order, so that bit i matches yosys bit i
        for part in name.split("."):
            if not NAME_PATTERN.match(part):
                raise ListError(f"cannot write a hierarchical reference for {name}")
        reference = "dut." + name
        dims = unpacked_dims(self.shapes[name])
        if not dims:
            return reference
        words = [""]
        for left, right in dims:
            step = 1 if right >= left else -1
            words = [w + f"[{i}]" for w in words for i in range(left, right + step, step)]
        if self.width(name) % len(words):
            raise ListError(f"{name} does not divide into {len(words)} words")
        return "{" + ", ".join(reference + w for w in words) + "}"

    def copy(self, name):
        if name not in self.copies:
            self.copies[name] = f"copy_{len(self.copies)}"
        return self.copies[name]

    def bit(self, bit, depth=0):
        if bit in ("0", "1"):
            return f"1'b{bit}"
        if not isinstance(bit, int):
            raise ListError(f"constant {bit} in a reset or clock condition")
        named = self.best_name(bit)
        if named:
            name, index = named
            if self.width(name) == 1 and not unpacked_dims(self.shapes[name]):
                return self.flat(name)
            return f"{self.copy(name)}[{index}]"
        if depth > 16 or bit not in self.drivers:
            raise ListError(f"cannot name net {bit} in a reset condition")
        cell, port, index = self.drivers[bit]
        kind = cell["type"]
        connections = cell["connections"]

        def vector(pin):
            return "{" + ", ".join(self.bit(b, depth + 1) for b in reversed(connections[pin])) + "}"

        def lane(pin):
            bits = connections[pin]
            return self.bit(bits[index], depth + 1) if index < len(bits) else "1'b0"

        if kind in BITWISE:
            return f"({lane('A')} {BITWISE[kind]} {lane('B')})"
        if kind == "$not":
            return f"(~{lane('A')})"
        if kind == "$logic_not":
            return f"(!(|{vector('A')}))"
        if kind in LOGIC:
            return f"((|{vector('A')}) {LOGIC[kind]} (|{vector('B')}))"
        if kind in REDUCE:
            return f"({REDUCE[kind]}{vector('A')})"
        if kind in COMPARE:
            return f"({vector('A')} {COMPARE[kind]} {vector('B')})"
        if kind == "$mux":
            return f"({self.bit(connections['S'][0], depth + 1)} ? {lane('B')} : {lane('A')})"
        raise ListError(f"cannot write a {kind} cell in a reset condition")


def collect(design):
    groups = {}
    registers = {}
    for cell_name, cell in design.netlist["cells"].items():
        kind = cell["type"]
        if kind not in RESET_TYPES:
            continue
        parameters = cell["parameters"]
        connections = cell["connections"]
        edge = "posedge" if int(parameters["CLK_POLARITY"], 2) else "negedge"
        clock = f"{edge} {design.bit(connections['CLK'][0])}"
        reset_pin = "ARST" if kind.startswith("$adff") else "SRST"
        level = int(parameters[f"{reset_pin}_POLARITY"], 2)
        condition = f"{design.bit(connections[reset_pin][0])} === 1'b{level}"

        # A reset over enable acts only with the enable
        if kind == "$sdffce":
            enable = int(parameters["EN_POLARITY"], 2)
            condition += f" && {design.bit(connections['EN'][0])} === 1'b{enable}"
        group = groups.setdefault((clock, condition), len(groups))

        for bit in connections["Q"]:
            named = design.best_name(bit, register=True) if isinstance(bit, int) else None
            if not named:
                raise ListError(f"cannot name an output bit of {kind} cell {cell_name}")
            name, index = named
            registers.setdefault((name, group), set()).add(index)
    return groups, registers


def write_include(design, groups, registers, contents, path):
    lines = ["// Generated from the RTL by the four-state run", ""]
    lines.append(f"localparam integer RESET_GROUPS = {max(len(groups), 1)};")
    lines.append(f"localparam integer RESET_REGISTERS = {len({name for name, _ in registers})};")
    lines.append(f"localparam integer RESET_BITS = {sum(len(bits) for bits in registers.values())};")
    lines.append(f"localparam integer RESET_WIDTH = {max([design.width(name) for name, _ in registers] + [1])};")
    lines.append("logic [RESET_GROUPS-1:0] reset_taken = '0;")
    lines.append("")

    # Mask the bits that keep no reset, because opt_dff may split one register
    checks = []
    names = sorted({name for name, _ in registers})
    for (name, group), bits in sorted(registers.items()):
        width = design.width(name)
        mask = sum(1 << index for index in bits)
        value = f"({width}'h{mask:x} & {design.copy(name)})"
        checks.append(f"    if (reset_taken[{group}] && ^{value} === 1'bx) "
                      f"report_register({names.index(name)}, \"{name}\", {value});")

    for name, copy in design.copies.items():
        lines.append(f"wire [{design.width(name) - 1}:0] {copy} = {design.flat(name)};")
    lines.append("")

    # Arm each group on the first edge of its own clock that samples its reset
    for (clock, condition), group in sorted(groups.items(), key=lambda item: item[1]):
        lines.append(f"always @({clock}) if ({condition}) reset_taken[{group}] <= 1'b1;")
    lines.append("")

    # Fill the macro models with random words, as a memory powers up with some value but no reset. An
    # unknown in a flip-flop then comes from a flip-flop.
    lines.append("initial begin")
    macros = 0
    for cell_name, cell in sorted(design.netlist["cells"].items()):
        for name, width, depth in contents.get(cell["type"], []):
            reference = f"dut.{cell_name}.{name}"
            words = "{" + ", ".join(["$random(memory_seed)"] * ((width + 31) // 32)) + "}"
            if depth:
                lines.append(f"  for (int i = 0; i < {depth}; i++) {reference}[i] = {words};")
            else:
                lines.append(f"  {reference} = {words};")
        macros += cell["type"] in contents
    lines.append("end")
    lines.append(f"localparam integer RESET_MACROS = {macros};")
    lines.append("")

    lines.append("function automatic string reset_condition(input integer group);")
    lines.append("  case (group)")
    for (clock, condition), group in sorted(groups.items(), key=lambda item: item[1]):
        lines.append(f"    {group}: reset_condition = \"@({clock}) {condition}\";")
    lines.append("    default: reset_condition = \"none\";")
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("")

    lines.append("task automatic check_reset_registers;")
    lines.append("  begin")
    lines.extend(checks)
    lines.append("  end")
    lines.append("endtask")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("file_list")
    parser.add_argument("--top", default="aucilla_tst")
    parser.add_argument("--stdcell", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    try:
        files = Path(args.file_list).read_text().split()
        for source in files + args.macros + [args.stdcell]:
            if not Path(source).is_file():
                raise ListError(f"{source} is missing")
        contents = blackbox_stubs(args.stdcell, args.macros, build)
        netlist, tree = read_design(files, args.top, build)
        shapes, ports = declarations(tree)
        design = Design(netlist, shapes, ports)
        groups, registers = collect(design)
        write_include(design, groups, registers, contents, args.out)
    except (ListError, OSError, json.JSONDecodeError, KeyError) as error:
        say(f"register list failed: {error}")
        return 1

    names = {name for name, _ in registers}
    bits = sum(len(b) for b in registers.values())
    say(f"{len(names)} registers with a reset, {bits} bits, {len(groups)} reset conditions")
    if not names:
        say("register list failed: no register keeps a reset")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
