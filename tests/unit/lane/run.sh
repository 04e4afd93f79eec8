#!/usr/bin/env bash
# ==============================================================================
# run.sh  Lane unit testbench against the lane model
# ==============================================================================

set -euo pipefail

here="$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
work="${LANE_BUILD:-$root/build/lane/unit}"
cells="${PDK_ROOT:?PDK_ROOT must name the PDK folder}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
mkdir -p "$work"

# Vectors
python3 "$here/gen_vectors.py" "$work/vectors"

# Build and run, once for each of two lane numbers
# The clock gate wrapper holds a kit cell, whose functional model is read as a library.
for lane in 1 2; do
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY= -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
    --top-module tb_lane -GLANE=$lane -Mdir "$work/obj$lane" -o tb_lane \
    "$root/rtl/ceq_pkg.sv" "$root/rtl/ceq_scramble_pkg.sv" "$root/rtl/ceq_clock_gate.sv" \
    "$root"/rtl/ceq_lane*.sv "$here/tb_lane.sv" > "$work/build$lane.log" 2>&1 \
    || { tail -n 40 "$work/build$lane.log"; exit 1; }

  echo "lane $lane"
  "$work/obj$lane/tb_lane" +vectors="$work/vectors" | tee "$work/run$lane.log"
  grep -q '^PASS lane unit testbench' "$work/run$lane.log"
done
