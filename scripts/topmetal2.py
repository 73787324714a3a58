"""TopMetal2 in the final merced_hn GDS: nothing drawn, and the wide-line spacing rule measured."""

import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

# Chip rule for wide TopMetal2 lines
WIDE_LINE = 5.0
SPACING = 5.0
PARALLEL_RUN = 50.0
# Spacings are measured out to this distance, so that the report gives the closest pair
SEARCH = 50.0

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--layer-properties", default=os.path.expandvars(
    "$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
arguments = parser.parse_args()
for needed in (arguments.gds, arguments.layer_properties):
    if not Path(needed).is_file():
        print(f"topmetal2: FAIL {needed} is missing")
        sys.exit(1)

# Layer numbers from the kit's layer properties
purposes = {}
for entry in ElementTree.parse(arguments.layer_properties).iter("properties"):
    name = entry.findtext("name") or ""
    source = (entry.findtext("source") or "").split("@")[0]
    if name.split(".")[0] in ("TopMetal2", "TopVia2") and "/" in source:
        layer, datatype = (int(number) for number in source.split("/"))
        purposes[(layer, datatype)] = name
drawing = [key for key, name in purposes.items() if name == "TopMetal2.drawing"]
if not drawing:
    print(f"topmetal2: FAIL no TopMetal2.drawing in {arguments.layer_properties}")
    sys.exit(1)

layout = db.Layout()
layout.read(arguments.gds)
if len(layout.top_cells()) != 1:
    print(f"topmetal2: FAIL {arguments.gds} has {len(layout.top_cells())} top cells")
    sys.exit(1)
top = layout.top_cell()

# Every purpose of TopMetal2 and TopVia2 counts, labels and fill too
drawn = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    key = (info.layer, info.datatype)
    if key in purposes:
        count = sum(1 for _ in top.begin_shapes_rec(index))
        if count:
            drawn[purposes[key]] = count

# Wide-line spacing, as the kit's recommended rule TM2.bR measures it
unit = layout.dbu
metal = db.Region()
index = layout.find_layer(*drawing[0])
if index is not None:
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
half = int(round(WIDE_LINE / 2 / unit))
wide = metal.sized(-half).sized(half)
# Shielding stays off, because each wide line lies exactly on its own outline in the full layer and would hide it
pairs = metal.separation_check(wide, int(round(SEARCH / unit)), metrics=db.Metrics.Projection,
                               min_projection=int(round(PARALLEL_RUN / unit)) + 1, shielded=False)
distances = sorted(pair.distance() * unit for pair in pairs.each())
too_close = [distance for distance in distances if distance < SPACING]

shapes = ", ".join(f"{count} shapes on {name}" for name, count in sorted(drawn.items())) or "nothing on TopMetal2 or TopVia2"
closest = f"closest {distances[0]:.2f} um" if distances else f"no pair within {SEARCH:g} um"
spacing = (f"{wide.count()} lines wider than {WIDE_LINE:g} um, {closest}, "
           f"{len(too_close)} edge pairs under {SPACING:g} um over more than {PARALLEL_RUN:g} um")
figures = f"{shapes}, {spacing}"
if drawn or too_close:
    print(f"topmetal2: FAIL {figures}")
    sys.exit(1)
print(f"topmetal2: PASS {figures}")
