#!/usr/bin/env python3
# =============================================================================
# pin_order.py : signal pins in order along each block edge
# =============================================================================

import argparse
import csv
import difflib
import sys
import textwrap

EDGES = ("N", "E", "S", "W")
SUPPLY_USES = ("POWER", "GROUND")

# DEF orientation as a map of a shape's offset from the pin's placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}


def fail(message):
    print(f"PINS FAIL: {message}")
    sys.exit(1)


# =============================================================================
# DEF reading
# =============================================================================
def read_def(path):
    units = None
    die = None
    statements = []
    inside = False
    tokens = []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                die = [int(value) for value in line.replace("(", " ").replace(")", " ").split()[1:-1]]
            elif line.startswith("PINS"):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                for token in line.split():
                    if token == ";":
                        statements.append(tokens)
                        tokens = []
                    else:
                        tokens.append(token)
    if units is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS line")
    if die is None or len(die) != 4:
        fail(f"{path} has no rectangular DIEAREA")
    if not inside:
        fail(f"{path} has no PINS section")
    return units, die, statements


def parse_pin(tokens):
    pin = {"name": tokens[1], "direction": "", "use": "SIGNAL", "special": False, "shape": None}
    layer = None
    rect = None
    i = 2
    while i < len(tokens):
        token = tokens[i]
        if token == "DIRECTION":
            pin["direction"] = tokens[i + 1]
        elif token == "USE":
            pin["use"] = tokens[i + 1]
        elif token == "SPECIAL":
            pin["special"] = True
        elif token == "LAYER" and rect is None:
            layer = tokens[i + 1]
            j = tokens.index("(", i)
            rect = [int(tokens[j + 1]), int(tokens[j + 2]), int(tokens[j + 5]), int(tokens[j + 6])]
        elif token in ("PLACED", "FIXED", "COVER") and rect is not None and pin["shape"] is None:
            x, y = int(tokens[i + 2]), int(tokens[i + 3])
            orient = tokens[i + 5]
            if orient not in ORIENTATIONS:
                fail(f"pin {pin['name']} has orientation {orient}")
            dx, dy = ORIENTATIONS[orient]((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
            pin["shape"] = (layer, x + dx, y + dy)
        i += 1
    return pin


# =============================================================================
# Pins by edge
# =============================================================================
def signal_pins(path):
    units, die, statements = read_def(path)
    x_low, y_low, x_high, y_high = die
    pins = []
    for tokens in statements:
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        pin = parse_pin(tokens)
        if pin["special"] or pin["use"] in SUPPLY_USES:
            continue
        if pin["shape"] is None:
            fail(f"pin {pin['name']} has no placed shape")
        layer, x, y = pin["shape"]
        distances = {"N": y_high - y, "E": x_high - x, "S": y - y_low, "W": x - x_low}
        edge = min(EDGES, key=lambda side: distances[side])
        # a pin shape is half its length from the edge at most
        if distances[edge] > units:
            fail(f"pin {pin['name']} at ({x / units:.3f}, {y / units:.3f}) um is on no edge")
        along = x if edge in ("N", "S") else y
        pins.append({
            "edge": edge,
            "along": along,
            "name": pin["name"],
            "direction": pin["direction"].lower(),
            "layer": layer,
            "x": x / units,
            "y": y / units,
        })
    if not pins:
        fail(f"{path} has no signal pins")

    pins.sort(key=lambda pin: (EDGES.index(pin["edge"]), pin["along"], pin["name"]))
    for edge in EDGES:
        order = 0
        for pin in pins:
            if pin["edge"] == edge:
                order += 1
                pin["order"] = order
    die_um = ((x_high - x_low) / units, (y_high - y_low) / units)
    return pins, die_um


# =============================================================================
# Output
# =============================================================================
def write_csv(pins, path):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["edge", "order", "pin", "direction", "layer", "x_um", "y_um"])
        for pin in pins:
            writer.writerow([pin["edge"], pin["order"], pin["name"], pin["direction"], pin["layer"],
                             f"{pin['x']:.3f}", f"{pin['y']:.3f}"])


def rst_text(pins, die_um):
    columns = [("Edge", "edge"), ("Order", "order"), ("Pin", "name"), ("Dir", "direction"),
               ("Layer", "layer"), ("x um", "x"), ("y um", "y")]
    cells = []
    for pin in pins:
        cells.append([pin["edge"], str(pin["order"]), pin["name"], pin["direction"], pin["layer"],
                      f"{pin['x']:.3f}", f"{pin['y']:.3f}"])
    widths = [max(len(title), *(len(row[i]) for row in cells)) for i, (title, _) in enumerate(columns)]
    rule = "  ".join("=" * width for width in widths)

    def row(values):
        return "  ".join(value.ljust(width) for value, width in zip(values, widths)).rstrip()

    counts = {edge: sum(1 for pin in pins if pin["edge"] == edge) for edge in EDGES}
    banner = "   " + "=" * 76
    title = "strahan_fsc pin order"
    lines = [
        "..",
        banner,
        "   pin_order.rst : strahan_fsc signal pins along each edge",
        banner,
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        "Generated by scripts/pin_order.py from the final DEF. Do not edit by hand.",
        "",
        *textwrap.wrap(
            f"The block's {len(pins)} signal pins ({', '.join(f'{counts[edge]} {edge}' for edge in EDGES)}) "
            f"are listed below by edge of the {die_um[0]:.2f} x {die_um[1]:.2f} um outline, each edge in "
            "order of increasing x or y, with the centre of each pin shape in the block's own frame.", 78),
        "",
        rule,
        row([title for title, _ in columns]),
        rule,
    ]
    lines += [row(values) for values in cells]
    lines += [rule, ""]
    return "\n".join(lines)


def compare(text, path, def_path, count):
    try:
        with open(path) as handle:
            committed = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if committed == text:
        print(f"PINS PASS: {path} matches the {count} signal pins of {def_path}")
        return
    diff = list(difflib.unified_diff(committed.splitlines(), text.splitlines(),
                                     f"{path} (committed)", f"{def_path} (layout)", n=0, lineterm=""))
    changed = sum(1 for line in diff if line[:1] in "+-" and line[:3] not in ("+++", "---"))
    for line in diff[:24]:
        print(f"  {line}")
    if len(diff) > 24:
        print(f"  ... {len(diff) - 24} more diff lines")
    fail(f"{path} differs from the pins of {def_path} ({changed} lines differ); "
         f"regenerate it with scripts/pin_order.py {def_path} --rst {path}")


def main():
    parser = argparse.ArgumentParser(description="Signal pins of a block by edge, in order along each edge.")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--csv", help="CSV file to write")
    parser.add_argument("--rst", help="reStructuredText table to write")
    parser.add_argument("--compare", metavar="RST", help="committed table to compare with the layout")
    args = parser.parse_args()
    if not (args.csv or args.rst or args.compare):
        parser.error("give --csv, --rst or --compare")

    pins, die_um = signal_pins(args.def_path)
    text = rst_text(pins, die_um)

    if args.csv:
        write_csv(pins, args.csv)
        print(f"PINS: {len(pins)} signal pins to {args.csv}")
    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write(text)
        print(f"PINS: {len(pins)} signal pins to {args.rst}")
    if args.compare:
        compare(text, args.compare, args.def_path, len(pins))


if __name__ == "__main__":
    main()
