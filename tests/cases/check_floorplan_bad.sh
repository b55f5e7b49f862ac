#!/usr/bin/env bash
# ============================================================================
# check_floorplan_bad.sh : the floorplan check must fail on a faulty lane
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

log=build/work_phys/check_floorplan_bad.log
mkdir -p build/work_phys

if ! LEVEL=rpo_lane openroad -no_splash -exit tests/cases/check_floorplan_bad.tcl > "$log" 2>&1; then
  tail -n 20 "$log"
  echo "0 passed, 1 failed"
  exit 1
fi

LEVEL=rpo_lane CHECK_DIR=build/work_phys/check_floorplan_bad \
  openroad -no_splash -exit scripts/check_floorplan.tcl >> "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL)' "$log"

missing=0
for item in 'orientation/[^ ]*' 'pin_side' 'chain/scan_in\[2\]'; do
  if ! grep -q "^FAIL $item:" "$log"; then
    echo "expected failure not reported: $item"
    missing=1
  fi
done

if [ "$status" -ne 0 ] && [ "$missing" -eq 0 ]; then
  echo "check_floorplan rejected the faulty lane (exit $status)"
  echo "1 passed, 0 failed"
else
  echo "check_floorplan accepted a faulty lane (exit $status)"
  echo "0 passed, 1 failed"
  exit 1
fi
