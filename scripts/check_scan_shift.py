#!/usr/bin/env python3
# ============================================================================
# check_scan_shift.py : shift simulation through every chain of a placed level
# ============================================================================

import argparse
import os
import random
import re
import subprocess
import sys

# ============================================================================
# Settings
# ============================================================================

LEVELS       = ("rpo_lane", "cerise_rpo")
CLOCKS       = ("clk", "pclk")
HELD_HIGH    = ("rst_n", "presetn", "scan_en", "test_mode")
PERIOD_NS    = 10
SETTLE_NS    = 1
SPARE_CYCLES = 256
SEED         = 7
LIB_GROUPS   = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS     = ("LVT", "RVT", "SLVT")

passed = 0
failed = 0


def result(ok, name, detail):
    global passed, failed
    if ok:
        passed += 1
        print(f"PASS {name}: {detail}", flush=True)
    else:
        failed += 1
        print(f"FAIL {name}: {detail}", flush=True)


def finish():
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed > 0 or passed == 0 else 0)


def run(command, log_path, timeout, env=None):
    with open(log_path, "w") as log:
        try:
            completed = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                       timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s (log {log_path})"
        except OSError as error:
            return f"cannot start {command[0]}: {error}"
    if completed.returncode != 0:
        with open(log_path) as log:
            tail = [line.rstrip() for line in log.readlines()[-5:]]
        return f"exit {completed.returncode} (log {log_path}): " + " | ".join(tail)
    return ""


# ============================================================================
# Chain report
# ============================================================================

def read_chains(path):
    chains = []
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines or not lines[0].startswith("scan in"):
        raise ValueError(f"{path} has no header line")
    for line in lines[1:]:
        if not line.strip():
            continue
        match = re.match(r"^(scan_in\[(\d+)\])\s+(scan_out\[(\d+)\])\s+(\w+)\s+(\d+)\s+\S+$", line)
        if not match:
            raise ValueError(f"unparsed line in {path}: {line}")
        chains.append({"in": match.group(1), "index": int(match.group(2)),
                       "out": match.group(3), "out_index": int(match.group(4)),
                       "clock": match.group(5), "flops": int(match.group(6))})
    if not chains:
        raise ValueError(f"{path} lists no chain")
    return chains


# ============================================================================
# Netlist ports
# ============================================================================

def read_ports(netlist, top):
    with open(netlist) as source:
        text = source.read()
    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)^endmodule",
                       text, re.S | re.M)
    if not header:
        raise ValueError(f"module {top} not found in {netlist}")
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", header.group(2), re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        ports[name] = (direction, width)
    if not ports:
        raise ValueError(f"no ports parsed for {top} in {netlist}")
    return ports


def read_lef_ports(lef):
    ports = {}
    with open(lef) as source:
        text = source.read()
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", text, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        if not direction:
            raise ValueError(f"pin {name} in {lef} has no direction")
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, 0)
        previous = ports.get(base, (direction.group(1).lower(), 0))
        ports[base] = (previous[0], max(previous[1], bit + 1))
    if not ports:
        raise ValueError(f"no pins parsed from {lef}")
    return ports


def declaration(direction, name, width):
    vector = f"[{width - 1}:0] " if width > 1 else ""
    return f"  {direction} wire {vector}{name}"


# ============================================================================
# Generated sources
# ============================================================================

def write_cell_models(work_dir, kit, timeout):
    libraries = []
    for flavour in FLAVOURS:
        for group in LIB_GROUPS:
            names = sorted(name for name in os.listdir(f"{kit}/lib/NLDM")
                           if name.startswith(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_2"))
            if not names:
                raise ValueError(f"no {group} {flavour} typical Liberty in {kit}/lib/NLDM")
            libraries.append(f"{kit}/lib/NLDM/{names[0]}")
    models = f"{work_dir}/cell_models.v"
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries)
    script += f" write_verilog -noattr {models}"
    problem = run(["yosys", "-q", "-p", script], f"{work_dir}/cell_models.log", timeout)
    if problem:
        raise ValueError(f"yosys: {problem}")
    return models


# Liberty leaves the clock gate without a function, so every flavour
# reuses the bench's own model of the LVT cell.
def write_clock_gate_wrappers(work_dir):
    path = f"{work_dir}/clock_gate_flavours.v"
    with open(path, "w") as wrapper:
        for suffix in ("R", "SL"):
            wrapper.write(f"module ICGx1_ASAP7_75t_{suffix} (output GCLK, input ENA, input SE, input CLK);\n"
                          f"  ICGx1_ASAP7_75t_L u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\n"
                          f"endmodule\n\n")
    return path


# At the top each lane is a pass-through, so a lane's chain port shows
# the top's own wiring alone.
def write_lane_stub(work_dir, lef):
    ports = read_lef_ports(lef)
    path = f"{work_dir}/rpo_lane_stub.v"
    lines = ["module rpo_lane ("]
    lines.append(",\n".join(declaration(direction, name, width)
                            for name, (direction, width) in sorted(ports.items())))
    lines.append(");")
    for name, (direction, width) in sorted(ports.items()):
        if direction != "output":
            continue
        if name == "scan_out":
            lines.append("  assign scan_out = scan_in;")
        else:
            lines.append(f"  assign {name} = '0;")
    lines.append("endmodule")
    with open(path, "w") as stub:
        stub.write("\n".join(lines) + "\n")
    return path


def write_bench(work_dir, top, ports, scan_width, cycles, pattern_file):
    clocks = [name for name in CLOCKS if name in ports]
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in clocks or name in ("scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction == "input" and name in HELD_HIGH:
            connections.append(f"    .{name}(1'b1)")
        elif direction == "input":
            connections.append(f"    .{name}({width}'d0)")
        else:
            connections.append(f"    .{name}()")
    half = PERIOD_NS // 2
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for clock in clocks:
        lines.append(f"  logic {clock} = 1'b0;")
    lines += [f"  logic [{scan_width - 1}:0] scan_in = '0;",
              f"  wire  [{scan_width - 1}:0] scan_out;",
              f"  logic [{scan_width - 1}:0] pattern [0:{cycles - 1}];", ""]
    for clock in clocks:
        lines.append(f"  always #{half} {clock} = ~{clock};")
    lines += ["", f"  {top} u_dut (", ",\n".join(connections), "  );", "",
              "  initial begin",
              f"    $readmemb(\"{pattern_file}\", pattern);",
              f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
              f"      @(negedge {clocks[0]});",
              "      scan_in = pattern[cycle];",
              f"      #{SETTLE_NS};",
              "      $display(\"SHIFT %b\", scan_out);",
              "    end",
              "    $display(\"SHIFT DONE\");",
              "    $finish;",
              "  end", "", "endmodule"]
    path = f"{work_dir}/scan_shift_tb.sv"
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")
    return path


# ============================================================================
# Comparison
# ============================================================================

def judge(stream_in, stream_out, length, inverted):
    flip = str.maketrans("01", "10")
    expected = stream_in.translate(flip) if inverted else stream_in
    window = len(stream_out) - length
    if window < SPARE_CYCLES // 2:
        return False, f"only {window} bits after a chain of {length}"
    if stream_out[length:] == expected[:window]:
        return True, f"{window} bits matched"
    unknown = sum(1 for bit in stream_out[length:] if bit not in "01")
    for delay in range(0, len(stream_out) - SPARE_CYCLES // 2):
        for polarity, candidate in (("even", stream_in), ("odd", stream_in.translate(flip))):
            if stream_out[delay:] == candidate[:len(stream_out) - delay]:
                return False, (f"output follows the input after {delay} cycles with {polarity} "
                               f"inversion, expected {length} cycles and "
                               f"{'odd' if inverted else 'even'}")
    mismatched = sum(1 for got, want in zip(stream_out[length:], expected) if got != want)
    return False, f"{mismatched} of {window} bits wrong after {length} cycles, {unknown} unknown"


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--odb", help="placed database in place of build/LEVEL/4_place.odb")
    parser.add_argument("--work", help="work folder")
    parser.add_argument("--timeout", type=int, default=900, help="seconds per tool run")
    options = parser.parse_args()

    level = options.level
    work_dir = options.work or f"build/work_checks/scan_{level}"
    os.makedirs(work_dir, exist_ok=True)
    kit = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"

    # Chains and netlist
    try:
        chains = read_chains(f"build/{level}/reports/scan_chains.rpt")
    except (OSError, ValueError) as error:
        result(False, "chains", str(error))
        finish()
    result(True, "chains", f"{len(chains)} chains in build/{level}/reports/scan_chains.rpt")

    netlist = f"{work_dir}/{level}.v"
    lane_ports = f"{work_dir}/lane_ports.txt"
    for stale in (netlist, lane_ports):
        if os.path.exists(stale):
            os.remove(stale)
    env = dict(os.environ, LEVEL=level, WORK_DIR=work_dir,
               PLACED_ODB=options.odb or f"build/{level}/4_place.odb")
    problem = run(["openroad", "-exit", "-no_init", "-threads", "4",
                   "scripts/write_scan_netlist.tcl"], f"{work_dir}/write_netlist.log",
                  options.timeout, env)
    if problem or not os.path.isfile(netlist):
        result(False, "netlist", problem or f"{netlist} not written")
        finish()
    try:
        ports = read_ports(netlist, level)
    except (OSError, ValueError) as error:
        result(False, "netlist", str(error))
        finish()
    missing = [name for name in ("scan_in", "scan_out", "scan_en", "test_mode", "clk") if name not in ports]
    if missing:
        result(False, "netlist", f"{netlist} lacks ports {', '.join(missing)}")
        finish()
    result(True, "netlist", f"{netlist}, {len(ports)} ports")

    # Expected chains
    # A chain inverts once per flop, since SDFH has only QN. Any inverter
    # between its flops would show as a polarity failure.
    expected = {}
    for chain in chains:
        expected[chain["index"]] = {"out": chain["out_index"], "flops": chain["flops"],
                                    "inverted": chain["flops"] % 2 == 1,
                                    "what": f"{chain['flops']} flops on {chain['clock']}", "wiring": ""}
    scan_width = ports["scan_in"][1]

    # Lane chains at the top
    if level == "cerise_rpo":
        try:
            lane_chains = read_lef_ports("build/rpo_lane/rpo_lane.lef")["scan_in"][1]
            with open(lane_ports) as listing:
                rows = [line.split() for line in listing if line.strip()]
        except (OSError, ValueError, KeyError) as error:
            result(False, "lane_ports", str(error))
            finish()
        reached = {}
        for row in rows:
            if len(row) != 4 or not row[3].isdigit():
                result(False, "lane_ports", f"unparsed line in {lane_ports}: {' '.join(row)}")
                finish()
            reached[(row[0], row[1])] = (row[2], int(row[3]))
        for lane in sorted({row[0] for row in rows}):
            number = int(re.sub(r"\D", "", lane))
            for bit in range(lane_chains):
                index = number * lane_chains + bit
                port_in, inversions_in = reached.get((lane, f"scan_in[{bit}]"), ("-", 0))
                port_out, inversions_out = reached.get((lane, f"scan_out[{bit}]"), ("-", 0))
                wiring = ""
                if port_in != f"scan_in[{index}]" or port_out != f"scan_out[{index}]":
                    wiring = (f"{lane}/scan_in[{bit}] comes from {port_in} and "
                              f"{lane}/scan_out[{bit}] goes to {port_out}")
                expected[index] = {"out": index, "flops": 0,
                                   "inverted": (inversions_in + inversions_out) % 2 == 1,
                                   "what": f"through {lane} chain {bit}", "wiring": wiring}
    unchained = [index for index in range(scan_width) if index not in expected]
    if unchained:
        result(False, "chains", "scan_in bits with no chain: " + ", ".join(map(str, unchained)))

    # Models, stub and bench
    sources = []
    try:
        sources.append(write_cell_models(work_dir, kit, options.timeout))
        sources.append("tb/models/ICGx1_ASAP7_75t_L.sv")
        sources.append(write_clock_gate_wrappers(work_dir))
        if level == "rpo_lane":
            sources += ["tb/models/fakeram_256x128.sv", "tb/models/fakeram7_64x256.sv"]
        else:
            sources.append(write_lane_stub(work_dir, "build/rpo_lane/rpo_lane.lef"))
    except (OSError, ValueError) as error:
        result(False, "models", str(error))
        finish()
    for path in sources:
        if not os.path.isfile(path):
            result(False, "models", f"{path} is missing")
            finish()
    result(True, "models", f"{len(sources)} model files")

    cycles = max(chain["flops"] for chain in expected.values()) + SPARE_CYCLES
    generator = random.Random(SEED)
    pattern = [[generator.randint(0, 1) for _ in range(scan_width)] for _ in range(cycles)]
    pattern_file = f"{work_dir}/pattern.mem"
    with open(pattern_file, "w") as memory:
        for row in pattern:
            memory.write("".join(str(bit) for bit in reversed(row)) + "\n")
    bench = write_bench(work_dir, level, ports, scan_width, cycles, pattern_file)

    # Compile and shift
    image = f"{work_dir}/scan_shift.vvp"
    problem = run(["iverilog", "-g2012", "-gno-specify", "-o", image, "-s", "scan_shift_tb",
                   bench, netlist] + sources, f"{work_dir}/compile.log", options.timeout)
    if problem:
        result(False, "compile", problem)
        finish()
    result(True, "compile", f"iverilog, {cycles} cycles to shift")

    simulation_log = f"{work_dir}/simulation.log"
    problem = run(["vvp", "-n", image], simulation_log, options.timeout)
    with open(simulation_log) as log:
        lines = log.read().splitlines()
    samples = [line.split()[1] for line in lines if line.startswith("SHIFT ") and line != "SHIFT DONE"]
    if problem or "SHIFT DONE" not in lines or len(samples) != cycles:
        result(False, "simulation", problem or f"{len(samples)} of {cycles} cycles in {simulation_log}")
        finish()
    result(True, "simulation", f"{cycles} shift cycles at {PERIOD_NS} ns")

    # Chains
    for index in sorted(expected):
        chain = expected[index]
        name = f"chain scan_in[{index}]"
        if chain["wiring"]:
            result(False, name, chain["wiring"])
            continue
        stream_in = "".join(str(row[index]) for row in pattern)
        stream_out = "".join(sample[scan_width - 1 - chain["out"]] for sample in samples)
        ok, detail = judge(stream_in, stream_out, chain["flops"], chain["inverted"])
        polarity = "odd" if chain["inverted"] else "even"
        result(ok, name, f"{chain['what']}, {polarity} inversion, {detail}")

    finish()


if __name__ == "__main__":
    main()
