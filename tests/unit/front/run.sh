#!/usr/bin/env bash
# ==============================================================================
# run.sh  Front-end unit testbench against the model
# ==============================================================================

set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
work="${FRONT_WORK:-$root/build/front/unit}"
mkdir -p "$work"

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# SRAM_MODEL can name other files in place of the wrapper and the kit's model
if [[ -n "${SRAM_MODEL:-}" ]]; then
  sram_files=($SRAM_MODEL)
else
  macro_model="${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
  sram_files=("$root/rtl/ceq_sram_512x32.sv" "$macro_model")
fi
for file in "${sram_files[@]}"; do
  if [[ ! -f "$file" ]]; then
    echo "run.sh: missing $file" >&2
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_front -Mdir "$work/obj" -o tb_front \
  "$root/rtl/ceq_pkg.sv" "$root/rtl/ceq_scramble_pkg.sv" \
  "${sram_files[@]}" \
  "$root/rtl/ceq_ingress.sv" "$root/rtl/ceq_slot_buffer.sv" "$root/rtl/ceq_chan_est.sv" \
  "$here/tb_front.sv" > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; echo "0 passed, 1 failed"; exit 1; }

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

export PYTHONPATH="$root/model${PYTHONPATH:+:$PYTHONPATH}"
passed=0
failed=0

run_case() {
  local name="$1"
  shift
  local folder="$work/$name"
  rm -rf "$folder"
  python3 "$here/gen_stimulus.py" "$@" "$folder"
  if ! (cd "$folder" && "$work/obj/tb_front" > sim.log 2>&1); then
    tail -5 "$folder/sim.log"
  fi
  if python3 "$here/check_front.py" "$folder" > "$folder/check.log" 2>&1 \
     && ! grep -q "%Error\|Assertion failed" "$folder/sim.log"; then
    passed=$((passed + 1))
    echo "PASS $(head -1 "$folder/check.log")"
  else
    failed=$((failed + 1))
    echo "FAIL $name"
    grep -m 10 "MISMATCH\|Error\|Traceback\|Assertion" "$folder/check.log" "$folder/sim.log" || true
  fi
}

# Lane reads that overtake the writer must trip the port B assertion
run_collision() {
  local folder="$work/collide"
  rm -rf "$folder"
  python3 "$here/gen_stimulus.py" 8 --collide --samples 6000 "$folder"
  (cd "$folder" && "$work/obj/tb_front" > sim.log 2>&1) || true
  if grep -q "Assertion failed.*port_b_clear_of_write" "$folder/sim.log"; then
    passed=$((passed + 1))
    echo "PASS collide: $(grep -m 1 -o "Assertion failed.*" "$folder/sim.log")"
  else
    failed=$((failed + 1))
    echo "FAIL collide: the port B assertion did not fire"
  fi
}

# The read that a cut run would issue at the clk_div2 edge after the realign
# is moved to address 0, where the realign word itself is written
run_hit() {
  local source="$work/realign_grid/front.log"
  local lane address
  read -r lane address < <(awk '$1 == "Q" && $7 >= 0 {print $2, $7; exit}' "$source" 2>/dev/null) || true
  if [[ -z "${lane:-}" ]]; then
    failed=$((failed + 1))
    echo "FAIL realign_hit: no cut run of realign_grid reads at the edge after the realign"
    return
  fi
  run_case realign_hit 14 --realign-grid --samples 20000 --changes 0 --base-shift "$lane" "-$address"
}

if python3 "$here/check_model.py" > "$work/model.log" 2>&1; then
  passed=$((passed + 1))
  echo "PASS model: $(tail -1 "$work/model.log")"
else
  failed=$((failed + 1))
  echo "FAIL model"
  grep -m 10 "MISMATCH\|Error" "$work/model.log" || true
fi

run_case seed1 1
run_case seed2 2
run_case seed3 3 --wide-offsets
run_case together 6 --together
run_case commits 9 --changes 12
run_case cut 10 --cut
run_case realign 4 --realign
run_case reset 7 --reset
run_case frame 5 --samples 82000
run_case move_block 11 --move-block --changes 0
run_case move_part 12 --move-part --changes 0
run_case realign_reads 13 --realign-reads --samples 20000
run_case realign_grid 14 --realign-grid --samples 20000 --changes 0
run_case on_time 15 --on-time --samples 84000 --changes 0
run_hit
run_collision

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
