#!/usr/bin/env python3
"""Aucilla-TST floorplan and scan check"""

import argparse
import re
import sys

import odb

# Floorplan and scan targets
UTILIZATION = (45.0, 55.0)
HALO = 2.0
MACRO_GAP = 4.0
PIN_CHANNEL = 10.0
ORIENTATIONS = {"R0", "MY"}
MACROS = {"fakeregfile_128x64": 16, "fakeram7_128x64": 6}
TOP_SIGNAL_LAYER = "M7"
SUPPLY_ONLY_LAYERS = {"M8", "M9"}
CHAINS = 16
PORTS = 8

SIDES = [
    (r"^ing_", "west"),
    (r"^egr_", "east"),
    (r"^ahb_", "north"),
    (r"^(core_clk|fab_clk|core_rst_n|fab_rst_n)$", "north"),
    (r"^scan_", "south"),
]

failures = []


def report(name, ok, detail):
    print(f"check_floorplan: {name}: {detail} ... {'ok' if ok else 'FAIL'}", flush=True)
    if not ok:
        failures.append(f"{name}: {detail}")


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def plain(name):
    return name.replace("\\", "")


def make_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*([:?+]?)=\s*(.*?)\s*$", line)
        if not found:
            continue
        name, kind, value = found.groups()
        if kind == "+":
            settings[name] = (settings.get(name, "") + " " + value).strip()
        elif kind != "?" or name not in settings:
            settings[name] = value
    return settings


def check_settings(config_path, platform_path):
    design = make_settings(config_path)
    platform = make_settings(platform_path)
    top = design.get("MAX_ROUTING_LAYER", platform.get("MAX_ROUTING_LAYER"))
    report("top signal layer", top == TOP_SIGNAL_LAYER,
           f"MAX_ROUTING_LAYER is {top}, must be {TOP_SIGNAL_LAYER}")
    dont_use = design.get("DONT_USE_CELLS", "") + " " + platform.get("DONT_USE_CELLS", "")
    report("don't-use list", "DFFHQx4" in dont_use, "DFFHQx4 must be on the don't-use list")


def side_of(block, box):
    die = block.getDieArea()
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def check_pins(block, tech):
    layers = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    top_index = layers.index(TOP_SIGNAL_LAYER)
    wrong_side = []
    unplaced = []
    high = []
    centre = {}
    for port in block.getBTerms():
        name = port.getName()
        if port.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in port.getBPins() for box in pin.getBoxes()]
        if not boxes:
            unplaced.append(name)
            continue
        box = boxes[0]
        if layers.index(box.getTechLayer().getName()) > top_index:
            high.append(name)
        side = side_of(block, box)
        expected = next((want for pattern, want in SIDES if re.search(pattern, name)), None)
        if expected is None or side != expected:
            wrong_side.append(f"{name} on {side}, wants {expected}")
        centre[name] = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
    report("pins placed", not unplaced, f"{len(unplaced)} unplaced " + " ".join(unplaced[:5]))
    report("pin sides", not wrong_side, f"{len(wrong_side)} on the wrong side " + "; ".join(wrong_side[:5]))
    report("pin layers", not high, f"{len(high)} pins above {TOP_SIGNAL_LAYER} " + " ".join(high[:5]))
    return centre


def port_pins(prefix, port):
    names = [f"{prefix}_data[{64 * port + bit}]" for bit in range(64)]
    return names + [f"{prefix}_valid[{port}]", f"{prefix}_parity[{port}]"]


def check_port_order(block, centre, macros):
    for prefix, wall in (("ing", "u_ingress"), ("egr", "u_egress")):
        bands = []
        stray = []
        for port in range(PORTS):
            ys = [centre[name][1] for name in port_pins(prefix, port) if name in centre]
            if len(ys) != 66:
                stray.append(f"port {port} has {len(ys)} of 66 pins")
                continue
            bands.append((port, min(ys), max(ys)))
            macro = macros.get(f"g_port[{port}].{wall}.u_ram.u_macro")
            if macro is None:
                stray.append(f"port {port} has no macro")
                continue
            box = macro.getBBox()
            if min(ys) < box.yMin() or max(ys) > box.yMax():
                stray.append(f"port {port} pins {um(block, min(ys)):.1f} to {um(block, max(ys)):.1f} "
                             f"leave its macro's {um(block, box.yMin()):.1f} to {um(block, box.yMax()):.1f}")
        for upper, lower in zip(bands, bands[1:]):
            if upper[1] <= lower[2]:
                stray.append(f"port {upper[0]} is not north of port {lower[0]}")
        report(f"{prefix} port order", not stray, "port 0 north, each band beside its macro; " + "; ".join(stray[:4]))


def check_macros(block):
    macros = {}
    counts = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros[plain(inst.getName())] = inst
            counts[master.getName()] = counts.get(master.getName(), 0) + 1
    report("macro count", counts == MACROS, f"found {counts}, want {MACROS}")

    core = block.getCoreArea()
    bad = []
    for name, inst in macros.items():
        orient = inst.getOrient()
        if orient not in ORIENTATIONS:
            bad.append(f"{name} is {orient}")
        if not inst.isFixed():
            bad.append(f"{name} is not fixed")
        box = inst.getBBox()
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            bad.append(f"{name} leaves the core")
    report("macro orientation", not bad, "R0 or MY, fixed, inside the core; " + "; ".join(bad[:5]))

    # Abut or leave a channel
    close = []
    items = list(macros.items())
    for index, (first_name, first) in enumerate(items):
        a = first.getBBox()
        for second_name, second in items[index + 1:]:
            b = second.getBBox()
            gap = um(block, max(b.xMin() - a.xMax(), a.xMin() - b.xMax(), b.yMin() - a.yMax(), a.yMin() - b.yMax()))
            if gap < -1e-6 or 1e-6 < gap < MACRO_GAP:
                close.append(f"{first_name} and {second_name} {gap:.2f} um apart")
    report("macro spacing", not close, f"abut or at least {MACRO_GAP} um; " + "; ".join(close[:5]))

    # Leave a channel in front of each pin edge
    blocked = []
    for name, inst in macros.items():
        box = inst.getBBox()
        facing_east = inst.getOrient() == "MY"
        edge = box.xMax() if facing_east else box.xMin()
        limit = core.xMax() if facing_east else core.xMin()
        room = abs(limit - edge)
        for other_name, other in macros.items():
            if other is inst:
                continue
            o = other.getBBox()
            if o.yMax() <= box.yMin() or o.yMin() >= box.yMax():
                continue
            if facing_east and o.xMin() >= edge:
                room = min(room, o.xMin() - edge)
            if not facing_east and o.xMax() <= edge:
                room = min(room, edge - o.xMax())
        if um(block, room) < PIN_CHANNEL:
            blocked.append(f"{name} has {um(block, room):.1f} um in front of its pins")
    report("pin channels", not blocked, f"at least {PIN_CHANNEL} um in front of each pin edge; " + "; ".join(blocked[:5]))
    return macros


def check_keepouts(block, macros):
    halo = int(HALO * block.getDbUnitsPerMicron())
    rings = []
    for name, inst in macros.items():
        box = inst.getBBox()
        rings.append((name, box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in rings:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                intruders.append(f"{plain(inst.getName())} within {HALO} um of {name}")
                break
    report("macro keep-outs", not intruders, f"{len(intruders)} cells inside a {HALO} um halo " + "; ".join(intruders[:3]))


def check_utilization(block):
    core = block.getCoreArea()
    core_area = um(block, core.dx()) * um(block, core.dy())
    cells = 0.0
    macros = 0.0
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(block, master.getWidth()) * um(block, master.getHeight())
        if master.isBlock():
            macros += area
        else:
            cells += area
        if not inst.isPlaced():
            unplaced += 1
    utilization = 100.0 * (cells + macros) / core_area
    report("placed", unplaced == 0, f"{unplaced} instances unplaced")
    report("utilization", UTILIZATION[0] <= utilization <= UTILIZATION[1],
           f"{utilization:.1f}% of {core_area:.0f} um2 (cells {cells:.0f}, macros {macros:.0f}), "
           f"want {UTILIZATION[0]:.0f} to {UTILIZATION[1]:.0f}%")


def driver(net):
    for pin in net.getITerms():
        if pin.isOutputSignal():
            return pin
    return None


sources = {}


def through_buffers_back(net):
    """Follow a net back through buffers to its source net."""
    if net.getId() in sources:
        return sources[net.getId()]
    start = net.getId()
    sources[start] = net
    for _ in range(64):
        pin = driver(net)
        if pin is None or not re.match(r"^(BUF|HB)", pin.getInst().getMaster().getName()):
            break
        net = pin.getInst().findITerm("A").getNet()
    sources[start] = net
    return net


def loads_through_buffers(net, depth=0):
    """Input pins and output ports fed by a net, looking through buffers and inverters."""
    found = []
    for pin in net.getITerms():
        if not pin.isInputSignal():
            continue
        master = pin.getInst().getMaster().getName()
        if re.match(r"^(BUF|HB|INV)", master) and depth < 64:
            output = next((p for p in pin.getInst().getITerms() if p.isOutputSignal()), None)
            if output is not None and output.getNet() is not None:
                found += loads_through_buffers(output.getNet(), depth + 1)
        else:
            found.append(pin)
    for port in net.getBTerms():
        if port.getIoType() == "OUTPUT":
            found.append(port)
    return found


clock_ports = {}


def clock_port(net):
    if net.getId() not in clock_ports:
        clock_ports[net.getId()] = trace_clock(net)
    return clock_ports[net.getId()]


def trace_clock(net):
    for _ in range(64):
        for port in net.getBTerms():
            if port.getIoType() == "INPUT":
                return port.getName()
        pin = driver(net)
        if pin is None:
            return None
        cell = pin.getInst()
        master = cell.getMaster().getName()
        if master.startswith("ICG"):
            net = cell.findITerm("CLK").getNet()
        elif re.match(r"^(BUF|INV|CKINV|HB)", master):
            net = cell.findITerm("A").getNet()
        else:
            return None
    return None


def check_scan(block):
    plain_flops = []
    scan_flops = []
    other = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("SDFH"):
            scan_flops.append(inst)
        elif master.startswith("DFFHQ") or master.startswith("DFFLQ"):
            plain_flops.append(plain(inst.getName()))
        elif master.startswith("DFF"):
            other.append(plain(inst.getName()))
    report("scan flops", scan_flops and not plain_flops,
           f"{len(scan_flops)} scan flops, {len(plain_flops)} plain flops " + " ".join(plain_flops[:3]))
    bad_async = [name for name in other if not name.startswith("u_reset_sync.")]
    report("non-scan flops", not bad_async,
           f"{len(other)} asynchronous-reset flops, only the reset synchronizer's allowed " + " ".join(bad_async[:3]))

    enable = block.findBTerm("scan_en")
    unenabled = []
    for flop in scan_flops:
        net = flop.findITerm("SE").getNet()
        source = through_buffers_back(net) if net is not None else None
        if source is None or enable is None or source.getId() != enable.getNet().getId():
            unenabled.append(plain(flop.getName()))
    report("scan enable", not unenabled, f"{len(unenabled)} scan flops not on scan_en " + " ".join(unenabled[:3]))

    # Trace each chain from scan_in to scan_out
    stitched = [flop for flop in scan_flops if flop.findITerm("SI").getNet() is not None]
    if not stitched:
        report("scan chains", True, "chains not stitched yet")
        return
    seen = set()
    problems = []
    lengths = []
    for chain in range(CHAINS):
        start = block.findBTerm(f"scan_in[{chain}]")
        end = block.findBTerm(f"scan_out[{chain}]")
        if start is None or end is None or start.getNet() is None:
            problems.append(f"chain {chain} has no ports")
            continue
        net = start.getNet()
        clocks = set()
        length = 0
        last = None
        while True:
            loads = loads_through_buffers(net)
            nexts = [pin for pin in loads if isinstance(pin, odb.dbITerm) and pin.getMTerm().getName() == "SI"]
            ports = [pin for pin in loads if isinstance(pin, odb.dbBTerm)]
            if any(port.getName() == end.getName() for port in ports):
                break
            if len(nexts) != 1:
                problems.append(f"chain {chain} breaks after {length} flops")
                break
            flop = nexts[0].getInst()
            if flop.getId() in seen:
                problems.append(f"chain {chain} loops at {plain(flop.getName())}")
                break
            seen.add(flop.getId())
            clocks.add(clock_port(flop.findITerm("CLK").getNet()))
            length += 1
            last = flop
            net = flop.findITerm("QN").getNet()
        if len(clocks) > 1:
            problems.append(f"chain {chain} mixes clocks {sorted(clocks, key=str)}")
        if last is not None and "meta_q" in plain(last.getName()):
            problems.append(f"chain {chain} ends on synchronizer stage {plain(last.getName())}")
        lengths.append(length)
    missing = len(stitched) - len(seen)
    if missing:
        problems.append(f"{missing} scan flops on no chain")
    report("scan chains", not problems,
           f"{len(lengths)} chains, {min(lengths or [0])} to {max(lengths or [0])} flops; " + "; ".join(problems[:4]))


def check_supply(block):
    bad = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in SUPPLY_ONLY_LAYERS:
                    bad.append(net.getName())
        wire = net.getWire()
        if wire is not None:
            bad.append(net.getName())
    report("supply-only layers", not bad, f"{len(set(bad))} signal nets with wires on " + "/".join(sorted(SUPPLY_ONLY_LAYERS)))
    floating = []
    for inst in block.getInsts():
        for pin in inst.getITerms():
            if pin.getSigType() in ("POWER", "GROUND") and pin.getNet() is None:
                floating.append(f"{plain(inst.getName())}/{pin.getMTerm().getName()}")
    report("supply pins", not floating, f"{len(floating)} unconnected supply pins " + " ".join(floating[:3]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--platform-config", required=True)
    options = parser.parse_args()

    print(f"check_floorplan: reading {options.odb}", flush=True)
    database = odb.dbDatabase.create()
    odb.read_db(database, options.odb)
    block = database.getChip().getBlock()
    tech = database.getTech()

    check_settings(options.config, options.platform_config)
    centre = check_pins(block, tech)
    macros = check_macros(block)
    check_port_order(block, centre, macros)
    check_keepouts(block, macros)
    check_utilization(block)
    check_scan(block)
    check_supply(block)

    if failures:
        print(f"check_floorplan: {len(failures)} failed", flush=True)
        for failure in failures:
            print(f"check_floorplan: FAIL {failure}", flush=True)
        sys.exit(1)
    print("check_floorplan: all passed", flush=True)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except BaseException as error:
        print(f"check_floorplan: FAIL could not run: {error!r}", flush=True)
        sys.exit(2)
