#!/usr/bin/env python3
"""Aucilla-TST outline"""

import argparse
import math
import re
import sys
from pathlib import Path

UTILIZATION = 0.50
ASPECT = 1.4
CORE_MARGIN = 1.08
SITE = "asap7sc7p5t"
MACROS = {"fakeregfile_128x64": 16, "fakeram7_128x64": 6}


def fail(message):
    sys.exit(f"outline: {message}")


def lef_size(text, kind, name, path):
    found = re.search(rf"^\s*{kind}\s+{re.escape(name)}\b.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text,
                      re.MULTILINE | re.DOTALL)
    if not found:
        fail(f"no SIZE for {kind} {name} in {path}")
    return float(found.group(1)), float(found.group(2))


def site_size(lef_dir):
    for path in sorted(Path(lef_dir).glob("*.lef")):
        text = path.read_text()
        if re.search(rf"^\s*SITE\s+{SITE}\s*$", text, re.MULTILINE):
            return lef_size(text, "SITE", SITE, path)
    fail(f"no LEF in {lef_dir} defines site {SITE}")


def macro_area(lef_dir):
    total = 0.0
    for name, count in MACROS.items():
        path = Path(lef_dir) / f"{name}.lef"
        if not path.is_file():
            fail(f"{path} does not exist")
        width, height = lef_size(path.read_text(), "MACRO", name, path)
        total += count * width * height
    return total


def derive(cell_area, lef_dir):
    site_width, row_height = site_size(lef_dir)
    margin_sites = CORE_MARGIN / site_width
    margin_rows = CORE_MARGIN / row_height
    if abs(margin_sites - round(margin_sites)) > 1e-6 or abs(margin_rows - round(margin_rows)) > 1e-6:
        fail(f"core margin {CORE_MARGIN} um is off the {site_width} x {row_height} um site grid")

    # Size the core at the target utilization and aspect
    core_area = (cell_area + macro_area(lef_dir)) / UTILIZATION
    width = math.sqrt(core_area / ASPECT)
    height = width * ASPECT

    # Round the core to whole sites and to an even number of rows, so that its bottom and top rails are both VSS
    sites = round(width / site_width)
    rows = 2 * round(height / (2 * row_height))
    core_width = sites * site_width
    core_height = rows * row_height

    core = [CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + core_width, CORE_MARGIN + core_height]
    die = [0.0, 0.0, core_width + 2 * CORE_MARGIN, core_height + 2 * CORE_MARGIN]
    return die, core


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell-area", required=True, type=float, help="routed standard cells with taps, um2")
    parser.add_argument("--lef-dir", required=True)
    options = parser.parse_args()
    if options.cell_area <= 0:
        fail(f"cell area {options.cell_area} um2 is not positive")

    die, core = derive(options.cell_area, options.lef_dir)
    print(" ".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in die + core))


if __name__ == "__main__":
    main()
