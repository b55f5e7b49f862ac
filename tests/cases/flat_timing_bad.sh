#!/usr/bin/env bash
# ============================================================================
# flat_timing_bad.sh : flat timing must fail on faulty parasitics
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

# Any arguments go to flat_timing.py ahead of the faulty input, so that a
# run can point the other inputs at a development folder
work=build/work_checks/flat_timing_bad
mkdir -p "$work"
failures=0

# Run the check on a faulty input and compare with the expected failures
run_case() {
  local name=$1
  shift
  local log=$work/$name.log
  local expected=()
  while [ "$1" != "--" ]; do
    expected+=("$1")
    shift
  done
  shift

  python3 scripts/flat_timing.py "$@" > "$log" 2>&1
  local status=$?
  grep -E '^FAIL' "$log" | head -n 12

  local missing=0
  for item in "${expected[@]}"; do
    if ! grep -qE "^FAIL $item" "$log"; then
      echo "expected failure not reported: $item"
      missing=1
    fi
  done
  if [ "$(tail -n 1 "$log")" != "FLAT TIMING FAIL" ]; then
    echo "last line is not FLAT TIMING FAIL"
    missing=1
  fi
  if [ "$status" -ne 0 ] && [ "$missing" -eq 0 ]; then
    echo "flat_timing rejected the $name case (exit $status)"
  else
    echo "flat_timing accepted the $name case (exit $status)"
    failures=$((failures + 1))
  fi
}

# Top SPEF missing
run_case missing_spef 'input top SPEF: ' -- \
  "$@" --top-spef "$work/missing.spef" --out "$work/missing_spef"

# The faulty SPEFs below start from the ones that the arguments name
lane_spef=build/rpo_lane/6_final.spef
top_spef=build/cerise_rpo/6_final.spef
arguments=("$@")
for ((index = 0; index + 1 < ${#arguments[@]}; index++)); do
  case "${arguments[$index]}" in
    --lane-spef) lane_spef=${arguments[$((index + 1))]} ;;
    --top-spef)  top_spef=${arguments[$((index + 1))]} ;;
  esac
done

# Lane SPEF cut after its first net, so that it annotates almost nothing
awk '{ print } /^\*END/ { exit }' "$lane_spef" > "$work/one_net_lane.spef"
if ! grep -q '^\*D_NET' "$work/one_net_lane.spef"; then
  echo "no net found in $lane_spef"
  echo "0 passed, 1 failed"
  exit 1
fi

lanes=()
for mode in func shift; do
  for corner in SS FF; do
    for lane in 0 1 2 3 4 5 6 7; do
      lanes+=("$mode $corner: u_lane$lane has [0-9]+ loaded drivers without parasitics")
    done
  done
done
run_case one_net_lane_spef "${lanes[@]}" -- \
  "$@" --lane-spef "$work/one_net_lane.spef" --out "$work/one_net_lane_spef"

# Top SPEF with every capacitance 30 times larger, so that the top's nets
# bring slews over Liberty's limit to the pins they drive
awk '
  /^\*D_NET/ { $3 = $3 * 30; print; next }
  /^\*CAP/   { in_cap = 1; print; next }
  /^\*(RES|END)/ { in_cap = 0 }
  in_cap && NF >= 3 { $NF = $NF * 30 }
  { print }
' "$top_spef" > "$work/heavy_top.spef"
if ! grep -q '^\*CAP' "$work/heavy_top.spef"; then
  echo "no capacitance found in $top_spef"
  echo "0 passed, 1 failed"
  exit 1
fi
run_case heavy_top_spef "func SS: [0-9]+ pins over Liberty's slew limit" -- \
  "$@" --top-spef "$work/heavy_top.spef" --out "$work/heavy_top_spef"

if [ "$failures" -eq 0 ]; then
  echo "1 passed, 0 failed"
else
  echo "0 passed, 1 failed"
  exit 1
fi
