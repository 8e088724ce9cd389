#!/usr/bin/env python3
"""Aucilla-TST floorplan generator"""

import argparse
import re
import sys
from pathlib import Path

PORTS = 8
ROWS_PER_WALL = 4

# Margins in um
EDGE_STRIP = 6.0
CHANNEL = 20.0
WALL_TOP_GAP = 5.0
MEMORY_GAP = 8.0
PAIR_GAP = 12.0
PIN_END_GAP = 2.0
MIN_MACRO_GAP = 4.0

# Grids in um
PLACEMENT_X = 0.432
PLACEMENT_Y = 0.048

REGISTER_FILE = "fakeregfile_128x64"
SINGLE_PORT = "fakeram7_128x64"


def log(message):
    print(f"floorplan: {message}", flush=True)


def snap(value, grid):
    return round(round(value / grid) * grid, 3)


def snap_down(value, grid):
    return round(int(value / grid) * grid, 3)


def macro_size(lef_dir, name):
    path = Path(lef_dir) / f"{name}.lef"
    found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", path.read_text())
    if not found:
        sys.exit(f"floorplan: no SIZE in {path}")
    return float(found.group(1)), float(found.group(2))


def track_grid(make_tracks, layer, axis):
    text = Path(make_tracks).read_text()
    found = re.search(rf"make_tracks {layer} -x_offset (\S+) -x_pitch (\S+) -y_offset (\S+) -y_pitch (\S+)", text)
    if not found:
        sys.exit(f"floorplan: no tracks for {layer} in {make_tracks}")
    offset, pitch = (found.group(1), found.group(2)) if axis == "x" else (found.group(3), found.group(4))
    return float(offset), float(pitch)


def on_tracks(low, high, count, grid):
    """Spread count positions evenly over [low, high], each on a routing track."""
    offset, pitch = grid
    if count == 1:
        positions = [(low + high) / 2]
    else:
        step = (high - low) / (count - 1)
        positions = [low + i * step for i in range(count)]
    snapped = [round(offset + round((p - offset) / pitch) * pitch, 3) for p in positions]
    if len(set(snapped)) != count:
        sys.exit(f"floorplan: {count} pins do not fit on tracks between {low} and {high}")
    return snapped


def write_if_changed(path, text):
    """Leave an unchanged script alone, so that make does not rerun the floorplan."""
    if path.exists() and path.read_text() == text:
        return False
    path.write_text(text)
    return True


def bus(name, high, low):
    return [f"{name}[{i}]" for i in range(high, low - 1, -1)]


def plan(core, regfile, sram):
    core_x0, core_y0, core_x1, core_y1 = core
    rf_width, rf_height = regfile
    sp_width, sp_height = sram
    layout = {"macros": [], "walls": {}}

    wall_top = snap_down(core_y1 - WALL_TOP_GAP, PLACEMENT_Y)
    wall_bottom = round(wall_top - ROWS_PER_WALL * rf_height, 3)
    memory_top = wall_bottom - MEMORY_GAP
    memory_y = snap_down(memory_top - sp_height, PLACEMENT_Y)
    if memory_y < core_y0 + EDGE_STRIP:
        sys.exit("floorplan: the die is too short for the walls and the connection memory")

    west_outer = snap(core_x0 + EDGE_STRIP, PLACEMENT_X)
    west_inner = snap(west_outer + rf_width + CHANNEL, PLACEMENT_X)
    east_outer = snap(core_x1 - EDGE_STRIP - rf_width, PLACEMENT_X)
    east_inner = snap(east_outer - CHANNEL - rf_width, PLACEMENT_X)
    if east_inner - (west_inner + rf_width) < 2 * sp_width + PAIR_GAP:
        sys.exit("floorplan: the centre is too narrow for the crossbar-select pair")

    # Register-file walls
    for row in range(ROWS_PER_WALL):
        y = round(wall_top - (row + 1) * rf_height, 3)
        for column, port in (("outer", 2 * row), ("inner", 2 * row + 1)):
            west_x, west_orient = (west_outer, "MY") if column == "outer" else (west_inner, "R0")
            east_x, east_orient = (east_outer, "R0") if column == "outer" else (east_inner, "MY")
            layout["macros"].append((f"Ingress port {port}", REGISTER_FILE,
                                     f"g_port\\[{port}\\].u_ingress.*", west_x, y, west_orient))
            layout["macros"].append((f"Egress port {port}", REGISTER_FILE,
                                     f"g_port\\[{port}\\].u_egress.*", east_x, y, east_orient))

    # Connection-memory pairs
    west_a = west_outer
    west_b = snap(west_a + sp_width + PAIR_GAP, PLACEMENT_X)
    east_a = snap(core_x1 - EDGE_STRIP - sp_width, PLACEMENT_X)
    east_b = snap(east_a - PAIR_GAP - sp_width, PLACEMENT_X)
    centre = (core_x0 + core_x1) / 2
    select_a = snap(centre - PAIR_GAP / 2 - sp_width, PLACEMENT_X)
    select_b = snap(centre + PAIR_GAP / 2, PLACEMENT_X)
    for label, pattern, x, y, orient in (
        ("Ingress address, page A", "u_conn_mem.u_ingress_addr_a.*", west_a, memory_y, "MY"),
        ("Ingress address, page B", "u_conn_mem.u_ingress_addr_b.*", west_b, memory_y, "R0"),
        ("Crossbar select, page A", "u_conn_mem.u_select_a.*", select_a, wall_bottom, "MY"),
        ("Crossbar select, page B", "u_conn_mem.u_select_b.*", select_b, wall_bottom, "R0"),
        ("Egress address, page A", "u_conn_mem.u_egress_addr_a.*", east_a, memory_y, "R0"),
        ("Egress address, page B", "u_conn_mem.u_egress_addr_b.*", east_b, memory_y, "MY"),
    ):
        layout["macros"].append((label, SINGLE_PORT, pattern, x, y, orient))

    # Check that macros abut or leave a channel
    sizes = {REGISTER_FILE: regfile, SINGLE_PORT: sram}
    boxes = [(label, x, y, x + sizes[master][0], y + sizes[master][1])
             for label, master, pattern, x, y, orient in layout["macros"]]
    for index, first in enumerate(boxes):
        if first[1] < core_x0 or first[2] < core_y0 or first[3] > core_x1 or first[4] > core_y1:
            sys.exit(f"floorplan: {first[0]} lies outside the core")
        for second in boxes[index + 1:]:
            gap = round(max(second[1] - first[3], first[1] - second[3], second[2] - first[4], first[2] - second[4]), 3)
            if gap < 0 or 0 < gap < MIN_MACRO_GAP:
                sys.exit(f"floorplan: {first[0]} and {second[0]} are {gap:.2f} um apart")

    layout["walls"] = {
        "top": wall_top,
        "bottom": wall_bottom,
        "west_inner_right": west_inner + rf_width,
        "east_inner_left": east_inner,
        "memory_y": memory_y,
    }
    return layout


def write_macros(path, layout, core):
    lines = [
        "# Generated by flow/floorplan/floorplan.py; do not edit",
        "",
        "proc find_macro { master pattern } {",
        "  set found {}",
        "  foreach inst [[ord::get_db_block] getInsts] {",
        "    set name [string map {\\\\ {}} [$inst getName]]",
        "    if { [[$inst getMaster] getName] eq $master && [string match $pattern $name] } {",
        "      lappend found $inst",
        "    }",
        "  }",
        "  if { [llength $found] != 1 } {",
        "    error \"floorplan: expected one $master matching $pattern, found [llength $found]\"",
        "  }",
        "  return [[lindex $found 0] getName]",
        "}",
        "",
    ]
    walls = layout["walls"]
    lines.append(f"# Walls from y {walls['bottom']:.3f} to {walls['top']:.3f}, "
                 f"connection memory at y {walls['memory_y']:.3f}")
    lines.append("")
    for label, master, pattern, x, y, orient in layout["macros"]:
        lines.append(f"# {label}")
        lines.append(f"place_macro -macro_name [find_macro {master} {{{pattern}}}] "
                     f"-location {{{x:.3f} {y:.3f}}} -orientation {orient}")
        lines.append("")

    lines.append("# Check every macro is placed")
    lines.append("foreach inst [[ord::get_db_block] getInsts] {")
    lines.append("  if { [[$inst getMaster] isBlock] && ![$inst isFixed] } {")
    lines.append("    error \"floorplan: macro [$inst getName] has no place in the floorplan\"")
    lines.append("  }")
    lines.append("}")
    return write_if_changed(path, "\n".join(lines) + "\n")


def write_pins(path, layout, die, core, tracks):
    die_x0, die_y0, die_x1, die_y1 = die
    walls = layout["walls"]
    band = (walls["top"] - walls["bottom"]) / PORTS
    lines = [
        "# Generated by flow/floorplan/floorplan.py; do not edit",
        "",
        "proc place_pin_row { side layer names positions } {",
        "  foreach name $names position $positions {",
        f"    switch $side {{",
        f"      west  {{ set location [list {die_x0:.3f} $position] }}",
        f"      east  {{ set location [list {die_x1:.3f} $position] }}",
        f"      north {{ set location [list $position {die_y1:.3f}] }}",
        f"      south {{ set location [list $position {die_y0:.3f}] }}",
        "    }",
        "    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary",
        "  }",
        "}",
        "",
    ]

    def row(comment, side, layer, names, low, high, grid):
        positions = on_tracks(low, high, len(names), grid)
        if side in ("west", "east"):
            positions = list(reversed(positions))
        lines.append(f"# {comment}")
        lines.append(f"place_pin_row {side} {layer} {{")
        for start in range(0, len(names), 8):
            lines.append("  " + " ".join("{" + name + "}" for name in names[start:start + 8]))
        lines.append("} {")
        for start in range(0, len(positions), 8):
            lines.append("  " + " ".join(f"{p:.3f}" for p in positions[start:start + 8]))
        lines.append("}")
        lines.append("")

    horizontal = tracks["M4"]
    vertical = tracks["M5"]

    # Port bands, port 0 to the north, listed north to south
    for port in range(PORTS):
        top = walls["top"] - port * band - PIN_END_GAP / 2
        bottom = walls["top"] - (port + 1) * band + PIN_END_GAP / 2
        low_bit = 64 * port
        ingress = [f"ing_valid[{port}]", f"ing_parity[{port}]"] + bus("ing_data", low_bit + 63, low_bit)
        egress = [f"egr_valid[{port}]", f"egr_parity[{port}]"] + bus("egr_data", low_bit + 63, low_bit)
        row(f"Ingress port {port}", "west", "M4", ingress, bottom, top, horizontal)
        row(f"Egress port {port}", "east", "M4", egress, bottom, top, horizontal)

    frame_top = walls["bottom"] - PIN_END_GAP
    row("Ingress frame marks", "west", "M4", ["ing_sof", "ing_swap"], frame_top - 1.0, frame_top, horizontal)
    row("Egress frame mark", "east", "M4", ["egr_sof"], frame_top - 0.5, frame_top, horizontal)

    # North edge over the centre, inputs west of the clocks and outputs east
    left = walls["west_inner_right"] + PIN_END_GAP
    right = walls["east_inner_left"] - PIN_END_GAP
    ahb_inputs = (["ahb_hsel", "ahb_hwrite", "ahb_hready"] + bus("ahb_htrans", 1, 0) + bus("ahb_hsize", 2, 0)
                  + bus("ahb_haddr", 7, 0) + bus("ahb_hwdata", 63, 0))
    clocks = ["fab_rst_n", "fab_clk", "core_clk", "core_rst_n"]
    ahb_outputs = ["ahb_hreadyout", "ahb_hresp"] + bus("ahb_hrdata", 63, 0)
    total = len(ahb_inputs) + len(clocks) + len(ahb_outputs)
    pitch = (right - left) / (total + 3)
    split_one = left + pitch * len(ahb_inputs)
    split_two = split_one + pitch * (len(clocks) + 3)
    row("AHB-Lite inputs", "north", "M5", ahb_inputs, left, split_one - pitch, vertical)
    row("Clocks and resets", "north", "M5", clocks, split_one + pitch, split_two - 2 * pitch, vertical)
    row("AHB-Lite outputs", "north", "M5", ahb_outputs, split_two, right, vertical)

    # South edge, one input and one output a chain, spread over the width
    scan = ["scan_mode", "scan_en"]
    for chain in range(16):
        scan += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
    row("Scan", "south", "M5", scan, core[0] + EDGE_STRIP, core[2] - EDGE_STRIP, vertical)

    return write_if_changed(path, "\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die-area", required=True, help="x0 y0 x1 y1 in um")
    parser.add_argument("--core-area", required=True, help="x0 y0 x1 y1 in um")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--make-tracks", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--pins", required=True)
    options = parser.parse_args()

    die = [float(v) for v in options.die_area.split()]
    core = [float(v) for v in options.core_area.split()]
    regfile = macro_size(options.lef_dir, REGISTER_FILE)
    sram = macro_size(options.lef_dir, SINGLE_PORT)
    tracks = {"M4": track_grid(options.make_tracks, "M4", "y"), "M5": track_grid(options.make_tracks, "M5", "x")}
    log(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core {core}")

    layout = plan(core, regfile, sram)
    log(f"placing {len(layout['macros'])} macros")
    for path, changed in ((options.macros, write_macros(Path(options.macros), layout, core)),
                          (options.pins, write_pins(Path(options.pins), layout, die, core, tracks))):
        log(f"{'wrote' if changed else 'kept'} {path}")


if __name__ == "__main__":
    main()
