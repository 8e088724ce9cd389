#!/usr/bin/env python3
"""Outline and utilization"""

import argparse
import math
import os
import subprocess
import sys

import odb

ASPECT = (1.35, 1.45)
ASPECT_TARGET = 1.4
UTILIZATION = (45.0, 55.0)
UTILIZATION_TARGET = 50.0
OUTLINE_TOLERANCE = 1.0
FILL_TYPES = {"CORE_SPACER"}

failures = []


class CannotRun(Exception):
    pass


def say(text):
    print(f"check_outline: {text}", flush=True)


def check(name, ok, detail):
    say(f"{name}: {detail} ... {'ok' if ok else 'FAIL'}")
    if not ok:
        failures.append(name)


def make_settings(path, names):
    """Values of the named settings as make resolves them from the flow settings"""
    rule = "check-outline-settings: ; @" + " && ".join(f'echo "{name}=$({name})"' for name in names)
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MAKELEVEL", "MFLAGS")}
    try:
        result = subprocess.run(["make", "--no-print-directory", "-s", "-f", path, "--eval", rule,
                                 "check-outline-settings"], capture_output=True, text=True, timeout=300,
                                env=environment)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CannotRun(f"make could not read {path}: {error}")
    if result.returncode != 0:
        raise CannotRun(f"make could not read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        settings[name] = value.strip()
    return settings


def config_box(settings, path, name):
    value = settings.get(name, "")
    if not value:
        raise CannotRun(f"{name} is not set in {path}")
    try:
        box = [float(number) for number in value.split()]
    except ValueError:
        raise CannotRun(f"{name} in {path} is not four numbers: {value}")
    if len(box) != 4:
        raise CannotRun(f"{name} in {path} is not four numbers: {value}")
    return box


def polygon_points(polygon):
    points = [(point.x(), point.y()) for point in polygon.getPoints()]
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()
    return points


def shoelace(points):
    twice = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
    return abs(twice) / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    options = parser.parse_args()

    # Read the settings and the database
    for path in (options.odb, options.config):
        if not os.path.isfile(path):
            raise CannotRun(f"{path} does not exist")
    settings = make_settings(options.config, ["DIE_AREA", "CORE_AREA", "FLOORPLAN_CELL_AREA"])
    die_setting = config_box(settings, options.config, "DIE_AREA")
    core_setting = config_box(settings, options.config, "CORE_AREA")
    say(f"settings DIE_AREA {settings['DIE_AREA']}, CORE_AREA {settings['CORE_AREA']}")
    say(f"reading {options.odb}")
    database = odb.dbDatabase.create()
    odb.read_db(database, options.odb)
    if database.getChip() is None or database.getChip().getBlock() is None:
        raise CannotRun(f"{options.odb} holds no block")
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()

    # Check the die is a rectangle of the set size
    die = block.getDieArea()
    core = block.getCoreArea()
    die_box = [die.xMin() / units, die.yMin() / units, die.xMax() / units, die.yMax() / units]
    core_box = [core.xMin() / units, core.yMin() / units, core.xMax() / units, core.yMax() / units]
    points = polygon_points(block.getDieAreaPolygon())
    rectangle = len(points) == 4 and shoelace(points) == die.dx() * die.dy()
    check("die shape", rectangle, f"{len(points)} corners")
    check("die", all(abs(a - b) < 0.5 / units for a, b in zip(die_box, die_setting)),
          f"{' '.join(f'{value:g}' for value in die_box)} um, DIE_AREA {' '.join(f'{value:g}' for value in die_setting)}")
    check("core", all(abs(a - b) < 0.5 / units for a, b in zip(core_box, core_setting)),
          f"{' '.join(f'{value:g}' for value in core_box)} um, CORE_AREA {' '.join(f'{value:g}' for value in core_setting)}")
    width = die.dx() / units
    height = die.dy() / units
    if width <= 0 or height <= 0:
        raise CannotRun(f"die is {width} by {height} um")
    aspect = height / width
    check("aspect", ASPECT[0] <= aspect <= ASPECT[1],
          f"{width:g} wide by {height:g} tall, {aspect:.3f} to 1, want {ASPECT[0]} to {ASPECT[1]}")

    # Add up the cell and macro areas
    cell_area = 0.0
    macro_area = 0.0
    fill_area = 0.0
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / units ** 2
        if master.isBlock():
            macro_area += area
        elif master.getType() in FILL_TYPES:
            fill_area += area
        else:
            cell_area += area
        if not inst.isPlaced():
            unplaced += 1
    if cell_area == 0:
        raise CannotRun("no standard cells found")
    core_area = core.dx() * core.dy() / units ** 2
    utilization = 100.0 * (cell_area + macro_area) / core_area
    say(f"core area {core_area:.1f} um2, standard cells {cell_area:.1f} um2 (taps included, "
        f"{fill_area:.1f} um2 of fill and decap left out), macros {macro_area:.1f} um2")
    check("placed", unplaced == 0, f"{unplaced} instances unplaced")
    check("utilization", UTILIZATION[0] <= utilization <= UTILIZATION[1],
          f"{utilization:.1f}%, want {UTILIZATION[0]:g} to {UTILIZATION[1]:g}%")

    # Hold the die to the outline that the target utilization and aspect give, with the block's own core margins
    wanted_core = (cell_area + macro_area) / (UTILIZATION_TARGET / 100.0)
    core_width = math.sqrt(wanted_core / ASPECT_TARGET)
    core_height = core_width * ASPECT_TARGET
    margin_x = (core_box[0] - die_box[0]) + (die_box[2] - core_box[2])
    margin_y = (core_box[1] - die_box[1]) + (die_box[3] - core_box[3])
    wanted_width = core_width + margin_x
    wanted_height = core_height + margin_y
    width_error = 100.0 * (width / wanted_width - 1)
    height_error = 100.0 * (height / wanted_height - 1)
    say(f"at {UTILIZATION_TARGET:g}% and {ASPECT_TARGET}:1 the core would be {core_width:.1f} by {core_height:.1f} um "
        f"and the die {wanted_width:.1f} by {wanted_height:.1f} um, against {width:g} by {height:g} um now")
    if settings.get("FLOORPLAN_CELL_AREA"):
        say(f"the outline was derived from {settings['FLOORPLAN_CELL_AREA']} um2 of standard cells, "
            f"this block has {cell_area:.1f} um2")
    check("outline size", abs(width_error) <= OUTLINE_TOLERANCE and abs(height_error) <= OUTLINE_TOLERANCE,
          f"width {width_error:+.2f}%, height {height_error:+.2f}%, want each within {OUTLINE_TOLERANCE:g}%")

    if failures:
        say(f"FAIL {', '.join(failures)}")
        return 1
    say(f"PASS outline {width:g} by {height:g} um, utilization {utilization:.1f}%")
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
