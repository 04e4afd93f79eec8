#!/bin/bash
# ==============================================================================
# run.sh  Top-level testbench runs in Verilator and four-state
# ==============================================================================

set -u
cd "$(dirname "$0")/../.."
work=build/bench/top
mkdir -p "$work"
status=0

# ------------------------------------------------------------------------------
# File list, clock period and runs
# ------------------------------------------------------------------------------

# The probes are bound in, so these runs check the clock gating and count
# the solver cancels too.
python3 tests/sim_files.py tb/ceq_lane_probe.sv tb/ceq_solver_probe.sv tb/ceq_tb.sv > "$work/files.f" || exit 1
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])' 2>/dev/null || echo 8.680)
mapfile -t runs < <(grep -v "^\s*$" "${BENCH_RUNS:-tb/runs.txt}")

run_name() {
  echo "$1" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9_=,.-]/_/g'
}

# ------------------------------------------------------------------------------
# Two-state runs
# ------------------------------------------------------------------------------

# A binary left from an earlier build must not run in place of a failed one
rm -f "$work/verilator/ceq_tb"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module ceq_tb -f "$work/files.f" \
  --Mdir "$work/verilator" -o ceq_tb > "$work/verilator_build.log" 2>&1
if [ ! -x "$work/verilator/ceq_tb" ]; then
  tail -20 "$work/verilator_build.log"
  echo "bench: Verilator build failed"
  exit 1
fi

# Wall and processor seconds are both given, because other jobs on the
# machine stretch the wall time.
TIMEFORMAT='%3R %3U %3S'
total_wall=0
total_cpu=0
printf '%-34s %-10s %8s %8s\n' run result wall cpu
for plusargs in "${runs[@]}"; do
  name=$(run_name "$plusargs")
  # shellcheck disable=SC2086
  { time "$work/verilator/ceq_tb" $plusargs +period_ns="$period" > "$work/$name.log" 2>&1 ; } 2> "$work/$name.time"
  read -r wall user system < "$work/$name.time"
  cpu=$(python3 -c "print(f'{$user + $system:.2f}')")
  total_wall=$(python3 -c "print(f'{$total_wall + $wall:.2f}')")
  total_cpu=$(python3 -c "print(f'{$total_cpu + $cpu:.2f}')")
  result=$(grep -v '^- ' "$work/$name.log" | grep -E '^BENCH (PASS|FAIL)$' | tail -1)
  [ "$(grep -v '^- ' "$work/$name.log" | tail -1)" = "BENCH PASS" ] || { status=1; result=${result:-crashed}; }
  printf '%-34s %-10s %8.2f %8.2f\n' "$name" "$result" "$wall" "$cpu"
  grep -h '^FIGURE' "$work/$name.log"
done
printf 'two-state total: %s s wall, %s s processor\n' "$total_wall" "$total_cpu"

# ------------------------------------------------------------------------------
# Four-state runs
# ------------------------------------------------------------------------------

# FOUR_STATE_SIM runs one simulation of ceq_tb: FILE_LIST PLUSARGS...
if [ -z "${FOUR_STATE_SIM:-}" ]; then
  echo "bench: FOUR_STATE_SIM is not set, so the four-state runs were not done"
  exit 1
fi
for plusargs in "${runs[@]}"; do
  name=$(run_name "$plusargs")
  # shellcheck disable=SC2086
  { time $FOUR_STATE_SIM "$work/files.f" $plusargs +period_ns="$period" > "$work/$name.four_state.log" 2>&1 ; } 2> "$work/$name.four_state.time"
  sim_status=$?
  read -r wall user system < "$work/$name.four_state.time"
  result=$(grep -E '^BENCH (PASS|FAIL)$' "$work/$name.four_state.log" | tail -1)
  if [ "$sim_status" -ne 0 ] || [ "$result" != "BENCH PASS" ]; then
    status=1
    result=${result:-crashed}
  fi
  printf '%-34s %-10s %8.2f four-state\n' "$name" "$result" "$wall"
done

echo "bench: $([ $status -eq 0 ] && echo passed || echo failed)"
exit $status
