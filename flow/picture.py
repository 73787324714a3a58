"""Picture of a layout stage from its DEF, for the README."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
stdcell = os.path.join(kit, "libs.ref", "sg13g2_stdcell", "lef")
sram = os.path.join(kit, "libs.ref", "sg13g2_sram", "lef")
macros = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]
def_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
config.lef_files = [os.path.join(stdcell, "sg13g2_tech.lef"), os.path.join(stdcell, "sg13g2_stdcell.lef")]
config.lef_files += [os.path.join(sram, f"{name}.lef") for name in macros]
config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.lyp"))
view.max_hier()
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("background-color", "#ffffff")
layout = view.cellview(0).layout()
outline = layout.top_cell().dbbox()
view.zoom_box(outline)

# The TopMetal supply straps would hide the cells and SRAMs
for layer in view.each_layer():
    if layer.source_name.startswith(("TopMetal", "TopVia")):
        layer.visible = False

height = int(width * outline.height() / outline.width())
view.save_image(png_file, width, height)
print(f"wrote {png_file}")
