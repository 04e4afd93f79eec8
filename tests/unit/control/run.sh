#!/usr/bin/env bash
# ==============================================================================
# run.sh  Build and run the control unit testbenches
# ==============================================================================
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="${BUILD_DIR:-$root/build/control/unit}"
cells="${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
sram="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
mkdir -p "$build"

common=(--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD
        -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps
        "$root/rtl/ceq_pkg.sv" "$root/rtl/ceq_sync.sv" "$root/rtl/ceq_clock_mux.sv"
        -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v")

passed=0
failed=0

run_bench() {
  local name="$1"
  shift
  echo "== $name"
  if verilator "${common[@]}" "$@" --top-module "$name" -Mdir "$build/$name" -o "$name" \
       > "$build/$name.build.log" 2>&1 \
     && "$build/$name/$name" | tee "$build/$name.log"; then
    passed=$((passed + 1))
  else
    echo "$name failed (logs in $build)"
    failed=$((failed + 1))
  fi
}

run_bench tb_wrappers "$root/rtl/ceq_clock_gate.sv" "$root/rtl/ceq_sram_512x32.sv" -v "$sram" \
  "$here/tb_wrappers.sv"
run_bench tb_clkgen "$root/rtl/ceq_clkgen.sv" "$here/tb_clkgen.sv"
run_bench tb_apb_regs "$root/rtl/ceq_clkgen.sv" "$root/rtl/ceq_apb_regs.sv" "$here/tb_apb_regs.sv"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
