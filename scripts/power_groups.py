#!/usr/bin/env python3
# =============================================================================
# power_groups.py : sign-off instance power by clock, register, macro, logic
# =============================================================================
#
# python3 scripts/power_groups.py OUT [--netlist FILE] [--instances FILE]
#
# OUT is a sign-off run folder. The instance table is OUT/power/instances.tsv
# and the netlist OUT/layout/final.v, unless given.

import argparse
import glob
import gzip
import json
import math
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_LIBS = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
LIMITS = os.path.join(ROOT, "signoff", "strahan_fsc.limits.toml")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class CheckError(Exception):
    pass


# =============================================================================
# Liberty
# =============================================================================
# Only what the tracing needs: pin directions, clock pins, storage and the
# clock gate's own pins. Functions and tables are skipped.

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.clock_pins = set()
        self.gate_clock_pin = None
        self.storage = False
        self.gate = False


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    header = re.compile(r"^\s*(\w+)\s*\((.*?)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;")
    stack, cell = [], None
    with opener(path, "rt") as text:
        for line in text:
            opens, closes = line.count("{"), line.count("}")
            match = header.match(line)
            if match:
                group, name = match.group(1), match.group(2).strip().strip('"')
                stack.append((group, name))
                opens -= 1
                if group == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, Cell(name))
                elif cell and group in ("ff", "latch", "statetable") and len(stack) == 3:
                    cell.storage = True
            elif cell and not opens:
                match = attribute.match(line)
                if match and len(stack) == 2 and match.group(1) == "clock_gating_integrated_cell":
                    cell.gate = True
                elif match and len(stack) >= 3 and stack[-1][0] in ("pin", "bus"):
                    key, value = match.group(1), match.group(2).strip()
                    pin = stack[-2][1] if len(stack) == 4 and stack[-2][0] == "bus" else stack[-1][1]
                    if key == "direction":
                        cell.directions[pin] = value
                    elif key == "clock" and value == "true":
                        cell.clock_pins.add(pin)
                    elif key == "clock_gate_clock_pin" and value == "true":
                        cell.gate_clock_pin = pin
            stack.extend([("", "")] * opens)
            for _ in range(closes):
                if not stack:
                    raise CheckError(f"{path}: unbalanced braces")
                if stack.pop()[0] == "cell":
                    cell = None


def kit_cells(corner, macros):
    paths = []
    for threshold in ("RVT", "LVT", "SLVT"):
        paths += sorted(glob.glob(os.path.join(KIT_LIBS, f"asap7sc7p5t_*_{threshold}_{corner}_*.lib*")))
    paths += [os.path.join(KIT_LIBS, f"{macro}.lib") for macro in macros]
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing Liberty file {path}")
        read_liberty(path, cells)
    return cells


# =============================================================================
# Netlist
# =============================================================================

def plain(name):
    name = name.strip()
    return name[1:].rstrip() if name.startswith("\\") else name


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:-1]
    nets = []
    for part in re.findall(r"\\\S+\s|[^,\s]+", expression + " "):
        part = plain(part)
        if part and not re.match(r"^\d+'[bh]", part):
            nets.append(part)
    return nets


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    instances = {}
    aliases = []
    instance = re.compile(r"^(\\\S+\s|[\w$]+)\s*(\\\S+\s|[\w$]+)\s*\((.*)\)$", re.S)
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire"):
            continue
        if statement.startswith("assign "):
            left, right = statement[len("assign "):].split("=", 1)
            aliases.append((plain(left), plain(right)))
            continue
        match = instance.match(statement)
        if not match:
            raise CheckError(f"unread netlist statement: {statement[:80]}")
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3)):
            pins[pin] = split_nets(nets)
        instances[plain(match.group(2))] = (match.group(1).strip(), pins)
    return instances, aliases


# =============================================================================
# Clock network
# =============================================================================
# Forward from the clock ports through combinational cells and through clock
# gates entered at their clock pin. A cell counts as clock only when a clock
# pin of a register, latch or macro lies downstream of it.

def clock_cells(instances, aliases, cells, ports):
    loads, drivers = {}, {}
    for name, (cell_name, pins) in instances.items():
        cell = cells[cell_name]
        for pin, nets in pins.items():
            direction = cell.directions.get(pin)
            if direction is None:
                raise CheckError(f"{name}: pin {pin} is not in the Liberty of {cell_name}")
            for net in nets:
                if direction == "output":
                    drivers.setdefault(name, set()).add(net)
                else:
                    loads.setdefault(net, []).append((name, pin))
    for left, right in aliases:
        loads.setdefault(right, []).append((None, left))

    reached, feeds, sinks = set(), {}, set()
    pending = list(ports)
    seen = set(pending)
    while pending:
        net = pending.pop()
        for name, pin in loads.get(net, []):
            if name is None:
                following = [pin]
            else:
                cell = cells[instances[name][0]]
                if cell.gate and pin == cell.gate_clock_pin:
                    following = drivers.get(name, [])
                elif cell.storage or cell.gate or cell.name.startswith("fake"):
                    if pin in cell.clock_pins:
                        sinks.add(net)
                    continue
                else:
                    following = drivers.get(name, [])
                reached.add(name)
            for output in following:
                feeds.setdefault(output, set()).add(name if name is not None else ("net", net))
                if output not in seen:
                    seen.add(output)
                    pending.append(output)

    # back from the clock pins
    clock, pending = set(), list(sinks)
    walked = set(pending)
    while pending:
        net = pending.pop()
        for feeder in feeds.get(net, ()):
            if isinstance(feeder, tuple):
                upstream = [feeder[1]]
            else:
                clock.add(feeder)
                cell_name, pins = instances[feeder]
                upstream = [n for pin, nets in pins.items() if cells[cell_name].directions[pin] != "output" for n in nets]
            for one in upstream:
                if one in seen and one not in walked:
                    walked.add(one)
                    pending.append(one)
    return clock & reached, len(sinks)


# =============================================================================
# Table
# =============================================================================

def read_table(path):
    rows = []
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS):
                    raise ValueError
                values = [float(value) for value in fields[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}:{number}: unread row: {line.strip()}")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        raise CheckError(f"{path}: no rows")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--instances")
    parser.add_argument("--netlist")
    parser.add_argument("--corner", default="TT")
    args = parser.parse_args()
    instances_path = args.instances or os.path.join(args.out, "power", "instances.tsv")
    netlist_path = args.netlist or os.path.join(args.out, "layout", "final.v")

    try:
        for path in (instances_path, netlist_path):
            if not os.path.isfile(path):
                raise CheckError(f"missing file {path}")
        design = json.load(open(os.path.join(ROOT, "design.json")))
        ports = [clock["port"] for clock in design["clocks"]]
        macro_mw = tomllib.load(open(LIMITS, "rb"))["power"]["macro_mw"]

        rows = read_table(instances_path)
        netlist, aliases = read_netlist(netlist_path)
        cells = kit_cells(args.corner, design["macros"])
        unknown = sorted({cell for cell, _ in netlist.values() if cell not in cells})
        if unknown:
            raise CheckError(f"cells without Liberty: {' '.join(unknown[:10])}")
        clock, sinks = clock_cells(netlist, aliases, cells, ports)
    except (CheckError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"POWER GROUPS FAIL {error}")
        return 1

    # classify
    groups = {name: [0.0, 0] for name in ("clock", "sequential", "macro", "combinational")}
    leakage, total, macros, problems = 0.0, 0.0, {}, []
    clock_types = {}
    for name, cell_name, internal, switching, leak, row_total in rows:
        cell = cells.get(cell_name)
        if name not in netlist:
            # fill, decap and tap cells are left out of the netlist
            signal = cell is not None and any(d in ("input", "output") for d in cell.directions.values())
            if signal or row_total != 0.0:
                problems.append(f"{name} ({cell_name}) is in the power table but not in the netlist")
                continue
        if abs(internal + switching + leak - row_total) > 1e-9 + 1e-6 * abs(row_total):
            problems.append(f"{name}: total {row_total} is not the sum of its parts")
        if cell_name.startswith("fake"):
            group = "macro"
            macros[cell_name] = macros.get(cell_name, 0) + 1
        elif name in clock:
            group = "clock"
            kind = re.sub(r"x\d.*", "", cell_name)
            clock_types[kind] = clock_types.get(kind, 0) + 1
        elif cell is not None and (cell.storage or cell.gate):
            group = "sequential"
        else:
            group = "combinational"
        groups[group][0] += internal + switching
        groups[group][1] += 1
        leakage += leak
        total += row_total
    if problems:
        for problem in problems[:20]:
            print(f"POWER GROUPS FAIL {problem}")
        return 1
    if not clock:
        print("POWER GROUPS FAIL no clock cell was traced from the clock ports")
        return 1

    # report
    added = sum(macro_mw.get(cell_name, 0.0) * count for cell_name, count in macros.items())
    print(f"\nInstance power of {instances_path} ({len(rows)} rows)\n")
    print(f"{'group':<28} {'instances':>9} {'mW':>9}")
    for group, (power, count) in groups.items():
        label = f"{group} dynamic" + (" (estimate)" if group == "macro" else "")
        print(f"{label:<28} {count:>9} {power * 1e3:>9.3f}")
    print(f"{'leakage, all groups':<28} {len(rows):>9} {leakage * 1e3:>9.3f}")
    print(f"{'instance table total':<28} {'':>9} {total * 1e3:>9.3f}")
    print(f"{'macro addition (limits)':<28} {sum(macros.values()):>9} {added:>9.3f}")
    print(f"{'total with addition':<28} {'':>9} {total * 1e3 + added:>9.3f}")
    print(f"\nThe macro rows come from a typical-only Liberty model and are an estimate. "
          f"The addition is the specification's fixed macro power.")
    print(f"Clock cells by type ({sinks} clock pin nets reached): "
          + ", ".join(f"{kind} {count}" for kind, count in sorted(clock_types.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
