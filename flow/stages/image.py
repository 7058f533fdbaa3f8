# Layout picture

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file = os.environ["IMAGE_DEF"]
png_file = os.environ["IMAGE_PNG"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# read the placed design with its cell abstracts
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + [name for name in os.environ.get("IMAGE_LEFS", "").split() if name]
config.read_lef_with_def = False
config.macro_layout_files = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
config.produce_obstructions = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_pin_names = False
config.produce_cell_outlines = True
config.produce_placement_blockages = False

view = lay.LayoutView()
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("background-color", "#ffffff")
view.load_layout(def_file, options, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1200, 1200)
print(f"image: {png_file}")
sys.stdout.flush()
