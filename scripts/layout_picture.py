# =============================================================================
# layout_picture.py : PNG of a DEF with the kit's LEF views
# =============================================================================

# Run as: klayout -zz -r scripts/layout_picture.py -rd def=IN.def -rd png=OUT.png
# [-rd layers=M2,M3] [-rd marks=INST,INST] [-rd window=X1,Y1,X2,Y2]
# [-rd nets=FILE]
# OpenROAD's own image writer needs a display, so KLayout draws the picture.

import glob
import os
import re
import sys

import pya


def fail(message):
    # KLayout ends with status 0 on sys.exit with a message, so the message
    # is printed and the exit status given as a number.
    print(f"layout_picture: {message}", file=sys.stderr)
    sys.exit(1)


platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"
def_path = globals().get("def")
png_path = globals().get("png")
if not def_path or not png_path:
    fail("give -rd def=... -rd png=...")
if not os.path.isfile(def_path):
    fail(f"no DEF {def_path}")

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.read_lef_with_def = False
lefdef.instance_property_name = 1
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
    import tempfile
    keep = set(line.strip() for line in open(nets_path) if line.strip())
    text = open(def_path).read()
    text = re.sub(r"^SPECIALNETS .*?^END SPECIALNETS\n", "", text, flags=re.S | re.M)
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.S | re.M)
    statements = [statement for statement in re.findall(r"^\s*- .*?;\s*$", section.group(1), re.S | re.M)
                  if statement.split()[1] in keep]
    if len(statements) != len(keep):
        fail(f"{len(keep) - len(statements)} listed nets not in {def_path}")
    text = text[:section.start()] + f"NETS {len(statements)} ;\n" + "\n".join(statements) + "\nEND NETS\n" \
        + text[section.end():]
    layout_path = os.path.join(tempfile.mkdtemp(), os.path.basename(def_path))
    with open(layout_path, "w") as handle:
        handle.write(text)

# The view takes the picture's size before any zoom, so that its box is the
# area drawn and markers can be sized in pixels.
width, height = 900, 600
view = pya.LayoutView()
view.resize(width, height)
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
            status = "FIXED" if "FIXED" in words else "PLACED"
            if len(words) > 1 and words[0] == "-" and words[1] in wanted and status in words:
                at = words.index(status)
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
        fail("no placed instance " + ", ".join(sorted(missing)))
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

# =============================================================================
# Clock gates
# =============================================================================
GATE_MASTER = re.compile(r"ICGx\w*_ASAP7_75t_")
GATE_LABELS = [
    (re.compile(r"u_frame_bank_(\d+)\.u_clock_gate\."), "bank {}"),
    (re.compile(r"u_strip_buffer_(\d+)\.u_read_clock_gate\."), "SB{} read"),
    (re.compile(r"u_occ_(core|pix)\."), "OCC {}"),
]


def gate_label(name):
    for pattern, label in GATE_LABELS:
        match = pattern.match(name)
        if match:
            return label.format(match.group(1))
    return ""


def place_label(label_width, label_height, marker, taken, bounds, gap):
    left = marker.left - gap - label_width
    right = marker.right + gap
    below = marker.bottom - gap - label_height
    above = marker.top + gap
    middle = marker.center().y - label_height / 2
    centre = marker.center().x - label_width / 2
    candidates = [(right, middle), (left, middle), (centre, above), (centre, below),
                  (right, above), (left, above), (right, below), (left, below)]
    for step in (1, 2, 3):
        shift = step * (label_height + gap)
        candidates += [(right, middle + shift), (left, middle + shift),
                       (right, middle - shift), (left, middle - shift)]
    for x, y in candidates:
        box = pya.DBox(x, y, x + label_width, y + label_height)
        inside = bounds.contains(box.p1) and bounds.contains(box.p2)
        if inside and not any(box.overlaps(other) for other in taken):
            return box
    return pya.DBox(right, middle, right + label_width, middle + label_height)


cellview = view.cellview(view.active_cellview_index)
layout = cellview.layout()
top = cellview.cell
macro_gates = []
register_gates = []
for instance in top.each_inst():
    if not GATE_MASTER.match(instance.cell.name):
        continue
    name = str(instance.property(1) or "").replace("\\", "")
    label = gate_label(name)
    if label:
        macro_gates.append((label, instance.dbbox().center()))
    else:
        register_gates.append(instance.dbbox().center())
if not macro_gates and not register_gates:
    print(f"layout_picture: note, no ICG cell in {def_path}, no gates marked")


def mark_layer(name, fill, frame, line, pattern):
    index = layout.layer(pya.LayerInfo(name))
    props = pya.LayerPropertiesNode()
    props.source_layer_index = index
    props.source_cellview = view.active_cellview_index
    props.fill_color = fill
    props.frame_color = frame
    props.width = line
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)
    return top.shapes(index)


# Markers and labels keep a fixed size in pixels, whatever the window.
pixel = view.box().width() / width
dots = mark_layer("CLOCK_GATE_DOT", 0x000000, 0xffffff, 1, 0)
boxes = mark_layer("CLOCK_GATE_BOX", 0xff0000, 0xff0000, 3, 1)
backing = mark_layer("CLOCK_GATE_LABEL_BACK", 0xffffff, 0x000000, 1, 0)
letters = mark_layer("CLOCK_GATE_LABEL", 0x000000, 0x000000, 1, 0)

for centre in register_gates:
    dot = pya.DBox(centre.x - 3 * pixel, centre.y - 3 * pixel,
                   centre.x + 3 * pixel, centre.y + 3 * pixel)
    dots.insert(pya.DPolygon.ellipse(dot, 16))

markers = []
for label, centre in macro_gates:
    marker = pya.DBox(centre.x - 7 * pixel, centre.y - 7 * pixel,
                      centre.x + 7 * pixel, centre.y + 7 * pixel)
    boxes.insert(marker)
    markers.append(marker)

# KLayout's default font has capitals 0.7 um tall at unit magnification.
font = pya.TextGenerator.default_generator()
letter_height = 10 * pixel
pad = 2 * pixel
taken = list(markers)
for (label, _), marker in zip(macro_gates, markers):
    glyphs = font.text(label, layout.dbu, letter_height / 0.7)
    size = glyphs.bbox().to_dtype(layout.dbu)
    box = place_label(size.width() + 2 * pad, size.height() + 2 * pad, marker, taken,
                      view.box(), 2 * pixel)
    taken.append(box)
    backing.insert(box)
    origin = (box.p1 + pya.DVector(pad, pad)).to_itype(layout.dbu) - glyphs.bbox().p1
    letters.insert(glyphs.moved(origin.x, origin.y))

view.save_image(png_path, width, height)
if not os.path.exists(png_path):
    fail("no image written")
