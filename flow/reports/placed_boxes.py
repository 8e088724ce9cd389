"""Placed instance boxes by unit"""

import re
import sys

import odb

UNITS = [
    (r"^g_port\[\d+\]\.u_ingress\.", "ingress"),
    (r"^g_port\[\d+\]\.u_egress\.", "egress"),
    (r"^u_crossbar\.", "crossbar"),
    (r"^u_path_assign\.", "path_assign"),
    (r"^u_conn_mem\.", "conn_mem"),
    (r"^u_(frame|ahb_slave|req_fifo|status_sync|reset_sync|gate_[a-z_]+)\.", "control"),
]

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()

# Write one box a line: unit x0 y0 x1 y1 in database units
with open(sys.argv[2], "w") as out:
    out.write(f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")
    count = 0
    for inst in block.getInsts():
        box = inst.getBBox()
        name = inst.getName().replace("\\", "")
        if inst.getMaster().isBlock():
            unit = "macro"
        else:
            unit = next((label for pattern, label in UNITS if re.match(pattern, name)), "other")
        out.write(f"{unit} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
        count += 1
print(f"placed_boxes: {count} instances written to {sys.argv[2]}", flush=True)
