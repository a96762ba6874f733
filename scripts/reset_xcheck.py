#!/usr/bin/env python3
# =============================================================================
# reset_xcheck.py : four-state check of control outputs after reset
# =============================================================================

import argparse
import glob
import json
import os
import random
import re
import subprocess
import sys

# reset ports and clock periods
RESETS = ("core_rst_n", "pix_rst_n", "apb_rst_n")
CLOCKS = {"core_clk": 1.0, "pix_clk": 2.0, "apb_clk": 10.0, "scan_clk": 10.0}
FLOP_DELAY_NS = 0.02

# ports, then internal clocks, gate enables and domain resets
OBSERVED = [
    ("pix_overflow", "pix_overflow"),
    ("rd_valid", "rd_valid"),
    ("rd_last", "rd_last"),
    ("apb_pready", "apb_pready"),
    ("apb_pslverr", "apb_pslverr"),
    ("scan_out", "scan_out"),
    ("core_clk_g", "dut.core_clk_g"),
    ("pix_clk_g", "dut.pix_clk_g"),
    ("apb_clk_m", "dut.apb_clk_m"),
    ("u_occ_core.gate_enable", "dut.u_occ_core.gate_enable"),
    ("u_occ_pix.gate_enable", "dut.u_occ_pix.gate_enable"),
    ("u_occ_core.gated_clk", "dut.u_occ_core.gated_clk"),
    ("u_occ_pix.gated_clk", "dut.u_occ_pix.gated_clk"),
    ("core_rst_n_core", "dut.core_rst_n_core"),
    ("pix_rst_n_core", "dut.pix_rst_n_core"),
    ("pix_rst_n_pix", "dut.pix_rst_n_pix"),
    ("core_rst_n_pix", "dut.core_rst_n_pix"),
    ("apb_rst_n_apb", "dut.apb_rst_n_apb"),
    ("core_rst_n_apb", "dut.core_rst_n_apb"),
]

REG_ID = 0x000
REG_STATUS = 0x024


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# Kit cell models
# -----------------------------------------------------------------------------
# The RTL instantiates SLVT gates, and the kit ships RVT models only, so a
# renamed copy goes into the work folder. For a netlist every flop output
# gets a small delay, because a flop behind a clock buffer would otherwise
# take its neighbour's new value.
def write_cell_models(path, flop_delay=None):
    if os.environ.get("PLATFORM_DIR"):
        platform = os.environ["PLATFORM_DIR"]
    elif os.environ.get("FLOW_HOME"):
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    else:
        raise CheckError("neither PLATFORM_DIR nor FLOW_HOME is set")
    folder = os.path.join(platform, "verilog", "stdcell")
    sources = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_TT_*.v")))
    if len(sources) < 5:
        raise CheckError(f"kit cell models missing in {folder}")
    text = ""
    delayed = 0
    for source in sources:
        with open(source) as file:
            body = file.read()
        if flop_delay and "_SEQ_" in os.path.basename(source):
            body, count = re.subn(r"^(\s*)buf \((QN?), ", rf"\1buf #{flop_delay} (\2, ", body, flags=re.M)
            delayed += count
        text += body + "\n"
    if flop_delay and delayed == 0:
        raise CheckError("no flop output found in the kit's sequential models")
    with open(path, "w") as file:
        for tag in ("R", "L", "SL"):
            file.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{tag}"))


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
# A flat netlist keeps the hierarchical names as escaped net names, and the
# bus widths come from its port list instead of the package.
def read_netlist(path, top):
    with open(path) as file:
        text = file.read()
    match = re.search(rf"\bmodule\s+{top}\s*\(.*?\)\s*;(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        raise CheckError(f"no module {top} in {path}")
    body = match.group(1)
    widths = {}
    for name in ("scan_in", "pix_data", "rd_data"):
        port = re.search(rf"^\s*(?:input|output)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*{name}\s*;", body, flags=re.M)
        if not port:
            raise CheckError(f"{path}: no port {name}")
        widths[name] = abs(int(port.group(1)) - int(port.group(2))) + 1
    observed = []
    for name, signal in OBSERVED:
        net = signal[len("dut."):] if signal.startswith("dut.") else signal
        if "." in net:
            declared = re.search(rf"^\s*wire\s+\\{re.escape(net)}\s*;", body, flags=re.M)
            signal = f"dut.\\{net} "
        else:
            declared = re.search(rf"^\s*(?:wire|input|output)\s*(?:\[[^\]]*\])?\s*{re.escape(net)}\s*;", body,
                                 flags=re.M)
        if not declared:
            raise CheckError(f"{path}: observed net {net} is not in the netlist")
        observed.append((name, signal))
    return widths, observed


# -----------------------------------------------------------------------------
# Minimum reset lengths, from the specification's table
# -----------------------------------------------------------------------------
def minimum_lengths(plan):
    with open(plan) as file:
        text = file.read()
    section = re.search(r"^3\.3 Minimum reset length\n-+\n(.*?)^\d+\.\d* ", text, flags=re.M | re.S)
    if not section:
        raise CheckError(f"{plan}: no section 3.3 Minimum reset length")
    lengths = {}
    for reset in RESETS:
        row = re.search(rf"^{reset}\s+(\d+(?:\.\d+)?)\s*ns\b", section.group(1), flags=re.M)
        if not row:
            raise CheckError(f"{plan}: no minimum length for {reset}")
        lengths[reset] = float(row.group(1))
    return lengths


# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------
# Every register starts at X. The first reset comes from that state, each
# reset at a random offset and held for exactly its minimum length. Checking
# starts when the last of them is released and runs to the end, through each
# reset alone and all three together, with pixel frames streaming and APB
# reads after each.
def write_testbench(path, lengths, seed, observed, widths=None):
    generator = random.Random(seed)
    lines = ["`timescale 1ns/1ps", "", "module reset_xcheck_tb;", ""]
    if widths:
        lines += [f"  localparam int SCAN_CHAINS = {widths['scan_in']};",
                  f"  localparam int PORT_W = {widths['pix_data']};",
                  f"  localparam int BEAT_W = {widths['rd_data']};", ""]
    else:
        lines += ["  import fsc_pkg::*;", ""]
    lines += [
        "  logic core_clk = 1'b0;",
        "  logic pix_clk = 1'b0;",
        "  logic apb_clk = 1'b0;",
        "  logic scan_clk = 1'b0;",
        "  logic core_rst_n = 1'b1;",
        "  logic pix_rst_n = 1'b1;",
        "  logic apb_rst_n = 1'b1;",
        "  logic test_mode = 1'b0;",
        "  logic scan_en = 1'b0;",
        "  logic [SCAN_CHAINS-1:0] scan_in = '0;",
        "  logic [SCAN_CHAINS-1:0] scan_out;",
        "  logic [PORT_W-1:0] pix_data = '0;",
        "  logic pix_valid = 1'b0;",
        "  logic pix_sof = 1'b0;",
        "  logic pix_trigger = 1'b0;",
        "  logic pix_overflow;",
        "  logic [BEAT_W-1:0] rd_data;",
        "  logic rd_valid;",
        "  logic rd_last;",
        "  logic rd_ready = 1'b1;",
        "  logic apb_psel = 1'b0;",
        "  logic apb_penable = 1'b0;",
        "  logic apb_pwrite = 1'b0;",
        "  logic [11:0] apb_paddr = '0;",
        "  logic [31:0] apb_pwdata = '0;",
        "  logic [31:0] apb_prdata;",
        "  logic apb_pready;",
        "  logic apb_pslverr;",
        "",
        "  strahan_fsc dut (",
    ]
    ports = ["core_clk", "pix_clk", "apb_clk", "scan_clk", "core_rst_n", "pix_rst_n", "apb_rst_n",
             "test_mode", "scan_en", "scan_in", "scan_out", "pix_data", "pix_valid", "pix_sof",
             "pix_trigger", "pix_overflow", "rd_data", "rd_valid", "rd_last", "rd_ready", "apb_psel",
             "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata", "apb_prdata", "apb_pready", "apb_pslverr"]
    lines.append(",\n".join(f"    .{port}({port})" for port in ports))
    lines += ["  );", ""]

    # clocks at random phases
    for clock, period in CLOCKS.items():
        phase = generator.randrange(0, int(period * 1000)) / 1000.0
        lines.append(f"  initial begin #{phase:.3f}; forever #{period / 2:.3f} {clock} = ~{clock}; end")
    lines.append("")

    # unknown monitor
    lines += ["  logic checking = 1'b0;", "  integer samples = 0;", "  integer unknowns = 0;", ""]
    lines.append("  task automatic check_known;")
    lines.append("    begin")
    lines.append("      samples = samples + 1;")
    for name, signal in observed:
        lines.append(f"      if ($isunknown({signal})) begin")
        lines.append("        unknowns = unknowns + 1;")
        lines.append(f"        if (unknowns <= 50) $display(\"X {name} %b %.3f\", {signal}, $realtime);")
        lines.append("      end")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")
    lines.append("  always #0.05 if (checking) check_known();")
    events = " or ".join(signal for _, signal in observed)
    lines.append(f"  always @({events}) if (checking) #0 check_known();")
    lines.append("")

    # Pixel frames of 512 words and 8 idle cycles, so the resets hit traffic.
    lines += [
        "  logic streaming = 1'b0;",
        "  integer word = 0;",
        "  always @(posedge pix_clk) begin",
        "    #0.1;",
        "    pix_valid = streaming && (word % 520) < 512;",
        "    pix_sof = streaming && (word % 520) == 0;",
        "    pix_data = {$urandom, $urandom, $urandom};",
        "    if (streaming) word = word + 1;",
        "  end",
        "",
    ]

    # resets and APB reads
    lines += [
        "  task automatic hold_reset(input integer which, input real length);",
        "    begin",
        "      case (which)",
        "        0: core_rst_n = 1'b0;",
        "        1: pix_rst_n = 1'b0;",
        "        default: apb_rst_n = 1'b0;",
        "      endcase",
        "      $display(\"R %0d assert %.3f\", which, $realtime);",
        "      #(length);",
        "      case (which)",
        "        0: core_rst_n = 1'b1;",
        "        1: pix_rst_n = 1'b1;",
        "        default: apb_rst_n = 1'b1;",
        "      endcase",
        "      $display(\"R %0d release %.3f\", which, $realtime);",
        "    end",
        "  endtask",
        "",
        "  task automatic apb_read(input logic [11:0] address);",
        "    integer waits;",
        "    begin",
        "      @(posedge apb_clk);",
        "      #1 apb_psel = 1'b1;",
        "      apb_paddr = address;",
        "      apb_pwrite = 1'b0;",
        "      apb_penable = 1'b0;",
        "      @(posedge apb_clk);",
        "      #1 apb_penable = 1'b1;",
        "      waits = 0;",
        "      @(posedge apb_clk);",
        "      while (apb_pready !== 1'b1 && waits < 40) begin",
        "        waits = waits + 1;",
        "        @(posedge apb_clk);",
        "      end",
        "      $display(\"A %h %b %h %b %0d %.3f\", address, apb_pready, apb_prdata, apb_pslverr, waits, $realtime);",
        "      #1 apb_psel = 1'b0;",
        "      apb_penable = 1'b0;",
        "    end",
        "  endtask",
        "",
        "  task automatic reads_after_reset;",
        "    begin",
        "      repeat (3) @(posedge apb_clk);",
        f"      apb_read(12'h{REG_ID:03x});",
        f"      apb_read(12'h{REG_STATUS:03x});",
        "      repeat (12) @(posedge apb_clk);",
        f"      apb_read(12'h{REG_STATUS:03x});",
        "    end",
        "  endtask",
        "",
    ]

    offsets = [generator.randrange(0, 20000) / 1000.0 for _ in RESETS]
    last = max(offset + lengths[reset] for offset, reset in zip(offsets, RESETS))
    lines += ["  initial begin", "    fork"]
    for index, (reset, offset) in enumerate(zip(RESETS, offsets)):
        lines.append(f"      begin #{offset:.3f}; hold_reset({index}, {lengths[reset]:.3f}); end")
    lines += ["    join",
              f"    $display(\"C start %.3f\", $realtime);",
              "    checking = 1'b1;",
              "    check_known();",
              "    #20 streaming = 1'b1;",
              "    reads_after_reset();",
              "    #600;"]
    order = list(range(len(RESETS)))
    generator.shuffle(order)
    for index in order:
        lines.append(f"    #{generator.randrange(100000, 400000) / 1000.0:.3f};")
        lines.append(f"    hold_reset({index}, {lengths[RESETS[index]]:.3f});")
        lines.append("    reads_after_reset();")
    lines.append(f"    #{generator.randrange(100000, 400000) / 1000.0:.3f};")
    lines.append("    fork")
    for index, reset in enumerate(RESETS):
        lines.append(f"      hold_reset({index}, {lengths[reset]:.3f});")
    lines += ["    join",
              "    reads_after_reset();",
              "    #100;",
              "    $display(\"C samples %0d unknowns %0d\", samples, unknowns);",
              "    $display(\"DONE\");",
              "    $finish;",
              "  end",
              "",
              "endmodule",
              ""]
    with open(path, "w") as file:
        file.write("\n".join(lines))
    return last


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
# Icarus cannot parse the macro wrappers' concurrent assertions (clock
# edges of both senses, disable iff, $past and |=>), which the bench runs
# under Verilator and which hold no state. The RTL copy that this check
# compiles leaves out each one-line concurrent assertion and says how many;
# one that spans lines fails the check.
ASSERTION = re.compile(r"^\s*(\w+\s*:\s*)?assert\s+property\b.*;\s*$")


def strip_concurrent_assertions(sources, work):
    stripped = []
    removed = 0
    folder = os.path.join(work, "rtl")
    os.makedirs(folder, exist_ok=True)
    for source in sources:
        lines = open(source).read().splitlines(keepends=True)
        kept = []
        for number, line in enumerate(lines, 1):
            if ASSERTION.match(line):
                removed += 1
                kept.append("\n")
            elif re.search(r"\bassert\s+property\b", line):
                raise CheckError(f"{source}:{number}: a concurrent assertion over more than one line")
            else:
                kept.append(line)
        copy = os.path.join(folder, os.path.basename(source))
        with open(copy, "w") as file:
            file.writelines(kept)
        stripped.append(copy)
    print(f"XCHECK: {removed} concurrent assertions left out of the RTL copy for Icarus")
    return stripped


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the resets from an unknown start.")
    parser.add_argument("--design", default="design.json", help="RTL file list, used when no netlist is given")
    parser.add_argument("--netlist", help="gate-level netlist to simulate instead of the RTL")
    parser.add_argument("--top", default="strahan_fsc")
    parser.add_argument("--plan", default="doc/plan.rst")
    parser.add_argument("--work", default="build/checks/reset_xcheck")
    parser.add_argument("--seeds", type=int, nargs="+", default=None,
                        help="one simulation a seed (default: three random seeds)")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    if args.netlist:
        if not os.path.exists(args.netlist):
            raise CheckError(f"no netlist {args.netlist}")
        sources = [args.netlist]
        widths, observed = read_netlist(args.netlist, args.top)
        print(f"XCHECK: netlist {args.netlist}")
    else:
        with open(args.design) as file:
            design = json.load(file)
        sources = design["files"]
        widths, observed = None, OBSERVED
        print(f"XCHECK: RTL of {args.design}")
    for source in sources:
        if not os.path.exists(source):
            raise CheckError(f"no source {source}")
    if not args.netlist:
        sources = strip_concurrent_assertions(sources, args.work)
    macro_models = sorted(glob.glob("tb/macros/*.sv"))
    if not macro_models:
        raise CheckError("no macro models in tb/macros")
    lengths = minimum_lengths(args.plan)
    print("XCHECK: minimum reset lengths " + ", ".join(f"{reset} {lengths[reset]:g} ns" for reset in RESETS))

    models = os.path.join(args.work, "kit_cells.v")
    write_cell_models(models, FLOP_DELAY_NS if args.netlist else None)

    seeds = args.seeds or [random.randrange(1, 1 << 30) for _ in range(3)]
    failures = []
    for seed in seeds:
        testbench = os.path.join(args.work, f"reset_xcheck_tb_{seed}.sv")
        compiled = os.path.join(args.work, f"reset_xcheck_tb_{seed}.vvp")
        write_testbench(testbench, lengths, seed, observed, widths)
        command = ["iverilog", "-g2012", "-o", compiled, "-s", "reset_xcheck_tb"] + sources + macro_models + \
            [models, testbench]
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
        errors = [line for line in result.stderr.splitlines() if "error" in line.lower()]
        if "will not be driven" in result.stderr:
            raise CheckError("this iverilog leaves the kit models' delayed timing-check signals undriven, "
                             "so it cannot simulate them (version 13 or later is needed)")
        if result.returncode != 0 or errors:
            raise CheckError("iverilog failed:\n" + "\n".join((errors or result.stderr.splitlines())[:20]))
        result = subprocess.run(["vvp", "-n", compiled], capture_output=True, text=True, timeout=args.timeout)
        log = result.stdout + result.stderr
        with open(os.path.join(args.work, f"sim_{seed}.log"), "w") as file:
            file.write(log)
        if result.returncode != 0 or "DONE" not in result.stdout:
            raise CheckError(f"seed {seed}: simulation did not finish:\n" + log[-2000:])

        unknown = {}
        reads = []
        samples = None
        start = None
        for line in result.stdout.splitlines():
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "X":
                unknown.setdefault(fields[1], []).append(float(fields[3]))
            elif fields[0] == "A":
                reads.append(fields[1:])
            elif fields[0] == "C" and fields[1] == "start":
                start = float(fields[2])
            elif fields[0] == "C" and fields[1] == "samples":
                samples = int(fields[2])
                total_unknown = int(fields[4])
                if total_unknown and not unknown:
                    raise CheckError(f"seed {seed}: unknowns counted but not listed")
        if samples is None or start is None or samples == 0:
            raise CheckError(f"seed {seed}: the monitor did not run")

        print()
        print(f"XCHECK: seed {seed}, checked from {start:.3f} ns, {samples} samples of {len(observed)} signals")
        print(f"{'address':<8} {'pready':<6} {'prdata':<9} {'pslverr':<7} {'waits':>5}  {'at_ns':>9}  result")
        for address, ready, data, error, waits, at in reads:
            problems = []
            if ready != "1":
                problems.append("no apb_pready within 40 cycles")
            if re.search(r"[xz]", data + error, flags=re.I):
                problems.append("unknown read data or apb_pslverr")
            print(f"0x{address:<6} {ready:<6} {data:<9} {error:<7} {waits:>5}  {float(at):>9.3f}  "
                  f"{'pass' if not problems else 'FAIL: ' + '; '.join(problems)}")
            failures += [f"seed {seed}: read of 0x{address} at {at} ns: {problem}" for problem in problems]
        if len(reads) != 3 * (len(RESETS) + 2):
            failures.append(f"seed {seed}: {len(reads)} APB reads logged")
        for name, times in unknown.items():
            failures.append(f"seed {seed}: {name} unknown, first at {times[0]:.3f} ns")
        if unknown:
            failures.append(f"seed {seed}: {total_unknown} unknown samples in all")

    print()
    if failures:
        for failure in failures:
            print(f"XCHECK FAIL: {failure}")
        return 1
    print(f"XCHECK PASS: no unknown on {len(observed)} signals after reset, seeds {' '.join(map(str, seeds))}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, subprocess.TimeoutExpired, OSError, KeyError, ValueError) as error:
        print(f"XCHECK FAIL: {error}")
        sys.exit(1)
