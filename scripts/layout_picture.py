# ----------------------------------------------------------------------------
# layout_picture.py
# Renders a placed or routed DEF as a PNG
# ----------------------------------------------------------------------------

import argparse
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=1200)
arguments = parser.parse_args()

# Technology and cell abstracts
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
lef_files = [os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef")]
lef_files += [os.path.join(sram, f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef") for size in ("512x32", "512x64", "256x32")]

options = db.LoadLayoutOptions()
config = db.LEFDEFReaderConfiguration()
config.lef_files = lef_files
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_via_geometry = False
config.produce_special_routing = False
config.produce_routing = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_obstructions = True
options.lefdef_config = config

layout = db.Layout()
layout.read(arguments.def_file, options)

# Cells as outlines, macros filled by their obstructions
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.zoom_fit()
view.add_missing_layers()

height = int(arguments.width * layout.top_cell().dbbox().height() / layout.top_cell().dbbox().width())
view.save_image(arguments.png, arguments.width, height)
