# ============================================================================
# layout_png.py : small layout picture of a placed or routed design
# ============================================================================

# Run as: klayout -zz -r scripts/layout_png.py -rd layout_def=X.def -rd layout_png=X.png
import glob
import os

import pya

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
lefs = [kit + "/sg13g2_stdcell/lef/sg13g2_tech.lef",
        kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
lefs += sorted(glob.glob(kit + "/sg13g2_sram/lef/RM_IHPSG13_*.lef"))

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(layout_def, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Hide the top metal grid so the macros and cells show
for layer in view.each_layer():
    if layer.source_name.startswith("TopMetal"):
        layer.visible = False

view.save_image(layout_png, 900, 600)
