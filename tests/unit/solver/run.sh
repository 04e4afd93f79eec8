#!/bin/sh
# ==============================================================================
# run.sh  Tap solver unit test against the integer model
# ==============================================================================

set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${SOLVER_TEST_DIR:-$root/build/solver/unit}
mkdir -p "$work"

# vectors
python3 "$here/gen_vectors.py" "$work/vectors.txt" "$@"

# build
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_tap_solver -Mdir "$work/obj" -o tb \
  "$root/rtl/ceq_pkg.sv" "$root/rtl/ceq_scramble_pkg.sv" \
  "$root/rtl/ceq_tap_solver_mac.sv" "$root/rtl/ceq_tap_solver_divider.sv" \
  "$root/rtl/ceq_tap_solver_core.sv" "$root/rtl/ceq_tap_solver.sv" \
  "$here/tb_tap_solver.sv" > "$work/build.log" 2>&1 || {
    tail -20 "$work/build.log"
    echo "FAIL tap solver: build"
    exit 1
  }

# run
"$work/obj/tb" +vectors="$work/vectors.txt" > "$work/run.log" 2>&1 || {
  grep -E "ERROR|FAIL" "$work/run.log" | head -20
  echo "FAIL tap solver: simulation"
  exit 1
}
grep -E "^(order|lane)" "$work/run.log" || true
grep -q "^PASS tap solver" "$work/run.log" || {
  echo "FAIL tap solver: no pass line"
  exit 1
}
grep "^PASS tap solver" "$work/run.log"
