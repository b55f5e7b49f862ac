#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : flat timing of the top and its eight lanes
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import signal
import subprocess
import sys

# ============================================================================
# Settings
# ============================================================================

MODES     = ("func", "shift")
CORNERS   = (("SS", "slow"), ("FF", "fast"))
LANES     = tuple(f"u_lane{index}" for index in range(8))
SCRIPT    = "scripts/flat_timing.tcl"
TIMEOUT_S = 1800
SHOWN     = 10

RESULTS = ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "setup_crossing", "hold_crossing",
           "slew_over", "cap_over")
COUNTS  = ("slew_over", "cap_over")

problems = []
running = set()


def fail(text):
    problems.append(text)
    print(f"FAIL {text}", flush=True)


def finish(options, table, counts):
    write_report(options, table, counts)
    print("FLAT TIMING FAIL" if problems else "FLAT TIMING PASS")
    sys.exit(1 if problems else 0)


# A session runs in its own process group, so that a time-out also ends
# the children it started. The groups still running are ended on exit.
def run(command, log_path, timeout, env):
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT,
                                       env=env, start_new_session=True)
        except OSError as error:
            return f"cannot start {command[0]}: {error}"
        running.add(process.pid)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return f"timed out after {timeout} s (log {log_path})"
        finally:
            running.discard(process.pid)
    if status != 0:
        return f"exit {status} (log {log_path})"
    return ""


def read_lines(path):
    with open(path, errors="replace") as source:
        return source.read().splitlines()


# ============================================================================
# Inputs
# ============================================================================

def check_inputs(options):
    inputs = {
        "tech set-up":    options.tech,
        "top database":   options.top_odb,
        "top SPEF":       options.top_spef,
        "lane database":  options.lane_odb,
        "lane SPEF":      options.lane_spef,
        "func SDC":       options.func_sdc,
        "shift SDC":      options.shift_sdc,
        "session script": SCRIPT,
    }
    for name, path in inputs.items():
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"input {name}: {path} is missing or empty")

    # A SPEF of the wrong level would annotate nothing, so its design name
    # is checked before any session starts. The finish stage writes the
    # SPEF after the database, and an older one belongs to an earlier run.
    for name, path, design, odb in (("top SPEF", options.top_spef, "cerise_rpo", options.top_odb),
                                    ("lane SPEF", options.lane_spef, "rpo_lane", options.lane_odb)):
        if not os.path.isfile(path):
            continue
        if os.path.isfile(odb) and os.path.getmtime(path) < os.path.getmtime(odb):
            fail(f"input {name}: {path} is older than {odb}")
        with open(path, errors="replace") as source:
            header = source.read(4096)
        match = re.search(r'^\*DESIGN\s+"?([^"\s]+)"?', header, re.M)
        if not match:
            fail(f"input {name}: {path} has no *DESIGN line")
        elif match.group(1) != design:
            fail(f"input {name}: {path} is for {match.group(1)}, not {design}")


# ============================================================================
# Netlists
# ============================================================================

def write_netlists(options, counts):
    netlists = {"cerise_rpo": (options.top_odb, f"{options.out}/cerise_rpo.v"),
                "rpo_lane":   (options.lane_odb, f"{options.out}/rpo_lane.v")}
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(2, options.threads)) as pool:
        for level, (odb, netlist) in netlists.items():
            if os.path.exists(netlist):
                os.remove(netlist)
            env = dict(os.environ, FLAT_STEP="netlist", FLAT_TECH=options.tech,
                       FLAT_ODB=odb, FLAT_NETLIST=netlist)
            log = f"{options.out}/netlist_{level}.log"
            command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", SCRIPT]
            jobs[level] = (pool.submit(run, command, log, options.timeout, env), log, netlist)
    for level, (job, log, netlist) in jobs.items():
        problem = job.result()
        lines = read_lines(log) if os.path.exists(log) else []
        if problem or "flat_timing: done" not in lines or not os.path.isfile(netlist):
            fail(f"netlist {level}: {problem or 'incomplete, see ' + log}")
            continue
        for line in lines:
            match = re.match(r"^flat_timing: netlist (\S+) (\d+) instances", line)
            if match:
                counts[match.group(1)] = int(match.group(2))
                print(line.replace("flat_timing: ", ""), flush=True)
        if level not in counts:
            fail(f"netlist {level}: no instance count in {log}")
    return {level: netlist for level, (odb, netlist) in netlists.items()}


# ============================================================================
# Sessions
# ============================================================================

def run_session(options, netlists, mode, corner, role):
    folder = f"{options.out}/{mode}_{corner}"
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(folder):
        os.remove(f"{folder}/{name}")
    env = dict(os.environ, FLAT_STEP="timing", FLAT_TECH=options.tech, FLAT_CORNER=role,
               FLAT_OUT=folder, FLAT_TOP_NETLIST=netlists["cerise_rpo"],
               FLAT_LANE_NETLIST=netlists["rpo_lane"], FLAT_TOP_SPEF=options.top_spef,
               FLAT_LANE_SPEF=options.lane_spef, FLAT_SDC=getattr(options, f"{mode}_sdc"))
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", SCRIPT]
    problem = run(command, f"{folder}/session.log", options.timeout, env)
    return folder, problem


def section(lines, name):
    try:
        first = lines.index(f"flat_timing: {name} begin")
        last = lines.index(f"flat_timing: {name} end")
    except ValueError:
        return None
    return lines[first + 1:last]


def judge_session(mode, corner, folder, problem, counts):
    label = f"{mode} {corner}"
    log = f"{folder}/session.log"
    lines = read_lines(log) if os.path.exists(log) else []
    for line in lines:
        if line.startswith("flat_timing: error"):
            fail(f"{label}: {line.replace('flat_timing: error ', '')}")
        elif re.match(r"^Error", line):
            fail(f"{label}: {line}")
    if problem or "flat_timing: done" not in lines:
        fail(f"{label}: session {problem or f'ended early (log {log})'}")

    # Warnings while the parasitics and the SDC are read
    for name in ("spef", "sdc"):
        body = section(lines, name)
        if body is None:
            if "flat_timing: done" in lines:
                fail(f"{label}: no {name} section in {log}")
            continue
        warnings = [line for line in body if line.startswith("Warning")]
        for line in warnings[:SHOWN]:
            fail(f"{label}: {name} warning: {line}")
        if len(warnings) > SHOWN:
            fail(f"{label}: {len(warnings) - SHOWN} more {name} warnings in {log}")

    results = {}
    for line in lines:
        match = re.match(r"^flat_timing: result (\S+)\s+(\S+)$", line)
        if match:
            results[match.group(1)] = match.group(2)
    for name in RESULTS:
        value = results.get(name)
        if value is None:
            if "flat_timing: done" in lines:
                fail(f"{label}: no {name} in {log}")
            continue
        try:
            results[name] = float(value)
        except ValueError:
            fail(f"{label}: {name} is '{value}', no path found")
            results[name] = None

    # The netlist counts include the blocks, which are the top's eight lanes
    expected = {lane: counts.get("rpo_lane") for lane in LANES}
    expected["top"] = counts.get("cerise_rpo", 0) - len(LANES)
    for name, count in expected.items():
        value = results.get(f"cells_{name}")
        if value is not None and value != str(count):
            fail(f"{label}: {name} has {value} cells linked, its netlist {count}")

    judge_annotation(label, folder, results)
    return results


# Drivers without a load (dummy clock loads, unused SRAM bits and ports)
# have nothing to annotate. Every other driver needs its net in a SPEF.
def judge_annotation(label, folder, results):
    path = f"{folder}/unannotated.rpt"
    if not os.path.exists(path):
        if "unannotated" in results:
            fail(f"{label}: {path} is missing")
        return
    loaded = []
    for line in read_lines(path):
        match = re.match(r"^(unannotated|partial|unloaded)\s+(\S+)$", line)
        if not match:
            fail(f"{label}: unparsed line in {path}: {line}")
            continue
        if match.group(1) != "unloaded":
            loaded.append((match.group(1), match.group(2)))
    by_level = {}
    for kind, pin in loaded:
        level = pin.split("/")[0] if pin.split("/")[0] in LANES else "top"
        by_level.setdefault(level, []).append(f"{kind} {pin}")
    for level, pins in sorted(by_level.items()):
        shown = ", ".join(pins[:SHOWN])
        more = f" and {len(pins) - SHOWN} more" if len(pins) > SHOWN else ""
        fail(f"{label}: {level} has {len(pins)} loaded drivers without parasitics: {shown}{more}")


# ============================================================================
# Report
# ============================================================================

def figure(value):
    return "-" if value is None else f"{value:.1f}"


def count(value):
    return "-" if value is None else f"{value:.0f}"


def write_report(options, table, counts):
    header = ("mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS",
              "cross setup", "cross hold", "slew over", "cap over", "unloaded")
    rows = [header]
    for (mode, corner), results in table.items():
        rows.append((mode, corner)
                    + tuple(count(results.get(name)) if name in COUNTS else figure(results.get(name))
                            for name in RESULTS)
                    + (str(results.get("unloaded", "-")),))
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    top_cells = counts["cerise_rpo"] - len(LANES) if "cerise_rpo" in counts else "-"
    body = [f"top      {options.top_odb}, {options.top_spef}",
            f"lane     {options.lane_odb}, {options.lane_spef}",
            f"cells    top {top_cells}, each lane {counts.get('rpo_lane', '-')}",
            "",
            "Slack is in ps. The cross columns hold paths through a lane's pins, the over",
            "columns count pins over Liberty's slew and capacitance limits on every cell of",
            "both levels, and unloaded counts the drivers that reach no load and so have",
            "nothing to annotate.",
            ""]
    for row in rows:
        body.append("  ".join(cell.ljust(widths[column]) if column < 2 else cell.rjust(widths[column])
                              for column, cell in enumerate(row)))
    for line in body:
        print(line, flush=True)

    rule = "# " + "=" * 76
    lines = [rule, "# flat_timing.rpt : generated by scripts/flat_timing.py", rule, ""] + body + [""]
    lines.extend(f"FAIL {text}" for text in problems)
    lines.append("FLAT TIMING FAIL" if problems else "FLAT TIMING PASS")
    with open(f"{options.out}/flat_timing.rpt", "w") as report:
        report.write("\n".join(lines) + "\n")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Flat timing of cerise_rpo with its lane netlists")
    parser.add_argument("--top-odb", default="build/cerise_rpo/6_final.odb")
    parser.add_argument("--top-spef", default="build/cerise_rpo/6_final.spef")
    parser.add_argument("--lane-odb", default="build/rpo_lane/6_final.odb")
    parser.add_argument("--lane-spef", default="build/rpo_lane/6_final.spef")
    parser.add_argument("--tech", default="build/tech/tech.tcl")
    parser.add_argument("--func-sdc", default="constraints/cerise_rpo_func.sdc")
    parser.add_argument("--shift-sdc", default="constraints/cerise_rpo_shift.sdc")
    parser.add_argument("--out", default="build/flat_timing")
    parser.add_argument("--threads", type=int, default=4, choices=range(1, 5))
    parser.add_argument("--timeout", type=int, default=TIMEOUT_S, help="seconds per session")
    options = parser.parse_args()

    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    os.makedirs(options.out, exist_ok=True)
    report = f"{options.out}/flat_timing.rpt"
    if os.path.exists(report):
        os.remove(report)

    table = {}
    counts = {}
    check_inputs(options)
    if problems:
        finish(options, table, counts)

    netlists = write_netlists(options, counts)
    if problems:
        finish(options, table, counts)

    # One single-threaded session for each mode and corner, as many at once
    # as the thread budget allows
    sessions = [(mode, corner, role) for mode in MODES for corner, role in CORNERS]
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.threads) as pool:
        jobs = {(mode, corner): pool.submit(run_session, options, netlists, mode, corner, role)
                for mode, corner, role in sessions}
        for (mode, corner), job in jobs.items():
            folder, problem = job.result()
            table[(mode, corner)] = judge_session(mode, corner, folder, problem, counts)

    for (mode, corner), results in table.items():
        for name in ("setup_wns", "hold_wns"):
            value = results.get(name)
            if isinstance(value, float) and value < 0:
                fail(f"{mode} {corner}: {name.replace('_', ' ')} {value:.1f} ps")
        for name, what in (("slew_over", "slew"), ("cap_over", "capacitance")):
            value = results.get(name)
            if isinstance(value, float) and value > 0:
                fail(f"{mode} {corner}: {value:.0f} pins over Liberty's {what} limit")

    finish(options, table, counts)


def end_sessions(*arguments):
    for pid in list(running):
        try:
            os.killpg(pid, signal.SIGKILL)
        except ProcessLookupError:
            pass
    if arguments:
        sys.exit(128 + arguments[0])


if __name__ == "__main__":
    signal.signal(signal.SIGTERM, end_sessions)
    signal.signal(signal.SIGINT, end_sessions)
    try:
        main()
    finally:
        end_sessions()
