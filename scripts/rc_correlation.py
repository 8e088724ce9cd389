#!/usr/bin/env python3
"""RC correlation of the routed block"""

import argparse
import os
import re
import sys

SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
LIMIT_C_PCT = 5.0
LIMIT_R_PCT = 10.0
LAYER_SHARE = 0.9
MIN_LENGTH_UM = 10.0
R_SCALE = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
C_SCALE = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9}


class CannotRun(Exception):
    pass


def say(text):
    print(f"rc_correlation: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


def need_file(path):
    if not os.path.isfile(path):
        raise CannotRun(f"{path} does not exist")


def cut_resistance(shape, cuts):
    via = shape.getTechVia() or shape.getVia()
    cut = via.getBottomLayer().getUpperLayer()
    if cut.getName() not in cuts:
        cuts[cut.getName()] = cut.getResistance()
    return cuts[cut.getName()]


def measure_wires(options):
    import odb

    need_file(options.odb)
    say(f"reading {options.odb}")
    database = odb.dbDatabase.create()
    odb.read_db(database, options.odb)
    if database.getChip() is None or database.getChip().getBlock() is None:
        raise CannotRun(f"{options.odb} holds no block")
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    layers = [layer.getName() for layer in database.getTech().getLayers() if layer.getType() == "ROUTING"]
    cuts = {}

    # Add up the centre-line length of each net on each layer
    routed = 0
    path = odb.dbWirePath()
    segment = odb.dbWirePathShape()
    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    with open(options.out, "w") as stream:
        stream.write("\t".join(["net", "vias", "via_ohm"] + layers) + "\n")
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            wire = net.getWire()
            if wire is None:
                continue
            lengths = dict.fromkeys(layers, 0)
            vias = 0
            via_ohm = 0.0
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            while paths.getNextPath(path):
                last = path.point
                while paths.getNextShape(segment):
                    point = segment.point
                    if segment.shape.isVia():
                        vias += 1
                        via_ohm += cut_resistance(segment.shape, cuts)
                    else:
                        lengths[segment.layer.getName()] += abs(point.x() - last.x()) + abs(point.y() - last.y())
                    last = point
            routed += 1
            stream.write("\t".join([plain(net.getName()), str(vias), f"{via_ohm:.2f}"] +
                                   [f"{lengths[layer] / units:.3f}" for layer in layers]) + "\n")
    if routed == 0:
        raise CannotRun(f"{options.odb} has no routed signal nets")
    for cut, resistance in sorted(cuts.items()):
        say(f"via {cut} {resistance:g} ohm per cut in the database")
    say(f"{routed} routed nets written to {options.out}")
    return 0


def read_layer_rc(path):
    need_file(path)
    layers = {}
    pattern = re.compile(r"^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$")
    for line in open(path):
        found = pattern.match(line)
        if found:
            # set_layer_rc takes the Liberty units, which are kohm and fF for this kit.
            layers[found.group(1)] = (float(found.group(2)) * 1e3, float(found.group(3)))
    missing = [layer for layer in SIGNAL_LAYERS if layer not in layers]
    if missing:
        raise CannotRun(f"{path} sets no R and C for {' '.join(missing)}")
    return layers


def read_wires(path):
    need_file(path)
    wires = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:3] != ["net", "vias", "via_ohm"] or not set(SIGNAL_LAYERS) <= set(header):
            raise CannotRun(f"{path} has header {header}")
        layers = header[3:]
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header):
                    raise ValueError
                lengths = dict(zip(layers, (float(value) for value in fields[3:])))
                wires[fields[0]] = (lengths, float(fields[2]))
            except ValueError:
                raise CannotRun(f"{path}:{number}: cannot parse '{line.rstrip()}'")
    if not wires:
        raise CannotRun(f"{path} lists no nets")
    return wires


def read_spef(path):
    need_file(path)
    names = {}
    nets = {}
    r_scale = c_scale = None
    section = None
    current = None
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream, start=1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            keyword = words[0]
            if keyword == "*R_UNIT":
                r_scale = float(words[1]) * R_SCALE[words[2].upper()]
            elif keyword == "*C_UNIT":
                c_scale = float(words[1]) * C_SCALE[words[2].upper()]
            elif keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*D_NET":
                if r_scale is None or c_scale is None:
                    raise CannotRun(f"{path}:{number}: *D_NET before *R_UNIT and *C_UNIT")
                name = plain(names.get(words[1], words[1]))
                current = nets[name] = [float(words[2]) * c_scale, 0.0]
                section = None
            elif keyword in ("*PORTS", "*CONN", "*CAP"):
                section = keyword
            elif keyword == "*RES":
                section = "res"
            elif keyword == "*END":
                section = None
                current = None
            elif keyword.startswith("*") and section == "names" and len(words) == 2:
                names[keyword] = words[1]
            elif section == "res":
                if len(words) != 4:
                    raise CannotRun(f"{path}:{number}: cannot parse resistor '{line.rstrip()}'")
                current[1] += float(words[3]) * r_scale
    if not nets:
        raise CannotRun(f"{path} holds no *D_NET")
    return nets


def compare(options):
    layer_rc = read_layer_rc(options.rc)
    say(f"reading {options.wires}")
    wires = read_wires(options.wires)
    say(f"reading {options.spef}")
    extracted = read_spef(options.spef)
    say(f"{len(wires)} routed nets, {len(extracted)} extracted nets")

    # Sort the nets by the layer that carries most of their wire
    groups = {layer: [] for layer in SIGNAL_LAYERS}
    unmatched = 0
    for name, (lengths, via_ohm) in wires.items():
        # Leave out short nets, whose pin stubs and line ends outweigh their wire.
        total = sum(lengths.values())
        if total < options.min_length:
            continue
        layer = max(lengths, key=lengths.get)
        if layer not in groups or lengths[layer] < options.share * total:
            continue
        if name not in extracted:
            unmatched += 1
            continue
        # Take the vias out of the extracted R at the cut resistance that the extractor read from the database.
        extracted_c, extracted_r = extracted[name]
        groups[layer].append({
            "length": lengths[layer],
            "estimate_c": sum(length * layer_rc.get(other, (0.0, 0.0))[1] for other, length in lengths.items()),
            "estimate_r": sum(length * layer_rc.get(other, (0.0, 0.0))[0] for other, length in lengths.items()),
            "extracted_c": extracted_c,
            "extracted_r": extracted_r - via_ohm,
            "via_r": via_ohm,
        })
    if unmatched:
        say(f"{unmatched} routed nets have no extracted parasitics")

    # Compare each layer's sums
    rows = []
    missed = []
    empty = []
    for layer in SIGNAL_LAYERS:
        nets = groups[layer]
        r_set, c_set = layer_rc[layer]
        if not nets:
            say(f"{layer}: no net has {100 * options.share:.0f}% of at least {options.min_length:g} um on it")
            empty.append(layer)
            rows.append([layer, "0", "", f"{c_set:.4f}", "", "", f"{r_set:.2f}", "", "", "not measured"])
            continue
        total = {key: sum(net[key] for net in nets) for key in nets[0]}
        c_ratio = total["extracted_c"] / total["estimate_c"]
        r_ratio = total["extracted_r"] / total["estimate_r"]
        via_share = 100.0 * total["via_r"] / (total["extracted_r"] + total["via_r"])
        per_net = sorted(net["extracted_c"] / net["estimate_c"] for net in nets)
        c_ok = abs(c_ratio - 1) <= LIMIT_C_PCT / 100
        r_ok = abs(r_ratio - 1) <= LIMIT_R_PCT / 100
        ok = c_ok and r_ok
        if not ok:
            missed.append(layer)
        say(f"{layer}: {len(nets)} nets, {total['length']:.0f} um")
        say(f"{layer}: C {c_set:.4f} fF/um set, {c_set * c_ratio:.4f} extracted, {100 * (c_ratio - 1):+.1f}% "
            f"(middle 80% of nets {100 * (per_net[len(nets) // 10] - 1):+.1f}% to "
            f"{100 * (per_net[(9 * len(nets)) // 10] - 1):+.1f}%) ... {'ok' if c_ok else 'FAIL'}")
        say(f"{layer}: R {r_set:.2f} ohm/um set, {r_set * r_ratio:.2f} extracted, {100 * (r_ratio - 1):+.1f}% "
            f"(vias, taken out, are {via_share:.0f}% of the extracted R) ... {'ok' if r_ok else 'FAIL'}")
        rows.append([layer, str(len(nets)), f"{total['length']:.0f}", f"{c_set:.4f}", f"{c_set * c_ratio:.4f}",
                     f"{100 * (c_ratio - 1):+.1f}%", f"{r_set:.2f}", f"{r_set * r_ratio:.2f}",
                     f"{100 * (r_ratio - 1):+.1f}%", "pass" if ok else "FAIL"])

    if options.table:
        write_table(options, rows)

    if empty:
        say(f"FAIL nothing to measure on {' '.join(empty)}")
        return 2
    if missed:
        say(f"FAIL {' '.join(missed)} outside {LIMIT_C_PCT:g}% in C or {LIMIT_R_PCT:g}% in R")
        return 1
    say(f"PASS every layer within {LIMIT_C_PCT:g}% in C and {LIMIT_R_PCT:g}% in R")
    return 0


def write_table(options, rows):
    lines = [
        "RC correlation",
        "==============",
        "",
        f"Routed block ``{os.path.relpath(options.odb or options.wires)}``, extracted parasitics "
        f"``{os.path.relpath(options.spef)}``, layer values ``{os.path.relpath(options.rc)}``.",
        f"Each layer takes the nets that have at least {100 * options.share:.0f}% of their wire on it and "
        f"{options.min_length:g} um of wire in all.",
        "The estimate is each net's length on every layer times that layer's set_layer_rc value.",
        "The extracted capacitance is the net's ground and coupling total, without pin capacitance.",
        "The extracted resistance is the sum of the net's resistors less its vias, each at the cut resistance "
        "that the database holds, so it is that of the wire alone.",
        f"A layer passes within {LIMIT_C_PCT:g}% in capacitance and {LIMIT_R_PCT:g}% in resistance.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    header = ["Layer", "Nets", "Wire (um)", "C set (fF/um)", "C extracted (fF/um)", "C error",
              "R set (ohm/um)", "R extracted (ohm/um)", "R error", "Result"]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    os.makedirs(os.path.dirname(os.path.abspath(options.table)), exist_ok=True)
    with open(options.table, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    say(f"table written to {options.table}")


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    wires = steps.add_parser("wires", help="measure wire length per layer, under openroad -python")
    wires.add_argument("--odb", required=True)
    wires.add_argument("--out", required=True)
    check = steps.add_parser("compare", help="compare extraction with the layer values")
    check.add_argument("--wires", required=True)
    check.add_argument("--spef", required=True)
    check.add_argument("--rc", required=True, help="the set_layer_rc script")
    check.add_argument("--odb", help="routed database behind the wire table, named in the table")
    check.add_argument("--share", type=float, default=LAYER_SHARE)
    check.add_argument("--min-length", type=float, default=MIN_LENGTH_UM)
    check.add_argument("--table", help="reStructuredText table to write")
    options = parser.parse_args()
    if options.step == "wires":
        return measure_wires(options)
    return compare(options)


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
