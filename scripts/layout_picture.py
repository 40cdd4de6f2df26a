import os
import sys

import klayout.db as db
import klayout.lay as lay

# INPUTS
def_file = sys.argv[1]
png_file = sys.argv[2]
width = int(os.environ.get("PICTURE_WIDTH", "1200"))
height = int(os.environ.get("PICTURE_HEIGHT", "810"))
shown = os.environ.get("PICTURE_LAYERS", "OUTLINE,Metal5,TopMetal1").split(",")

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef",
                        "RM_IHPSG13_1P_2048x64_c2_bm_bist.lef")

# LOAD
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(platform, "sg13g2_tech.lef"),
                                   os.path.join(platform, "sg13g2_stdcell.lef"), sram_lef]
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()

# LAYERS
# Cell outlines show the placement, and the two top grid layers show the straps over the macros.
found = 0
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = any(name in properties.source for name in shown)
    if properties.visible:
        found += 1
        properties.dither_pattern = 1 if "OUTLINE" in properties.source else 2
    view.set_layer_properties(layer, properties)
    layer.next()
if found == 0:
    sys.exit(f"no layer of {shown} in {def_file}")

# PICTURE_BOX="x0,y0,x1,y1" (um) shows that box alone, such as one spare cluster; the whole design otherwise.
box = os.environ.get("PICTURE_BOX")
if box:
    view.zoom_box(db.DBox(*[float(value) for value in box.split(",")]))
else:
    view.zoom_fit()
view.save_image(png_file, width, height)
