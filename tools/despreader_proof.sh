#!/bin/bash
# ==============================================================================
# despreader_proof.sh  Despreader mutant proved against the RTL, with bad inputs
# ==============================================================================

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
here=$root/tests/proof/despreader
mkdir -p "$root/build"
work=$(realpath "$root/build")/proof/despreader
library=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
status=0

# job NAME CHANGE CHIP_CYCLES EXPECTED_EXIT: the changed despreader, synthesized,
# against the RTL's reference. The checker takes neither a symbolic link nor
# inputs in its own folder, so it runs in the real folder with the inputs in in/.
job() {
  local name=$1 change=$2 cycles=$3 expected=$4 folder=$work/$1 result
  rm -rf "$folder"
  mkdir -p "$folder/in"
  cp "$root/rtl/ceq_pkg.sv" "$root/rtl/ceq_lane_despreader.sv" "$here/ceq_despreader_pace.sv" "$folder/in/"
  python3 "$here/candidate.py" "$change" "$folder/in/candidate.sv" || { status=1; return; }
  (
    cd "$folder" || exit 5
    gatesyn ref --top ceq_despreader_pace -G CHIP_CYCLES="$cycles" --lib "$library" --findings reference.findings \
      -o in/reference.v in/ceq_pkg.sv in/ceq_lane_despreader.sv in/ceq_despreader_pace.sv > reference.log 2>&1 || exit 5
    gatesyn --top ceq_despreader_pace -G CHIP_CYCLES="$cycles" --lib "$library" --threads 4 --same-polarity \
      -o in/netlist.v in/ceq_pkg.sv in/candidate.sv in/ceq_despreader_pace.sv > synth.log 2>&1 || exit 5
    cat > job.yaml <<JOB
input_paths: [in/reference.v, in/netlist.v]
verilog_design1_top: ceq_despreader_pace
verilog_design2_top: ceq_despreader_pace
liberty_files: [$library]
coarse_cells: true
clock: [clk]
reset: {rst_n: 0}
reset_cycles: 2
mode: reset
golden_x: free
budget_wall_s: 600
threads: 4
report_json: report.json
log_file: eqcheck.log
JOB
    eqcheck --config job.yaml > eqcheck.out 2>&1
  )
  result=$?
  if [ "$result" -eq "$expected" ]; then
    printf '%-9s %-9s %2s cycles  exit %d as it must\n' "$name" "$change" "$cycles" "$result"
  else
    printf '%-9s %-9s %2s cycles  exit %d, %d is required, see %s\n' "$name" "$change" "$cycles" "$result" "$expected" "$folder"
    status=1
  fi
  grep -h -m1 'Verdict' "$folder/eqcheck.out" 2>/dev/null | sed 's/^.*Verdict: /          /' | cut -c1-150
}

job proof    register 16 0
job pace_15  register 15 1
job sum_read sum      16 1

echo "despreader proof: $([ $status -eq 0 ] && echo passed || echo failed)"
exit $status
