#!/usr/bin/env python3
# =============================================================================
# estimate_correlation.py : wire estimates against extraction, by layer and path
# =============================================================================
#
# estimate_correlation.py layers ROUTED.def ROUTED.spef [SESSION.log ...]
# estimate_correlation.py paths EXTRACTED.txt ESTIMATE.txt [ESTIMATE.txt ...]
# estimate_correlation.py hold EXTRACTED.txt ESTIMATE.txt
#
# The endpoint tables and session logs come from estimate_correlation.tcl.

import re
import sys
from collections import defaultdict

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]


def fail(message):
    print(f"CORRELATION FAIL: {message}", flush=True)
    sys.exit(1)


def median(values):
    return float(numpy.median(values)) if len(values) else float("nan")


# =============================================================================
# Routed wiring by layer
# =============================================================================
def via_cut(name):
    match = re.match(r"(?i)via(\d)_?(\d)", name)
    if not match:
        return None
    return f"V{min(int(match.group(1)), int(match.group(2)))}"


def read_def_wiring(path):
    """Signal nets' routed length (um) by layer and via count by cut layer."""
    text = open(path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail(f"no NETS section in {path}")
    nets = {}
    clock_nets = set()
    for statement in re.findall(r"^\s*- .*?;\s*$", section.group(1), re.S | re.M):
        name = statement.split()[1].replace("\\", "")
        if "+ USE CLOCK" in statement:
            clock_nets.add(name)
        position = statement.find("+ ROUTED")
        if position < 0:
            continue
        lengths = defaultdict(float)
        vias = defaultdict(int)
        wiring = statement[position + len("+ ROUTED"):statement.rfind(";")]
        for path_text in re.split(r"\bNEW\b", wiring):
            tokens = path_text.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens or tokens[0] == "+":
                continue
            layer = tokens[0]
            last = None
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    if last is not None and layer in LAYERS:
                        lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                    last = (x, y)
                    index = close + 1
                elif token == "RECT":
                    index = tokens.index(")", index) + 1
                elif token in ("TAPER", "MASK", "+", "TAPERRULE"):
                    index += 2 if token in ("MASK", "TAPERRULE") else 1
                else:
                    cut = via_cut(token)
                    if cut is None:
                        fail(f"{name}: via {token} has no cut layer in its name")
                    vias[cut] += 1
                    index += 1
        nets[name] = (lengths, vias)
    return nets, clock_nets


def read_spef_totals(path):
    """Total capacitance (fF) and the sum of resistances (ohm) of each net."""
    names = {}
    totals = {}
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and " " in line:
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                _, key, cap = line.split()
                net = names.get(key, key)
                totals[net] = [float(cap) * 1000.0, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "res" and line.strip():
                totals[net][1] += float(line.split()[3])
    if not totals:
        fail(f"no nets read from {path}")
    return totals


def read_session_rc(path):
    values = {}
    for line in open(path):
        match = re.match(r"CORRELATION RC (\S+) (\S+) (\S+)", line)
        if match:
            values[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not values:
        fail(f"no wire values in {path}")
    return values


def layers(def_path, spef_path, session_logs):
    nets, clock_nets = read_def_wiring(def_path)
    totals = read_spef_totals(spef_path)
    rows = []
    targets_c = []
    targets_r = []
    for name, (lengths, vias) in nets.items():
        if name in clock_nets or name not in totals:
            continue
        length = sum(lengths.values())
        if length < 1.0:
            continue
        rows.append([lengths[layer] for layer in LAYERS] + [vias[cut] for cut in CUTS])
        targets_c.append(totals[name][0])
        targets_r.append(totals[name][1])
    if len(rows) < 1000:
        fail(f"only {len(rows)} routed signal nets matched between {def_path} and {spef_path}")
    matrix = numpy.array(rows)
    lengths = matrix[:, :len(LAYERS)].sum(axis=0)

    # Layers with under 0.5% of the wire are left out of the fit.
    used = [index for index, layer in enumerate(LAYERS) if lengths[index] > 0.005 * lengths.sum()]
    cut_used = [len(LAYERS) + index for index in range(len(CUTS)) if matrix[:, len(LAYERS) + index].sum() > 100]
    # The estimates give vias resistance but no capacitance, so the layers'
    # capacitance takes that of the vias and pin access too.
    columns = used + cut_used
    fit_r, *_ = numpy.linalg.lstsq(matrix[:, columns], numpy.array(targets_r), rcond=None)
    fit_c, *_ = numpy.linalg.lstsq(matrix[:, used], numpy.array(targets_c), rcond=None)
    fit_c = numpy.concatenate([fit_c, numpy.zeros(len(cut_used))])
    predicted_c = matrix[:, used] @ fit_c[:len(used)]
    predicted_r = matrix[:, columns] @ fit_r
    error_c = median(numpy.abs(predicted_c - targets_c) / numpy.maximum(targets_c, 1e-3))
    error_r = median(numpy.abs(predicted_r - targets_r) / numpy.maximum(targets_r, 1e-3))

    sessions = [(log, read_session_rc(log)) for log in session_logs]
    print(f"Extraction fit over {len(rows)} routed signal nets,"
          f" median error {100 * error_c:.1f}% (C) and {100 * error_r:.1f}% (R)")
    header = f"{'layer':6} {'share':>6} {'R_ext':>8} {'C_ext':>8}"
    for index, (log, _) in enumerate(sessions):
        header += f" {'R_' + str(index + 1):>8} {'C_' + str(index + 1):>8}"
    print(header + "    (ohm/um, fF/um)")
    fitted = {}
    for position, column in enumerate(columns):
        if column >= len(LAYERS):
            continue
        layer = LAYERS[column]
        fitted[layer] = (fit_r[position], fit_c[position])
        line = f"{layer:6} {100 * lengths[column] / lengths.sum():5.1f}% {fit_r[position]:8.2f} {fit_c[position]:8.4f}"
        for _, values in sessions:
            r, c = values.get(layer, (float("nan"), float("nan")))
            line += f" {r:8.2f} {c:8.4f}"
        print(line)
    share = {layer: lengths[LAYERS.index(layer)] for layer in fitted}
    total = sum(share.values())
    mean_r = sum(fitted[layer][0] * share[layer] for layer in fitted) / total
    mean_c = sum(fitted[layer][1] * share[layer] for layer in fitted) / total
    line = f"{'signal':6} {'':>6} {mean_r:8.2f} {mean_c:8.4f}"
    for _, values in sessions:
        r, c = values.get("signal", (float("nan"), float("nan")))
        line += f" {r:8.2f} {c:8.4f}"
    print(line)
    for position, column in enumerate(columns):
        if column >= len(LAYERS):
            print(f"{CUTS[column - len(LAYERS)]:6} {'':>6} {fit_r[position]:8.2f}    (ohm per cut)")
    for index, (log, _) in enumerate(sessions):
        print(f"  _{index + 1}: {log}")
    for layer, (r, c) in fitted.items():
        print(f"CORRELATION FIT {layer} {r:.4f} {c:.5f}")
    print(f"CORRELATION FIT signal {mean_r:.4f} {mean_c:.5f}")


# =============================================================================
# Endpoint tables
# =============================================================================
def read_endpoints(path):
    table = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 8:
            fail(f"unread line in {path}: {line.strip()}")
        check, corner, path_class, endpoint, startpoint = fields[:5]
        slack, arrival, required = (float(value) for value in fields[5:])
        # an endpoint can be in the sample of several classes
        if check.startswith("sample_"):
            endpoint += "@" + path_class
        # an endpoint has a path in each clock's group, and the worst counts
        key = (check, corner, endpoint)
        if key not in table or slack < table[key][2]:
            table[key] = (path_class, startpoint, slack, arrival, required)
    if not table:
        fail(f"no endpoints in {path}")
    return table


PATH_CLASSES = ["bank_read", "bank_write", "strip_read", "strip_write", "flop_to_flop", "port_input"]


def paths(extracted_path, estimate_paths, count=200):
    extracted = read_endpoints(extracted_path)
    estimates = [(path, read_endpoints(path)) for path in estimate_paths]
    if not any(key[0].startswith("sample_") for key in extracted):
        fail(f"no class samples in {extracted_path}")
    print("Arrival and slack of each class's worst endpoints (by extracted slack), estimate minus"
          " extraction, median and worst case in ps")
    for check, corner in (("sample_setup", "slow"), ("sample_setup", "fast"),
                          ("sample_hold", "fast"), ("sample_hold", "slow")):
        print(f"\n{check[len('sample_'):]} at {corner}, the {count} worst endpoints of each class")
        header = f"{'class':13} {'n':>4} {'ext_wns':>8}"
        for index in range(len(estimates)):
            header += f" {'d_arr_' + str(index + 1):>9} {'d_slk_' + str(index + 1):>9} {'max_' + str(index + 1):>7}"
        print(header)
        for path_class in PATH_CLASSES:
            keys = sorted((key for key, value in extracted.items()
                           if key[0] == check and key[1] == corner and value[0] == path_class),
                          key=lambda key: extracted[key][2])[:count]
            if not keys:
                continue
            line = f"{path_class:13} {len(keys):4d} {extracted[keys[0]][2]:8.1f}"
            for _, table in estimates:
                shared = [key for key in keys if key in table]
                arrival = [table[key][3] - extracted[key][3] for key in shared]
                slack = [table[key][2] - extracted[key][2] for key in shared]
                worst = max(slack, key=abs) if slack else float("nan")
                line += f" {median(arrival):9.1f} {median(slack):9.1f} {worst:7.1f}"
            print(line)
    for index, (path, _) in enumerate(estimates):
        print(f"  _{index + 1}: {path}")


# =============================================================================
# Hold loss by endpoint class
# =============================================================================
HOLD_CLASSES = {
    "flop_to_macro": ("bank_write", "strip_write"),
    "port_input": ("port_input",),
    "flop_to_flop": ("flop_to_flop",),
}


def hold(extracted_path, estimate_path, window=30.0):
    extracted = read_endpoints(extracted_path)
    estimate = read_endpoints(estimate_path)
    print(f"Hold at fast, estimate minus extraction, endpoints within {window:.0f} ps of the"
          " estimate's margin")
    print(f"{'class':14} {'n':>6} {'median':>7} {'p90':>7} {'p99':>7} {'max':>7} {'est_wns':>8} {'ext_wns':>8}")
    for name, path_classes in HOLD_CLASSES.items():
        keys = [key for key, value in estimate.items()
                if key[0] == "hold" and key[1] == "fast" and value[0] in path_classes and key in extracted]
        near = [key for key in keys if estimate[key][2] < window]
        if not near:
            print(f"{name:14} {0:6d}")
            continue
        loss = numpy.array([estimate[key][2] - extracted[key][2] for key in near])
        print(f"{name:14} {len(near):6d} {median(loss):7.1f} {numpy.percentile(loss, 90):7.1f}"
              f" {numpy.percentile(loss, 99):7.1f} {loss.max():7.1f}"
              f" {min(estimate[key][2] for key in keys):8.1f} {min(extracted[key][2] for key in keys):8.1f}")
        print(f"CORRELATION HOLD {name} {numpy.percentile(loss, 99):.1f}")


if __name__ == "__main__":
    if len(sys.argv) < 3:
        fail("usage: estimate_correlation.py layers|paths|hold FILES")
    command, arguments = sys.argv[1], sys.argv[2:]
    if command == "layers" and len(arguments) >= 2:
        layers(arguments[0], arguments[1], arguments[2:])
    elif command == "paths" and len(arguments) >= 2:
        paths(arguments[0], arguments[1:])
    elif command == "hold" and len(arguments) == 2:
        hold(*arguments)
    else:
        fail(f"unknown command or arguments: {' '.join(sys.argv[1:])}")
