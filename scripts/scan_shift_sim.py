#!/usr/bin/env python3
# =============================================================================
# scan_shift_sim.py : scan shift simulation through every chain
# =============================================================================

import argparse
import glob
import os
import random
import re
import subprocess
import sys
import tkinter

# specification's chain limit and clock periods
MAX_CHAIN = 300
FUNCTIONAL_CLOCKS = {"core_clk": 1.0, "pix_clk": 2.0, "apb_clk": 10.0}
TEST_CLOCK = "scan_clk"
SCAN_PERIOD_NS = 10.0
FLOP_DELAY_NS = 0.02


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# Kit cell models
# -----------------------------------------------------------------------------
# The kit ships RVT models only. The copy renames them for LVT and SLVT and
# gives every flop and latch output a small delay, because in a zero-delay
# netlist a flop behind a clock buffer would otherwise take its neighbour's
# new value.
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
    return sources


def cell_outputs(models_path, extra_sources):
    outputs = {}
    for path in [models_path] + extra_sources:
        with open(path) as file:
            text = file.read()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, flags=re.M | re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b\s*(?:logic|reg|wire)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+?)[;)]",
                                           match.group(2)):
                names.update(name.strip() for name in declaration.group(1).split(",")
                             if re.fullmatch(r"\w+", name.strip()))
            outputs[match.group(1)] = names
    return outputs


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return re.sub(r"\s+", "", token)


def expand(expression, vectors):
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise CheckError(f"unparsed expression {expression}")
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(expand(part, vectors))
        return bits
    if re.fullmatch(r"\d*'[bB][01xXzZ]+", expression):
        digits = expression.split("'")[1][1:]
        return [f"1'b{digit}" for digit in digits]
    match = re.fullmatch(r"(\\\S+\s|[A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?\s*", expression + " ")
    if not match:
        raise CheckError(f"unparsed expression {expression}")
    name = net_name(match.group(1))
    if match.group(2) is None:
        if name in vectors:
            high, low = vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]
    high = int(match.group(2))
    low = int(match.group(3)) if match.group(3) is not None else high
    step = -1 if high >= low else 1
    return [f"{name}[{i}]" for i in range(high, low + step, step)]


def split_top(text):
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char in "{(":
            depth += 1
        elif char in "})":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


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
    vectors = {}
    instances = {}
    aliases = []
    for statement in match.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\b\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$",
                               statement, flags=re.S)
        if declaration:
            kind, high, low, names = declaration.groups()
            for name in split_top(names):
                name = net_name(name)
                if high is not None:
                    vectors[name] = (int(high), int(low))
                if kind != "wire":
                    ports[name] = (kind, (int(high), int(low)) if high is not None else None)
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            left_bits = expand(left, vectors)
            right_bits = expand(right, vectors)
            if len(left_bits) != len(right_bits):
                raise CheckError(f"unparsed assign {statement[:80]}")
            aliases.extend(zip(left_bits, right_bits))
            continue
        instance = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, flags=re.S)
        if not instance:
            raise CheckError(f"unparsed netlist statement: {statement[:80]}")
        cell, name, body = instance.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\s])[^()]*?)?\s*\)", body):
            if pin.group(2) is None:
                continue
            bits = expand(pin.group(2), vectors)
            if bits:
                pins[pin.group(1)] = bits[0] if len(bits) == 1 else bits
        instances[net_name(name)] = (cell, pins)
    return ports, vectors, instances, aliases


# -----------------------------------------------------------------------------
# Chain report
# -----------------------------------------------------------------------------
# The report is a Tcl list a line, as the scan step writes it, so Tcl reads it.
def read_chains(path):
    interpreter = tkinter.Tcl()
    chains = []
    with open(path) as file:
        lines = file.read().splitlines()
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = interpreter.splitlist(line)
        if len(fields) != 7 or fields[0] != "chain":
            raise CheckError(f"{path}:{number}: unparsed line")
        _, index, domain, scan_in, scan_out, inverting, flops = fields
        names = [name.replace("\\", "") for name in interpreter.splitlist(flops)]
        chains.append({
            "index": int(index), "domain": domain, "scan_in": scan_in, "scan_out": scan_out,
            "inverting": int(inverting) != 0, "flops": names,
        })
    if not chains:
        raise CheckError(f"{path}: no chain")
    return chains


# -----------------------------------------------------------------------------
# Clock domain of each flop, traced in the netlist
# -----------------------------------------------------------------------------
def clock_tracer(ports, instances, aliases, outputs):
    drivers = {}
    for name, (cell, pins) in instances.items():
        cell_outputs_set = outputs.get(cell)
        if cell_outputs_set is None:
            raise CheckError(f"no model for cell {cell} ({name})")
        for pin, bit in pins.items():
            if pin in cell_outputs_set and isinstance(bit, str):
                drivers[bit] = (name, cell)
    alias_of = dict(aliases)
    memo = {}

    def clocks_of(net, depth=0):
        if net in memo:
            return memo[net]
        memo[net] = set()
        found = set()
        if depth > 200:
            raise CheckError(f"clock trace through {net} is too deep")
        base = net.split("[")[0]
        if net in ports and ports[net][0] == "input" or base in ports and ports[base][0] == "input":
            if net in FUNCTIONAL_CLOCKS:
                found.add(net)
        elif net in alias_of:
            found |= clocks_of(alias_of[net], depth + 1)
        elif net in drivers:
            name, cell = drivers[net]
            is_gate = cell.startswith("ICG")
            sequential = re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", cell) or cell.startswith("fake")
            if not sequential:
                for pin, bit in instances[name][1].items():
                    if pin in outputs[cell] or not isinstance(bit, str):
                        continue
                    if is_gate and pin != "CLK":
                        continue
                    found |= clocks_of(bit, depth + 1)
        memo[net] = found
        return found

    return clocks_of


# -----------------------------------------------------------------------------
# Chains traced in the netlist
# -----------------------------------------------------------------------------
# A chain runs from scan_in[i] through buffers and inverters to an SI pin,
# from that flop's output to the next SI pin, and so on to the AND with
# test_mode that drives scan_out[i]. Each flop carries the inversion between
# scan_in and its SI pin.
PASS_CELLS = ("BUF", "HB", "INV", "CKINV")


def inverts(cell):
    return cell.startswith(("INV", "CKINV"))


def trace_chains(ports, instances, aliases, outputs):
    drivers = {}
    loads = {}
    for name, (cell, pins) in instances.items():
        cell_outputs_set = outputs.get(cell)
        if cell_outputs_set is None:
            raise CheckError(f"no model for cell {cell} ({name})")
        for pin, bit in pins.items():
            bits = [bit] if isinstance(bit, str) else bit
            for net in bits:
                if pin in cell_outputs_set:
                    drivers[net] = (name, cell)
                else:
                    loads.setdefault(net, []).append((name, pin))
    forward = {}
    backward = {}
    for left, right in aliases:
        forward.setdefault(right, []).append(left)
        backward[left] = right

    # nets that reach scan_out[i] through buffers and one AND, with their inversion
    scan_out_width = ports["scan_out"][1] or (0, 0)
    ends = {}
    for index in range(min(scan_out_width), max(scan_out_width) + 1):
        stack = [(f"scan_out[{index}]", 0, False)]
        while stack:
            net, parity, through_and = stack.pop()
            if net in ends:
                continue
            ends[net] = (index, parity)
            if net in backward:
                stack.append((backward[net], parity, through_and))
                continue
            if net not in drivers:
                continue
            name, cell = drivers[net]
            pins = instances[name][1]
            if cell.startswith(PASS_CELLS) and isinstance(pins.get("A"), str):
                stack.append((pins["A"], parity ^ inverts(cell), through_and))
            elif cell.startswith("AND2") and not through_and:
                for pin in ("A", "B"):
                    if isinstance(pins.get(pin), str):
                        stack.append((pins[pin], parity, True))

    def follow(start, parity):
        found = []
        stack = [(start, parity)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ends:
                index, tail = ends[net]
                found.append(("port", index, parity ^ tail))
                continue
            for left in forward.get(net, []):
                stack.append((left, parity))
            for name, pin in loads.get(net, []):
                cell, pins = instances[name]
                if cell.startswith("SDF") and pin == "SI":
                    found.append(("flop", name, parity))
                elif cell.startswith(PASS_CELLS) and pin == "A" and isinstance(pins.get("Y"), str):
                    stack.append((pins["Y"], parity ^ inverts(cell)))
        return found

    scan_in_width = ports["scan_in"][1] or (0, 0)
    chains = []
    problems = []
    for index in range(min(scan_in_width), max(scan_in_width) + 1):
        chain = {"index": index, "scan_in": f"scan_in[{index}]", "scan_out": f"scan_out[{index}]",
                 "flops": [], "flips": [], "out_flip": None}
        net = f"scan_in[{index}]"
        parity = 0
        on_chain = set()
        while True:
            found = follow(net, parity)
            where = f"after {chain['flops'][-1]}" if chain["flops"] else f"at scan_in[{index}]"
            if not found:
                problems.append(f"chain {index}: broken {where}, which reaches no SI pin and no scan_out")
                break
            if len(found) > 1:
                targets = ", ".join(f"{kind} {target}" for kind, target, _ in found[:3])
                problems.append(f"chain {index}: branches {where} to {targets}")
                break
            kind, target, parity = found[0]
            if kind == "port":
                if target != index:
                    problems.append(f"chain {index}: ends on scan_out[{target}]")
                chain["out_flip"] = parity
                break
            if target in on_chain:
                problems.append(f"chain {index}: loops back to {target}")
                break
            on_chain.add(target)
            pins = instances[target][1]
            pin = "QN" if "QN" in pins else "Q"
            chain["flops"].append(target)
            chain["flips"].append(parity ^ (pin == "QN"))
            net = pins.get(pin)
            if not isinstance(net, str):
                problems.append(f"chain {index}: {target} has no output net")
                break
            parity ^= pin == "QN"
        chains.append(chain)
    return chains, problems


# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------
def port_declaration(name, kind, width):
    vector = f"[{width[0]}:{width[1]}] " if width else ""
    if kind == "input":
        return f"  reg  {vector}{name} = '0;"
    return f"  wire {vector}{name};"


def write_testbench(path, top, ports, chains, instances, cycles, seed):
    generator = random.Random(seed)
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for name, (kind, width) in ports.items():
        lines.append(port_declaration(name, kind, width))
    lines += ["", f"  {top} dut ("]
    lines.append(",\n".join(f"    .{name}({name})" for name in ports))
    lines += ["  );", ""]

    lines.append("  // free-running functional clocks, which the controllers must keep out")
    for clock, period in FUNCTIONAL_CLOCKS.items():
        if clock in ports:
            phase = generator.randrange(0, int(period * 1000)) / 1000.0
            lines.append(f"  initial begin #{phase:.3f}; forever #{period / 2:.3f} {clock} = ~{clock}; end")
    lines.append("")

    scan_in_width = ports["scan_in"][1]
    words = (abs(scan_in_width[0] - scan_in_width[1]) + 32) // 32
    lines += [
        "  integer cycle;",
        f"  reg [{scan_in_width[0]}:{scan_in_width[1]}] out_now;",
        "  integer seed;",
        "",
        "  initial begin",
        "    if (!$value$plusargs(\"seed=%d\", seed)) seed = 1;",
        "    test_mode = 1'b1;",
        "    scan_en = 1'b1;",
    ]
    for reset in ("core_rst_n", "pix_rst_n", "apb_rst_n"):
        if reset in ports:
            lines.append(f"    {reset} = 1'b1;")
    half = SCAN_PERIOD_NS / 2
    lines += [
        f"    #{half};",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      out_now = scan_out;",
        "      scan_in = {" + ", ".join(["$random(seed)"] * words) + "};",
        "      $display(\"S %0d %b %b\", cycle, scan_in, out_now);",
        f"      #{half} scan_clk = 1'b1;",
        f"      #{half} scan_clk = 1'b0;",
        "    end",
        f"    $display(\"S %0d %b %b\", {cycles}, scan_in, scan_out);",
        "",
        "    // every flop, to prove the reported order",
    ]
    for chain in chains:
        for position, flop in enumerate(chain["flops"]):
            pin = "QN" if "QN" in instances[flop][1] else "Q"
            lines.append(f"    $display(\"F {chain['index']} {position} %b\", dut.\\{flop} .{pin});")
    lines += ["    $display(\"DONE\");", "    $finish;", "  end", "", "endmodule", ""]
    with open(path, "w") as file:
        file.write("\n".join(lines))


# -----------------------------------------------------------------------------
# Netlist from a database
# -----------------------------------------------------------------------------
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
# Main
# -----------------------------------------------------------------------------
def bit_of(vector, index, width):
    return vector[width[0] - index] if width[0] >= width[1] else vector[index - width[0]]


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("design", help="netlist (.v) or database (.odb)")
    parser.add_argument("--chains", help="chain list written by the scan step, compared with the chains "
                        "traced in the netlist (default: reports/scan_chains.tcl beside the design, if any)")
    parser.add_argument("--top", default="strahan_fsc")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--seed", type=int, default=None)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    if not os.path.exists(args.design):
        raise CheckError(f"no design {args.design}")
    chains_path = args.chains
    if chains_path is None:
        beside = os.path.join(os.path.dirname(args.design), "reports", "scan_chains.tcl")
        chains_path = beside if os.path.exists(beside) else None
    if chains_path and not os.path.exists(chains_path):
        raise CheckError(f"no chain list {chains_path}")
    seed = args.seed if args.seed is not None else random.randrange(1, 1 << 30)

    netlist = args.design
    if args.design.endswith(".odb"):
        netlist = netlist_from_odb(args.design, args.work)
    print(f"SCAN: design {args.design}")
    print(f"SCAN: chains traced in the netlist, compared with {chains_path or 'no chain list'}")

    models = os.path.join(args.work, "kit_cells.v")
    write_cell_models(models)
    macro_models = sorted(glob.glob("tb/macros/*.sv"))
    outputs = cell_outputs(models, macro_models)

    ports, vectors, instances, aliases = read_netlist(netlist, args.top)
    for port in ("scan_in", "scan_out", "scan_en", "test_mode", TEST_CLOCK):
        if port not in ports:
            raise CheckError(f"netlist has no port {port}")
    scan_in_width = ports["scan_in"][1] or (0, 0)
    scan_out_width = ports["scan_out"][1] or (0, 0)
    if scan_in_width != scan_out_width:
        raise CheckError(f"scan_in is {scan_in_width}, scan_out {scan_out_width}")

    chains, failures = trace_chains(ports, instances, aliases, outputs)
    if not any(chain["flops"] for chain in chains):
        raise CheckError("no flop found on any chain")

    # one clock domain a chain
    clocks_of = clock_tracer(ports, instances, aliases, outputs)
    for chain in chains:
        domains = {}
        for flop in chain["flops"]:
            clock_net = instances[flop][1].get("CLK")
            if not isinstance(clock_net, str):
                raise CheckError(f"{flop} has no clock")
            key = ",".join(sorted(clocks_of(clock_net))) or "none"
            domains[key] = domains.get(key, 0) + 1
        chain["domains"] = domains
        chain["domain"] = list(domains)[0] if len(domains) == 1 else "mixed"
        if len(domains) > 1:
            failures.append(f"chain {chain['index']} holds flops of {domains}")
        elif chain["domain"] == "none":
            failures.append(f"chain {chain['index']}: no functional clock reaches its flops")
        if len(chain["flops"]) > MAX_CHAIN:
            failures.append(f"chain {chain['index']}: {len(chain['flops'])} flops, over {MAX_CHAIN}")

    scan_cells = {name for name, (cell, _) in instances.items() if cell.startswith("SDF")}
    seen = {flop: chain["index"] for chain in chains for flop in chain["flops"]}
    unchained = sorted(scan_cells - set(seen))
    if unchained:
        failures.append(f"{len(unchained)} scan flops on no chain, such as {unchained[0]}")
    print(f"SCAN: {len(chains)} chains, {len(seen)} flops on them, {len(scan_cells)} scan flops in the netlist")

    # the scan step's list against the netlist
    if chains_path:
        listed = {chain["index"]: chain for chain in read_chains(chains_path)}
        if sorted(listed) != [chain["index"] for chain in chains]:
            failures.append(f"{len(listed)} chains listed, {len(chains)} in the netlist")
        for chain in chains:
            entry = listed.get(chain["index"])
            if entry is None:
                continue
            if entry["domain"] != chain["domain"]:
                failures.append(f"chain {chain['index']}: listed on {entry['domain']}, traced on {chain['domain']}")
            if entry["flops"] != chain["flops"]:
                position = next((k for k, (a, b) in enumerate(zip(entry["flops"], chain["flops"])) if a != b),
                                min(len(entry["flops"]), len(chain["flops"])))
                failures.append(f"chain {chain['index']}: list and netlist part at position {position} "
                                f"({len(entry['flops'])} listed, {len(chain['flops'])} traced)")

    # simulation
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = longest + 96
    testbench = os.path.join(args.work, "scan_shift_tb.v")
    write_testbench(testbench, args.top, ports, chains, instances, cycles, seed)
    compiled = os.path.join(args.work, "scan_shift_tb.vvp")
    command = ["iverilog", "-g2012", "-o", compiled, "-s", "scan_shift_tb", testbench, netlist, models] + macro_models
    result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    errors = [line for line in result.stderr.splitlines() if "error" in line.lower()]
    if "will not be driven" in result.stderr:
        raise CheckError("this iverilog leaves the kit models' delayed timing-check signals undriven, "
                         "so it cannot simulate them (version 13 or later is needed)")
    if result.returncode != 0 or errors:
        raise CheckError("iverilog failed:\n" + "\n".join((errors or result.stderr.splitlines())[:20]))
    print(f"SCAN: simulating {cycles} shift cycles, seed {seed}")
    result = subprocess.run(["vvp", "-n", compiled, f"+seed={seed}"], capture_output=True, text=True,
                            timeout=args.timeout)
    with open(os.path.join(args.work, "sim.log"), "w") as file:
        file.write(result.stdout + result.stderr)
    if result.returncode != 0 or "DONE" not in result.stdout:
        raise CheckError("simulation did not finish:\n" + (result.stdout + result.stderr)[-2000:])

    shifted_in = {}
    shifted_out = {}
    final = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields and fields[0] == "S":
            shifted_in[int(fields[1])] = fields[2]
            shifted_out[int(fields[1])] = fields[3]
        elif fields and fields[0] == "F":
            final[(int(fields[1]), int(fields[2]))] = fields[3]
    if len(shifted_out) != cycles + 1:
        raise CheckError(f"simulation printed {len(shifted_out)} of {cycles + 1} cycles")

    # The measured length is the only delay at which scan_out repeats scan_in,
    # inverted or not, in every later cycle.
    print()
    print(f"{'chain':>5}  {'domain':<9} {'traced':>6} {'measured':>8}  {'inverted':<8}  {'flops':<11}  result")
    for chain in chains:
        index = chain["index"]
        length = len(chain["flops"])
        applied = [bit_of(shifted_in[k], index, scan_in_width) for k in range(cycles)]
        observed = [bit_of(shifted_out[k], index, scan_out_width) for k in range(cycles + 1)]
        matches = []
        for delay in range(1, cycles - 32):
            window = range(delay, cycles + 1)
            if any(observed[k] not in "01" for k in window):
                continue
            inverted = observed[delay] != applied[0]
            if all((observed[k] != applied[k - delay]) == inverted for k in window):
                matches.append((delay, inverted))
        # each flop against the bit shifted in for its position
        wrong = 0
        for position in range(length):
            value = final.get((index, position), "x")
            source = applied[cycles - 1 - position]
            expected = str(int(source) ^ chain["flips"][position]) if source in "01" else "x"
            if value != expected:
                wrong += 1
        if len(matches) == 1:
            measured, inverted = matches[0]
            measured_text = str(measured)
            inverted_text = "yes" if inverted else "no"
        else:
            measured, inverted = None, None
            measured_text = "none" if not matches else "many"
            inverted_text = "-"
        problems = []
        if chain["out_flip"] is None:
            problems.append("no path to its scan_out")
        if measured != length:
            problems.append(f"length {measured_text}, traced {length}")
        elif chain["out_flip"] is not None and inverted != bool(chain["out_flip"]):
            problems.append(f"inversion {inverted_text}, expected {'yes' if chain['out_flip'] else 'no'}")
        if wrong:
            problems.append(f"{wrong} flops hold a wrong bit")
        flops_text = f"{length - wrong}/{length} ok"
        print(f"{index:>5}  {chain['domain']:<9} {length:>6} {measured_text:>8}  {inverted_text:<8}  {flops_text:<11}  "
              f"{'pass' if not problems else 'FAIL: ' + '; '.join(problems)}")
        for problem in problems:
            failures.append(f"chain {index}: {problem}")

    print()
    by_domain = {}
    for chain in chains:
        by_domain.setdefault(chain["domain"], []).append(len(chain["flops"]))
    for domain, lengths in sorted(by_domain.items()):
        print(f"SCAN: {domain:<9} chains {len(lengths):>3}  flops {sum(lengths):>6}  longest {max(lengths):>4}")
    if failures:
        for failure in failures:
            print(f"SCAN FAIL: {failure}")
        return 1
    print(f"SCAN PASS: {len(chains)} chains, {len(seen)} flops, longest {longest}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, subprocess.TimeoutExpired, OSError) as error:
        print(f"SCAN FAIL: {error}")
        sys.exit(1)
