#!/usr/bin/env python3
"""SLVT share of the standard cells"""

import argparse
import collections
import os
import re
import sys

import odb

LIMIT_PCT = 32.0
THRESHOLDS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL_ONLY = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                 "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT", "COVER", "COVER_BUMP"}


class CannotRun(Exception):
    pass


def say(text):
    print(f"check_slvt: {text}", flush=True)


def threshold_of(master):
    found = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    if not found:
        raise CannotRun(f"cell {master} has no ASAP7 threshold suffix")
    return THRESHOLDS[found.group(1)]


def share(counts, total):
    return 100.0 * counts["SLVT"] / total if total else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    options = parser.parse_args()

    # Read the database
    if not os.path.isfile(options.odb):
        raise CannotRun(f"{options.odb} does not exist")
    say(f"reading {options.odb}")
    database = odb.dbDatabase.create()
    odb.read_db(database, options.odb)
    if database.getChip() is None or database.getChip().getBlock() is None:
        raise CannotRun(f"{options.odb} holds no block")
    block = database.getChip().getBlock()

    # Sort the instances by kind and threshold
    logic = collections.Counter()
    physical = collections.Counter()
    macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros += 1
        elif master.getType() in PHYSICAL_ONLY:
            physical[threshold_of(master.getName())] += 1
        else:
            logic[threshold_of(master.getName())] += 1
    logic_total = sum(logic.values())
    physical_total = sum(physical.values())
    everything = logic_total + physical_total + macros
    if logic_total == 0:
        raise CannotRun("no standard cells found")

    # Report the mix
    say("counting standard cells with tie cells and clock gates, and leaving out the macros and the fill, "
        "decap, tap and other physical-only cells")
    for name in ("SLVT", "LVT", "RVT"):
        say(f"{name:5s} {logic[name]:7d}  {100.0 * logic[name] / logic_total:5.1f}%")
    say(f"standard cells {logic_total}, physical-only cells {physical_total}, macros {macros}")
    counted = share(logic, logic_total)
    overall = share(logic + physical, everything)
    say(f"SLVT share of standard cells {counted:.2f}% (limit {options.limit:.0f}%)")
    say(f"SLVT share of all {everything} instances {overall:.2f}%")

    if counted > options.limit:
        say(f"FAIL SLVT share {counted:.2f}% is over {options.limit:.0f}%")
        return 1
    say(f"PASS SLVT share {counted:.2f}% is within {options.limit:.0f}%")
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
