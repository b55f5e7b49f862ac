#!/usr/bin/env bash
# ============================================================================
# check_scan_shift_bad.sh : the scan shift check must fail broken chains
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

failures=0

# Levels to try, both by default; CI places only the lane
levels=${*:-rpo_lane cerise_rpo}

# Make a faulty copy, check it, and compare the results with the expected ones
run_case() {
  local level=$1 maker=$2 work=$3
  shift 3
  mkdir -p "$work"
  if ! openroad -exit -no_init -threads 4 "$maker" > "$work/make_bad.log" 2>&1; then
    tail -n 20 "$work/make_bad.log"
    failures=$((failures + 1))
    return
  fi
  grep -E '^(cut|crossed):' "$work/make_bad.log"

  python3 scripts/check_scan_shift.py "$level" --odb "$work/4_place.odb" --work "$work/check" \
    > "$work/check_scan_shift.log" 2>&1
  local status=$?
  grep -E '^FAIL|^PASS chain ' "$work/check_scan_shift.log" | grep -v 'through u_lane[02-7]'

  local missing=0
  for item in "$@"; do
    if ! grep -q "^$item:" "$work/check_scan_shift.log"; then
      echo "expected result not reported: $item"
      missing=1
    fi
  done
  if [ "$status" -ne 0 ] && [ "$missing" -eq 0 ]; then
    echo "check_scan_shift rejected the faulty $level (exit $status)"
  else
    echo "check_scan_shift accepted a faulty $level (exit $status)"
    failures=$((failures + 1))
  fi
}

# Lane: chain 2 cut, chains 0 and 1 crossed, chain 3 untouched
[[ " $levels " == *" rpo_lane "* ]] && run_case rpo_lane tests/cases/check_scan_shift_bad.tcl build/work_checks/scan_shift_bad \
  'FAIL chain scan_in\[0\]' 'FAIL chain scan_in\[1\]' 'FAIL chain scan_in\[2\]' 'PASS chain scan_in\[3\]'

# Top: lane 1 inputs crossed, pclk chain cut, clk chains untouched
[[ " $levels " == *" cerise_rpo "* ]] && run_case cerise_rpo tests/cases/check_scan_shift_bad_top.tcl build/work_checks/scan_shift_bad_top \
  'FAIL chain scan_in\[4\]' 'FAIL chain scan_in\[5\]' 'FAIL chain scan_in\[34\]' \
  'PASS chain scan_in\[6\]' 'PASS chain scan_in\[32\]' 'PASS chain scan_in\[33\]'

if [ "$failures" -eq 0 ]; then
  echo "1 passed, 0 failed"
else
  echo "0 passed, 1 failed"
  exit 1
fi
