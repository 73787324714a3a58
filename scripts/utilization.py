"""Utilization of the final merced_hn layout against its target."""

import argparse
import re
import sys
from pathlib import Path

from openroad import Design, Tech

# The specification's targets (section Sign-off targets)
TARGET = 56.0
ASPECT_TARGET = 1.4

parser = argparse.ArgumentParser()
parser.add_argument("database")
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
aspect = core.dy() / core.dx()

# Flow settings
settings = {}
for line in (Path(__file__).resolve().parent.parent / "flow" / "config.mk").read_text().splitlines():
    match = re.match(r"export\s+(\w+)\s*[:?]?=\s*(.*)", line)
    if match:
        settings[match.group(1)] = match.group(2).strip()
failures = []
if settings.get("CORE_UTILIZATION") != f"{TARGET:g}":
    failures.append(f"CORE_UTILIZATION is {settings.get('CORE_UTILIZATION')}, not {TARGET:g}")
if settings.get("ASPECT_RATIO") != f"{ASPECT_TARGET:g}":
    failures.append(f"ASPECT_RATIO is {settings.get('ASPECT_RATIO')}, not {ASPECT_TARGET:g}")
if abs(aspect - ASPECT_TARGET) >= 0.02:
    failures.append(f"core height to width {aspect:.3f}, not {ASPECT_TARGET:g}")

figures = (f"{utilization:.2f}% (cells {cell_area:,.0f} um2, macros {macro_area:,.0f} um2, core {core_area:,.0f} um2, "
           f"fill and decap {spacer_area:,.0f} um2 not counted), target at least {TARGET:g}%")
if unplaced:
    failures.append(f"{unplaced} instances are not placed")
if utilization < TARGET:
    failures.append("utilization below the target")
if failures:
    print(f"utilization: FAIL {'; '.join(failures)}; {figures}")
    sys.exit(1)
print(f"utilization: PASS {figures}")
