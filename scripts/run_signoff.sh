#!/usr/bin/env bash
# ============================================================================
# run_signoff.sh : both levels to GDS, own checks and sign-off
# ============================================================================
#
# Steps that do not need each other run side by side: the top's synthesis
# beside the lane's layout, and the lane's checks and sign-off beside the
# top's layout. The flow's stages keep THREADS (their results repeat only at
# a fixed count); SIGNOFF_JOBS sets the sign-off runs' parallel jobs.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-4}"
SIGNOFF_JOBS="${SIGNOFF_JOBS:-$THREADS}"
export THREADS
LOGS=build/signoff_steps
rm -rf "$LOGS"
mkdir -p "$LOGS"

# Each step leaves its log and a status file; the summary reads them in a
# fixed order, and a step without a status file counts as failed
step() {
  local name="$1"
  shift
  local status=pass
  echo "$(date -u +%H:%M:%S) start $name" >> "$LOGS/times.txt"
  if ! "$@" > "$LOGS/$name.log" 2>&1; then
    status=fail
  fi
  echo "$status" > "$LOGS/$name.status"
  echo "$(date -u +%H:%M:%S) end   $name $status" >> "$LOGS/times.txt"
}

# ----------------------------------------------------------------------------
# Layout of the lane, and the top's synthesis beside it
# ----------------------------------------------------------------------------

step tech make tech
step lane_layout make LEVEL=rpo_lane finish abstract handoff &
step top_synth   make LEVEL=cerise_rpo synth &
wait

# ----------------------------------------------------------------------------
# The lane's checks and sign-off, beside the top's layout
# ----------------------------------------------------------------------------

lane_branch() {
  step rpo_lane_floorplan   make LEVEL=rpo_lane check-floorplan
  step rpo_lane_scan_shift  make LEVEL=rpo_lane check-scan
  step rpo_lane_clock_tree  make LEVEL=rpo_lane check-clock-tree
  step rpo_lane_correlation make LEVEL=rpo_lane correlation
  # The top's levels check reads the lane's run, so the lane goes first
  step signoff_rpo_lane     signoff run signoff/rpo_lane.toml -j "$SIGNOFF_JOBS"
}
lane_branch &
step top_layout make LEVEL=cerise_rpo finish abstract handoff
wait

# ----------------------------------------------------------------------------
# The top's sign-off, and beside it the top's checks and those across levels
# ----------------------------------------------------------------------------

step signoff_cerise_rpo signoff run signoff/cerise_rpo.toml -j "$SIGNOFF_JOBS" &
step cerise_rpo_floorplan   make LEVEL=cerise_rpo check-floorplan
step cerise_rpo_scan_shift  make LEVEL=cerise_rpo check-scan
step cerise_rpo_clock_tree  make LEVEL=cerise_rpo check-clock-tree
step cerise_rpo_correlation make LEVEL=cerise_rpo correlation
step reset_four_state       make check-reset-x
step search_four_state      make check-search-x
step rtl_lint               make lint
step flat_timing            make flat-timing
step failing_cases          make check-cases
wait

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# The list names every step above, so that a step that never ran counts as
# failed; a status file of a step that the list leaves out fails too.
listed=(tech lane_layout top_synth
        rpo_lane_floorplan rpo_lane_scan_shift rpo_lane_clock_tree rpo_lane_correlation
        signoff_rpo_lane top_layout
        cerise_rpo_floorplan cerise_rpo_scan_shift cerise_rpo_clock_tree cerise_rpo_correlation
        reset_four_state search_four_state rtl_lint flat_timing failing_cases signoff_cerise_rpo)
failed=0
for file in "$LOGS"/*.status; do
  name=$(basename "$file" .status)
  if [[ " ${listed[*]} " != *" $name "* ]]; then
    printf "%-28s %s\n" "$name" "fail (not in the summary's list)"
    failed=1
  fi
done
for name in "${listed[@]}"; do
  status=fail
  if [ -f "$LOGS/$name.status" ]; then
    status=$(cat "$LOGS/$name.status")
  fi
  [ "$status" = pass ] || failed=1
  printf "%-28s %s\n" "$name" "$status"
done

for level in rpo_lane cerise_rpo; do
  grep -E '^SIGNOFF ' "$LOGS/signoff_$level.log" | tail -n 1 | sed "s/^/$level: /"
done

if [ "$failed" -ne 0 ]; then
  echo "make signoff: some steps failed, logs in $LOGS"
  exit 1
fi
echo "make signoff: every step passed"
