#!/usr/bin/env python3
# =============================================================================
# gate_activity.py : clock gate and macro edge counts on the workload
# =============================================================================
#
# python3 scripts/gate_activity.py [--work DIR] [--models FILE] [--rtl-root DIR]
#
# Builds the testbench as sign-off does, with the counters of
# scripts/gate_activity_probe.sv bound in, and runs the workload. The kit cell
# models are the ones sign-off writes beside its bench build
# (signoff run signoff/strahan_fsc.toml --only design,bench --out build/signoff/own_bench).

import argparse
import csv
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PROBE = os.path.join(ROOT, "scripts", "gate_activity_probe.sv")

# macro clock and enable pins, by the macros' LEF
MACRO_PINS = {
    "fakeram7_256x256":   ("clk", "ce_in"),
    "fakeregfile_128x64": ("rclk", "ren_in"),
}

BUILD_SECONDS = 1800
RUN_SECONDS = 300


class CheckError(Exception):
    pass


def run(command, log_path, seconds, cwd=ROOT):
    with open(log_path + ".cmd", "w") as cmd_file:
        cmd_file.write(f"cd {cwd} && {' '.join(command)}\n")
    try:
        result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=seconds, env=dict(os.environ, TMPDIR="/tmp"))
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {seconds} s, see {log_path}")
    except OSError as error:
        raise CheckError(f"{command[0]} could not start: {error}")
    with open(log_path, "w") as log:
        log.write(result.stdout)
    return result.returncode, result.stdout


# =============================================================================
# Extra binds for renamed wrappers
# =============================================================================
# A wrapper copied under another name (a mutant, for example) is not reached
# by the probe's binds, so one is written for it from its own connections.

def connections(body, cell):
    found = []
    for match in re.finditer(rf"\b{cell}\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\((.*?)\);", body, re.S):
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(2)))
        found.append((match.group(1), pins))
    return found


def extra_binds(sources, probe_text):
    bound = set(re.findall(r"^bind\s+(\w+)\s+gate_activity_macro_count", probe_text, re.M))
    lines = []
    for path in sources:
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            if name in bound:
                continue
            for macro, (clock_pin, enable_pin) in MACRO_PINS.items():
                for instance, pins in connections(body, macro):
                    gated = pins.get(clock_pin)
                    gates = [g for _, g in connections(body, "fsc_clock_gate") if g.get("gclk") == gated]
                    if not gated or len(gates) != 1 or enable_pin not in pins:
                        raise CheckError(f"{name}.{instance}: no single fsc_clock_gate drives its {clock_pin}")
                    gate = gates[0]
                    lines.append(f"bind {name} gate_activity_macro_count #(.PORT(\"{clock_pin}\")) "
                                 f"u_gate_activity_{instance} (.clock ({gate['clk']}), .gated ({gated}), "
                                 f".access ({pins[enable_pin]}), .shift ({gate['test_enable']}));")
    return lines


# =============================================================================
# Build and run
# =============================================================================

def build(args, design):
    rtl = [os.path.join(args.rtl_root, path) for path in design["files"]]
    bench = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    for path in rtl + bench + [PROBE, args.models]:
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")

    binds = os.path.join(args.work, "extra_binds.sv")
    lines = extra_binds(rtl, open(PROBE).read())
    with open(binds, "w") as out:
        out.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"extra bind: {line}")

    # the options of sign-off's bench build
    objects = os.path.join(args.work, "obj")
    includes = [f"-I{os.path.join(ROOT, path)}" for path in design["bench"]["inc"] + design["inc"]]
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--Mdir", objects, "--cc", "--main", "--exe",
               "--prefix", "Vbench", "--top-module", design["bench"]["top"], "-o", "bench",
               "--x-initial", "unique", "--x-assign", "unique",
               "--output-groups", "2", "--output-split-cfuncs", "1000",
               f"-I{os.path.join(ROOT, 'tb')}", f"-I{os.path.join(args.rtl_root, 'rtl')}", f"-I{ROOT}",
               *includes, args.models, *rtl, *bench, PROBE, binds]
    code, _ = run(command, os.path.join(args.work, "build.log"), BUILD_SECONDS)
    if code:
        raise CheckError(f"verilator failed, see {args.work}/build.log")

    command = ["make", "-s", "-C", objects, "-f", "Vbench.mk", "-j", "2", "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="]
    code, _ = run(command, os.path.join(args.work, "compile.log"), BUILD_SECONDS)
    if code:
        raise CheckError(f"the bench did not compile, see {args.work}/compile.log")
    return os.path.join(objects, "bench")


def workload_plusargs(design):
    runs = [entry for entry in design["bench"]["plusargs"] if "test=workload" in entry.split()[0]]
    if len(runs) != 1:
        raise CheckError("design.json names no single workload run")
    period = design["clocks"][0]["period_ns"]
    return runs[0].split() + [f"+period_ns={period:g}"]


def simulate(args, binary, plusargs):
    # Assertion failures are let through to the end of the run, so that the
    # counts are printed. Any failure still fails this check.
    command = [binary, "+verilator+seed+1", "+verilator+error+limit+1000000", *plusargs]
    code, output = run(command, os.path.join(args.work, "run.log"), RUN_SECONDS)
    return code, output.splitlines()


# =============================================================================
# Tables
# =============================================================================

def parent(path):
    return path.rsplit(".", 1)[0]


def read_counts(lines):
    gates, macros, seen = [], [], []
    for line in lines:
        if not line.startswith("GATE_ACTIVITY"):
            continue
        fields = line.split()
        try:
            if fields[1] == "gate" and len(fields) == 6:
                gates.append((parent(fields[2]), *map(int, fields[3:6])))
            elif fields[1] == "macro" and len(fields) == 6:
                macros.append((parent(fields[2]), fields[3], *map(int, fields[4:6])))
            elif fields[1] == "seen" and len(fields) == 3:
                seen.append(parent(fields[2]))
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"unread probe line: {line}")
    return sorted(gates), sorted(macros), sorted(seen)


def run_problems(code, lines):
    problems = []
    bench_lines = [line for line in lines
                   if line.strip() and not line.startswith("GATE_ACTIVITY") and not line.startswith("- ")]
    if not bench_lines or bench_lines[-1].strip() != "BENCH PASS":
        problems.append("the run does not end with BENCH PASS")
    errors = [line.strip() for line in lines
              if "BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line or "%Fatal" in line]
    problems += errors[:3]
    if len(errors) > 3:
        problems.append(f"{len(errors) - 3} more error lines in the run log")
    if code:
        problems.append(f"the simulator exited with {code}")
    return problems


def write_csv(path, header, rows):
    with open(path, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(header)
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "own_checks", "gate_activity"))
    parser.add_argument("--models", default=os.path.join(ROOT, "build", "signoff", "own_bench", "bench", "models.sv"))
    parser.add_argument("--rtl-root", default=ROOT)
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    args.models = os.path.abspath(args.models)
    args.rtl_root = os.path.abspath(args.rtl_root)
    os.makedirs(args.work, exist_ok=True)

    try:
        design = json.load(open(os.path.join(ROOT, "design.json")))
        plusargs = workload_plusargs(design)
        binary = build(args, design)
        code, lines = simulate(args, binary, plusargs)
        gates, macros, seen = read_counts(lines)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"ACTIVITY FAIL {error}")
        return 1

    failures = run_problems(code, lines)

    # gates
    rows = []
    width = max([len(row[0]) for row in gates + macros] + [8])
    print(f"\nClock gates on {' '.join(plusargs)} (edges while test_enable is low)\n")
    print(f"{'instance':<{width}} {'clock edges':>12} {'gated edges':>12} {'enable %':>9}")
    for instance, clock_edges, gated_edges, enabled_edges in gates:
        duty = 100.0 * enabled_edges / clock_edges if clock_edges else 0.0
        rows.append([instance, clock_edges, gated_edges, enabled_edges, f"{duty:.2f}"])
        print(f"{instance:<{width}} {clock_edges:>12} {gated_edges:>12} {duty:>9.2f}")
    write_csv(os.path.join(args.work, "gates.csv"),
              ["instance", "clock_edges", "gated_edges", "enabled_edges", "enable_pct"], rows)
    if not gates:
        failures.append("no fsc_clock_gate instance was found")

    # macros
    rows = []
    print("\nMacro clocks outside shift\n")
    print(f"{'macro':<{width}} {'pin':<5} {'clock edges':>12} {'accesses':>12} {'difference':>11}")
    for instance, pin, macro_edges, accesses in macros:
        rows.append([instance, pin, macro_edges, accesses, macro_edges - accesses])
        print(f"{instance:<{width}} {pin:<5} {macro_edges:>12} {accesses:>12} {macro_edges - accesses:>11}")
        if macro_edges != accesses:
            failures.append(f"{instance} {pin} has {macro_edges} clock edges for {accesses} accesses")
    write_csv(os.path.join(args.work, "macros.csv"),
              ["instance", "pin", "clock_edges", "accesses", "difference"], rows)

    counted = {instance for instance, *_ in macros}
    for macro in seen:
        if parent(macro) not in counted:
            failures.append(f"{macro} has no counter")
    if not seen:
        failures.append("no macro instance was found")

    print()
    if failures:
        for failure in failures:
            print(f"ACTIVITY FAIL {failure}")
        return 1
    print(f"ACTIVITY PASS {len(gates)} gates, {len(macros)} macros clocked only on access")
    return 0


if __name__ == "__main__":
    sys.exit(main())
