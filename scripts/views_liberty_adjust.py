#!/usr/bin/env python3
# =============================================================================
# views_liberty_adjust.py : timing model arcs moved to flat timing
# =============================================================================

import argparse
import re
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0] in ("corner", "reference"):
                continue
            if words[0] != "port" or len(words) != 4:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            slacks[words[1]] = tuple(None if word in ("none", "open", "constant") else float(word) for word in words[2:])
    if not slacks:
        raise ValueError(f"{path}: no port lines")
    return slacks


# values("a,b,c") with every number moved by delta
def move_values(line, delta):
    match = re.match(r'^(\s*values\(")([^"]*)("\);\s*)$', line)
    if not match:
        raise ValueError(f"unparsed values line: {line.strip()}")
    numbers = [float(value) for value in match.group(2).split(",")]
    return match.group(1) + ",".join(f"{value + delta:.5f}" for value in numbers) + match.group(3)


def move_group(group, delta, tables):
    moved = []
    table = None
    for line in group:
        opening = re.match(r"^\s*(\w+)\(", line)
        if opening and opening.group(1) in tables:
            table = opening.group(1)
        elif re.match(r"^\s*\}\s*$", line):
            table = None
        if table and line.strip().startswith("values("):
            line = move_values(line, delta)
        moved.append(line)
    return moved


# The timer keeps one arc of a kind between two pins unless their conditions
# differ, and an arc without one serves only where no condition holds. The
# pair therefore carries two conditions, both always true and written apart.
def with_condition(group, late):
    related = next(re.search(r'related_pin : "([^"]+)";', text).group(1)
                   for text in group if "related_pin" in text)
    indent = group[1][:len(group[1]) - len(group[1].lstrip())]
    condition = f"{related} | !{related}" if late else f"!{related} | {related}"
    return group[:2] + [f'{indent}when : "{condition}";'] + group[2:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--guard", type=float, required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("source")
    parser.add_argument("adjusted")
    arguments = parser.parse_args()

    try:
        flat = read_slacks(arguments.flat)
        model = read_slacks(arguments.model)
    except (OSError, ValueError) as error:
        print(f"VIEWS FAIL: {error}")
        return 1

    # Each check that reads better than flat, or within the guard of it, is
    # moved by the difference and the guard. A setup or hold constraint moves
    # its arc. One clock-to-output serves both checks, so setup raises it and
    # hold gets a second, earlier arc of its own, which the timer takes for
    # the earliest arrival.
    moves = {}
    for port, (model_setup, model_hold) in model.items():
        flat_setup, flat_hold = flat.get(port, (None, None))
        setup = hold = 0.0
        if model_setup is not None and flat_setup is not None:
            setup = max(0.0, model_setup - flat_setup + arguments.guard)
        if model_hold is not None and flat_hold is not None:
            hold = max(0.0, model_hold - flat_hold + arguments.guard)
        if setup or hold:
            moves[port] = (setup, hold)

    with open(arguments.source) as handle:
        lines = handle.read().split("\n")

    output = []
    moved = {}
    port = None
    index = 0
    while index < len(lines):
        line = lines[index]
        opening = re.match(r'^\s*pin\("([^"]+)"\)', line)
        if opening:
            port = opening.group(1)
        if line.strip() == "timing() {":
            indent = line[:len(line) - len(line.lstrip())]
            end = index + 1
            while lines[end] != indent + "}":
                end += 1
            group = lines[index:end + 1]
            kind = next((re.search(r"timing_type : (\w+);", text).group(1)
                         for text in group if "timing_type" in text), "")
            setup, hold = moves.get(port, (0.0, 0.0))
            if kind.startswith("setup_"):
                group = move_group(group, setup, ("rise_constraint", "fall_constraint"))
                moved.setdefault(port, set()).add("setup")
            elif kind.startswith("hold_"):
                group = move_group(group, hold, ("rise_constraint", "fall_constraint"))
                moved.setdefault(port, set()).add("hold")
            elif kind in ("rising_edge", "falling_edge"):
                group = (with_condition(move_group(group, setup, ("cell_rise", "cell_fall")), True)
                         + with_condition(move_group(group, -hold, ("cell_rise", "cell_fall")), False))
                moved.setdefault(port, set()).update(("setup", "hold"))
            elif kind.endswith("_clock_tree_path"):
                pass
            elif kind:
                print(f"VIEWS FAIL: {arguments.source}: {port} has a {kind} arc, which is not adjusted")
                return 1
            output.extend(group)
            index = end + 1
            continue
        output.append(line)
        index += 1

    unmoved = sorted(port for port in moves if port not in moved)
    if unmoved:
        print(f"VIEWS FAIL: {arguments.source}: no arc to move at {', '.join(unmoved)}")
        return 1

    header = "# arcs moved so that the model reads no better than flat timing (ps)"
    with open(arguments.log, "w") as handle:
        handle.write(header + "\n")
        handle.write(f"{'port':<18} {'setup':>8} {'hold':>8}\n")
        for port in sorted(moves):
            handle.write(f"{port:<18} {moves[port][0]:>8.2f} {moves[port][1]:>8.2f}\n")
    with open(arguments.adjusted, "w") as handle:
        handle.write("\n".join(output))

    largest_setup = max((move[0] for move in moves.values()), default=0.0)
    largest_hold = max((move[1] for move in moves.values()), default=0.0)
    print(f"VIEWS: {arguments.adjusted.split('/')[-1]} from {arguments.source.split('/')[-1]}: "
          f"{len(moves)} ports moved, setup by up to {largest_setup:.1f} ps, hold by up to "
          f"{largest_hold:.1f} ps, guard {arguments.guard:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
