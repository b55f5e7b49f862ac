#!/usr/bin/env python3
# ============================================================================
# check_rtl.py : own checks of the RTL: lint and four-state runs
# ============================================================================
#
# The lint runs verilator -Wall on a level's RTL; only the warnings that
# scripts/lint.vlt lists, each with its reason, may stay. Among the others
# are bits that nothing drives (UNDRIVEN), which a two-state simulation reads
# as zero, and widths cut short on assignment (WIDTHTRUNC).
#
# The four-state runs simulate a level's RTL in Icarus Verilog, whose unknown
# values a two-state simulator cannot show. The reset runs hold every input
# that no strobe qualifies at unknown and watch the idle outputs after reset.
# The search run drives only known inputs through one search of the top, so
# an unknown output there comes from the RTL itself. Every output must be
# known in every sample, and zero where its valid or ready is low.

import argparse
import glob
import json
import os
import re
import subprocess
import sys

# ============================================================================
# Settings
# ============================================================================

TOP_OUTPUTS  = ["smp_ready", "res_valid", "res_data", "apb_ready", "apb_slverr", "apb_rdata"]
TOP_PERIODS  = {"clk": "CLK_PERIOD", "pclk": "PCLK_PERIOD"}
LANE_OUTPUTS = ["bank_rvalid", "score_valid", "bank_rdata", "score_sqerr", "score_lowrel"]

# A run with "results" must also see that many results taken, each as its
# bench expects, and no APB write refused
RUNS = [
    {"level": "rpo_lane", "run": "lint"},
    {"level": "cerise_rpo", "run": "lint"},
    {"level": "rpo_lane", "run": "reset", "bench": "scripts/reset_x_lane_tb.sv", "top": "reset_x_lane_tb",
     "outputs": LANE_OUTPUTS, "periods": {"clk": "CLK_PERIOD"}, "parameters": {}},
    {"level": "cerise_rpo", "run": "reset", "bench": "scripts/x_top_tb.sv", "top": "x_top_tb",
     "outputs": TOP_OUTPUTS, "periods": TOP_PERIODS, "parameters": {}},
    {"level": "cerise_rpo", "run": "search", "bench": "scripts/x_top_tb.sv", "top": "x_top_tb",
     "outputs": TOP_OUTPUTS, "periods": TOP_PERIODS, "parameters": {"SEARCH": 1}, "results": 1},
]
LEVELS = sorted({setup["level"] for setup in RUNS})
KINDS  = sorted({setup["run"] for setup in RUNS})
MODELS      = ["tb/models/ICGx1_ASAP7_75t_L.sv", "tb/models/fakeram_256x128.sv", "tb/models/fakeram7_64x256.sv"]
BLACK_BOXES = ["ICGx1_ASAP7_75t_L", "fakeram_256x128", "fakeram7_64x256"]
WAIVERS     = "scripts/lint.vlt"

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


def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            completed = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s (log {log_path})"
        except OSError as error:
            return f"cannot start {command[0]}: {error}"
    if completed.returncode != 0:
        return f"exit {completed.returncode} (log {log_path})"
    return ""


# Icarus prints each unsupported construct once per instance
def compile_errors(log_path):
    errors = []
    with open(log_path) as log:
        for line in log:
            line = line.rstrip()
            if re.search(r":\s*(error|internal error)\b", line) and line not in errors:
                errors.append(line)
    return errors


# ============================================================================
# One run: its inputs
# ============================================================================

def check_run(setup, replacements, work_dir, timeout):
    level = setup["level"]
    label_run = f"{level} {setup['run']}"
    with open(f"designs/{level}.json") as design_file:
        design = json.load(design_file)
    files = [replacements.get(path, path) for path in design["files"]]
    own = [setup["bench"]] if "bench" in setup else [WAIVERS]
    missing = [path for path in files + MODELS + own if not os.path.isfile(path)]
    if missing:
        result(False, f"{label_run} inputs", "missing " + ", ".join(missing))
        return
    for original in replacements:
        if original not in design["files"]:
            result(False, f"{label_run} inputs", f"{original} is not an RTL file of {level}")
            return
    os.makedirs(work_dir, exist_ok=True)
    if setup["run"] == "lint":
        lint(level, files, work_dir, timeout)
    else:
        simulate(setup, design, files, work_dir, timeout)


# ============================================================================
# Lint
# ============================================================================

def lint(level, files, work_dir, timeout):
    log_path = f"{work_dir}/{level}_lint.log"
    problem = run(["verilator", "--lint-only", "-Wall", "--top-module", level,
                   "--Mdir", f"{work_dir}/{level}_lint_obj", WAIVERS] + MODELS + files, log_path, timeout)
    if problem.startswith(("timed out", "cannot start")):
        result(False, f"{level} lint", problem)
        return
    with open(log_path) as log:
        messages = [line.rstrip() for line in log if re.match(r"^%(Warning|Error)", line)]
    if not problem and not messages:
        result(True, f"{level} lint", f"verilator -Wall finds nothing beyond {WAIVERS} in {len(files)} files")
        return
    kinds = {}
    for line in messages:
        match = re.match(r"^%(Warning|Error)(?:-(\w+))?:", line)
        kind = match.group(2) or match.group(1)
        kinds[kind] = kinds.get(kind, 0) + 1
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    result(False, f"{level} lint", f"{problem or 'exit 0'}, {summary or 'no message'}")
    for line in messages[:20]:
        print(f"    {line}")


# ============================================================================
# Four-state run
# ============================================================================

def simulate(setup, design, files, work_dir, timeout):
    level = setup["level"]
    tag   = f"{level}_{setup['run']}"
    label_run = f"{level} {setup['run']}"
    parameters = [f"-P{setup['top']}.{name}={value}" for name, value in setup["parameters"].items()]
    periods = []
    for clock in design["clocks"]:
        if clock["port"] in setup["periods"]:
            periods.append(f"-P{setup['top']}.{setup['periods'][clock['port']]}={clock['period_ns']}")
    if len(periods) != len(setup["periods"]):
        result(False, f"{label_run} inputs", f"clock periods not found in designs/{level}.json")
        return
    parameters += periods

    for stale in glob.glob(f"{work_dir}/{tag}_*"):
        os.remove(stale)
    sources = [setup["bench"]] + files + MODELS

    # RTL as written
    image = f"{work_dir}/{tag}_rtl.vvp"
    compile_log = f"{work_dir}/{tag}_rtl_compile.log"
    problem = run(["iverilog", "-g2012", "-gno-specify", "-o", image, "-s", setup["top"]]
                  + parameters + sources, compile_log, timeout)
    label = "RTL"
    if problem:
        errors = compile_errors(compile_log)
        detail = " | ".join(errors) if errors else problem
        result(False, f"{label_run} rtl_compile", f"iverilog -g2012 rejects the RTL: {detail}")

        # Icarus then runs the RTL as Yosys elaborates it, with no
        # optimization. Branches become ?: there, so an unknown select
        # gives an unknown result instead of taking the else branch.
        label = "elaborated RTL"
        elaborated = f"{work_dir}/{tag}_elaborated.v"
        options = ["--top", level, "--no-implicit-memories"]
        for module in BLACK_BOXES:
            options += ["--blackboxed-module", module]
        script = (f"read_slang {' '.join(options)} {' '.join(files + MODELS)}; "
                  f"hierarchy -check -top {level}; proc; bwmuxmap; bmuxmap; demuxmap; "
                  f"write_verilog -noattr {elaborated}")
        problem = run(["yosys", "-q", "-p", script], f"{work_dir}/{tag}_elaborate.log", timeout)
        if problem or not os.path.isfile(elaborated):
            result(False, f"{label_run} elaborate", f"yosys: {problem or 'no netlist'}")
            return
        result(True, f"{label_run} elaborate", f"yosys read_slang and proc wrote {elaborated}")

        image = f"{work_dir}/{tag}_elaborated.vvp"
        compile_log = f"{work_dir}/{tag}_elaborated_compile.log"
        problem = run(["iverilog", "-g2012", "-gno-specify", "-o", image, "-s", setup["top"]]
                      + parameters + [setup["bench"], elaborated] + MODELS, compile_log, timeout)
        if problem:
            errors = compile_errors(compile_log)
            result(False, f"{label_run} compile", " | ".join(errors) if errors else problem)
            return
    result(True, f"{label_run} compile", f"iverilog -g2012 on the {label}")

    # Run and watch
    simulation_log = f"{work_dir}/{tag}_{'rtl' if label == 'RTL' else 'elaborated'}.log"
    problem = run(["vvp", "-n", image], simulation_log, timeout)
    with open(simulation_log) as log:
        lines = log.read().splitlines()
    if problem or "XCHECK DONE" not in lines:
        result(False, f"{label_run} simulation", problem or f"no end of run in {simulation_log}")
        return
    counts = {}
    taken = None
    for line in lines:
        match = re.match(r"^XCHECK (\w+) samples (\d+) unknown (\d+) nonzero (\d+) first_ns (-?[\d.]+)$", line)
        outcome = re.match(r"^XCHECK results (\d+) refused (\d+) mismatched (\d+)$", line)
        if match:
            counts[match.group(1)] = (int(match.group(2)), int(match.group(3)), int(match.group(4)),
                                      float(match.group(5)))
        elif outcome:
            taken = (int(outcome.group(1)), int(outcome.group(2)), int(outcome.group(3)))
        elif line.startswith("XCHECK") and line != "XCHECK DONE":
            result(False, f"{label_run} simulation", f"unparsed line: {line}")
            return
    if "results" in setup:
        if taken is None:
            result(False, f"{label_run} results", f"not reported in {simulation_log}")
        elif taken != (setup["results"], 0, 0):
            result(False, f"{label_run} results", f"{taken[0]} results taken, {taken[1]} APB writes refused, "
                                                  f"{taken[2]} results unlike the bench's expectation; expected "
                                                  f"{setup['results']} taken and none refused or unlike ({label})")
        else:
            result(True, f"{label_run} results", f"{taken[0]} taken as the bench expects, no APB write refused "
                                                 f"({label})")
    for output in setup["outputs"]:
        name = f"{label_run} {output}"
        if output not in counts:
            result(False, name, f"not reported in {simulation_log}")
            continue
        samples, unknown, nonzero, first = counts[output]
        if samples == 0:
            result(False, name, "never sampled")
        elif unknown == 0 and nonzero == 0:
            result(True, name, f"known, and zero where idle, in all {samples} samples after reset ({label})")
        else:
            result(False, name, f"unknown in {unknown} and nonzero while idle in {nonzero} of {samples} "
                                f"samples, first at {first:.3f} ns ({label})")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=LEVELS, action="append",
                        help="level to check, default both")
    parser.add_argument("--run", choices=KINDS, action="append",
                        help="kind of run, default all: lint and reset (both levels), search (the top)")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="lint and simulate COPY in place of the RTL file")
    parser.add_argument("--work", default="build/work_checks/rtl", help="work folder")
    parser.add_argument("--timeout", type=int, default=600, help="seconds per tool run")
    options = parser.parse_args()

    replacements = {}
    for pair in options.replace:
        original, _, copy = pair.partition("=")
        if not copy:
            result(False, "inputs", f"--replace {pair} is not RTL=COPY")
            continue
        replacements[original] = copy

    for setup in RUNS:
        if setup["level"] not in (options.level or LEVELS) or setup["run"] not in (options.run or KINDS):
            continue
        try:
            check_run(setup, replacements, options.work, options.timeout)
        except (OSError, ValueError, KeyError) as error:
            result(False, f"{setup['level']} {setup['run']} inputs", str(error))

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed > 0 or passed == 0 else 0)


if __name__ == "__main__":
    main()
