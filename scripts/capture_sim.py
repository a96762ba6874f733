#!/usr/bin/env python3
# =============================================================================
# capture_sim.py : at-speed capture pulses of both clock controllers
# =============================================================================

import argparse
import glob
import os
import random
import re
import subprocess
import sys

# controller, its functional clock and period
CONTROLLERS = {"core": ("u_occ_core", "core_clk", 1.0), "pix": ("u_occ_pix", "pix_clk", 2.0)}
SCAN_PERIOD_NS = 10.0
APB_PERIOD_NS = 10.0
FLOP_DELAY_NS = 0.02
CAPTURES = 16
TOLERANCE_NS = 0.001

# APB domain, on scan_clk in capture
APB_MUX = "u_apb_clock_mux.u_mux"
APB_UNITS = ("u_regs_apb", "u_apb_rst_apb", "u_core_rst_apb")


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# Kit cell models
# -----------------------------------------------------------------------------
# RVT models renamed for LVT and SLVT. Flop and latch outputs get a small
# delay, so that a flop behind a clock buffer still takes the old value.
def kit_model_dir():
    if os.environ.get("PLATFORM_DIR"):
        platform = os.environ["PLATFORM_DIR"]
    elif os.environ.get("FLOW_HOME"):
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    else:
        raise CheckError("neither PLATFORM_DIR nor FLOW_HOME is set")
    return os.path.join(platform, "verilog", "stdcell")


def write_cell_models(path):
    folder = kit_model_dir()
    sources = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_TT_*.v")))
    if len(sources) < 5:
        raise CheckError(f"kit cell models missing in {folder}")
    sources.append(os.path.join(folder, "empty.v"))
    text = ""
    delayed = 0
    for source in sources:
        with open(source) as file:
            body = file.read()
        if "_SEQ_" in os.path.basename(source):
            body, count = re.subn(r"^(\s*)buf \((QN?), ", rf"\1buf #{FLOP_DELAY_NS} (\2, ", body, flags=re.M)
            delayed += count
        text += body + "\n"
    if delayed == 0:
        raise CheckError("no flop output found in the kit's sequential models")
    with open(path, "w") as file:
        for tag in ("R", "L", "SL"):
            file.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{tag}"))


def netlist_from_odb(odb, work):
    netlist = os.path.join(work, "netlist.v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as file:
        file.write(f"read_db {odb}\n")
        file.write(f"write_verilog -remove_cells {{TAPCELL* FILLER* DECAP*}} {netlist}\n")
    result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", script],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not os.path.exists(netlist):
        raise CheckError(f"openroad could not write the netlist of {odb}:\n{result.stdout[-2000:]}")
    return netlist


# -----------------------------------------------------------------------------
# Netlist: ports and the controllers' output nets
# -----------------------------------------------------------------------------
def read_netlist(path, top):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(rf"\bmodule\s+{top}\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        raise CheckError(f"no module {top} in {path}")
    ports = {}
    outputs = {}
    instances = []
    for statement in match.group(2).split(";"):
        statement = statement.strip()
        declaration = re.match(r"(input|output|inout)\b\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$",
                               statement, flags=re.S)
        if declaration:
            kind, high, low, names = declaration.groups()
            for name in names.split(","):
                name = name.strip().lstrip("\\").strip()
                ports[name] = (kind, (int(high), int(low)) if high is not None else None)
            continue
        instance = re.match(r"([A-Za-z_][\w$]*)\s+\\?(\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not instance:
            continue
        cell, name, body = instance.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body)}
        instances.append((cell, name, pins))
        for controller, (prefix, _, _) in CONTROLLERS.items():
            if name.startswith(f"{prefix}.u_mux.") and cell.startswith("AO22"):
                pin = re.search(r"\.Y\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body)
                if not pin:
                    raise CheckError(f"{name} has no output net")
                if controller in outputs:
                    raise CheckError(f"two muxes in {prefix}: {outputs[controller][0]} and {name}")
                outputs[controller] = (name, pin.group(1).strip())
    for controller, (prefix, _, _) in CONTROLLERS.items():
        if controller not in outputs:
            raise CheckError(f"no AO22 mux {prefix}.u_mux.* in {path}")
    return ports, outputs, instances


# Registers reached from the APB mux through buffers, inverters and clock
# gates, joined with every register of the APB units. A unit's register is
# kept even when its clock comes from another tree, because the hold check
# must catch that register.
def apb_registers(instances):
    def is_register(cell):
        return re.match(r"(DFF|SDF|DHL|DLL)", cell) is not None

    loads = {}
    start = None
    for cell, name, pins in instances:
        if name == APB_MUX:
            start = pins.get("Y")
        for pin, net in pins.items():
            if net:
                loads.setdefault(net, []).append((cell, name, pins, pin))
    if not start:
        raise CheckError(f"no output net on {APB_MUX}")

    on_tree = set()
    registers = {}
    frontier = [start]
    seen = {start}
    while frontier:
        net = frontier.pop()
        for cell, name, pins, pin in loads.get(net, []):
            follow = None
            if re.match(r"(BUF|HB|INV|CKINV)", cell) and pin == "A":
                follow = pins.get("Y")
            elif cell.startswith("ICG") and pin == "CLK":
                follow = pins.get("GCLK")
            elif is_register(cell) and pin == "CLK":
                on_tree.add(name)
                registers[name] = pins
            if follow and follow not in seen:
                seen.add(follow)
                frontier.append(follow)

    named = set()
    for cell, name, pins in instances:
        if is_register(cell) and name.split(".")[0] in APB_UNITS:
            named.add(name)
            registers[name] = pins
    if not registers:
        raise CheckError(f"no APB domain register found, neither behind {APB_MUX} nor in {', '.join(APB_UNITS)}")

    found = []
    for name in sorted(registers):
        pins = registers[name]
        output = "QN" if "QN" in pins else "Q" if "Q" in pins else None
        if not output:
            raise CheckError(f"APB register {name} has no Q or QN pin in the netlist")
        found.append((name, output))
    return found, len(on_tree), len(named)


def reference(net):
    if net.startswith("\\"):
        return f"dut.{net} "
    if re.fullmatch(r"[A-Za-z_][\w$]*", net):
        return f"dut.{net}"
    return f"dut.\\{net} "


# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------
def pin_reference(instance, pin):
    if re.fullmatch(r"[A-Za-z_][\w$]*", instance):
        return f"dut.{instance}.{pin}"
    return f"dut.\\{instance} .{pin}"


# Functional clock edges fall on whole picoseconds, and scan_clk edges and
# mode changes between them, so the source of every edge at an output is
# known from its time alone.
def write_testbench(path, top, ports, outputs, registers, seed):
    generator = random.Random(seed)
    lines = ["`timescale 1ns/10fs", "", "module capture_tb;", ""]
    for name, (kind, width) in ports.items():
        vector = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"  reg  {vector}{name} = '0;" if kind == "input" else f"  wire {vector}{name};")
    lines += ["", f"  {top} dut ("]
    lines.append(",\n".join(f"    .{name}({name})" for name in ports))
    lines += ["  );", ""]

    # clocks
    for controller, (_, clock, period) in CONTROLLERS.items():
        phase = generator.randrange(0, int(period * 1000)) / 1000.0
        lines.append(f"  initial begin #{phase:.3f}; forever #{period / 2:.3f} {clock} = ~{clock}; end")
    lines.append("")

    # The tester's grid keeps its slots while scan_clk is stopped. A slot is
    # where scan_clk falls, and scan_clk rises only while scan_run is 1.
    lines += ["  reg scan_run = 1'b1;",
              "  event scan_slot;",
              "  initial begin",
              "    #0.0004;",
              "    forever begin",
              "      if (scan_run) scan_clk = 1'b1;",
              f"      #{SCAN_PERIOD_NS / 2:.3f};",
              "      scan_clk = 1'b0;",
              "      -> scan_slot;",
              f"      #{SCAN_PERIOD_NS / 2:.3f};",
              "    end",
              "  end", ""]

    # apb_clk is high in the first half of each slot, so it is low at every
    # change of test_mode as well.
    lines.append(f"  initial begin #0.0002; forever begin apb_clk = ~apb_clk; #{APB_PERIOD_NS / 2:.3f}; end end")
    lines.append("")

    # APB domain state
    state = ",\n".join(f"    {pin_reference(name, pin)}" for name, pin in registers)
    lines += [f"  wire [{len(registers) - 1}:0] apb_state = {{", state, "  };", ""]

    # edge log
    lines += ["  integer window;", "  integer mode;", "  initial window = 0;", "  initial mode = 0;", ""]
    lines.append("  always @(posedge scan_clk) $display(\"R scan %0d %0d %.5f\", window, mode, $realtime);")
    for controller, (prefix, clock, _) in CONTROLLERS.items():
        net = outputs[controller][1]
        lines.append(f"  always @(posedge {clock}) $display(\"R {controller} %0d %0d %.5f\", window, mode, $realtime);")
        lines.append(f"  always @(posedge {reference(net)}) "
                     f"$display(\"O {controller} %0d %0d %.5f\", window, mode, $realtime);")
    lines.append("")

    # shift data
    lines += [f"  integer scan_seed = {seed};",
              "  always @(scan_slot) if (mode == 1) scan_in = $random(scan_seed);", ""]

    # A mode changes a random time after a slot, while scan_clk is low. Into
    # capture, scan_clk stops after the last shift edge. Out of capture, it
    # starts again on the grid once scan_en has been high for one period.
    lines += ["  task automatic enter(input integer next_mode, input integer cycles, input real offset);",
              "    reg restart;",
              "    begin",
              "      repeat (cycles) @(scan_slot);",
              "      if (next_mode == 2) begin",
              "        scan_run = 1'b0;",
              "        $display(\"S %0d before %b\", window + 1, apb_state);",
              "      end",
              "      #(offset);",
              "      restart = (mode == 2);",
              "      window = window + 1;",
              "      mode = next_mode;",
              "      test_mode = (next_mode != 0);",
              "      scan_en = (next_mode == 1);",
              "      if (next_mode == 2) scan_in = '0;",
              "      $display(\"W %0d %0d %.5f\", window, mode, $realtime);",
              "      if (restart) begin",
              f"        #{SCAN_PERIOD_NS:.3f};",
              "        $display(\"S %0d after %b\", window - 1, apb_state);",
              "        scan_run = 1'b1;",
              "      end",
              "    end",
              "  endtask", ""]
    lines += ["  initial begin",
              "    core_rst_n = 1'b0;", "    pix_rst_n = 1'b0;", "    apb_rst_n = 1'b0;",
              "    test_mode = 1'b0;", "    scan_en = 1'b0;",
              "    $display(\"W 0 0 0.0\");"]

    def offset():
        return generator.randrange(500, 4500) / 1000.0 + 0.0002

    # The first shift has as many cycles as the APB domain has registers, so
    # that its chain holds known values in every capture.
    lines.append(f"    enter(1, 3, {offset():.4f});")
    lines.append(f"    repeat ({len(registers)}) @(scan_slot);")
    for capture in range(CAPTURES):
        lines.append(f"    enter(2, {generator.randint(3, 8)}, {offset():.4f});")
        lines.append(f"    enter(1, {generator.randint(3, 6)}, {offset():.4f});")
    lines.append(f"    enter(0, 2, {offset():.4f});")
    lines += ["    #30.0;", "    $display(\"W %0d -1 %.5f\", window + 1, $realtime);",
              "    $display(\"DONE\");", "    $finish;", "  end", "", "endmodule", ""]
    with open(path, "w") as file:
        file.write("\n".join(lines))


# -----------------------------------------------------------------------------
# Judgement
# -----------------------------------------------------------------------------
def judge(log, outputs):
    windows = {}
    rises = {}
    pulses = {}
    for line in log.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "W":
            windows[int(fields[1])] = (int(fields[2]), float(fields[3]))
        elif fields[0] in ("R", "O"):
            table = rises if fields[0] == "R" else pulses
            table.setdefault((fields[1], int(fields[2])), []).append(float(fields[4]))
    if not windows or max(windows) < 2:
        raise CheckError("the simulation logged no mode windows")

    failures = []
    rows = []
    names = {0: "func", 1: "shift", 2: "capture"}
    ordered = sorted(windows)
    for index in ordered[:-1]:
        mode, start = windows[index]
        end = windows[index + 1][1]
        scan_edges = rises.get(("scan", index), [])
        for controller, (prefix, _, period) in CONTROLLERS.items():
            own = rises.get((controller, index), [])
            seen = pulses.get((controller, index), [])

            def near(times, value):
                return any(abs(value - t) < TOLERANCE_NS / 10 for t in times)

            functional = [t for t in seen if near(own, t)]
            scan = [t for t in seen if near(scan_edges, t)]
            stray = [t for t in seen if t not in functional and t not in scan]
            problems = []
            if stray:
                problems.append(f"{len(stray)} pulses from neither clock, first at {stray[0]:.3f} ns")
            if mode == 0:
                expected = f"{len(own)} func"
                if scan or len(functional) != len(own):
                    problems.append(f"{len(functional)} of {len(own)} functional edges passed, {len(scan)} scan")
            elif mode == 1:
                expected = f"{len(scan_edges)} scan, 0 func"
                if functional:
                    problems.append(f"{len(functional)} functional pulses in shift")
                if len(scan) != len(scan_edges):
                    problems.append(f"{len(scan)} of {len(scan_edges)} scan_clk edges passed")
            else:
                expected = "2 func, 0 scan"
                if scan:
                    problems.append(f"{len(scan)} scan_clk pulses in capture")
                if len(functional) != 2:
                    problems.append(f"{len(functional)} functional pulses, not 2")
                elif abs(functional[1] - functional[0] - period) > TOLERANCE_NS:
                    problems.append(f"pulses {functional[1] - functional[0]:.3f} ns apart, not {period:.3f}")
            spacing = f"{functional[1] - functional[0]:.3f}" if mode == 2 and len(functional) == 2 else "-"
            rows.append((index, names[mode], controller, f"{start:.1f}", f"{end:.1f}", len(functional),
                         len(scan), len(stray), spacing, expected, problems))
            for problem in problems:
                failures.append(f"window {index} ({names[mode]}, {start:.1f} to {end:.1f} ns), {prefix}: {problem}")
    return rows, failures


# The state is read after the last shift edge, before scan_en falls, and
# again just before scan_clk starts for the next shift.
def judge_apb(log, registers):
    windows = {}
    states = {}
    for line in log.splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "W":
            windows[int(fields[1])] = float(fields[3])
        elif len(fields) == 4 and fields[0] == "S":
            states.setdefault(int(fields[1]), {})[fields[2]] = fields[3]

    failures = []
    held = 0
    if len(states) != CAPTURES:
        failures.append(f"APB state logged in {len(states)} captures, not {CAPTURES}")
    for index in sorted(states):
        span = f"window {index} (capture, {windows.get(index, 0.0):.1f} to {windows.get(index + 1, 0.0):.1f} ns)"
        before = states[index].get("before", "")
        after = states[index].get("after", "")
        if len(before) != len(registers) or len(after) != len(registers):
            failures.append(f"{span}: APB state not logged before and after")
            continue
        unknown = [name for (name, _), old, new in zip(registers, before, after) if old not in "01" or new not in "01"]
        changed = [(name, pin, old, new) for (name, pin), old, new in zip(registers, before, after) if old != new]
        if unknown:
            failures.append(f"{span}: {len(unknown)} APB registers unknown, first {unknown[0]}")
        if changed:
            name, pin, old, new = changed[0]
            failures.append(f"{span}: {len(changed)} APB registers changed, first {name} ({pin} {old} to {new})")
        if not unknown and not changed:
            held += 1
    return held, failures


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Count the clock controllers' pulses in shift and capture, "
                                     "and check that the APB domain holds through capture.")
    parser.add_argument("design", nargs="?", default="build/strahan_fsc/1_synth.v",
                        help="netlist (.v) or database (.odb)")
    parser.add_argument("--top", default="strahan_fsc")
    parser.add_argument("--work", default="build/checks/capture")
    parser.add_argument("--seeds", type=int, nargs="+", default=None,
                        help="one simulation a seed (default: three random seeds)")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    if not os.path.exists(args.design):
        raise CheckError(f"no design {args.design}")
    netlist = netlist_from_odb(args.design, args.work) if args.design.endswith(".odb") else args.design
    print(f"CAPTURE: design {args.design}")

    models = os.path.join(args.work, "kit_cells.v")
    write_cell_models(models)
    macro_models = sorted(glob.glob("tb/macros/*.sv"))
    ports, outputs, instances = read_netlist(netlist, args.top)
    for port in ("core_clk", "pix_clk", "scan_clk", "apb_clk", "test_mode", "scan_en", "scan_in"):
        if port not in ports:
            raise CheckError(f"netlist has no port {port}")
    for controller, (instance, net) in outputs.items():
        print(f"CAPTURE: {CONTROLLERS[controller][0]} output is net {net.strip()} (Y of {instance})")
    registers, on_tree, named = apb_registers(instances)
    print(f"CAPTURE: {len(registers)} APB domain registers, {on_tree} behind {APB_MUX} "
          f"and {named} in {', '.join(APB_UNITS)}")

    seeds = args.seeds or [random.randrange(1, 1 << 30) for _ in range(3)]
    failures = []
    captures = 0
    apb_held = 0
    for seed in seeds:
        testbench = os.path.join(args.work, f"capture_tb_{seed}.v")
        compiled = os.path.join(args.work, f"capture_tb_{seed}.vvp")
        write_testbench(testbench, args.top, ports, outputs, registers, seed)
        command = ["iverilog", "-g2012", "-o", compiled, "-s", "capture_tb", testbench, netlist, models] + macro_models
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
        errors = [line for line in result.stderr.splitlines() if "error" in line.lower()]
        if "will not be driven" in result.stderr:
            raise CheckError("this iverilog leaves the kit models' delayed timing-check signals undriven, "
                             "so it cannot simulate them (version 13 or later is needed)")
        if result.returncode != 0 or errors:
            raise CheckError("iverilog failed:\n" + "\n".join((errors or result.stderr.splitlines())[:20]))
        result = subprocess.run(["vvp", "-n", compiled], capture_output=True, text=True, timeout=args.timeout)
        with open(os.path.join(args.work, f"sim_{seed}.log"), "w") as file:
            file.write(result.stdout + result.stderr)
        if result.returncode != 0 or "DONE" not in result.stdout:
            raise CheckError(f"seed {seed}: simulation did not finish:\n" + (result.stdout + result.stderr)[-2000:])

        rows, seed_failures = judge(result.stdout, outputs)
        print()
        print(f"CAPTURE: seed {seed}")
        print(f"{'window':>6}  {'mode':<8} {'unit':<5} {'from_ns':>8} {'to_ns':>8} {'func':>5} {'scan':>5} "
              f"{'stray':>5} {'apart_ns':>8}  {'expected':<16} result")
        for index, mode, controller, start, end, functional, scan, stray, spacing, expected, problems in rows:
            print(f"{index:>6}  {mode:<8} {controller:<5} {start:>8} {end:>8} {functional:>5} {scan:>5} {stray:>5} "
                  f"{spacing:>8}  {expected:<16} {'pass' if not problems else 'FAIL'}")
            if mode == "capture":
                captures += 1
        failures += [f"seed {seed}: {failure}" for failure in seed_failures]

        held, apb_failures = judge_apb(result.stdout, registers)
        apb_held += held
        print(f"CAPTURE: seed {seed}, APB domain held in {held} of {CAPTURES} captures")
        failures += [f"seed {seed}: {failure}" for failure in apb_failures]

    print()
    if failures:
        for failure in failures:
            print(f"CAPTURE FAIL: {failure}")
        return 1
    print(f"CAPTURE PASS: {captures} controller captures over seeds {' '.join(map(str, seeds))}, "
          f"two functional pulses in each and none in shift, {len(registers)} APB registers held "
          f"through {apb_held} captures with scan_clk stopped low")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, subprocess.TimeoutExpired, OSError) as error:
        print(f"CAPTURE FAIL: {error}")
        sys.exit(1)
