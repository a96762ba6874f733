#!/usr/bin/env python3
# =============================================================================
# floorplan_picture.py : unit floorplan PNG from the final DEF
# =============================================================================

# Run as: $PYTHON_EXE scripts/floorplan_picture.py IN.def OUT.png [--width 900]
# The DEF is only read. KLayout's Python module draws the picture.

import argparse
import collections
import glob
import os
import re
import sys


def fail(message):
    sys.exit(f"floorplan_picture: {message}")


try:
    import klayout.db as db
    import klayout.lay as lay
except ImportError:
    fail("needs KLayout's Python module, run it with $PYTHON_EXE")


# =============================================================================
# Legend groups
# =============================================================================
# Cells are matched on the unescaped instance name, first match wins.
UNITS = [
    ("pixel input",   "#1f77b4", r"u_pixel_in\."),
    ("strip reader",  "#17becf", r"u_strip_reader\.|u_strip_buffer_\d\."),
    ("lane 0",        "#2ca02c", r"g_lane\[0\]\."),
    ("lane 1",        "#98df8a", r"g_lane\[1\]\."),
    ("lane 2",        "#bcbd22", r"g_lane\[2\]\."),
    ("lane 3",        "#00592a", r"g_lane\[3\]\."),
    ("rate control",  "#e377c2", r"u_rate_ctrl\."),
    ("packer",        "#ff7f0e", r"u_packer\."),
    ("allocator",     "#d62728", r"u_allocator\."),
    ("readout",       "#9467bd", r"u_readout\."),
    ("registers",     "#8c564b", r"u_regs_apb\.|u_regs_core\."),
    ("clock, reset and test", "#f0c000",
     r"u_occ_|u_\w*rst_\w+\.|u_apb_clock_mux\.|scan_"),
]
CLOCK_CELLS = ("clock tree cells", "#000000", r"clkbuf|CTS_|clock_(port|trunk|macro|trim)_")
FLOW_BUFFERS = ("flow buffers", "#a0a0a0",
                r"(place|hold|load_slew|wire|input|output|rebuffer)\d")
UNATTRIBUTED = ("unattributed logic", "#d8d8d8", None)
PHYSICAL = re.compile(r"FILLER|PHY_|TAP_|TAPCELL|DECAP|ANTENNA")

TREES = [
    ("core_clk trunk", "#000000", "core_clk"),
    ("pix_clk trunk",  "#e6007e", "pix_clk"),
    ("apb_clk trunk",  "#0000ff", "apb_clk"),
    ("scan_clk trunk", "#00a0a0", "scan_clk"),
]
TRUNK_LAYERS = ("M5", "M6", "M7")
TREE_BUFFER = re.compile(r"clkbuf_|CTS_|clock_(port|trunk|macro)_")
DRIVER_PINS = {"Y", "GCLK", "Q", "QN"}

# Every clock gate is a kit ICG. Macro and controller gates are known by
# their instance names, and all others (with clones) gate register groups.
GATE_MASTER = re.compile(r"ICGx\w*_ASAP7_75t_")
GATE_KINDS = [
    ("bank gates",       "#ff0000", "diamond",  r"u_frame_bank_(\d+)\.u_clock_gate\.", "bank {}"),
    ("strip read gates", "#ffff00", "diamond",  r"u_strip_buffer_(\d+)\.u_read_clock_gate\.",
     "SB{} read"),
    ("controller gates", "#00e0ff", "triangle", r"u_occ_(core|pix)\.", "OCC {}"),
]
REGISTER_GATES = ("register gates", "#ffffff", "square")

# Nets with more pins than this are resets, enables and scan controls, which
# say nothing about where a gate belongs.
VOTE_FANOUT_LIMIT = 40


# =============================================================================
# LEF sizes
# =============================================================================
def read_lef_sizes(platform):
    lef_dir = os.path.join(platform, "lef")
    paths = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    if not paths:
        fail(f"no standard-cell LEF under {lef_dir}")
    paths += [os.path.join(lef_dir, name)
              for name in ("fakeram7_256x256.lef", "fakeregfile_128x64.lef")]
    sizes = {}
    blocks = set()
    for path in paths:
        if not os.path.exists(path):
            fail(f"no LEF {path}")
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "END" and words[1:2] == [macro]:
                    macro = None
    return sizes, blocks


# =============================================================================
# DEF reading
# =============================================================================
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED|COVER)\s*"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
STATEMENT = re.compile(r"(?:ROUTED|NEW)\s+(\w+)(?:\s+TAPER|\s+TAPERRULE\s+\S+|\s+STYLE\s+\d+)*"
                       r"((?:\s*\(\s*(?:-?\d+|\*)\s+(?:-?\d+|\*)(?:\s+-?\d+)?\s*\))+)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)")


class Design:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.cells = {}
        self.nets = {}
        self.clock_nets = set()
        self.wires = {}


def read_def(path):
    design = Design()
    section = None
    net_name = None
    net_text = []

    def close_net():
        text = " ".join(net_text)
        head = text.split(" + ", 1)[0]
        pins = [(inst, pin) for inst, pin in CONNECTION.findall(head) if inst != "PIN"]
        design.nets[net_name] = pins
        if "+ USE CLOCK" in text:
            design.clock_nets.add(net_name)
            design.wires[net_name] = read_wires(text)

    with open(path) as source:
        for line in source:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    design.units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                    design.die = numbers[:4]
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
            elif section == "components":
                if line.startswith("END COMPONENTS"):
                    section = None
                    continue
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    design.cells[name.replace("\\", "")] = (master, int(x), int(y), orient)
                elif line.lstrip().startswith("-"):
                    fail(f"unparsed component line: {line.strip()}")
            elif section == "nets":
                if line.startswith("END NETS"):
                    if net_name:
                        close_net()
                    break
                if line.startswith("    - "):
                    if net_name:
                        close_net()
                    net_name = line.split()[1].replace("\\", "")
                    net_text = [line.strip()]
                else:
                    net_text.append(line.strip())

    if design.die is None or not design.cells or not design.nets:
        fail(f"{path} has no DIEAREA, COMPONENTS or NETS")
    for net, pins in design.nets.items():
        design.nets[net] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
    return design


def read_wires(text):
    wires = []
    for layer, points in STATEMENT.findall(text):
        coordinates = POINT.findall(points)
        if len(coordinates) < 2:
            continue
        x, y = int(coordinates[0][0]), int(coordinates[0][1])
        for next_x, next_y in coordinates[1:]:
            new_x = x if next_x == "*" else int(next_x)
            new_y = y if next_y == "*" else int(next_y)
            wires.append((layer, x, y, new_x, new_y))
            x, y = new_x, new_y
    return wires


# =============================================================================
# Cell attribution
# =============================================================================
def classify(design, blocks, buffers_by_unit):
    unit_patterns = [(unit, re.compile(pattern)) for unit, _, pattern in UNITS]
    clock_pattern = re.compile(CLOCK_CELLS[2])
    buffer_pattern = re.compile(FLOW_BUFFERS[2])
    groups = {}
    buffers = set()
    open_cells = set()
    for name, (master, _, _, _) in design.cells.items():
        if master in blocks or PHYSICAL.match(name) or PHYSICAL.match(master):
            continue
        if clock_pattern.match(name):
            groups[name] = CLOCK_CELLS[0]
            continue
        if buffer_pattern.match(name):
            buffers.add(name)
        for unit, pattern in unit_patterns:
            if pattern.match(name):
                groups[name] = unit
                break
        else:
            open_cells.add(name)

    # Synthesis left its gates without a hierarchy prefix and the flow named
    # its buffers by itself, so each such cell takes the unit that most of
    # its signal-net neighbours belong to, round by round.
    cell_nets = collections.defaultdict(list)
    for net, pins in design.nets.items():
        if net in design.clock_nets or len(pins) > VOTE_FANOUT_LIMIT:
            continue
        for inst, _ in pins:
            cell_nets[inst].append(net)
    net_unit = {}
    for net in (net for net in design.nets if "." in net):
        for unit, pattern in unit_patterns:
            if pattern.match(net):
                net_unit[net] = unit
                break

    unit_names = {unit for unit, _, _ in UNITS}
    while open_cells:
        found = {}
        for name in open_cells:
            votes = collections.Counter()
            for net in cell_nets.get(name, ()):
                pins = design.nets[net]
                weight = 1.0 / max(len(pins) - 1, 1)
                if net in net_unit:
                    votes[net_unit[net]] += 0.5
                for inst, _ in pins:
                    group = groups.get(inst)
                    if group in unit_names:
                        votes[group] += weight
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        groups.update(found)
        open_cells -= set(found)
    for name in open_cells:
        groups[name] = UNATTRIBUTED[0]
    if not buffers_by_unit:
        for name in buffers:
            groups[name] = FLOW_BUFFERS[0]
    return groups


# =============================================================================
# Clock trees
# =============================================================================
def trace_trees(design, blocks):
    cell_outputs = collections.defaultdict(list)
    for net in design.clock_nets:
        for inst, pin in design.nets[net]:
            if pin in DRIVER_PINS:
                cell_outputs[inst].append(net)

    children = {}
    for net in design.clock_nets:
        children[net] = [output for inst, pin in design.nets[net] if pin not in DRIVER_PINS
                         for output in cell_outputs.get(inst, ())]

    tree_of = {}
    for tree, _, root in TREES:
        if root not in design.nets:
            fail(f"no clock net {root}")
        queue = [root]
        while queue:
            net = queue.pop()
            if net not in tree_of:
                tree_of[net] = tree
                queue.extend(children[net])

    # A net belongs to the trunk when a tree buffer or a macro clock pin lies
    # on it or below it. The skew-trim chains and clock gates under the leaf
    # buffers are left out with the leaf nets.
    reaches = {}

    def reaches_branch(net, path):
        if net not in reaches:
            direct = any(TREE_BUFFER.match(inst) or design.cells[inst][0] in blocks
                         for inst, pin in design.nets[net]
                         if pin not in DRIVER_PINS and inst in design.cells)
            below = [reaches_branch(child, path | {net})
                     for child in children[net] if child not in path]
            reaches[net] = direct or any(below)
        return reaches[net]

    # The last trunk stage, finely spread over the core, is drawn thin.
    trunk = {}
    for net in tree_of:
        if reaches_branch(net, frozenset()):
            trunk[net] = any(reaches_branch(child, frozenset()) for child in children[net])
    return tree_of, trunk


def find_gates(design):
    patterns = [(kind, re.compile(pattern), label) for kind, _, _, pattern, label in GATE_KINDS]
    gates = []
    for name, (master, _, _, _) in sorted(design.cells.items()):
        if not GATE_MASTER.match(master):
            continue
        for kind, pattern, label in patterns:
            match = pattern.match(name)
            if match:
                gates.append((kind, label.format(match.group(1)), name))
                break
        else:
            gates.append((REGISTER_GATES[0], "", name))
    return gates


# =============================================================================
# Drawing
# =============================================================================
class Canvas:
    def __init__(self, units):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / units
        self.top = self.layout.create_cell("floorplan")
        self.styles = []
        self.font = db.TextGenerator.default_generator()

    def layer(self, name, fill, frame=None, width=1, pattern=0):
        index = self.layout.layer(len(self.styles) + 1, 0, name)
        self.styles.append((index, fill, frame or fill, width, pattern))
        return index

    def box(self, layer, x1, y1, x2, y2):
        self.top.shapes(layer).insert(db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

    def path(self, layer, x1, y1, x2, y2, width):
        points = [db.Point(x1, y1), db.Point(x2, y2)]
        self.top.shapes(layer).insert(db.Path(points, width, width // 2, width // 2))

    def marker(self, layer, shape, x, y, size):
        half = size // 2
        if shape == "diamond":
            points = [(x - half, y), (x, y - half), (x + half, y), (x, y + half)]
        elif shape == "triangle":
            points = [(x - half, y - half), (x + half, y - half), (x, y + half)]
        else:
            points = [(x - half, y - half), (x + half, y - half), (x + half, y + half),
                      (x - half, y + half)]
        self.top.shapes(layer).insert(db.Polygon([db.Point(*point) for point in points]))
        return db.Box(x - half, y - half, x + half, y + half)

    def glyphs(self, string, height):
        # KLayout's default font has capitals 0.7 um tall at unit magnification.
        return self.font.text(string, self.layout.dbu, height * self.layout.dbu / 0.7)

    def text(self, layer, string, x, y, height, anchor="left"):
        shapes = self.glyphs(string, height)
        box = shapes.bbox()
        if anchor == "centre":
            x -= box.width() // 2
            y -= box.height() // 2
        elif anchor == "right":
            x -= box.width()
        shapes.move(x - box.left, y - box.bottom)
        self.top.shapes(layer).insert(shapes)
        return shapes.bbox()

    def save(self, png, width, window):
        view = lay.LayoutView()
        index = view.show_layout(self.layout, False)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.set_config("drawing-workers", "1")
        view.commit_config()
        view.active_cellview_index = index
        view.clear_layers()
        for layer, fill, frame, line, pattern in self.styles:
            props = lay.LayerPropertiesNode()
            props.source_layer_index = layer
            props.source_cellview = index
            props.fill_color = int(fill[1:], 16)
            props.frame_color = int(frame[1:], 16)
            props.width = line
            props.dither_pattern = pattern
            view.insert_layer(view.end_layers(), props)
        view.max_hier()
        height = round(width * window.height() / window.width())
        view.zoom_box(window.to_dtype(self.layout.dbu))
        view.save_image_with_options(png, width, height, 0, 3, 0,
                                     window.to_dtype(self.layout.dbu), False)
        return width, height


# =============================================================================
# Picture
# =============================================================================
def macro_label(name):
    match = re.match(r"u_(\w+?)_(\d+)\.", name)
    if not match:
        return name, ""
    return match.group(1).replace("_", " "), match.group(2)


def cell_box(design, sizes, name):
    master, x, y, orient = design.cells[name]
    width, height = sizes[master]
    width = round(width * design.units)
    height = round(height * design.units)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def place_label(size, marker, taken, bounds, gap):
    width, height = size
    left = marker.left - gap - width
    right = marker.right + gap
    below = marker.bottom - gap - height
    above = marker.top + gap
    middle = marker.center().y - height // 2
    centre = marker.center().x - width // 2
    candidates = [(right, middle), (left, middle), (centre, above), (centre, below),
                  (right, above), (left, above), (right, below), (left, below)]
    for step in (1, 2, 3):
        shift = step * (height + gap)
        candidates += [(right, middle + shift), (left, middle + shift),
                       (right, middle - shift), (left, middle - shift)]
    for x, y in candidates:
        box = db.Box(x, y, x + width, y + height)
        inside = bounds.contains(box.p1) and bounds.contains(box.p2)
        if inside and not any(box.overlaps(other) for other in taken):
            return box
    return db.Box(right, middle, right + width, middle + height)


def draw(design, sizes, blocks, groups, tree_of, trunk, gates, png, width):
    um = design.units
    canvas = Canvas(um)
    die_x1, die_y1, die_x2, die_y2 = design.die

    # Layers, lowest first
    cell_layers = {}
    for group, colour, _ in UNITS + [FLOW_BUFFERS, UNATTRIBUTED, CLOCK_CELLS]:
        cell_layers[group] = canvas.layer(group, colour)
    macro_layer = canvas.layer("macros", "#f4f1e8", "#404040", 2)
    tree_layers = {tree: canvas.layer(tree, colour) for tree, colour, _ in TREES}
    gate_layers = {kind: canvas.layer(kind, colour, "#000000", 2)
                   for kind, colour, _, _, _ in GATE_KINDS}
    gate_layers[REGISTER_GATES[0]] = canvas.layer(REGISTER_GATES[0], REGISTER_GATES[1], "#000000")
    gate_shapes = {kind: shape for kind, _, shape, _, _ in GATE_KINDS}
    gate_shapes[REGISTER_GATES[0]] = REGISTER_GATES[2]
    label_back_layer = canvas.layer("gate label backing", "#ffffff", "#000000")
    die_layer = canvas.layer("die", "#000000", "#000000", 1, 1)
    text_layer = canvas.layer("text", "#000000")

    # Standard cells
    counts = collections.Counter()
    for name, group in groups.items():
        canvas.box(cell_layers[group], *cell_box(design, sizes, name))
        counts[group] += 1

    # Macros
    labels_taken = []
    macros = sorted(name for name, cell in design.cells.items() if cell[0] in blocks)
    counts["macros"] = len(macros)
    for name in macros:
        x1, y1, x2, y2 = cell_box(design, sizes, name)
        canvas.box(macro_layer, x1, y1, x2, y2)
        kind, number = macro_label(name)
        centre_x = (x1 + x2) // 2
        centre_y = (y1 + y2) // 2
        if x2 - x1 > 20 * um:
            labels_taken.append(canvas.text(text_layer, kind, centre_x, centre_y + 4 * um,
                                            3.2 * um, "centre"))
            labels_taken.append(canvas.text(text_layer, number, centre_x, centre_y - 3 * um,
                                            5 * um, "centre"))
        else:
            # Strip buffers are too narrow for a label, which goes beside
            # them on the side away from the centre of the die.
            if centre_x < (die_x1 + die_x2) // 2:
                x, anchor = x1 - 1500, "right"
            else:
                x, anchor = x2 + 1500, "left"
            labels_taken.append(canvas.text(text_layer, f"{kind} {number}", x, y2 - 3 * um,
                                            3 * um, anchor))

    # Clock trunk
    wire_width = round(0.7 * um)
    for net, upper in sorted(trunk.items()):
        line_width = wire_width if upper else round(0.25 * um)
        for layer, x1, y1, x2, y2 in design.wires.get(net, ()):
            if layer in TRUNK_LAYERS and (x1, y1) != (x2, y2):
                canvas.path(tree_layers[tree_of[net]], x1, y1, x2, y2, line_width)
                counts["trunk wires"] += 1
    if not macros or not counts["trunk wires"]:
        fail(f"{len(macros)} macros and {counts['trunk wires']} trunk wires to draw")

    # Clock gates
    marker_sizes = {kind: 7 * um for kind, _, _, _, _ in GATE_KINDS}
    marker_sizes[REGISTER_GATES[0]] = 2 * um
    labelled = []
    for kind in gate_layers:
        counts[kind] = 0
    for kind, label, name in gates:
        x1, y1, x2, y2 = cell_box(design, sizes, name)
        marker = canvas.marker(gate_layers[kind], gate_shapes[kind], (x1 + x2) // 2,
                               (y1 + y2) // 2, marker_sizes[kind])
        counts[kind] += 1
        if label:
            labelled.append((label, marker))
            labels_taken.append(marker)

    # Gate labels sit on a white backing beside their markers, clear of each
    # other and of the macro names.
    die_box = db.Box(die_x1, die_y1, die_x2, die_y2)
    label_height = round(2.8 * um)
    pad = round(0.6 * um)
    for label, marker in labelled:
        glyph_box = canvas.glyphs(label, label_height).bbox()
        size = (glyph_box.width() + 2 * pad, glyph_box.height() + 2 * pad)
        box = place_label(size, marker, labels_taken, die_box, um)
        labels_taken.append(box)
        canvas.box(label_back_layer, box.left, box.bottom, box.right, box.top)
        canvas.text(text_layer, label, box.left + pad, box.bottom + pad, label_height)

    canvas.box(die_layer, die_x1, die_y1, die_x2, die_y2)

    # Legend
    entries = [group for group, _, _ in UNITS + [CLOCK_CELLS, FLOW_BUFFERS, UNATTRIBUTED]
               if counts[group]]
    entries += [tree for tree, _, _ in TREES if any(tree_of[net] == tree for net in trunk)]
    columns = 4
    gate_entries = [kind for kind in gate_layers if counts[kind]]
    if gate_entries:
        entries += [None] * (-len(entries) % columns) + gate_entries
    column_width = (die_x2 - die_x1) // columns
    rows = (len(entries) + columns - 1) // columns

    # Past five rows the legend closes up, so the picture keeps its height.
    row_height = min(6 * um, 30 * um // rows)
    top = die_y1 - 4 * um
    for position, label in enumerate(entries):
        if label is None:
            continue
        x = die_x1 + (position % columns) * column_width
        y = top - (position // columns + 1) * row_height
        text = label
        if label in cell_layers:
            canvas.box(cell_layers[label], x, y, x + 4 * um, y + 4 * um)
        elif label in gate_layers:
            size = min(marker_sizes[label], 4 * um)
            canvas.marker(gate_layers[label], gate_shapes[label], x + 2 * um, y + 2 * um, size)
            text = f"{label} ({counts[label]})"
        else:
            canvas.path(tree_layers[label], x, y + 2 * um, x + 4 * um, y + 2 * um, wire_width)
        canvas.text(text_layer, text, x + 6 * um, y + round(0.25 * um), 3.5 * um)
    bottom = top - rows * row_height - 6 * um
    width_um = (die_x2 - die_x1) / um
    height_um = (die_y2 - die_y1) / um
    canvas.text(text_layer, f"die {width_um:.2f} x {height_um:.2f} um, clock trunk on "
                f"{TRUNK_LAYERS[0]}-{TRUNK_LAYERS[-1]}, thin lines feed the leaf buffers",
                die_x1, bottom + round(0.5 * um), 3 * um)
    bottom -= 2 * um

    margin = 3 * um
    window = db.Box(die_x1 - margin, bottom, die_x2 + margin, die_y2 + margin)
    return canvas.save(png, width, window), counts


def main():
    parser = argparse.ArgumentParser(description="Unit floorplan picture from a DEF")
    parser.add_argument("def_path", help="placed and routed DEF, read only")
    parser.add_argument("png_path", help="PNG to write")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    parser.add_argument("--buffers-by-unit", action="store_true",
                        help="colour flow buffers by the unit they serve")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                        "/opt/orfs/flow/platforms/asap7"))
    args = parser.parse_args()

    if not os.path.isfile(args.def_path):
        fail(f"no DEF {args.def_path}")
    sizes, blocks = read_lef_sizes(args.platform)
    design = read_def(args.def_path)
    missing = sorted({cell[0] for cell in design.cells.values()} - set(sizes))
    if missing:
        fail(f"no LEF size for {', '.join(missing[:5])}")
    groups = classify(design, blocks, args.buffers_by_unit)
    tree_of, trunk = trace_trees(design, blocks)
    gates = find_gates(design)
    if not gates:
        print(f"floorplan_picture: note, no ICG cell in {args.def_path}, no gates marked")

    # An image left from an earlier run would hide a failed save.
    if os.path.exists(args.png_path):
        os.remove(args.png_path)
    (width, height), counts = draw(design, sizes, blocks, groups, tree_of, trunk, gates,
                                   args.png_path, args.width)
    if not os.path.exists(args.png_path):
        fail(f"no image written to {args.png_path}")

    print(f"floorplan_picture: {args.png_path} {width} x {height} px")
    for group, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"  {group:24s} {count:6d}")
    print(f"  {'trunk clock nets':24s} {len(trunk):6d}")
    for label in sorted(label for _, label, _ in gates if label):
        print(f"  gate {label}")


if __name__ == "__main__":
    main()
