#!/usr/bin/env bash
# ============================================================================
# correlation_bad.sh : the correlation check must fail faulty inputs
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

failures=0

# The lane by default; the top once it is routed
levels=${*:-rpo_lane}

# Inputs can be taken from another build, for a level still in progress
source_dir() {
  echo "${CORRELATION_BUILD:-build/$1}"
}

# Check the faulty inputs and compare the results with the expected ones
run_case() {
  local level=$1 work=$2
  shift 2
  local -a options=()
  while [ "$1" != "--" ]; do
    options+=("$1")
    shift
  done
  shift

  python3 scripts/correlation.py "$level" "${options[@]}" --work "$work/run" --report "$work/correlation.rpt" \
    > "$work/correlation.log" 2>&1
  local status=$?
  grep -E '^(FAIL|PASS) |^CORRELATION ' "$work/correlation.log"

  local missing=0
  for item in "$@"; do
    if ! grep -qE "$item" "$work/correlation.log" "$work/correlation.rpt"; then
      echo "expected result not reported: $item"
      missing=1
    fi
  done
  if [ "$(tail -n 1 "$work/correlation.log")" != "CORRELATION FAIL" ]; then
    echo "last line is not CORRELATION FAIL"
    missing=1
  fi
  if [ "$status" -ne 0 ] && [ "$missing" -eq 0 ]; then
    echo "correlation rejected the faulty $level inputs (exit $status)"
  else
    echo "correlation accepted faulty $level inputs (exit $status)"
    failures=$((failures + 1))
  fi
}

for level in $levels; do
  build=$(source_dir "$level")
  work=build/work_corr/correlation_bad_$level
  rm -rf "$work"
  mkdir -p "$work"

  # ----------------------------------------------------------------------------
  # Faulty stage reports and set-up
  # ----------------------------------------------------------------------------

  # Every tenth endpoint of 4_place renamed, and 5_cts given no report
  awk '/ \((MET|VIOLATED)\)$/ && ++count % 10 == 0 { sub(/\//, "_renamed/") } { print }' \
    "$build/reports/4_place_endpoints.rpt" > "$work/4_place_endpoints.rpt"

  # 6_grt 200 ps optimistic
  awk '/ \((MET|VIOLATED)\)$/ { $(NF - 1) = sprintf("%.2f", $(NF - 1) + 200) } { print }' \
    "$build/reports/6_grt_endpoints.rpt" > "$work/6_grt_endpoints.rpt"
  if ! grep -q '_renamed/' "$work/4_place_endpoints.rpt" || ! grep -q 'MET' "$work/6_grt_endpoints.rpt"; then
    echo "no faulty endpoint reports made from $build/reports"
    failures=$((failures + 1))
    continue
  fi

  # Every layer's capacitance half as large again
  awk '/^set +layer_(top_)?rc\(/ { sub(/[0-9.e+-]+}$/, sprintf("%.4e}", 1.5 * substr($NF, 1, length($NF) - 1))) } { print }' \
    build/tech/tech.tcl > "$work/tech.tcl"

  mkdir -p "$work/faults" "$work/missing"
  run_case "$level" "$work/faults" \
    --odb "$build/6_final.odb" --spef "$build/6_final.spef" --tech "$work/tech.tcl" \
    --endpoints 4_place="$work/4_place_endpoints.rpt" \
    --endpoints 5_cts="$work/5_cts_endpoints.rpt" \
    --endpoints 6_grt="$work/6_grt_endpoints.rpt" -- \
    '^FAIL layer M[0-9]' '^FAIL stage 4_place: .* [1-9][0-9]* missing$' '^FAIL stage 5_cts: no endpoint report' \
    '^FAIL stage 6_grt' '^Endpoints missing from 4_place'
  if grep -q '^PASS layer' "$work/faults/correlation.log"; then
    echo "a layer passed with its capacitance half as large again"
    failures=$((failures + 1))
  fi

  # ----------------------------------------------------------------------------
  # Missing parasitics
  # ----------------------------------------------------------------------------

  run_case "$level" "$work/missing" \
    --odb "$build/6_final.odb" --spef "$work/missing/none.spef" -- \
    '^FAIL input: no extracted parasitics'

  # ----------------------------------------------------------------------------
  # Parasitics of another database
  # ----------------------------------------------------------------------------

  mkdir -p "$work/foreign"
  sed '0,/^\*1 /s/^\*1 .*/*1 no_such_net/' "$build/6_final.spef" > "$work/foreign/6_final.spef"
  run_case "$level" "$work/foreign" \
    --odb "$build/6_final.odb" --spef "$work/foreign/6_final.spef" -- \
    '^FAIL extraction session: .*warnings while reading'
done

if [ "$failures" -eq 0 ]; then
  echo "1 passed, 0 failed"
else
  echo "0 passed, 1 failed"
  exit 1
fi
