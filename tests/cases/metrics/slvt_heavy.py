#!/usr/bin/env python3
"""Block with too many SLVT cells"""

import os
import sys

import odb

platform, out = sys.argv[1], sys.argv[2]

# Read the kit's technology and cell abstracts
database = odb.dbDatabase.create()
odb.read_lef(database, os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
for threshold in ("L", "R", "SL"):
    odb.read_lef(database, os.path.join(platform, "lef", f"asap7sc7p5t_28_{threshold}_1x_220121a.lef"))

# Make five SLVT and five RVT gates beside ten LVT taps
chip = odb.dbChip.create(database, database.getTech())
block = odb.dbBlock.create(chip, "slvt_heavy")
cells = [("NAND2x1_ASAP7_75t_SL", "fast", 5), ("NAND2x1_ASAP7_75t_R", "regular", 5), ("TAPCELL_ASAP7_75t_L", "tap", 10)]
for master_name, prefix, count in cells:
    master = database.findMaster(master_name)
    if master is None:
        sys.exit(f"slvt_heavy: {master_name} is not in the kit")
    for index in range(count):
        odb.dbInst.create(block, master, f"{prefix}_{index}")

os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
odb.write_db(database, out)
print(f"slvt_heavy: wrote {out}")
