#!/bin/bash
# ==============================================================================
# run.sh  Proof that despreader mutant 4 changes no lane output
# ==============================================================================

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/proof/despreader
work=$root/build/proof/despreader
status=0

# job TASK CHANGE EXPECTED: one proof job on a fresh copy, EXPECTED is PASS or FAIL
job() {
  local task=$1 change=$2 expected=$3 folder=$work/$1 result
  rm -rf "$folder"
  mkdir -p "$folder"
  cp "$root/rtl/ceq_pkg.sv" "$root/rtl/ceq_lane_despreader.sv" "$here/ceq_despreader_pace.sv" \
     "$here/despreader.sby" "$folder/"
  python3 "$here/candidate.py" "$change" "$folder/candidate.sv" || { status=1; return; }
  (cd "$folder" && timeout 600 sby -f despreader.sby "$task" > sby.log 2>&1)
  result=$(grep -o 'DONE ([A-Z]*' "$folder/sby.log" | tail -1 | cut -c7-)
  if [ "$result" = "$expected" ]; then
    printf '%-9s %-9s %-5s as it must\n' "$task" "$change" "$result"
  else
    printf '%-9s %-9s %-5s but %s is required, see %s\n' "$task" "$change" "${result:-none}" "$expected" "$folder/sby.log"
    status=1
  fi
  grep -h -m1 'failed assertion' "$folder/sby.log" | sed 's/^.*summary: */          /'
}

job proof    register PASS
job pace_15  register FAIL
job sum_read sum      FAIL

echo "despreader proof: $([ $status -eq 0 ] && echo passed || echo failed)"
exit $status
