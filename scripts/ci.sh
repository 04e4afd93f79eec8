#!/bin/bash
# ==============================================================================
# ci.sh  Checks run on every landing
# ==============================================================================

set -u
cd "$(dirname "$0")/.."
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

# step NAME COMMAND...: runs one check, keeps its log and counts the result
step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    printf '%-22s pass  %5d s\n' "$name" $(( $(date +%s) - start ))
  else
    failed=$((failed + 1))
    failures+=("$name")
    printf '%-22s FAIL  %5d s  (%s)\n' "$name" $(( $(date +%s) - start )) "$log_dir/$name.log"
    tail -15 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

step signoff_function signoff run signoff/ourense_ceq.toml --only lock,design,bench,coverage,mutants \
  --out "$log_dir/function"
step model_check python3 model/report.py
step array_order make array-order
step array_order_fails make array-order-test
for unit in tests/unit/*/run.sh; do
  step "unit_$(basename "$(dirname "$unit")")" bash "$unit"
done
step bench make bench
step divphase make divphase
step reset_x make reset-x
step despreader_proof make despreader-proof
step solver_flush make solver-flush-check

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

step flow make gds
step flow_check make flow-check
step flow_check_fails make flow-check-test
step scan_shift make scan-shift
step equivalence make equivalence
step early make early
step check_floorplan make check-floorplan
step check_floorplan_fails make check-floorplan-test

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
