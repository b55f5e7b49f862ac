#!/usr/bin/env bash
# ============================================================================
# check_rtl_undriven_bad.sh : the lint and the four-state search run must
# each catch an undriven bit of the halved steps
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/work_checks/rtl_undriven_bad
mkdir -p "$work"
log=$work/check_rtl_undriven_bad.log

# The tset field's halved step is assigned to bits 10:6 only, so bit 11 is
# driven by nothing
sed 's/^  assign halved\[11:6\]  = steps\[11:6\]/  assign halved[10:6]  = steps[11:6]/' \
  rtl/rpo_search.sv > "$work/rpo_search.sv"
if [ "$(diff rtl/rpo_search.sv "$work/rpo_search.sv" | grep -c '^[<>]')" -ne 2 ]; then
  echo "the patch did not change exactly one line of rtl/rpo_search.sv"
  echo "0 passed, 1 failed"
  exit 1
fi

python3 scripts/check_rtl.py --level cerise_rpo --run lint --run search --work "$work" \
  --replace "rtl/rpo_search.sv=$work/rpo_search.sv" > "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL)' "$log"

missing=0
if ! grep -q "^FAIL cerise_rpo lint: .*UNDRIVEN" "$log" \
   || ! grep -q "%Warning-UNDRIVEN: .*rpo_search.sv.*'halved'\[11\]" "$log"; then
  echo "expected failure not reported: cerise_rpo lint, UNDRIVEN on halved[11]"
  missing=1
fi
if ! grep -q "^FAIL cerise_rpo search res_data: unknown in [1-9]" "$log"; then
  echo "expected failure not reported: cerise_rpo search res_data unknown"
  missing=1
fi

if [ "$status" -ne 0 ] && [ "$missing" -eq 0 ]; then
  echo "check_rtl's lint and search run rejected the undriven halved[11] (exit $status)"
  echo "1 passed, 0 failed"
else
  echo "check_rtl's lint or search run accepted the undriven halved[11] (exit $status)"
  echo "0 passed, 1 failed"
  exit 1
fi
