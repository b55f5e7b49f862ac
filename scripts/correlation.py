#!/usr/bin/env python3
# ============================================================================
# correlation.py : stage estimates against extraction on the routed level
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import textwrap
import time

# ============================================================================
# Settings
# ============================================================================

LEVELS = ("rpo_lane", "cerise_rpo")
STAGES = (
    ("4_place", "setup_margin_place_ps"),
    ("5_cts",   "setup_margin_cts_ps"),
    ("6_grt",   "setup_margin_grt_ps"),
)

WORST_ENDPOINTS   = 1000
OPTIMISM_LIMIT_PS = 15.0
STAGE_PASS_SHARE  = 0.95
CAP_TOLERANCE     = 0.10
LONG_NET_UM       = 20.0
LAYER_SHARE       = 0.80
LAYER_MIN_NETS    = 20
LISTED_MISSING    = 20

checks = []


def result(ok, name, detail):
    checks.append((ok, name, detail))
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)


def problem(name, detail):
    result(False, name, detail)


# ============================================================================
# Flow set-up
# ============================================================================

# The level's top routing layer takes the value without a layer above it,
# as set_tech_rc gives it in the flow
def read_tech(path, level):
    with open(path) as source:
        text = source.read()
    layer_rc = {}
    for layer, resistance, capacitance in re.findall(
            r"^set\s+layer_rc\((\w+)\)\s+\{(\S+)\s+(\S+)\}\s*$", text, re.M):
        layer_rc[layer] = float(capacitance)
    if not layer_rc:
        raise ValueError(f"no layer_rc in {path}")
    settings = os.path.join("flow", "settings", f"{level}.tcl")
    with open(settings) as source:
        match = re.search(r"^set\s+max_routing_layer\s+(\w+)\s*$", source.read(), re.M)
    if not match:
        raise ValueError(f"no max_routing_layer in {settings}")
    top_layer = match.group(1)
    top = re.search(r"^set\s+layer_top_rc\(" + top_layer + r"\)\s+\{(\S+)\s+(\S+)\}\s*$", text, re.M)
    if not top:
        raise ValueError(f"no layer_top_rc({top_layer}) in {path}")
    layer_rc[top_layer] = float(top.group(2))
    margins = {}
    for stage, name in STAGES:
        match = re.search(r"^set\s+" + name + r"\s+(-?\d+(?:\.\d+)?)\s*$", text, re.M)
        if not match:
            raise ValueError(f"no {name} in {path}")
        margins[stage] = float(match.group(1))
    return layer_rc, margins


# ============================================================================
# Endpoint reports
# ============================================================================

# report_checks -format end, one table per path group. The cell in
# parentheses is dropped from the key, because repair resizes cells between
# stages and the pin stays the same.
ENDPOINT_LINE = re.compile(
    r"^(\S+)(?: \([^)]*\))?\s+(-?\d+(?:\.\d+)?)\s+(-?\d+(?:\.\d+)?)\s+(-?\d+(?:\.\d+)?) \((MET|VIOLATED)\)$")
SKIPPED_LINE = re.compile(r"^(\S+/\S+ group \S+( \S+)*|\s*Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+)$")


def read_endpoints(path):
    slacks = {}
    with open(path) as report:
        lines = report.read().splitlines()
    for line in lines:
        if not line.strip() or SKIPPED_LINE.match(line):
            continue
        match = ENDPOINT_LINE.match(line)
        if not match:
            raise ValueError(f"unparsed line in {path}: {line}")
        name, slack = match.group(1), float(match.group(4))
        slacks[name] = min(slack, slacks.get(name, slack))
    if not slacks:
        raise ValueError(f"{path} lists no endpoint")
    return slacks


# ============================================================================
# Routed nets and SPEF
# ============================================================================

def read_net_layers(path):
    nets = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 2:
                raise ValueError(f"unparsed line in {path}: {line.rstrip()}")
            lengths = {}
            for field in fields[2:]:
                match = re.match(r"^(\w+)=(\d+(?:\.\d+)?)$", field)
                if not match:
                    raise ValueError(f"unparsed field in {path}: {field}")
                lengths[match.group(1)] = float(match.group(2))
            nets[fields[0].replace("\\", "")] = lengths
    if not nets:
        raise ValueError(f"{path} lists no routed net")
    return nets


# Total wire capacitance of each net in fF, ground plus coupling, from the
# *CAP sections. The SPEF is written with PIN_CAP NONE, so no pin is in it.
def read_spef_caps(path):
    unit_scale = {"PF": 1000.0, "FF": 1.0}
    scale = None
    names = {}
    caps = {}
    net = None
    in_name_map = False
    in_cap = False
    with open(path) as spef:
        for line in spef:
            line = line.strip()
            if line.startswith("*C_UNIT"):
                fields = line.split()
                if len(fields) != 3 or fields[2].upper() not in unit_scale:
                    raise ValueError(f"unparsed capacitance unit in {path}: {line}")
                scale = float(fields[1]) * unit_scale[fields[2].upper()]
            elif line == "*NAME_MAP":
                in_name_map = True
            elif in_name_map and line.startswith("*") and line[1:2].isdigit():
                index, name = line.split(None, 1)
                names[index] = name.replace("\\", "")
            elif line.startswith("*D_NET"):
                in_name_map = False
                fields = line.split()
                if len(fields) != 3:
                    raise ValueError(f"unparsed net header in {path}: {line}")
                net = names.get(fields[1], fields[1].replace("\\", ""))
                caps[net] = 0.0
                in_cap = False
            elif line == "*CAP":
                in_cap = True
            elif line.startswith("*RES") or line.startswith("*END") or line.startswith("*CONN"):
                in_cap = False
            elif in_cap and line:
                fields = line.split()
                if len(fields) not in (3, 4):
                    raise ValueError(f"unparsed capacitance in {path}: {line}")
                caps[net] += float(fields[-1])
            elif line.startswith("*PORTS"):
                in_name_map = False
    if scale is None:
        raise ValueError(f"no *C_UNIT in {path}")
    if not caps:
        raise ValueError(f"no *D_NET in {path}")
    return {net: cap * scale for net, cap in caps.items()}


# Least-squares C per um of every layer that carries at least 1% of the
# length, the other layers taken at the flow's value. For the report only.
def fit_layers(long_nets, layer_rc):
    total = {}
    for lengths, _ in long_nets:
        for layer, length in lengths.items():
            total[layer] = total.get(layer, 0.0) + length
    overall = sum(total.values())
    fitted = sorted(layer for layer in total if total[layer] >= 0.01 * overall and layer in layer_rc)
    size = len(fitted)
    if size == 0:
        return {}
    matrix = [[0.0] * (size + 1) for _ in range(size)]
    for lengths, extracted in long_nets:
        rest = extracted - sum(length * layer_rc.get(layer, 0.0)
                               for layer, length in lengths.items() if layer not in fitted)
        row = [lengths.get(layer, 0.0) for layer in fitted]
        for i in range(size):
            for j in range(size):
                matrix[i][j] += row[i] * row[j]
            matrix[i][size] += row[i] * rest
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(matrix[r][column]))
        if abs(matrix[pivot][column]) < 1e-12:
            return {}
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        for r in range(size):
            if r != column:
                factor = matrix[r][column] / matrix[column][column]
                for c in range(column, size + 1):
                    matrix[r][c] -= factor * matrix[column][c]
    return {layer: matrix[i][size] / matrix[i][i] for i, layer in enumerate(fitted)}


# ============================================================================
# Comparisons
# ============================================================================

# OpenRCX writes no per-layer split of a net's capacitance, so each routed
# net over 20 um is estimated from its own lengths per layer and the flow's
# C per um, and compared whole with the SPEF. A layer is judged on the nets
# that lie at least 80% on it, whose error is then mostly that layer's.
def compare_capacitance(nets, spef_caps, layer_rc, lines):
    long_nets = []
    missing = []
    unknown_layers = set()
    for name, lengths in nets.items():
        length = sum(lengths.values())
        if length <= LONG_NET_UM:
            continue
        if name not in spef_caps:
            missing.append(name)
            continue
        unknown_layers.update(layer for layer in lengths if layer not in layer_rc)
        long_nets.append((lengths, spef_caps[name]))

    if missing:
        problem("capacitance nets", f"{len(missing)} routed nets over {LONG_NET_UM:g} um are not in the SPEF "
                f"(first {' '.join(sorted(missing)[:5])})")
    if unknown_layers:
        problem("capacitance layers", f"no flow capacitance for {' '.join(sorted(unknown_layers))}")
        return
    if not long_nets:
        problem("capacitance nets", f"no routed net over {LONG_NET_UM:g} um")
        return

    fitted = fit_layers(long_nets, layer_rc)
    groups = {layer: [0, 0.0, 0.0, []] for layer in layer_rc}
    all_estimated = 0.0
    all_extracted = 0.0
    for lengths, extracted in long_nets:
        length = sum(lengths.values())
        estimated = sum(length_on * layer_rc[layer] for layer, length_on in lengths.items())
        all_estimated += estimated
        all_extracted += extracted
        main_layer = max(lengths, key=lengths.get)
        if lengths[main_layer] >= LAYER_SHARE * length:
            group = groups[main_layer]
            group[0] += 1
            group[1] += estimated
            group[2] += extracted
            if extracted > 0:
                group[3].append(estimated / extracted)

    lines.extend(textwrap.wrap(
        f"Routed nets over {LONG_NET_UM:g} um are grouped by the layer that holds at least "
        f"{100 * LAYER_SHARE:.0f}% of their length. Each net's estimate is the sum over its layers of the "
        "routed length times the flow's C per um, and the extracted value is the SPEF's ground plus "
        "coupling capacitance of the net, without pins. The ratio is the group's summed estimate over "
        f"its summed extraction, and a layer with at least {LAYER_MIN_NETS} nets must lie within "
        f"{100 * CAP_TOLERANCE:.0f}%. The fitted column is a least-squares C per um over every long net "
        "and is not judged.", 78))
    lines.append("")
    lines.append(f"{'layer':<6} {'nets':>6} {'flow C/um':>10} {'fitted':>8} {'estimate fF':>12} "
                 f"{'SPEF fF':>10} {'ratio':>7} {'median':>7}  result")
    judged = 0
    for layer in layer_rc:
        count, estimated, extracted, ratios = groups[layer]
        fit = f"{fitted[layer]:.4f}" if layer in fitted else "-"
        if count == 0:
            lines.append(f"{layer:<6} {0:>6} {layer_rc[layer]:>10.4f} {fit:>8} {'-':>12} {'-':>10} {'-':>7} {'-':>7}  no nets")
            continue
        ratio = estimated / extracted if extracted > 0 else float("inf")
        median = sorted(ratios)[len(ratios) // 2] if ratios else float("nan")
        if count < LAYER_MIN_NETS:
            verdict = f"too few nets (under {LAYER_MIN_NETS}), not judged"
        else:
            judged += 1
            ok = abs(ratio - 1.0) <= CAP_TOLERANCE
            verdict = "pass" if ok else "FAIL"
            result(ok, f"layer {layer}", f"estimate/extraction {ratio:.3f} over {count} nets "
                   f"(limit {1 - CAP_TOLERANCE:.2f} to {1 + CAP_TOLERANCE:.2f})")
        lines.append(f"{layer:<6} {count:>6} {layer_rc[layer]:>10.4f} {fit:>8} {estimated:>12.1f} "
                     f"{extracted:>10.1f} {ratio:>7.3f} {median:>7.3f}  {verdict}")
    overall = all_estimated / all_extracted if all_extracted > 0 else float("inf")
    lines.append(f"{'all':<6} {len(long_nets):>6} {'':>10} {'':>8} {all_estimated:>12.1f} "
                 f"{all_extracted:>10.1f} {overall:>7.3f} {'':>7}  reported only")
    print(f"overall estimate/extraction {overall:.3f} over {len(long_nets)} nets", flush=True)
    if judged == 0:
        problem("capacitance layers", f"no layer has {LAYER_MIN_NETS} nets or more to judge")


def compare_stage(stage, margin, path, worst, lines):
    if not os.path.isfile(path):
        problem(f"stage {stage}", f"no endpoint report {path}")
        lines.append(f"{stage:<8} no endpoint report {path}")
        return
    try:
        slacks = read_endpoints(path)
    except (OSError, ValueError) as error:
        problem(f"stage {stage}", str(error))
        lines.append(f"{stage:<8} {error}")
        return

    errors = []
    missing = []
    for name, extracted_slack in worst:
        if name not in slacks:
            missing.append(name)
            continue
        errors.append((slacks[name] - margin) - extracted_slack)
    optimistic = sum(1 for error in errors if error > OPTIMISM_LIMIT_PS)
    passed = len(errors) - optimistic
    share = passed / len(worst)
    ok = share >= STAGE_PASS_SHARE
    errors.sort()
    mean = sum(errors) / len(errors) if errors else float("nan")
    median = errors[len(errors) // 2] if errors else float("nan")
    largest = errors[-1] if errors else float("nan")
    lines.append(f"{stage:<8} {margin:>7.0f} {len(slacks):>9} {passed:>7} {optimistic:>10} {len(missing):>8} "
                 f"{100 * share:>7.1f} {mean:>8.1f} {median:>8.1f} {largest:>8.1f}  {'pass' if ok else 'FAIL'}")
    result(ok, f"stage {stage}", f"{passed} of {len(worst)} endpoints within {OPTIMISM_LIMIT_PS:g} ps "
           f"({100 * share:.1f}%, limit {100 * STAGE_PASS_SHARE:g}%), {optimistic} optimistic, "
           f"{len(missing)} missing")
    return missing


# ============================================================================
# Tool run
# ============================================================================

def run(command, log_path, timeout, env):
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
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--odb", help="routed database in place of build/LEVEL/6_final.odb")
    parser.add_argument("--spef", help="extracted parasitics in place of build/LEVEL/6_final.spef")
    parser.add_argument("--tech", default="build/tech/tech.tcl", help="set-up whose layer_rc and margins are compared")
    parser.add_argument("--endpoints", action="append", default=[], metavar="STAGE=FILE",
                        help="endpoint report of a stage in place of build/LEVEL/reports/STAGE_endpoints.rpt")
    parser.add_argument("--work", help="work folder")
    parser.add_argument("--report", help="report in place of build/LEVEL/reports/correlation.rpt")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the tool run")
    args = parser.parse_args()

    build_dir = os.path.join("build", args.level)
    odb = args.odb or os.path.join(build_dir, "6_final.odb")
    spef = args.spef or os.path.join(build_dir, "6_final.spef")
    work_dir = args.work or os.path.join("build", "work_corr", args.level)
    report_path = args.report or os.path.join(build_dir, "reports", "correlation.rpt")
    stage_files = {stage: os.path.join(build_dir, "reports", f"{stage}_endpoints.rpt") for stage, _ in STAGES}
    for item in args.endpoints:
        stage, _, path = item.partition("=")
        if stage not in stage_files or not path:
            parser.error(f"--endpoints {item}: expected STAGE=FILE with STAGE one of {' '.join(stage_files)}")
        stage_files[stage] = path
    os.makedirs(work_dir, exist_ok=True)
    if os.path.exists(report_path):
        os.remove(report_path)

    lines = []

    def section(title):
        lines.extend(["", "# " + "=" * 76, f"# {title}", "# " + "=" * 76, ""])

    section("Inputs")
    inputs = [("routed database", odb), ("extracted parasitics", spef), ("flow set-up", args.tech)]
    inputs += [(f"{stage} endpoints", path) for stage, path in stage_files.items()]
    for label, path in inputs:
        written = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path))) if os.path.isfile(path) else "missing"
        lines.append(f"{label:<22} {written:<17} {path}")
    for label, path in inputs[:3]:
        if not os.path.isfile(path):
            problem("input", f"no {label} {path}")

    layer_rc = margins = None
    if os.path.isfile(args.tech):
        try:
            layer_rc, margins = read_tech(args.tech, args.level)
        except (OSError, ValueError) as error:
            problem("input", str(error))

    # Extracted timing and routed lengths
    extracted_file = os.path.join(work_dir, "extracted_endpoints.rpt")
    layers_file = os.path.join(work_dir, "net_layers.tsv")
    tool_ok = False
    if os.path.isfile(odb) and os.path.isfile(spef):
        for stale in (extracted_file, layers_file):
            if os.path.exists(stale):
                os.remove(stale)
        env = dict(os.environ, LEVEL=args.level, CORRELATION_ODB=odb, CORRELATION_SPEF=spef,
                   CORRELATION_WORK=work_dir)
        failure = run(["openroad", "-exit", "-no_init", "-threads", "4", "scripts/correlation_extracted.tcl"],
                      os.path.join(work_dir, "correlation_extracted.log"), args.timeout, env)
        if failure:
            problem("extraction session", failure)
        else:
            tool_ok = True
            with open(os.path.join(work_dir, "correlation_extracted.log")) as log:
                summary = [line.strip() for line in log if line.startswith("extracted: ")]
            lines.append("")
            lines.extend(f"{'extracted session':<22} {line[len('extracted: '):]}" for line in summary)

    section("Wire capacitance")
    if tool_ok and layer_rc:
        try:
            nets = read_net_layers(layers_file)
            spef_caps = read_spef_caps(spef)
        except (OSError, ValueError) as error:
            problem("capacitance", str(error))
        else:
            compare_capacitance(nets, spef_caps, layer_rc, lines)
    else:
        lines.append("not compared, because an input is missing")

    section("Stage timing")
    worst = []
    if tool_ok:
        try:
            extracted = read_endpoints(extracted_file)
        except (OSError, ValueError) as error:
            problem("extracted endpoints", str(error))
        else:
            worst = sorted(extracted.items(), key=lambda item: item[1])[:WORST_ENDPOINTS]
            if len(worst) < WORST_ENDPOINTS:
                lines.append(f"The extracted timing has only {len(worst)} endpoints, and all of them are compared.")
    if worst and margins:
        lines.extend(textwrap.wrap(
            f"The {len(worst)} worst endpoints of the extracted SS timing in func mode (slack "
            f"{worst[0][1]:.1f} to {worst[-1][1]:.1f} ps) are compared. An endpoint fails when the stage "
            f"slack less the stage's margin exceeds the extracted slack by over {OPTIMISM_LIMIT_PS:g} ps, "
            "and an endpoint that the stage report lacks counts as failed. Errors are the stage slack "
            "less margin less the extracted slack, in ps, over the endpoints found.", 78))
        lines.append("")
        lines.append(f"{'stage':<8} {'margin':>7} {'endpoints':>9} {'passed':>7} {'optimistic':>10} {'missing':>8} "
                     f"{'pass %':>7} {'mean':>8} {'median':>8} {'largest':>8}  result")
        missing_lists = {}
        for stage, _ in STAGES:
            missing = compare_stage(stage, margins[stage], stage_files[stage], worst, lines)
            if missing:
                missing_lists[stage] = missing
        for stage, missing in missing_lists.items():
            lines.append("")
            lines.append(f"Endpoints missing from {stage} ({len(missing)}, first {min(len(missing), LISTED_MISSING)}):")
            lines.extend(f"  {name}" for name in missing[:LISTED_MISSING])
    else:
        lines.append("not compared, because an input is missing")

    section("Result")
    failed = [f"{name}: {detail}" for ok, name, detail in checks if not ok]
    lines.extend(f"FAIL {item}" for item in failed)
    verdict = "CORRELATION FAIL" if failed or not checks else "CORRELATION PASS"
    lines.append(verdict)

    banner = ["# " + "=" * 76, f"# correlation.rpt : {args.level}, written by scripts/correlation.py", "# " + "=" * 76]
    try:
        os.makedirs(os.path.dirname(report_path) or ".", exist_ok=True)
        with open(report_path, "w") as report:
            report.write("\n".join(banner + lines) + "\n")
        print(f"report {report_path}")
    except OSError as error:
        print(f"FAIL report: {error}")
        verdict = "CORRELATION FAIL"
    print(verdict)
    sys.exit(0 if verdict == "CORRELATION PASS" else 1)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"FAIL crash: {type(error).__name__}: {error}")
        print("CORRELATION FAIL")
        sys.exit(1)
