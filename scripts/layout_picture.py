# =============================================================================
# layout_picture.py : PNG of a DEF with the kit's LEF views
# =============================================================================

# Run as: klayout -zz -r scripts/layout_picture.py -rd def=IN.def -rd png=OUT.png
# [-rd layers=M2,M3]
# OpenROAD's own image writer needs a display, so KLayout draws the picture.

import glob
import os
import sys

import pya

platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"
def_path = globals().get("def")
png_path = globals().get("png")
if not def_path or not png_path:
    sys.exit("layout_picture: give -rd def=... -rd png=...")

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.read_lef_with_def = False
lefdef.lef_files = (
    [platform + "/lef/asap7_tech_1x_201209.lef"]
    + sorted(glob.glob(platform + "/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    + [platform + "/lef/fakeram7_256x256.lef", platform + "/lef/fakeregfile_128x64.lef"]
)

view = pya.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()

# A routed picture shows the metal named in -rd layers=M2,M3,... alone, since
# the implant and blockage layers cover the whole core.
shown = globals().get("layers")
if shown:
    shown = set(shown.split(","))
    layer = view.begin_layers()
    while not layer.at_end():
        props = layer.current()
        base = props.source.split(" ")[0].split("@")[0].split(".")[0]
        props.visible = base in shown
        view.set_layer_properties(layer, props)
        layer.next()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(png_path, 900, 600)
if not os.path.exists(png_path):
    sys.exit("layout_picture: no image written")
