#!/usr/bin/env python3
"""Output cones of a resynthesized netlist"""

import argparse
import re
import sys
from pathlib import Path


def read_lef_pins(lef_dir):
    """Pin directions by master, and the masters that hold state"""
    directions = {}
    stateful = set()
    for path in sorted(Path(lef_dir).glob("*.lef")):
        master = None
        pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif master and words[0] == "CLASS" and words[1] == "BLOCK":
                stateful.add(master)
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION":
                directions[master][pin] = words[1]
            elif master and pin and words[0] == "USE" and words[1] == "CLOCK":
                stateful.add(master)
            elif master and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    return directions, stateful


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path, top):
    """Cells of the flat top module, with their pin connections"""
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{top}\s*\(", text, re.M)
    if not start:
        sys.exit(f"cone: no module {top} in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    body = body[body.index(";") + 1:]
    if re.search(r"^\s*assign\b", body, re.M):
        sys.exit(f"cone: {path} has assign statements, which this script does not read")

    ports = {}
    cells = {}
    for statement in body.split(";"):
        statement = re.sub(r"\(\*.*?\*\)", "", statement, flags=re.S).strip()
        if not statement:
            continue
        declared = re.match(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if declared:
            kind, high, low, name = declared.groups()
            if kind in ("input", "output"):
                if high is None:
                    ports[net_name(name)] = kind
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{net_name(name)}[{bit}]"] = kind
            continue
        instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            sys.exit(f"cone: cannot read statement {statement[:120]!r}")
        master, name, pins_text = instance.groups()
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", pins_text):
            if connection.startswith("{"):
                bits = [net_name(bit) for bit in re.findall(r"\\\S+\s|[^,{}\s]+", connection)]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = net_name(connection)
        cells[net_name(name)] = (master, pins)
    return ports, cells


def renamed(name, renames):
    for new, old in renames:
        if name.startswith(new + "[") or name.startswith(new + "$"):
            return old + name[len(new):]
    return name


def tcl_word(text):
    if re.search(r"[{}\\]", text):
        sys.exit(f"cone: name {text!r} cannot be quoted for Tcl")
    return "{" + text + "}" if text else "{}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--outputs", required=True, nargs="+", help="output ports, * allowed")
    parser.add_argument("--rename", nargs="*", default=[],
                        help="NEW=OLD: a register prefix of the new netlist and its name in the routed block")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    renames = [tuple(pair.split("=", 1)) for pair in args.rename]
    directions, stateful = read_lef_pins(args.lef_dir)
    ports, cells = read_netlist(args.netlist, args.top)
    print(f"cone: {len(cells)} cells and {len(ports)} port bits in {args.netlist}", flush=True)

    # Index every net's driver
    drivers = {}
    for name, (master, pins) in cells.items():
        if master not in directions:
            sys.exit(f"cone: no LEF for master {master} of {name}")
        for pin, net in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                sys.exit(f"cone: {master} has no pin {pin}")
            if direction == "OUTPUT":
                if net in drivers:
                    sys.exit(f"cone: net {net} has two drivers")
                drivers[net] = (name, pin)

    # Select the target outputs
    targets = []
    for pattern in args.outputs:
        wildcard = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
        found = sorted((p for p, kind in ports.items() if kind == "output" and wildcard.match(p)),
                       key=lambda p: (re.sub(r"\[\d+\]$", "", p), int(re.search(r"\[(\d+)\]$", p).group(1))
                                      if re.search(r"\[(\d+)\]$", p) else -1))
        if not found:
            sys.exit(f"cone: output pattern {pattern} matches no port")
        targets.extend(found)

    # Walk each cone back to registers, macros, input ports and constants
    cone_cells = {}
    boundary = {}
    for target in targets:
        pending = [target]
        while pending:
            net = pending.pop()
            if re.fullmatch(r"\d+'[hb][0-9a-fA-F]+", net):
                boundary[net] = {"kind": "constant", "value": int(net.split("'")[1][1:], 16 if "'h" in net else 2)}
                continue
            if ports.get(net) == "input":
                boundary[net] = {"kind": "port", "name": net}
                continue
            if net not in drivers:
                sys.exit(f"cone: net {net} has no driver")
            name, pin = drivers[net]
            master, pins = cells[name]
            if master in stateful:
                boundary[net] = {"kind": "register", "instance": renamed(name, renames), "pin": pin}
                continue
            if name in cone_cells:
                continue
            cone_cells[name] = {"master": master, "pins": pins}
            for input_pin, input_net in pins.items():
                if directions[master][input_pin] == "INPUT":
                    pending.append(input_net)

    kinds = {}
    for entry in boundary.values():
        kinds[entry["kind"]] = kinds.get(entry["kind"], 0) + 1
    print(f"cone: {len(targets)} outputs, {len(cone_cells)} cells, boundary {kinds}", flush=True)

    # Write the cones as Tcl lists for the ECO script
    lines = ["# Generated by eco/cone.py from " + Path(args.netlist).name + "; do not edit", ""]
    lines.append("set cone_outputs [list " + " ".join(tcl_word(t) for t in targets) + "]")
    lines.append("set cone_boundary {}")
    for net, entry in sorted(boundary.items()):
        if entry["kind"] == "register":
            fields = [net, "register", entry["instance"], entry["pin"]]
        elif entry["kind"] == "port":
            fields = [net, "port", entry["name"], ""]
        else:
            fields = [net, "constant", str(entry["value"]), ""]
        lines.append("lappend cone_boundary [list " + " ".join(tcl_word(f) for f in fields) + "]")
    lines.append("set cone_cells {}")
    for name, cell in sorted(cone_cells.items()):
        pins = []
        for pin, net in sorted(cell["pins"].items()):
            pins += [pin, directions[cell["master"]][pin], net]
        lines.append("lappend cone_cells [list " + " ".join(tcl_word(f) for f in [name, cell["master"]]) +
                     " [list " + " ".join(tcl_word(f) for f in pins) + "]]")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"cone: wrote {args.out}", flush=True)


if __name__ == "__main__":
    main()
