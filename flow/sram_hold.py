"""One delay cell on each SRAM input, started in the pin channel beside its pin."""

import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import macro_inputs  # noqa: E402

tech = Tech()
design = Design(tech)
design.readDb(os.environ["ODB_IN"])
block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()
delay_cell = db.findMaster(os.environ["HOLD_CELL"])
halo = round(float(os.environ["MACRO_HALO"]) * dbu)

# The kit's SRAMs need up to 1.08 ns of hold on data and mask at the slow corner, more than any
# flop and wire give, so every input driven by logic gets one delay cell right at the pin.
count = 0
for macro in block.getInsts():
    if not macro.getMaster().isBlock():
        continue
    box = macro.getBBox()
    for pin in macro_inputs(macro):
        shape = pin.getBBox()
        x = (shape.xMin() + shape.xMax()) // 2 - delay_cell.getWidth() // 2
        if shape.yMin() > (box.yMin() + box.yMax()) // 2:
            y = box.yMax() + halo
        else:
            y = box.yMin() - halo - delay_cell.getHeight()
        net = pin.getNet()
        pin.disconnect()
        cell = odb.dbInst_create(block, delay_cell, f"sram_hold_{count}")
        delayed = odb.dbNet_create(block, f"sram_hold_net_{count}")
        cell.findITerm("A").connect(net)
        cell.findITerm("X").connect(delayed)
        pin.connect(delayed)
        cell.setLocation(x, y)
        cell.setPlacementStatus("PLACED")
        count += 1

print(f"SRAM input delay cells: {count}")
design.writeDb(os.environ["ODB_OUT"])
