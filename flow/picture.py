import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image_file = sys.argv[1], sys.argv[2]
cells = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd")
kit = os.path.abspath(os.path.join(os.environ["BUILD"], "kit"))

# VIEWS
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = [
    os.path.join(cells, "techlef/sky130_fd_sc_hd__nom.tlef"),
    os.path.join(cells, "lef/sky130_fd_sc_hd.lef"),
    os.path.join(kit, "sky130_sram_1kbyte_1rw1r_32x256_8.lef"),
    os.path.join(kit, "sky130_sram_2kbyte_1rw1r_32x512_8.lef"),
]
config.produce_routing = False
config.produce_special_routing = True
config.produce_pins = True

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.min_hier_levels = 0
view.max_hier_levels = 1
view.set_config("cell-box-color", "#203060")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# LAYERS
# Cell frames carry the picture, so only the met5 straps are drawn, faint.
for node in view.each_layer():
    if "met5" in node.source:
        node.fill_color = 0xc8d8ec
        node.frame_color = 0xc8d8ec
    else:
        node.visible = False
view.zoom_fit()
view.save_image(image_file, 800, 580)
