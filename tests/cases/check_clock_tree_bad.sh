#!/usr/bin/env bash
# ============================================================================
# check_clock_tree_bad.sh : the clock tree check must fail on a faulty lane
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

log=build/work_phys/check_clock_tree_bad.log
mkdir -p build/work_phys

if ! LEVEL=rpo_lane openroad -no_splash -exit tests/cases/check_clock_tree_bad.tcl > "$log" 2>&1; then
  tail -n 20 "$log"
  echo "0 passed, 1 failed"
  exit 1
fi

LEVEL=rpo_lane CORNER=slow CHECK_DIR=build/work_phys/check_clock_tree_bad \
  openroad -no_splash -exit scripts/check_clock_tree.tcl >> "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL)' "$log"

missing=0
if ! grep -q '^FAIL slvt/slow:' "$log"; then
  echo "expected failure not reported: slvt/slow"
  missing=1
fi

if [ "$status" -ne 0 ] && [ "$missing" -eq 0 ]; then
  echo "check_clock_tree rejected the faulty lane (exit $status)"
  echo "1 passed, 0 failed"
else
  echo "check_clock_tree accepted a faulty lane (exit $status)"
  echo "0 passed, 1 failed"
  exit 1
fi
