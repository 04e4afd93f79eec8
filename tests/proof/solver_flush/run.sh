#!/bin/bash
# ==============================================================================
# run.sh  Solver flush mutant against the RTL, with one bad input
# ==============================================================================

set -u
cd "$(dirname "$0")/../../.."
here=tests/proof/solver_flush
work=build/proof/solver_flush
status=0

# VERILATE builds a two-state simulation from Verilator's options.
if [ -z "${VERILATE:-}" ]; then
  echo "solver flush check: VERILATE is not set, so nothing was run"
  exit 1
fi

# job NAME CHANGE EXPECTED [BUILD OPTIONS]: both copies side by side, where
# EXPECTED is the bench's verdict, EQUAL or DIFFERENT
job() {
  local name=$1 change=$2 expected=$3 folder=$work/$1 verdict
  shift 3
  rm -rf "$folder"
  mkdir -p "$folder"
  python3 "$here/copies.py" "$change" "$folder/rtl" || { status=1; return; }
  # shellcheck disable=SC2086
  $VERILATE --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style "$@" \
    --top-module ceq_solver_flush_tb --Mdir "$folder/obj" -o tb \
    rtl/ceq_pkg.sv "$folder"/rtl/*.sv "$here/ceq_solver_flush_tb.sv" > "$folder/build.log" 2>&1
  if [ ! -x "$folder/obj/tb" ]; then
    tail -20 "$folder/build.log"
    echo "$name: build failed"
    status=1
    return
  fi
  TIMEFORMAT='%1R'
  { time "$folder/obj/tb" > "$folder/run.log" 2>&1 ; } 2> "$folder/run.time"
  verdict=$(grep -E '^FLUSH (EQUAL|DIFFERENT)$' "$folder/run.log" | tail -1)
  grep -E '^(cycles|starts|escaped|differences)' "$folder/run.log" | sed 's/^/    /'
  if [ "$verdict" = "FLUSH $expected" ]; then
    printf '%-9s %-9s %-9s as it must, %s s\n' "$name" "$change" "$expected" "$(cat "$folder/run.time")"
  else
    printf '%-9s %-9s %s where %s is required, see %s\n' "$name" "$change" "${verdict:-no verdict}" "$expected" "$folder"
    status=1
  fi
}

job equal mutant EQUAL

# The copies' extra results must have landed both in an idle core and in a
# new solve's first cycle, or the run has not met the case it is for.
counts=$(grep '^escaped' "$work/equal/run.log" 2>/dev/null)
idle=$(echo "$counts" | sed -n 's/.* \([0-9]*\) while idle.*/\1/p')
solve=$(echo "$counts" | sed -n 's/.* \([0-9]*\) in a new solve.*/\1/p')
if [ "${idle:-0}" -eq 0 ] || [ "${solve:-0}" -eq 0 ]; then
  echo "equal: the mutant's extra results did not reach both an idle core and a new solve"
  status=1
fi

# The RTL's own check of that rule would stop this run before the outputs
# differ, so it is built without assertions.
job transfer transfer DIFFERENT --no-assert

echo "solver flush check: $([ $status -eq 0 ] && echo passed || echo failed)"
exit $status
