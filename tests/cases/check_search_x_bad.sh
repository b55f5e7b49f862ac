#!/usr/bin/env bash
# ============================================================================
# check_search_x_bad.sh : the four-state search run must catch an undriven
# bit of the halved steps
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/work_checks/search_x_bad
mkdir -p "$work"
log=$work/check_search_x_bad.log

# The tset field's halved step is assigned to bits 10:6 only, so bit 11 is
# driven by nothing
sed 's/^  assign halved\[11:6\]  = steps\[11:6\]/  assign halved[10:6]  = steps[11:6]/' \
  rtl/rpo_search.sv > "$work/rpo_search.sv"
if [ "$(diff rtl/rpo_search.sv "$work/rpo_search.sv" | grep -c '^[<>]')" -ne 2 ]; then
  echo "the patch did not change exactly one line of rtl/rpo_search.sv"
  echo "0 passed, 1 failed"
  exit 1
fi

python3 scripts/check_reset_x.py --level cerise_rpo --run search --work "$work" \
  --replace "rtl/rpo_search.sv=$work/rpo_search.sv" > "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL)' "$log"

missing=0
if ! grep -q "^FAIL cerise_rpo search res_data: unknown in [1-9]" "$log"; then
  echo "expected failure not reported: cerise_rpo search res_data unknown"
  missing=1
fi

if [ "$status" -ne 0 ] && [ "$missing" -eq 0 ]; then
  echo "check_reset_x's search run rejected the undriven halved[11] (exit $status)"
  echo "1 passed, 0 failed"
else
  echo "check_reset_x's search run accepted the undriven halved[11] (exit $status)"
  echo "0 passed, 1 failed"
  exit 1
fi
