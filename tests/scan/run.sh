#!/bin/bash
# ==============================================================================
# run.sh  Scan shift simulation of the latest saved layout
# ==============================================================================

set -u
cd "$(dirname "$0")/../.."
work=build/scan
mkdir -p "$work"
status=0

# Run times and peak memory are read by time(1)
measure() {
  /usr/bin/time -f '%e %M' -o "$1" "${@:2}"
}

for tool in NETLIST_WRITER VERILATE FOUR_STATE_SIM SIM_BANNER; do
  if [ -z "${!tool:-}" ]; then
    echo "scan-shift: $tool is not set, so nothing was run"
    exit 1
  fi
done

# ------------------------------------------------------------------------------
# Netlist of the latest saved stage
# ------------------------------------------------------------------------------

if [ -z "${STAGE_DB:-}" ]; then
  for stage in routed placed; do
    if [ -f "build/flow/db/$stage.odb" ]; then
      STAGE_DB=build/flow/db/$stage.odb
      break
    fi
  done
fi
if [ ! -f "${STAGE_DB:-}" ]; then
  echo "scan-shift: no database at ${STAGE_DB:-build/flow/db/routed.odb or placed.odb}"
  exit 1
fi
echo "scan-shift: $STAGE_DB"

rm -f "$work/netlist.v"
STAGE_DB=$STAGE_DB NETLIST=$work/netlist.v measure "$work/netlist.time" $NETLIST_WRITER tests/scan/write_netlist.tcl \
  > "$work/netlist.log" 2>&1
if [ ! -s "$work/netlist.v" ]; then
  tail -5 "$work/netlist.log"
  echo "scan-shift: the netlist was not written"
  exit 1
fi

# ------------------------------------------------------------------------------
# Chains from the netlist
# ------------------------------------------------------------------------------

# The stitch report is taken from the placement log when the flow left one.
# The chain lengths of the netlist must then match it.
stitch_option=()
if [ -f "${STITCH_LOG:-}" ] && grep -q '^chain 0:' "$STITCH_LOG"; then
  stitch_option=(--stitch-log "$STITCH_LOG")
else
  echo "scan-shift: no stitch report, so the lengths are taken from the netlist alone"
fi
measure "$work/trace.time" python3 tests/scan/scan_chains.py trace "$work/netlist.v" "${stitch_option[@]}" \
  --report "$work/chains.txt" --plusargs "$work/plusargs.txt" --nets "$work/nets.svh" || exit 1
read -r -a plusargs < "$work/plusargs.txt"

# ------------------------------------------------------------------------------
# Simulations
# ------------------------------------------------------------------------------

kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref

# file_list NETLIST LIST, with the watched nets beside the list
file_list() {
  printf '%s\n' +define+FUNCTIONAL +define+UNIT_DELAY= "+incdir+$(realpath "$(dirname "$2")")" \
    "$kit/sky130_fd_sc_hd/verilog/primitives.v" \
    "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
    "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
    "$(realpath "$1")" "$(realpath tests/scan/ceq_scan_tb.sv)" > "$2"
}

# two_state NAME NETLIST
two_state() {
  local dir=$work/$1
  file_list "$2" "$dir/files.f"
  measure "$dir/build.time" $VERILATE --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --top-module ceq_scan_tb -f "$dir/files.f" \
    --Mdir "$dir/obj" -o scan_tb > "$dir/build.log" 2>&1
  if [ ! -x "$dir/obj/scan_tb" ]; then
    tail -20 "$dir/build.log"
    echo "scan-shift: $1 build failed"
    return 1
  fi
  measure "$dir/run.time" "$dir/obj/scan_tb" "${plusargs[@]}" +verilator+rand+reset+2 > "$dir/run.log" 2>&1
  grep -v '^- ' "$dir/run.log" | grep -v "$SIM_BANNER"
  grep -qx 'SCAN PASS' "$dir/run.log"
}

# ------------------------------------------------------------------------------
# Two-state shift
# ------------------------------------------------------------------------------

echo "two-state shift:"
mkdir -p "$work/two_state"
cp "$work/nets.svh" "$work/two_state/scan_nets.svh"
two_state two_state "$work/netlist.v" || status=1

# ------------------------------------------------------------------------------
# Four-state shift from X
# ------------------------------------------------------------------------------

echo "four-state shift:"
mkdir -p "$work/four_state"
cp "$work/nets.svh" "$work/four_state/scan_nets.svh"
file_list "$work/netlist.v" "$work/four_state/files.f"
measure "$work/four_state/run.time" $FOUR_STATE_SIM "$work/four_state/files.f" "${plusargs[@]}" \
  > "$work/four_state/run.log" 2>&1
sim_status=$?
grep -E '^ *[0-9]+ |^chain|^shift|^reset|^ERROR|^CHAIN|^SCAN' "$work/four_state/run.log"
if [ $sim_status -ne 0 ] || ! grep -qx 'SCAN PASS' "$work/four_state/run.log"; then
  status=1
fi

# ------------------------------------------------------------------------------
# Self-test on a broken copy
# ------------------------------------------------------------------------------

# Chain 2 loses one link, chains 5 and 6 exchange the scan inputs of one flop
# each, and a reset pin on chain 7 is taken from the flop before it. Exactly
# these four chains must fail, and the reset watch must see the reset.
echo "self-test, broken copy:"
mkdir -p "$work/broken"
python3 tests/scan/scan_chains.py break "$work/netlist.v" --output "$work/broken.v" \
  --cut 2 --swap 5 6 --reset 7 || status=1

# The copy's own reset nets are watched, and the lengths are the good ones
python3 tests/scan/scan_chains.py trace "$work/broken.v" --report "$work/broken/chains.txt" \
  --plusargs "$work/broken/plusargs.txt" --nets "$work/broken/scan_nets.svh" > /dev/null
two_state broken "$work/broken.v" > "$work/broken/summary.txt" 2>&1
grep -E '^ERROR|^CHAIN|^shift|^SCAN' "$work/broken/run.log" | tail -7
failed=$(grep -oE '^CHAIN [0-9]+ FAIL' "$work/broken/run.log" | awk '{print $2}' | tr '\n' ' ')
if [ "$failed" = "2 5 6 7 " ] && grep -q 'reset events during shift [1-9]' "$work/broken/run.log" \
   && grep -qx 'SCAN FAIL' "$work/broken/run.log"; then
  echo "self-test: chains 2, 5, 6 and 7 of the broken copy fail and the reset is seen"
else
  echo "self-test: chains 2, 5, 6 and 7 should fail with a reset seen, failed: ${failed:-none}"
  status=1
fi

# ------------------------------------------------------------------------------
# Times
# ------------------------------------------------------------------------------

printf '%-22s %10s %12s\n' step "wall (s)" "peak (MB)"
for step in netlist trace two_state/build two_state/run four_state/run; do
  if [ -f "$work/$step.time" ]; then
    read -r wall peak < <(tail -1 "$work/$step.time")
    printf '%-22s %10s %12d\n' "$step" "$wall" $((peak / 1024))
  fi
done

echo "scan-shift: $([ $status -eq 0 ] && echo passed || echo failed)"
exit $status
