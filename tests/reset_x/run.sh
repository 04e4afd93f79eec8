#!/bin/bash
# ==============================================================================
# run.sh  Four-state check of control outputs after reset
# ==============================================================================

set -u
cd "$(dirname "$0")/../.."
work=build/bench/reset_x
mkdir -p "$work"

python3 tests/sim_files.py tests/reset_x/ceq_reset_x_tb.sv > "$work/files.f" || exit 1
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])' 2>/dev/null || echo 8.680)

# FOUR_STATE_SIM runs one simulation of ceq_reset_x_tb: FILE_LIST PLUSARGS...
if [ -z "${FOUR_STATE_SIM:-}" ]; then
  echo "reset-x: FOUR_STATE_SIM is not set, so the check was not run"
  exit 1
fi
$FOUR_STATE_SIM "$work/files.f" +period_ns="$period" > "$work/four_state.log" 2>&1
status=$?
grep -E 'ERROR|checks|PASS|FAIL' "$work/four_state.log"
if [ $status -ne 0 ] || ! grep -qx 'RESETX PASS' "$work/four_state.log"; then
  echo "reset-x: failed"
  exit 1
fi
echo "reset-x: passed"
