#!/usr/bin/env bash
# ============================================================================
# run_signoff.sh : both levels to GDS, own checks and sign-off
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-4}"
export THREADS
LOGS=build/signoff_steps
rm -rf "$LOGS"
mkdir -p "$LOGS"

steps=()
failed=0

# Every step runs, whatever failed before it, and the summary lists each
step() {
  local name="$1"
  shift
  local status=pass
  if ! "$@" > "$LOGS/$name.log" 2>&1; then
    status=fail
    failed=1
  fi
  steps+=("$name $status")
  printf "%-28s %s\n" "$name" "$status"
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

step lane_layout make LEVEL=rpo_lane finish abstract handoff
step top_layout  make LEVEL=cerise_rpo finish abstract handoff

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

for level in rpo_lane cerise_rpo; do
  step "${level}_floorplan"   make LEVEL=$level check-floorplan
  step "${level}_scan_shift"  make LEVEL=$level check-scan
  step "${level}_clock_tree"  make LEVEL=$level check-clock-tree
  step "${level}_correlation" make LEVEL=$level correlation
done
step reset_four_state make check-reset-x
step flat_timing      make flat-timing
step failing_cases    make check-cases

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The top's levels check reads the lane's run, so the lane goes first
step signoff_rpo_lane   signoff run signoff/rpo_lane.toml -j "$THREADS"
step signoff_cerise_rpo signoff run signoff/cerise_rpo.toml -j "$THREADS"

for level in rpo_lane cerise_rpo; do
  grep -E '^SIGNOFF ' "$LOGS/signoff_$level.log" | tail -n 1 | sed "s/^/$level: /"
done

if [ "$failed" -ne 0 ]; then
  echo "make signoff: some steps failed, logs in $LOGS"
  exit 1
fi
echo "make signoff: every step passed"
