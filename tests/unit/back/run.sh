#!/bin/bash
# ==============================================================================
# run.sh  Back-end unit tests against the model
# ==============================================================================

set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=$ROOT/tests/unit/back
WORK=${BACK_WORK:-$ROOT/build/back/unit}
MACRO=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
FLAGS="--binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD"

mkdir -p "$WORK"
failed=0
passed=0

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

if [ ! -f "$MACRO" ]; then
  echo "FAIL: SRAM model not found at $MACRO"
  exit 1
fi

verilator $FLAGS --top-module tb_back -Mdir "$WORK/obj_back" -o tb_back \
  "$ROOT/rtl/ceq_pkg.sv" "$ROOT/rtl/ceq_scramble_pkg.sv" \
  "$ROOT/rtl/ceq_demapper.sv" "$ROOT/rtl/ceq_tracker.sv" "$ROOT/rtl/ceq_softbit_fifo.sv" \
  "$ROOT/rtl/ceq_sram_512x32.sv" "$MACRO" "$HERE/tb_back.sv" > "$WORK/build_back.log" 2>&1 \
  || { echo "FAIL: tb_back build, see $WORK/build_back.log"; exit 1; }

verilator $FLAGS --top-module tb_ctrl_port -Mdir "$WORK/obj_ctrl" -o tb_ctrl_port \
  "$ROOT/rtl/ceq_ctrl_port.sv" "$HERE/tb_ctrl_port.sv" > "$WORK/build_ctrl.log" 2>&1 \
  || { echo "FAIL: tb_ctrl_port build, see $WORK/build_ctrl.log"; exit 1; }

# ------------------------------------------------------------------------------
# Model comparison cases
# ------------------------------------------------------------------------------

for case in steady lockstep full single reset cut; do
  folder=$WORK/$case
  rm -rf "$folder"
  python3 "$HERE/gen.py" $case "$folder" || { failed=$((failed + 1)); continue; }
  lossy=""
  [ $case = full ] || [ $case = single ] && lossy=--lossy
  "$WORK/obj_back/tb_back" $(cat "$folder/plusargs") 2>&1 \
    | grep -v "Reading\|Writing" > "$folder/sim.log"
  if grep -q "%Error\|Assertion failed" "$folder/sim.log"; then
    grep "%Error\|Assertion failed" "$folder/sim.log" | head -5
    echo "FAIL: $case simulation"
    failed=$((failed + 1))
  elif python3 "$HERE/check.py" "$folder" $lossy; then
    passed=$((passed + 1))
  else
    echo "FAIL: $case"
    failed=$((failed + 1))
  fi
done

# ------------------------------------------------------------------------------
# North port
# ------------------------------------------------------------------------------

if "$WORK/obj_ctrl/tb_ctrl_port" > "$WORK/ctrl.log" 2>&1 && grep -q "PASS" "$WORK/ctrl.log"; then
  echo "ctrl_port: $(grep PASS "$WORK/ctrl.log")"
  passed=$((passed + 1))
else
  tail -5 "$WORK/ctrl.log"
  echo "FAIL: ctrl_port"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
