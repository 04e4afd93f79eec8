#!/bin/bash
# ==============================================================================
# run.sh  Divider phase simulation in Verilator and four-state
# ==============================================================================

set -u
cd "$(dirname "$0")/../.."
work=build/bench/divphase
mkdir -p "$work"
status=0

# ------------------------------------------------------------------------------
# File list and clock period
# ------------------------------------------------------------------------------

python3 tests/sim_files.py tb/ceq_divphase_tb.sv > "$work/files.f" || exit 1
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])' 2>/dev/null || echo 8.680)

# ------------------------------------------------------------------------------
# Two-state run
# ------------------------------------------------------------------------------

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module ceq_divphase_tb -f "$work/files.f" \
  --Mdir "$work/verilator" -o divphase > "$work/verilator_build.log" 2>&1
if [ -x "$work/verilator/divphase" ]; then
  "$work/verilator/divphase" +period_ns="$period" > "$work/verilator.log" 2>&1
  grep -v '^- ' "$work/verilator.log"
  grep -qx 'DIVPHASE PASS' "$work/verilator.log" || status=1
else
  tail -20 "$work/verilator_build.log"
  echo "divphase: Verilator build failed"
  status=1
fi

# ------------------------------------------------------------------------------
# Four-state run
# ------------------------------------------------------------------------------

# FOUR_STATE_SIM runs one simulation of ceq_divphase_tb: FILE_LIST PLUSARGS...
if [ -z "${FOUR_STATE_SIM:-}" ]; then
  echo "divphase: FOUR_STATE_SIM is not set, so the four-state run was not done"
  status=1
else
  $FOUR_STATE_SIM "$work/files.f" +period_ns="$period" > "$work/four_state.log" 2>&1
  sim_status=$?
  grep -E 'ERROR|PASS|FAIL|pulses' "$work/four_state.log"
  if [ $sim_status -ne 0 ] || ! grep -qx 'DIVPHASE PASS' "$work/four_state.log"; then
    status=1
  fi
fi

echo "divphase: $([ $status -eq 0 ] && echo passed || echo failed)"
exit $status
