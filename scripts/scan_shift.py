#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

MODEL_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
MODEL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
CLOCKS = ("clk_core", "clk_ctl", "clk_hrx", "clk_htx", "clk_nand")
RESETS = ("rst_core_n", "rst_ctl_n", "rst_hrx_n", "rst_htx_n", "rst_nand_n")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_(R|L|SL)$")
SPARE = re.compile(r"^spare_c\d+_")
LATCH = re.compile(r"^DLLx\d_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(R|L|SL)$")
FLOP_OUTPUT_DELAY_NS = 0.1
TEST_PERIOD_NS = 10


class ChainError(Exception):
    pass


# NETLIST
def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"{path}: no module found")
    body = module.group(3)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, connections in pattern.findall(body):
        if master in ("input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            if net:
                pins[pin] = net
        instances[name] = (master, pins)
    if re.search(r"^\s*assign\b", body, re.M):
        sys.exit(f"{path}: assign statements are not followed")
    return module.group(1), ports, instances, text


# CHAINS
def stage_input(master):
    if SCAN_FLOP.match(master):
        return "SI"
    if LATCH.match(master):
        return "D"
    if BUFFER.match(master) or INVERTER.match(master):
        return "A"
    return None


# Only scan inputs, latch inputs and repeaters are followed from a net. A
# flop's output also feeds functional logic, where the search ends.
def next_stages(net, loads, instances):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        match = re.fullmatch(r"scan_out\[(\d+)\]", current)
        if match:
            found.append(("port", int(match.group(1)), inversions))
        for name, pin in loads.get(current, ()):
            master, pins = instances[name]
            if pin != stage_input(master):
                continue
            if SCAN_FLOP.match(master) or LATCH.match(master):
                found.append((name, master, inversions))
            elif "Y" in pins:
                pending.append((pins["Y"], inversions + bool(INVERTER.match(master))))
    return found


def trace_chain(index, instances, loads, places=None):
    net = f"scan_in[{index}]"
    flops = 0
    latches = 0
    inversions = 0
    visited = set()
    while True:
        stages = next_stages(net, loads, instances)
        if not stages:
            raise ChainError(f"dead end after {flops} flops at net {net}")
        if len(stages) > 1:
            names = ", ".join(f"scan_out[{stage[1]}]" if stage[0] == "port" else stage[0] for stage in stages)
            raise ChainError(f"fork after {flops} flops at net {net}: {names}")
        name, master, stage_inversions = stages[0]
        inversions += stage_inversions
        if name == "port":
            return {"flops": flops, "latches": latches, "inversions": inversions, "end": master}
        if name in visited:
            raise ChainError(f"loop at {name} after {flops} flops")
        visited.add(name)
        pins = instances[name][1]
        if SCAN_FLOP.match(master):
            flops += 1
            inversions += 1
            net = pins.get("QN")
            if places is not None:
                places[name] = (index, flops, inversions % 2, net)
        else:
            latches += 1
            net = pins.get("Q")
        if net is None:
            raise ChainError(f"{name} has no output net")


def chain_members(index, instances, loads):
    net = f"scan_in[{index}]"
    members = []
    while True:
        stages = [stage for stage in next_stages(net, loads, instances) if stage[0] != "port"]
        if len(stages) != 1:
            return members
        name, master, _ = stages[0]
        if name in members:
            return members
        members.append(name)
        net = instances[name][1].get("QN" if SCAN_FLOP.match(master) else "Q")


def build_loads(instances):
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))
    return loads


def read_chain_report(path):
    lengths = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"\s*chain\s+(\d+)\s+(\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        sys.exit(f"{path}: no chain lines")
    return lengths


# BROKEN COPY
# Each line of the edit file names two chain positions (chain and flop, from
# 0) whose scan inputs are exchanged.
def break_netlist(text, instances, loads, edit_path):
    members = {}
    with open(edit_path) as edits:
        for line in edits:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] != "swap_si" or len(words) != 5:
                sys.exit(f"{edit_path}: unreadable line: {line.strip()}")
            first_chain, first_flop, second_chain, second_flop = map(int, words[1:])
            names = []
            for chain, flop in ((first_chain, first_flop), (second_chain, second_flop)):
                if chain not in members:
                    members[chain] = [name for name in chain_members(chain, instances, loads)
                                      if SCAN_FLOP.match(instances[name][0])]
                if flop >= len(members[chain]):
                    sys.exit(f"{edit_path}: chain {chain} has no flop {flop}")
                names.append(members[chain][flop])
            nets = [instances[name][1]["SI"] for name in names]
            for name, net in zip(names, reversed(nets)):
                text = replace_pin(text, name, "SI", net)
            print(f"swapped SI of {names[0]} ({nets[0]}) and {names[1]} ({nets[1]})")
    return text


def replace_pin(text, name, pin, net):
    match = re.search(rf"\s{re.escape(name)}\s+\(", text)
    if not match:
        sys.exit(f"instance {name} not found")
    start = match.start()
    end = text.find(";", start)
    statement = re.sub(rf"\.{pin}\([^()]*\)", f".{pin}({net})", text[start:end], count=1)
    return text[:start] + statement + text[end:]


# CELL MODELS
# Run-time copies of the kit's models, one set for each threshold flavor.
# Flop and latch outputs get 100 ps: with zero delay, a flop behind a clock
# gate or clock buffer clocks a few delta cycles late and takes its
# neighbour's new value, a hold race that the real tree does not have.
def write_models(folder):
    os.makedirs(folder, exist_ok=True)
    paths = []
    for flavor in ("R", "L", "SL"):
        for name in MODEL_FILES:
            with open(os.path.join(MODEL_DIR, name)) as source:
                text = source.read()
            if flavor != "R":
                text = re.sub(r"`ifdef _udp_def_\w+\s*`else.*?`endif", "", text, flags=re.S)
                text = text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavor} ").replace("_ASAP7_75t_R;", f"_ASAP7_75t_{flavor};")
                text = text.replace("_ASAP7_75t_R(", f"_ASAP7_75t_{flavor}(")
            if "SEQ" in name:
                text = re.sub(r"\bbuf \((QN?), ", rf"buf #{FLOP_OUTPUT_DELAY_NS} (\1, ", text)
            path = os.path.join(folder, f"{flavor}_{name}")
            with open(path, "w") as copy:
                copy.write(text)
            paths.append(path)
    return paths


# TESTBENCH
def hierarchical(net):
    return f"u_nbr.{net} " if net.startswith("\\") else f"u_nbr.{net}"


def write_testbench(path, top, ports, lengths, inversions, watches=()):
    chains = len(lengths)
    cycles = 2 * max(lengths) + 16
    lines = [
        "module nbr_scan_shift;",
        "  timeunit 1ns;",
        "  timeprecision 10ps;",
        "",
        f"  localparam int CHAINS = {chains};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};",
        f"  localparam bit INVERT [CHAINS] = '{{{', '.join(str(int(invert)) for invert in inversions)}}};",
        "",
        "  logic test_clock = 1'b0;",
        "  logic [CHAINS-1:0] scan_in = '0;",
        "  logic [CHAINS-1:0] scan_out;",
        "  logic [CHAINS-1:0] pattern [CYCLES + 1];",
        "",
    ]
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in CLOCKS:
            connections.append(f"    .{name} (test_clock)")
        elif name in RESETS:
            connections.append(f"    .{name} (1'b1)")
        elif name == "scan_en":
            connections.append(f"    .{name} (1'b1)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f"    .{name} ({name})")
        elif direction == "input":
            connections.append(f"    .{name} ('0)")
        else:
            connections.append(f"    .{name} ()")
    lines += [f"  {top} u_nbr (", ",\n".join(connections), "  );", ""]
    lines += [
        "  // PATTERN",
        "  // One 32-bit LFSR for each chain, from a seed of its own.",
        "  initial begin",
        "    logic [31:0] state [CHAINS];",
        "    for (int chain = 0; chain < CHAINS; chain++)",
        "      state[chain] = 32'h9E37_79B9 ^ (32'h0101_0101 * (chain + 1));",
        "    for (int cycle = 0; cycle <= CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        pattern[cycle][chain] = state[chain][0];",
        "        state[chain] = {state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]};",
        "      end",
        "    end",
        "  end",
        "",
        "  // SHIFT",
        "  // scan_in changes on the falling edge. The bit applied before rising edge",
        "  // m reaches scan_out after edge m + LENGTH - 1 and is read just before",
        "  // the next rising edge.",
        "  int checked [CHAINS];",
        "  int mismatches [CHAINS];",
        "  int first_mismatch [CHAINS];",
    ]
    if watches:
        lines += [
            f"  localparam int WATCHES = {len(watches)};",
            "  int watch_checked [WATCHES];",
            "  int watch_mismatches [WATCHES];",
        ]
    lines += [
        "",
        "  initial begin",
        "    int failures;",
    ]
    if watches:
        lines += ["    int watch_failures;"]
    lines += [
        "    logic expected;",
        "    string first;",
        f"    #{TEST_PERIOD_NS / 2};",
        "    for (int edge_count = 1; edge_count <= CYCLES; edge_count++) begin",
        "      scan_in = pattern[edge_count];",
        f"      #{TEST_PERIOD_NS / 2} test_clock = 1'b1;",
        f"      #{TEST_PERIOD_NS / 2} test_clock = 1'b0;",
        f"      #{TEST_PERIOD_NS / 2 - 1};",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (edge_count >= LENGTH[chain]) begin",
        "          expected = pattern[edge_count - LENGTH[chain] + 1][chain] ^ INVERT[chain];",
        "          checked[chain]++;",
        "          if (scan_out[chain] !== expected) begin",
        "            if (mismatches[chain] == 0)",
        "              first_mismatch[chain] = edge_count;",
        "            mismatches[chain]++;",
        "          end",
        "        end",
        "      end",
    ]
    # A watched flop at place p of its chain holds, after edge m, the bit
    # applied before edge m - p + 1.
    for number, (name, chain, place, invert, net) in enumerate(watches):
        lines += [
            f"      if (edge_count >= {place}) begin",
            f"        watch_checked[{number}]++;",
            f"        if ({hierarchical(net)} !== (pattern[edge_count - {place} + 1][{chain}] ^ 1'b{invert}))",
            f"          watch_mismatches[{number}]++;",
            "      end",
        ]
    lines += [
        "      #1;",
        "    end",
        "",
        "    // REPORT",
        "    failures = 0;",
        '    $display("%6s %8s %7s %8s %10s %14s", "chain", "length", "invert", "checked", "mismatches", "first (cycle)");',
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (mismatches[chain] != 0 || checked[chain] < LENGTH[chain])",
        "        failures++;",
        '      first = mismatches[chain] != 0 ? $sformatf("%0d", first_mismatch[chain]) : "-";',
        '      $display("%6d %8d %7d %8d %10d %14s", chain, LENGTH[chain], INVERT[chain], checked[chain], mismatches[chain], first);',
        "    end",
    ]
    if watches:
        lines += [
            "    watch_failures = 0;",
            '    $display("%-40s %6s %6s %8s %10s", "watched flop", "chain", "place", "checked", "mismatches");',
        ]
        for number, (name, chain, place, invert, net) in enumerate(watches):
            label = name.replace("\\", "\\\\")
            lines += [
                f"    if (watch_mismatches[{number}] != 0 || watch_checked[{number}] < {place})",
                "      watch_failures++;",
                f'    $display("%-40s %6d %6d %8d %10d", "{label}", {chain}, {place}, watch_checked[{number}], watch_mismatches[{number}]);',
            ]
        lines += [
            "    if (failures != 0 || watch_failures != 0)",
            '      $error("SCAN SHIFT FAIL: %0d of %0d chains, %0d of %0d watched flops", failures, CHAINS, watch_failures, WATCHES);',
        ]
    else:
        lines += [
            "    if (failures != 0)",
            '      $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);',
        ]
    lines += [
        "    else",
        '      $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, CYCLES);',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as testbench:
        testbench.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="scan chain trace and shift testbench")
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="chain report of the stitching step")
    parser.add_argument("--out", required=True, help="folder for the testbench, models and file list")
    parser.add_argument("--break", dest="edits", help="exchange scan inputs as the file says, in a copy")
    parser.add_argument("--watch", action="append", default=[],
                        help="register, as the RTL names it, whose own flop is checked along its chain")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    top, ports, instances, text = read_netlist(args.netlist)
    loads = build_loads(instances)
    report = read_chain_report(args.chains)

    # A watched flop is expected where the layout's own netlist places it, so
    # that an edit which moves it fails as the chain does.
    places = {}
    if args.watch:
        for index in range(len(report)):
            try:
                trace_chain(index, instances, loads, places)
            except ChainError:
                pass

    netlist = args.netlist
    if args.edits:
        text = break_netlist(text, instances, loads, args.edits)
        netlist = os.path.join(args.out, "netlist_broken.v")
        with open(netlist, "w") as copy:
            copy.write(text)
        top, ports, instances, text = read_netlist(netlist)
        loads = build_loads(instances)

    # TRACE
    chain_count = len(report)
    if sorted(report) != list(range(chain_count)) or ports.get("scan_in", (None, ""))[1] != f"[{chain_count - 1}:0]":
        sys.exit(f"the chain report and the scan ports disagree on the chain count ({chain_count})")
    scan_flops = sum(1 for name, (master, _) in instances.items() if SCAN_FLOP.match(master) and not SPARE.match(name))
    spare_flops = sum(1 for name, (master, _) in instances.items() if SCAN_FLOP.match(master) and SPARE.match(name))
    if spare_flops:
        print(f"spare scan flops, off the chains by plan: {spare_flops}")
    failures = 0
    lengths = []
    inversions = []
    traced = 0
    print(f"{'chain':>5} {'report':>7} {'traced':>7} {'latches':>7} {'inverts':>7}  end")
    for index in range(chain_count):
        try:
            chain = trace_chain(index, instances, loads)
        except ChainError as error:
            print(f"{index:>5} {report[index]:>7}  FAIL  {error}")
            failures += 1
            lengths.append(report[index])
            inversions.append(report[index] % 2)
            continue
        traced += chain["flops"]
        invert = chain["inversions"] % 2
        problems = []
        if chain["end"] != index:
            problems.append(f"ends at scan_out[{chain['end']}]")
        if chain["flops"] != report[index]:
            problems.append("length differs from the report")
        print(f"{index:>5} {report[index]:>7} {chain['flops']:>7} {chain['latches']:>7} {invert:>7}  "
              f"scan_out[{chain['end']}]{'  FAIL  ' + ', '.join(problems) if problems else ''}")
        failures += bool(problems)
        lengths.append(report[index])
        inversions.append(invert)
    print(f"scan flops in the netlist {scan_flops}, on traced chains {traced}, in the report {sum(report.values())}")
    if scan_flops != sum(report.values()):
        print("FAIL  the netlist and the chain report disagree on the scan flop count")
        failures += 1

    # WATCHED REGISTERS
    # Synthesis names a register's flop after it, with a cell suffix ($_DFF_P_).
    watches = []
    for register in args.watch:
        pattern = re.compile(re.escape(register) + r"(\$_\w+)?")
        found = [name for name in places if pattern.fullmatch(name.lstrip("\\"))]
        if len(found) != 1:
            print(f"FAIL  {register}: {len(found)} flops on the traced chains, 1 expected")
            failures += 1
            continue
        flop = found[0].lstrip("\\")
        chain, place, invert, net = places[found[0]]
        print(f"watched {flop}: chain {chain}, flop {place} of {lengths[chain]}")
        watches.append((flop, chain, place, invert, net))

    # SIMULATION INPUTS
    write_testbench(os.path.join(args.out, "scan_shift_tb.sv"), top, ports, lengths, inversions, watches)
    models = write_models(os.path.join(args.out, "models"))
    with open(os.path.join(args.out, "files.txt"), "w") as files:
        files.write("\n".join(os.path.abspath(path) for path in models + [netlist]) + "\n")
    with open(os.path.join(args.out, "trace.txt"), "w") as trace:
        trace.write(f"trace failures {failures}\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
