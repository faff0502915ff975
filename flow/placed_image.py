import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

lef_files = [
    os.path.join(platform, "lef", name)
    for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")
]
lef_files += [
    os.path.join(sram_lef, f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef")
    for size in ("1024x64", "64x64", "1024x32")
]

# LAYOUT
config = db.LEFDEFReaderConfiguration()
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"
config.produce_placement_blockages = True
config.placement_blockage_layer = "BLOCKAGE (1001/0)"
config.produce_regions = False
config.produce_routing = False
config.produce_special_routing = False
config.produce_pins = False
config.produce_obstructions = False
options = db.LoadLayoutOptions()
options.lefdef_config = config

view = lay.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()

# COLOURS
# Cell outlines in grey and halos in red, without names or the grid
layout = view.cellview(0).layout()
view.clear_layers()
styles = {
    "OUTLINE": (0x808080, 0x404040, 1),
    "BLOCKAGE": (0xd04040, 0xd04040, 2),
}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = "BLOCKAGE" if info.name == "PLACEMENT_BLK" else info.name
    if name not in styles:
        continue
    frame, fill, pattern = styles[name]
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = pattern
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.zoom_fit()
view.save_image(png_path, 1600, 1600)
