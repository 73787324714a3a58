"""Stream the final DEF to GDS with the kit's cell and SRAM layouts."""

import os
import sys

import klayout.db as db

kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
stdcell = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
sram = os.path.join(kit, "libs.ref", "sg13g2_sram")
macros = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]
def_file, gds_file = sys.argv[1], sys.argv[2]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
config.lef_files = [os.path.join(stdcell, "lef", "sg13g2_tech.lef"), os.path.join(stdcell, "lef", "sg13g2_stdcell.lef")]
config.lef_files += [os.path.join(sram, "lef", f"{name}.lef") for name in macros]
config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cell layouts
# Each cell from the LEF holds only its abstract, so its content is replaced by the kit's layout.
library = db.Layout()
library.read(os.path.join(stdcell, "gds", "sg13g2_stdcell.gds"))
for name in macros:
    library.read(os.path.join(sram, "gds", f"{name}.gds"))
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    source = library.cell(cell.name)
    if source is None:
        if cell.is_empty() or cell.name.startswith("VIA") or "_via" in cell.name.lower():
            continue
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
if missing:
    sys.exit(f"gds.py: no layout for {' '.join(sorted(missing)[:10])}")

top.write(gds_file)
print(f"wrote {gds_file}")
