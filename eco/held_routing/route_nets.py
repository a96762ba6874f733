# =============================================================================
# route_nets.py : route the changed nets with every other wire held
# =============================================================================
#
# openroad -python -exit eco/held_routing/route_nets.py EDIT.def EDIT.odb NETS.txt OUT.odb
#
# ECO_CELLS may name a file that lists the new and moved cells.
#
# The router moves neighbouring wires and clock trunks when it routes a few
# nets on a routed database, and marking them FIXED or dont_touch does not
# stop it. So the changed nets are routed in a scratch database read from
# the DEF, in which every other routed net is special and its wiring is
# special wiring of the same shapes. Their new wiring is then written into
# the edited database, whose other nets were never touched.

import os
import re
import subprocess
import sys

import odb
from openroad import Design, Tech

edit_def, edit_odb, nets_file, out_odb = sys.argv[1:5]
work = os.path.dirname(os.path.abspath(out_odb))
stem = os.path.splitext(os.path.basename(out_odb))[0]
bottom_layer = os.environ.get("ECO_BOTTOM_LAYER", "M2")
top_layer = os.environ.get("ECO_TOP_LAYER", "M4")
threads = int(os.environ.get("THREADS", "4"))
round_number = int(os.environ.get("ECO_ROUND", "1"))
# Rounds and router iterations per round. A router that cannot clear a
# marker against held wiring keeps it from its fifth or eighth iteration
# on (run t4's third round kept 7 from its 8th iteration to its 39th, and
# trial x3's first round 8 from its 5th to its 21st), and each later
# iteration takes minutes on the whole block, so a round stops at 8. In
# trial x3, rounds that cleared the held nets at each round's markers
# rippled outwards (8, then 20, then 2, then 25 held nets cleared in
# rounds 1 to 4, with new corner-spacing markers after each), so the ECO
# stage takes one round, and routes the whole block again where that one
# is not clean.
max_rounds = int(os.environ.get("ECO_ROUNDS", "1"))
router_iterations = int(os.environ.get("ECO_ROUTER_ITERATIONS", "8"))
markers_file = os.path.splitext(out_odb)[0] + "_markers.txt"
if round_number == 1 and os.path.exists(markers_file):
    os.remove(markers_file)


def fail(message):
    print(f"ROUTE_NETS FAIL: {message}", flush=True)
    sys.exit(1)


changed = [line.strip() for line in open(nets_file) if line.strip()]

# Held nets that a new or moved cell's pins or an earlier round's markers
# block are cleared and routed again with the changed nets, so a later
# round reads them from a file of its own.
ripped_file = os.path.splitext(out_odb)[0] + "_ripped.txt"
if round_number == 1 and os.path.exists(ripped_file):
    os.remove(ripped_file)
ripped = set()
if os.path.exists(ripped_file):
    ripped = {line.strip() for line in open(ripped_file) if line.strip()}
changed += sorted(ripped - set(changed))
changed_set = set(changed)
new_cells = set()
if os.environ.get("ECO_CELLS"):
    new_cells = {line.strip().replace("\\", "") for line in open(os.environ["ECO_CELLS"]) if line.strip()}

def short_name(name):
    return name.replace("\\", "")


# The router keeps the LEF's corner spacing (20 nm on M2 and M3) among
# regular nets but not towards special wiring, where it keeps only the
# 18 nm minimum spacing. A held shape at a corner-spacing marker of an
# earlier round grows by the difference, so that the minimum spacing from
# the grown shape leaves the corner spacing from the real one. Growing
# every held shape instead blocked pin access around the spares.
corner_growth = 2
# In trial x3 the grown shapes left the router 5 to 7 markers it could not
# clear, so by default a held net at a corner-spacing marker is cleared and
# routed again with the changed nets, like one at any other marker, and the
# router then keeps the corner spacing between them.
corner_growth_rounds = os.environ.get("ECO_CORNER_GROWTH", "0") == "1"

# Corner-spacing markers of earlier rounds: held net, layer and marker box
growths = []
if os.path.exists(markers_file):
    for line in open(markers_file):
        if line.strip():
            net, layer, *bounds = line.split()
            growths.append((net, layer, [int(value) for value in bounds]))

# =============================================================================
# DEF wiring
# =============================================================================
def split_statements(section):
    # statements start with '-' at a line start and end with ';' at a line end
    return re.findall(r"^\s*- .*?;\s*$", section, re.S | re.M)


def statement_name(statement):
    return statement.split()[1]


def parse_wiring(text):
    """Paths of a regular wiring as (layer, taper, [items]) with absolute points."""
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    paths = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("+", "NEW", "ROUTED", "FIXED", "COVER"):
            index += 1
            continue
        layer = token
        index += 1
        taper = False
        if index < len(tokens) and tokens[index] == "TAPER":
            taper = True
            index += 1
        items = []
        last = None
        while index < len(tokens) and tokens[index] not in ("NEW", "+"):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                ext = int(values[2]) if len(values) > 2 else None
                last = (x, y)
                items.append(("point", x, y, ext))
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                values = [int(v) for v in tokens[index + 2:close]]
                items.append(("rect", *values))
                index = close + 1
            elif token in ("VIRTUAL", "MASK", "STYLE", "TAPERRULE"):
                fail(f"wiring keyword {token} is not handled")
            else:
                items.append(("via", token))
                index += 1
        paths.append((layer, taper, items))
    return paths


def net_wiring(statement):
    position = statement.find("+ ROUTED")
    if position < 0:
        return None
    end = statement.rfind(";")
    return statement[position:end]


# =============================================================================
# Scratch DEF
# =============================================================================
# Held nets move to SPECIALNETS. Each wire segment, patch and via becomes
# special wiring of the same shape: segments and patches as rectangles with
# no end extension, vias by name at their point.
source = open(edit_def).read()

tech_width = {}
ndr_width = {}
lef_text = ""
for lef in os.environ["ECO_LEFS"].split():
    lef_text += open(lef).read()
units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", source).group(1))
for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", lef_text, re.S | re.M):
    width = re.search(r"^\s*WIDTH\s+([\d.]+)", match.group(2), re.M)
    if width and re.search(r"TYPE\s+ROUTING", match.group(2)):
        tech_width[match.group(1)] = round(float(width.group(1)) * units)
via_bottom = {}
for match in re.finditer(r"^VIA\s+(\S+).*?\n(.*?)^END\s+\1", lef_text, re.S | re.M):
    metals = [layer for layer in re.findall(r"^\s*LAYER\s+(\S+)", match.group(2), re.M) if layer in tech_width]
    if metals:
        via_bottom[match.group(1)] = min(metals, key=lambda layer: int(re.sub(r"\D", "", layer) or 0))
rules = re.search(r"^NONDEFAULTRULES.*?^END NONDEFAULTRULES", source, re.S | re.M)
if rules:
    for rule in split_statements(rules.group(0)):
        name = statement_name(rule)
        for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", rule):
            ndr_width[(name, layer)] = int(width)

nets_match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", source, re.S | re.M)
special_match = re.search(r"^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS\n", source, re.S | re.M)
if not nets_match or not special_match:
    fail(f"no NETS or SPECIALNETS section in {edit_def}")

kept = []
held = []
rect_count = 0
grown = 0
for statement in split_statements(nets_match.group(2)):
    name = statement_name(statement)
    wiring = net_wiring(statement)
    if name in ripped and wiring is not None:
        statement = statement[:statement.find("+ ROUTED")].rstrip() + " ;"
        wiring = None
    if name in changed_set or wiring is None:
        kept.append(statement)
        continue
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
    head = statement[:statement.find("+ ROUTED")].rstrip()
    head = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", head)
    lines = []
    for layer, taper, items in parse_wiring(wiring):
        width = tech_width.get(layer)
        if rule and not taper:
            width = ndr_width.get((rule.group(1), layer), width)
        points = [item for item in items if item[0] == "point"]
        for first, second in zip(points, points[1:]):
            half = width // 2
            ext1 = half if first[3] is None else first[3]
            ext2 = half if second[3] is None else second[3]
            if first[2] == second[2]:
                x1, x2 = sorted((first[1], second[1]))
                low = ext1 if first[1] <= second[1] else ext2
                high = ext2 if first[1] <= second[1] else ext1
                box = (x1 - low, first[2] - half, x2 + high, first[2] + width - half)
            elif first[1] == second[1]:
                y1, y2 = sorted((first[2], second[2]))
                low = ext1 if first[2] <= second[2] else ext2
                high = ext2 if first[2] <= second[2] else ext1
                box = (first[1] - half, y1 - low, first[1] + width - half, y2 + high)
            else:
                fail(f"{name}: diagonal segment on {layer}")
            lines.append((layer, box))
        last = None
        for item in items:
            if item[0] == "point":
                last = item
            elif item[0] == "rect":
                lines.append((layer, (last[1] + item[1], last[2] + item[2], last[1] + item[3], last[2] + item[4])))
                rect_count += 1
            elif item[0] == "via":
                lines.append(("via", (item[1], last[1], last[2])))

    routed = []
    for kind, shape in lines:
        if kind == "via":
            via, x, y = shape
            if via not in via_bottom:
                fail(f"{name}: via {via} is not in the LEF files")
            routed.append(f"{via_bottom[via]} 0 ( {x} {y} ) {via}")
        else:
            # a rectangle of odd size grows by one unit, which only widens the
            # held shape that the router keeps clear of
            x1, y1, x2, y2 = shape
            for net, layer, bounds in growths:
                if net == short_name(name) and layer == kind and x1 <= bounds[2] and bounds[0] <= x2 \
                        and y1 <= bounds[3] and bounds[1] <= y2:
                    x1, y1, x2, y2 = x1 - corner_growth, y1 - corner_growth, x2 + corner_growth, y2 + corner_growth
                    grown += 1
            if x2 - x1 >= y2 - y1:
                y2 += (y1 + y2) % 2
                yc2 = y1 + y2
                routed.append(f"{kind} {y2 - y1} ( {x1} {yc2 // 2} 0 ) ( {x2} * 0 )")
            else:
                x2 += (x1 + x2) % 2
                xc2 = x1 + x2
                routed.append(f"{kind} {x2 - x1} ( {xc2 // 2} {y1} 0 ) ( * {y2} 0 )")
    held.append(head + "\n      + ROUTED " + "\n      NEW ".join(routed) + " ;")

specials = split_statements(special_match.group(2))
replacements = sorted([
    (nets_match.start(), nets_match.end(),
     f"NETS {len(kept)} ;\n" + "\n".join(kept) + "\nEND NETS\n"),
    (special_match.start(), special_match.end(),
     f"SPECIALNETS {len(specials) + len(held)} ;\n" + "\n".join(specials + held) + "\nEND SPECIALNETS\n"),
], reverse=True)
scratch_def = source
for start, end, text in replacements:
    scratch_def = scratch_def[:start] + text + scratch_def[end:]
scratch_path = os.path.join(work, f"{stem}_scratch.def")
with open(scratch_path, "w") as handle:
    handle.write(scratch_def)
print(f"ROUTE_NETS: round {round_number}: {len(held)} nets held as special wiring ({rect_count} patches,"
      f" {grown} shapes grown at earlier markers),"
      f" {len(changed)} nets to route on {bottom_layer}-{top_layer} ({len(ripped)} of them held before)", flush=True)

# =============================================================================
# Routing in the scratch database
# =============================================================================
tech = Tech()
for lef in os.environ["ECO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(scratch_path)
block = design.getBlock()
for name in changed:
    net = block.findNet(name)
    if net is None or net.isSpecial():
        fail(f"changed net {name} is missing or special in the scratch database")
regular = [net.getName() for net in block.getNets() if not net.isSpecial() and net.getWire() is not None]
if regular:
    fail(f"{len(regular)} regular nets keep wiring in the scratch database, such as {regular[0]}")

design.evalTclString(f"set_thread_count {threads}")
design.evalTclString(f"set_routing_layers -signal {bottom_layer}-{top_layer}")
units_per_um = block.getDbUnitsPerMicron()



changed_plain = {short_name(name) for name in changed}

# Kinds of the router's check that are accepted on changed nets (see the
# check after routing)
benign = {"Lef58EolKeepOut", "Lef58SpacingEndOfLine"}


def read_markers(path):
    text = open(path).read()
    markers = []
    for kind, sources, box in re.findall(r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = (.*?)\n", text):
        names = [short_name(source.split(":", 1)[1]) for source in sources.split() if source.startswith("net:")]
        cells = [short_name(source.split(":", 1)[1]) for source in sources.split() if source.startswith("inst:")]
        numbers = [float(value) for value in re.findall(r"-?[\d.]+", box.split(" on Layer ")[0])]
        layer = box.split(" on Layer ")[1].strip()
        mine = any(name in changed_plain for name in names) or any(cell in new_cells for cell in cells)
        markers.append((kind, names, numbers, layer, mine))
    if text.count("violation type") != len(markers):
        fail(f"unread marker in {path}")
    return markers


def route(round_number):
    drc_report = os.path.join(work, f"{stem}_drc{round_number}.rpt")
    design.evalTclString("global_route -allow_congestion -verbose")
    design.evalTclString(f"detailed_route -output_drc {drc_report} -droute_end_iter {router_iterations} -verbose 1")
    violations = design.evalTclString("detailed_route_num_drvs")
    if not violations.strip().isdigit():
        fail(f"no violation count from the router: {violations}")
    markers = read_markers(drc_report)
    if len(markers) != int(violations):
        fail(f"{violations} violations counted, {len(markers)} read from {drc_report}")
    # Markers between held nets alone come from their special copies, such
    # as a port stub whose area counted with the pin in the routed database,
    # and the router cannot move them. Only markers on a changed net fail.
    own = [marker for marker in markers if marker[4]]
    for kind, names, box, layer, mine in markers:
        print(f"ROUTE_NETS: round {round_number} router marker {kind} on {layer}"
              f" {'(changed net)' if mine else '(held nets)'} {' '.join(names)} {box}", flush=True)
    print(f"ROUTE_NETS: round {round_number}: {len(markers)} violations left by the router,"
          f" {len(own)} on changed nets", flush=True)
    if own:
        next_round(own, drc_report)

    routed_path = os.path.join(work, f"{stem}_scratch_routed.def")
    design.evalTclString(f"write_def {routed_path}")
    routed = open(routed_path).read()
    routed_nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", routed, re.S | re.M).group(1)
    wiring = {}
    for statement in split_statements(routed_nets):
        name = statement_name(statement)
        if name in changed_set:
            wiring[name] = net_wiring(statement)
    return wiring


# =============================================================================
# Wiring into the edited database
# =============================================================================
def transfer(wiring):
    target = odb.dbDatabase.create()
    odb.read_db(target, edit_odb)
    target_block = target.getChip().getBlock()
    target_tech = target.getTech()
    layers = set()
    for name in changed:
        net = target_block.findNet(name)
        if net is None:
            fail(f"changed net {name} is not in {edit_odb}")
        if net.getWire() is not None and name in ripped:
            odb.dbWire.destroy(net.getWire())
        if net.getWire() is not None:
            fail(f"changed net {name} still has wiring in {edit_odb}")
        pins = len(net.getITerms()) + len(net.getBTerms())
        if wiring.get(name) is None:
            if pins > 1:
                fail(f"net {name} with {pins} pins was not routed")
            continue
        wire = odb.dbWire.create(net)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        for layer, taper, items in parse_wiring(wiring[name]):
            encoder.newPath(target_tech.findLayer(layer), "ROUTED")
            layers.add(layer)
            for item in items:
                if item[0] == "point":
                    if item[3] is None:
                        encoder.addPoint(item[1], item[2])
                    else:
                        encoder.addPoint(item[1], item[2], item[3])
                elif item[0] == "rect":
                    encoder.addRect(*item[1:])
                else:
                    via = target_tech.findVia(item[1])
                    if via is None:
                        fail(f"{name}: via {item[1]} is not a technology via")
                    encoder.addTechVia(via)
                    layers.add(item[1])
        encoder.end()

    unrouted = [net.getName() for net in target_block.getNets()
                if not net.isSpecial() and net.getWire() is None
                and len(net.getITerms()) + len(net.getBTerms()) > 1]
    if unrouted:
        fail(f"{len(unrouted)} nets of {edit_odb} have pins and no wiring, such as {unrouted[0]}")
    odb.write_db(target, out_odb)
    check_path = os.path.join(work, f"{stem}.def")
    odb.write_def(target_block, check_path)
    written = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", open(check_path).read(), re.S | re.M).group(1)
    for statement in split_statements(written):
        name = statement_name(statement)
        if name in wiring and net_wiring(statement) != wiring[name]:
            fail(f"{name}: wiring written to {out_odb} differs from the router's")
    return layers


# =============================================================================
# Router's check on the result
# =============================================================================
# The router's own check runs on the written result, where every net is
# regular, over the changed nets' area. The held shapes at its markers grow
# (see above), and the script runs again from the DEF, up to ECO_ROUNDS rounds.
# Each changed net gives the box of its cells, 5 um wider, and boxes that
# overlap are merged, so that nets spread over the block are checked in
# their own areas and not over the whole core.
margin = 5 * units_per_um
boxes = []
for name in changed:
    net = block.findNet(name)
    shapes = [iterm.getInst().getBBox() for iterm in net.getITerms()]
    shapes += [pin.getBBox() for bterm in net.getBTerms() for pin in bterm.getBPins()]
    if not shapes:
        continue
    boxes.append([min(shape.xMin() for shape in shapes) - margin, min(shape.yMin() for shape in shapes) - margin,
                  max(shape.xMax() for shape in shapes) + margin, max(shape.yMax() for shape in shapes) + margin])
merged = True
while merged:
    merged = False
    for first in range(len(boxes)):
        for second in range(first + 1, len(boxes)):
            a, b = boxes[first], boxes[second]
            if a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]:
                boxes[first] = [min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3])]
                del boxes[second]
                merged = True
                break
        if merged:
            break
marker_margin = 20


def held_nets_near(layer, bounds, distance_um=1.0):
    """Held nets with a wire segment or patch on the layer within the
    distance of a marker box."""
    x1, y1, x2, y2 = (value * units_per_um for value in bounds)
    reach = distance_um * units_per_um
    near = set()
    for statement in split_statements(nets_match.group(2)):
        name = short_name(statement_name(statement))
        text = net_wiring(statement)
        if name in changed_plain or not text:
            continue
        for path_layer, _, items in parse_wiring(text):
            if path_layer != layer:
                continue
            points = [(item[1], item[2]) for item in items if item[0] == "point"]
            boxes = [(min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))
                     for a, b in zip(points, points[1:] or points)]
            boxes += [(points[-1][0] + item[1], points[-1][1] + item[2], points[-1][0] + item[3],
                       points[-1][1] + item[4]) for item in items if item[0] == "rect" and points]
            if any(box[0] - reach <= x2 and box[2] + reach >= x1 and box[1] - reach <= y2
                   and box[3] + reach >= y1 for box in boxes):
                near.add(name)
                break
    return near


def next_round(own, report, skip_benign=False):
    """Grow held shapes at corner-spacing markers, clear held nets that block
    a changed net in any other way, and run the script again."""
    if round_number == max_rounds:
        fail(f"markers on changed nets remain after {max_rounds} rounds, see {report}")
    blocking = set()
    with open(markers_file, "a") as handle:
        for kind, names, bounds, layer, mine in own:
            if skip_benign and kind in benign:
                # accepted once no other kind is left (see the check)
                continue
            held = [net for net in names if net not in changed_plain]
            if kind == "Corner Spacing" and corner_growth_rounds:
                x1, y1, x2, y2 = (round(value * units_per_um) for value in bounds)
                for net in held:
                    handle.write(f"{net} {layer} {x1 - marker_margin} {y1 - marker_margin}"
                                 f" {x2 + marker_margin} {y2 + marker_margin}\n")
            elif held:
                blocking.update(held)
            else:
                # A marker that the router's check finds among the changed
                # nets alone (an end-of-line keep-out, say) comes from the
                # held wiring beside it that the router saw as special. The
                # held nets within 1 um are routed again with the changed
                # ones.
                near = held_nets_near(layer, bounds)
                if not near:
                    fail(f"marker {kind} on {layer} at {bounds} lies among changed nets and cells alone")
                blocking.update(near)
    if blocking:
        full_names = {short_name(statement_name(statement)): statement_name(statement)
                      for statement in split_statements(nets_match.group(2))}
        with open(ripped_file, "a") as handle:
            for net in sorted(blocking):
                handle.write(full_names.get(net, net) + "\n")
        print(f"ROUTE_NETS: round {round_number}: {len(blocking)} held nets cleared for the next round:"
              f" {' '.join(sorted(blocking)[:10])}", flush=True)
    if os.path.exists(out_odb):
        os.remove(out_odb)
    environment = dict(os.environ, ECO_ROUND=str(round_number + 1))
    sys.exit(subprocess.run(["openroad", "-python", "-exit", *sys.argv], env=environment).returncode)


wiring = route(round_number)
layers = transfer(wiring)
script = os.path.join(work, f"{stem}_check.tcl")
markers_path = os.path.join(work, f"{stem}_check{round_number}.rpt")
with open(script, "w") as handle:
    handle.write(f"read_db {out_odb}\nset_thread_count {threads}\n")
    for index, check_box in enumerate(boxes):
        handle.write(f"drt::check_drc -box {{{' '.join(str(v) for v in check_box)}}}"
                     f" -output_file {markers_path}.{index}\n")
result = subprocess.run(["openroad", "-exit", "-no_init", script], capture_output=True, text=True)
parts = [f"{markers_path}.{index}" for index in range(len(boxes))]
if result.returncode != 0 or not all(os.path.exists(part) for part in parts):
    fail(f"the router's check did not run: {result.stdout[-500:]}{result.stderr[-500:]}")
with open(markers_path, "w") as handle:
    for part in parts:
        handle.write(open(part).read())
        os.remove(part)
markers = read_markers(markers_path)
# a marker in two overlapping boxes' edges is counted once
markers = list({(kind, tuple(names), tuple(bounds), layer): (kind, names, bounds, layer, mine)
                for kind, names, bounds, layer, mine in markers}.values())
own = [marker for marker in markers if marker[4]]
for kind, names, bounds, layer, mine in markers:
    print(f"ROUTE_NETS: round {round_number} check marker {kind} on {layer}"
          f" {'(changed net)' if mine else '(held nets)'} {' '.join(names)} {bounds}", flush=True)
print(f"ROUTE_NETS: round {round_number}: the router's check finds {len(markers)} markers,"
      f" {len(own)} on changed nets", flush=True)

# The router's check also reads end-of-line markers on the changed nets
# that it did not report while routing. The route stage's own databases
# carry that kind among nets that it routed together (on run t4's final
# database, 43 in a 60 x 60 um box), and the sign-off routing check did not
# flag the ones that trial x3 left on its changed nets, while it flagged
# every corner-spacing marker there. End-of-line markers alone on the
# changed nets, no more than the held nets carry in the same boxes, are
# therefore accepted and listed; a corner-spacing marker, or any other
# kind, goes to the next round, where the held shape at a corner-spacing
# marker grows.
own_boxes = {(kind, tuple(bounds), layer) for kind, names, bounds, layer, mine in own}
held_benign = {(kind, tuple(bounds), layer) for kind, names, bounds, layer, mine in markers
               if not mine and kind in benign}
if own and all(marker[0] in benign for marker in own) and len(own_boxes) <= len(held_benign):
    print(f"ROUTE_NETS: round {round_number}: {len(own_boxes)} end-of-line markers on changed nets"
          f" accepted, against {len(held_benign)} of that kind among held nets in the same boxes",
          flush=True)
    own = []

if own:
    next_round(own, markers_path, skip_benign=True)

print(f"ROUTE_NETS: {sum(1 for text in wiring.values() if text)} nets routed in round {round_number},"
      f" wiring on {' '.join(sorted(layers))}", flush=True)
print(f"ROUTE_NETS: wrote {out_odb}", flush=True)
