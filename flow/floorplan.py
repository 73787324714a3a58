"""Outline, macro column, keep-outs and rows of merced_hn."""

import math
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pins  # noqa: E402
import scan  # noqa: E402
from netlist import macro_inputs  # noqa: E402


def setting(name):
    return float(os.environ[name])


def fail(message):
    sys.exit(f"floorplan.py: {message}")


def snap_down(value, grid):
    return int(value // grid) * grid


def pin_side(macro):
    """Return 'top' or 'bottom': where the macro's signal pins lie after orientation."""
    box = macro.getBBox()
    middle = (box.yMin() + box.yMax()) / 2
    heights = [iterm.getBBox().yMin() for iterm in macro.getITerms() if iterm.getMTerm().getSigType() == "SIGNAL"]
    return "top" if sum(heights) / len(heights) > middle else "bottom"


tech = Tech()
design = Design(tech)
design.readDb(os.environ["ODB_IN"])
block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()
design.evalTclString(f"source {os.environ['TECH_DIR']}/setup.tcl")

# Scan flops
pairs = design.evalTclString("set scan_flops").split()
swapped = scan.swap_flops(block, dict(zip(pairs[0::2], pairs[1::2])))
print(f"scan flops swapped: {swapped}")

# Outline from area
site = design.evalTclString("set site")
site_width = float(design.evalTclString("set site_width"))
row_height = float(design.evalTclString("set row_height"))
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cell_area = sum(inst.getMaster().getArea() for inst in block.getInsts() if not inst.getMaster().isBlock()) / dbu ** 2
macro_area = sum(inst.getMaster().getArea() for inst in macros) / dbu ** 2
hold_master = db.findMaster(os.environ["HOLD_CELL"])
hold_inputs = sum(len(macro_inputs(macro)) for macro in macros)
hold_area = hold_inputs * hold_master.getArea() / dbu ** 2
planned_area = cell_area * (1 + setting("AREA_GROWTH")) + hold_area + macro_area
frozen_core = os.environ.get("FROZEN_CORE", "").split()
if frozen_core:
    core_width, core_height = (float(value) for value in frozen_core)
else:
    core_area = planned_area / (setting("CORE_UTILIZATION") / 100)
    aspect = setting("ASPECT_RATIO")
    core_width = snap_down(math.sqrt(core_area / aspect), site_width)
    core_height = snap_down(core_width * aspect, row_height) + row_height
margin_x = math.ceil(setting("CORE_MARGIN") / site_width) * site_width
margin_y = math.ceil(setting("CORE_MARGIN") / row_height) * row_height
die_width = core_width + 2 * margin_x
die_height = core_height + 2 * margin_y
print(f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, {hold_inputs} SRAM inputs for hold cells")
print(f"core {core_width:.2f} x {core_height:.2f} um, die {die_width:.2f} x {die_height:.2f} um, "
      f"planned utilization {100 * planned_area / (core_width * core_height):.1f}%")
design.evalTclString(
    f"initialize_floorplan -site {site} -die_area {{0 0 {die_width:.3f} {die_height:.3f}}}"
    f" -core_area {{{margin_x:.3f} {margin_y:.3f} {margin_x + core_width:.3f} {margin_y + core_height:.3f}}}")
design.evalTclString(f"source {os.environ['TECH_DIR']}/tracks.tcl")

# Macro column
# One pair of buffer macros per slice, bank 0 below bank 1, and the context pair at the top or the
# bottom. The lower macro of each pair is mirrored (MX) so that both face one pin channel.
context = {}
buffers = {}
for macro in macros:
    name = macro.getName()
    if match := re.search(r"ctx_([ab])", name):
        context[match.group(1)] = macro
    elif match := re.search(r"bank(\d)\D*slice\D*(\d)|slice\D*(\d)\D*bank(\d)", name):
        bank, slice_index = (match.group(1), match.group(2)) if match.group(1) else (match.group(4), match.group(3))
        buffers[(int(slice_index), int(bank))] = macro
    else:
        fail(f"macro {name} is neither a context nor a buffer macro")
if sorted(context) != ["a", "b"] or sorted(buffers) != [(s, b) for s in range(3) for b in range(2)]:
    fail(f"expected context macros a, b and buffer macros bank 0..1 x slice 0..2, found {sorted(context)} {sorted(buffers)}")

stack = []
for slice_index in range(3):
    stack += [(buffers[(slice_index, 0)], "MX"), (buffers[(slice_index, 1)], "R0")]
context_pair = [(context["a"], "MX"), (context["b"], "R0")]
if os.environ["CONTEXT_PAIR"] == "top":
    stack = stack + context_pair
elif os.environ["CONTEXT_PAIR"] == "bottom":
    stack = context_pair + stack
else:
    fail(f"CONTEXT_PAIR {os.environ['CONTEXT_PAIR']} is neither top nor bottom")

core = block.getCoreArea()
row = row_height * dbu
back_gap = math.ceil(setting("MACRO_BACK_GAP") * dbu / row) * row
column_top = core.yMin() + setting("MACRO_COLUMN_TOP") * core.dy()
macro_heights = sum(macro.getMaster().getHeight() for macro, _ in stack)
# The context channel gets CONTEXT_CHANNEL um, because more of its nets leave by one mouth, and the
# three buffer channels share the rest of the column
# A CONTEXT_CHANNEL of 0 gives the four channels one height.
free = column_top - core.yMin() - macro_heights - 3 * back_gap
if setting("CONTEXT_CHANNEL") > 0:
    context_channel = snap_down(setting("CONTEXT_CHANNEL") * dbu, row)
    channel = snap_down((free - context_channel) / 3, row)
else:
    channel = context_channel = snap_down(free / 4, row)
if channel < 40 * dbu:
    fail(f"pin channels of {channel / dbu:.1f} um are too low for the column below {setting('MACRO_COLUMN_TOP')} of the core")
print(f"pin channels {channel / dbu:.2f} um, context channel {context_channel / dbu:.2f} um,"
      f" gaps between pairs {back_gap / dbu:.2f} um")

# The column stands in the middle of the core, or against its east edge, where the core is then one
# region west of the column and every channel opens to the west.
side = os.environ["MACRO_COLUMN_SIDE"]
if side not in ("centre", "east"):
    fail(f"MACRO_COLUMN_SIDE {side} is neither centre nor east")
center_x = (core.xMin() + core.xMax()) / 2
site_dbu = round(site_width * dbu)
y = core.yMin()
gaps = []
for position, (macro, orient) in enumerate(stack):
    master = macro.getMaster()
    if side == "east":
        x = core.xMin() + snap_down(core.xMax() - master.getWidth() - core.xMin(), site_dbu)
    else:
        x = core.xMin() + snap_down(center_x - master.getWidth() / 2 - core.xMin(), site_dbu)
    macro.setOrient(orient)
    macro.setLocation(int(x), int(y))
    macro.setPlacementStatus("FIRM")
    wanted = "top" if orient == "MX" else "bottom"
    if pin_side(macro) != wanted:
        fail(f"{macro.getName()} in {orient} has its pins at the {pin_side(macro)}, expected the {wanted}")
    y += master.getHeight()
    if position % 2 == 0:
        y += context_channel if macro in context.values() else channel
    elif position < len(stack) - 1:
        gaps.append((macro, stack[position + 1][0], y, y + back_gap))
        y += back_gap

# Keep-outs
# The gaps between the backs of two pairs are too low for useful rows and stay empty.
halo = setting("MACRO_HALO") * dbu
for below, above, bottom, top in gaps:
    left = min(below.getBBox().xMin(), above.getBBox().xMin()) - halo
    right = max(below.getBBox().xMax(), above.getBBox().xMax()) + halo
    odb.dbBlockage_create(block, int(left), int(bottom), int(right), int(top))

# Routing strips beside the column
# A net between two pin channels cannot cross a macro, because the global router counts no capacity
# over one, so it turns round the column. A strip without cells on each side keeps vertical tracks
# free for those nets.
strip = setting("COLUMN_SIDE_STRIP") * dbu
if strip > 0:
    buffer_boxes = [macro.getBBox() for macro in buffers.values()]
    left = min(box.xMin() for box in buffer_boxes) - halo
    right = max(box.xMax() for box in buffer_boxes) + halo
    top = max(macro.getBBox().yMax() for macro, _ in stack) + halo
    odb.dbBlockage_create(block, int(left - strip), core.yMin(), int(left), int(top))
    if side == "centre":
        odb.dbBlockage_create(block, int(right), core.yMin(), int(right + strip), int(top))

# Rows
design.evalTclString(f"cut_rows -halo_width_x {setting('MACRO_HALO')} -halo_width_y {setting('MACRO_HALO')}"
                     f" -row_min_width {20 * site_width}")

# Pins
pins.place(block, design)

design.writeDb(os.environ["ODB_OUT"])
