# =============================================================================
# layout_picture.py : PNG of a DEF with the kit's LEF views
# =============================================================================

# Run as: klayout -zz -r scripts/layout_picture.py -rd def=IN.def -rd png=OUT.png
# [-rd layers=M2,M3] [-rd marks=INST,INST] [-rd window=X1,Y1,X2,Y2]
# [-rd nets=FILE]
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

# With -rd nets=FILE only the nets listed there keep their wiring, and the
# supply straps are left out, so that a change of a few nets can be seen.
nets_path = globals().get("nets")
layout_path = def_path
if nets_path:
    import re
    import tempfile
    keep = set(line.strip() for line in open(nets_path) if line.strip())
    text = open(def_path).read()
    text = re.sub(r"^SPECIALNETS .*?^END SPECIALNETS\n", "", text, flags=re.S | re.M)
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.S | re.M)
    statements = [statement for statement in re.findall(r"^\s*- .*?;\s*$", section.group(1), re.S | re.M)
                  if statement.split()[1] in keep]
    if len(statements) != len(keep):
        sys.exit(f"layout_picture: {len(keep) - len(statements)} listed nets not in {def_path}")
    text = text[:section.start()] + f"NETS {len(statements)} ;\n" + "\n".join(statements) + "\nEND NETS\n" \
        + text[section.end():]
    layout_path = os.path.join(tempfile.mkdtemp(), os.path.basename(def_path))
    with open(layout_path, "w") as handle:
        handle.write(text)

view = pya.LayoutView()
view.load_layout(layout_path, options, True)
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
if nets_path:
    view.set_config("text-visible", "false")

# Instances named in -rd marks=... get a box and their name, and the
# picture can be limited to a window in um.
marks = globals().get("marks")
if marks:
    wanted = set(marks.split(","))
    points = []
    units = 1000.0
    found = set()
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            words = line.split()
            if len(words) > 1 and words[0] == "-" and words[1] in wanted and "PLACED" in words:
                at = words.index("PLACED")
                x, y = float(words[at + 2]) / units, float(words[at + 3]) / units
                ruler = pya.Annotation()
                ruler.p1 = pya.DPoint(x - 1.0, y - 1.0)
                ruler.p2 = pya.DPoint(x + 2.0, y + 1.3)
                ruler.outline = pya.Annotation.OutlineBox
                ruler.style = pya.Annotation.StyleLine
                ruler.fmt = ""
                ruler.fmt_x = ""
                ruler.fmt_y = ""
                view.insert_annotation(ruler)
                found.add(words[1])
                points.append((x, y))
    missing = wanted - found
    if missing:
        sys.exit("layout_picture: no placed instance " + ", ".join(sorted(missing)))
window = globals().get("window")
if window:
    x1, y1, x2, y2 = (float(value) for value in window.split(","))
    view.zoom_box(pya.DBox(x1, y1, x2, y2))
elif marks:
    margin = 10.0
    view.zoom_box(pya.DBox(min(x for x, y in points) - margin, min(y for x, y in points) - margin,
                           max(x for x, y in points) + margin, max(y for x, y in points) + margin))
else:
    view.zoom_fit()
view.save_image(png_path, 900, 600)
if not os.path.exists(png_path):
    sys.exit("layout_picture: no image written")
