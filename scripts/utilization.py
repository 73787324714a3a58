"""Utilization of the final merced_hn layout against its target."""

import argparse
import sys
from pathlib import Path

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--target", type=float, default=56.0, help="least utilization in percent")
arguments = parser.parse_args()
if not Path(arguments.database).is_file():
    print(f"utilization: FAIL {arguments.database} is missing")
    sys.exit(1)

tech = Tech()
design = Design(tech)
design.readDb(arguments.database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# Fill and decap cells are both LEF class CORE SPACER in the kit, and neither counts
cell_area = spacer_area = macro_area = 0
unplaced = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu ** 2
    if not inst.isPlaced():
        unplaced += 1
    if master.isBlock():
        macro_area += area
    elif master.getType() == "CORE_SPACER":
        spacer_area += area
    else:
        cell_area += area

core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu ** 2
if core_area == 0 or cell_area == 0:
    print(f"utilization: FAIL {arguments.database} has no core area or no cells")
    sys.exit(1)
utilization = 100 * (cell_area + macro_area) / core_area

figures = (f"{utilization:.2f}% (cells {cell_area:,.0f} um2, macros {macro_area:,.0f} um2, core {core_area:,.0f} um2, "
           f"fill and decap {spacer_area:,.0f} um2 not counted), target at least {arguments.target:g}%")
if unplaced:
    print(f"utilization: FAIL {unplaced} instances are not placed, {figures}")
    sys.exit(1)
if utilization < arguments.target:
    print(f"utilization: FAIL {figures}")
    sys.exit(1)
print(f"utilization: PASS {figures}")
