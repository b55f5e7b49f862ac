#!/usr/bin/env python3
# ============================================================================
# lint_rtl.py : verilator -Wall lint of the RTL of both levels
# ============================================================================
#
# Each level's RTL, as its design file lists it, is linted with every warning
# on. Only the warnings that scripts/lint.vlt lets through, each with its
# reason, may stay; any other warning or error fails the level. Among them
# are bits that nothing drives (UNDRIVEN), which a two-state simulation reads
# as zero, and widths cut short on assignment (WIDTHTRUNC).

import argparse
import json
import os
import re
import subprocess
import sys

MODELS  = ["tb/models/ICGx1_ASAP7_75t_L.sv", "tb/models/fakeram_256x128.sv", "tb/models/fakeram7_64x256.sv"]
WAIVERS = "scripts/lint.vlt"
LEVELS  = ["rpo_lane", "cerise_rpo"]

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


def lint_level(level, replacements, work_dir, timeout):
    with open(f"designs/{level}.json") as design_file:
        design = json.load(design_file)
    for original in replacements:
        if original not in design["files"]:
            result(False, f"lint {level}", f"{original} is not an RTL file of {level}")
            return
    files = [replacements.get(path, path) for path in design["files"]]
    missing = [path for path in [WAIVERS] + MODELS + files if not os.path.isfile(path)]
    if missing:
        result(False, f"lint {level}", "missing " + ", ".join(missing))
        return

    os.makedirs(work_dir, exist_ok=True)
    log_path = f"{work_dir}/lint_{level}.log"
    command = ["verilator", "--lint-only", "-Wall", "--top-module", level,
               "--Mdir", f"{work_dir}/obj_{level}", WAIVERS] + MODELS + files
    with open(log_path, "w") as log:
        try:
            completed = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            result(False, f"lint {level}", f"timed out after {timeout} s (log {log_path})")
            return
        except OSError as error:
            result(False, f"lint {level}", f"cannot start verilator: {error}")
            return
    with open(log_path) as log:
        messages = [line.rstrip() for line in log if re.match(r"^%(Warning|Error)", line)]
    if completed.returncode == 0 and not messages:
        result(True, f"lint {level}", f"verilator -Wall finds nothing beyond {WAIVERS} in {len(files)} files")
        return
    kinds = {}
    for line in messages:
        match = re.match(r"^%(Warning|Error)(?:-(\w+))?:", line)
        kind = match.group(2) or match.group(1)
        kinds[kind] = kinds.get(kind, 0) + 1
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    result(False, f"lint {level}", f"exit {completed.returncode}, {summary or 'no message'} (log {log_path})")
    for line in messages[:20]:
        print(f"    {line}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=LEVELS, action="append", help="level to lint, default both")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="lint COPY in place of the RTL file")
    parser.add_argument("--work", default="build/work_checks/lint", help="work folder")
    parser.add_argument("--timeout", type=int, default=600, help="seconds per level")
    options = parser.parse_args()

    replacements = {}
    for pair in options.replace:
        original, _, copy = pair.partition("=")
        if not copy:
            result(False, "inputs", f"--replace {pair} is not RTL=COPY")
            continue
        replacements[original] = copy

    for level in options.level or LEVELS:
        try:
            lint_level(level, replacements, options.work, options.timeout)
        except (OSError, ValueError, KeyError) as error:
            result(False, f"lint {level}", str(error))

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed > 0 or passed == 0 else 0)


if __name__ == "__main__":
    main()
