#!/usr/bin/env bash
# ============================================================================
# check_reset_x_bad.sh : the reset check must catch an unreset res_valid
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/work_checks/reset_x_bad
mkdir -p "$work"
log=$work/check_reset_x_bad.log

# res_valid keeps its value in reset instead of clearing
sed '/if (!rst_n) begin/{n;s/res_valid <= 1'"'"'b0;/res_valid <= res_valid;/}' \
  rtl/rpo_result.sv > "$work/rpo_result.sv"
if cmp -s rtl/rpo_result.sv "$work/rpo_result.sv"; then
  echo "the patch did not apply to rtl/rpo_result.sv"
  echo "0 passed, 1 failed"
  exit 1
fi

python3 scripts/check_rtl.py --level cerise_rpo --run reset --work "$work" \
  --replace "rtl/rpo_result.sv=$work/rpo_result.sv" > "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL)' "$log"

missing=0
for item in 'cerise_rpo reset res_valid' 'cerise_rpo reset res_data'; do
  if ! grep -q "^FAIL $item:" "$log"; then
    echo "expected failure not reported: $item"
    missing=1
  fi
done

if [ "$status" -ne 0 ] && [ "$missing" -eq 0 ]; then
  echo "check_rtl's reset run rejected the unreset res_valid (exit $status)"
  echo "1 passed, 0 failed"
else
  echo "check_rtl's reset run accepted the unreset res_valid (exit $status)"
  echo "0 passed, 1 failed"
  exit 1
fi
