#!/usr/bin/env bash
# Scan shift simulation of the stitched netlist
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${SCAN_NETLIST:-build/spx/6_final.v}
chains=${SCAN_CHAINS:-build/spx/reports/scan_chains.txt}
out=${SCAN_OUT:-build/dft/scan}
seed=${SCAN_SEED:-1}
fault=""
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --fault) fault=$2; shift 2 ;;
    *) echo "scan_shift: unknown option $1" >&2; exit 2 ;;
  esac
done

for file in "$netlist" "$chains"; do
  if [ ! -s "$file" ]; then
    echo "scan_shift: $file is missing"
    echo "SCAN SHIFT FAIL: no input"
    exit 1
  fi
done
case $fault in
  ""|swap|skip) ;;
  *) echo "scan_shift: unknown fault $fault, use swap or skip" >&2; exit 2 ;;
esac
[ -n "$fault" ] && out=$out-$fault
rm -rf "$out"
mkdir -p "$out"
start_time=$(date +%s)

# Refuse a netlist older than its chain report, since the chains are then stitched anew
echo "scan_shift: netlist $netlist, chains $chains"
if [ "$chains" -nt "$netlist" ]; then
  echo "scan_shift: $chains is newer than $netlist, so the layout is being rebuilt"
  echo "SCAN SHIFT FAIL: netlist older than its chains"
  exit 1
fi

# Copy the inputs without fillers, decaps and taps, which have no pins
# The layout folder can be rewritten while this runs, so everything below reads the copies.
stamps=$(stat -c %Y "$netlist" "$chains")
grep -v -E '^ sky130_(fd|ef)_sc_hd__(decap|fill|tapvpwrvgnd)_[0-9]+ [^ ]+ \(\);$' "$netlist" > "$out/spx.v"
cp "$chains" "$out/scan_chains.txt"
if [ "$(stat -c %Y "$netlist" "$chains")" != "$stamps" ]; then
  echo "scan_shift: $netlist or $chains changed while being copied"
  echo "SCAN SHIFT FAIL: inputs changed"
  exit 1
fi

# Make the faulty netlist copy
if [ -n "$fault" ]; then
  python3 tests/scan/scan_chains.py --chains "$out/scan_chains.txt" --netlist "$out/spx.v" \
    --fault "$fault" --output "$out/spx_fault.v" || { echo "SCAN SHIFT FAIL: faulty copy"; exit 1; }
  mv "$out/spx_fault.v" "$out/spx.v"
fi

# Check the chain report against the netlist and write the testbench's taps
if ! python3 tests/scan/scan_chains.py --chains "$out/scan_chains.txt" --netlist "$out/spx.v" \
    --header "$out/chains.svh"; then
  echo "SCAN SHIFT FAIL: chain report"
  exit 1
fi

models=$PDK_ROOT/sky130A/libs.ref
cells=(
  "$models/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"
  "$models/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
  "$models/sky130_fd_sc_hd/verilog/primitives.v"
  "$models/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
)
status=0

# Judge one run by its exit and its last verdict
judge() {
  local name=$1 log=$2 run_status=$3 verdict
  grep -E '^(scan:|SCAN SHIFT)' "$log" || true
  verdict=$(grep -E '^SCAN SHIFT (PASS|FAIL)' "$log" | tail -n 1 || true)
  if [ "$run_status" -eq 0 ] && [ "$verdict" = "SCAN SHIFT PASS" ]; then
    echo "scan_shift: $name: pass"
    return
  fi
  echo "scan_shift: $name: exit $run_status, ${verdict:-no verdict, see $log}"
  if [ "$run_status" -ne 0 ] && [[ "$verdict" == "SCAN SHIFT FAIL"* ]]; then
    [ "$status" -eq 2 ] || status=1
  else
    status=2
  fi
}

# Shift in four states from an unknown start, so that an X on a flushed output is seen as such
if [ -z "${FOUR_STATE_SIM:-}" ]; then
  echo "scan_shift: FOUR_STATE_SIM is not set; run it through make, which takes it from tools/sim.mk"
  echo "SCAN SHIFT FAIL: no four-state simulator"
  exit 1
fi
files=$out/files.f
{
  echo "+define+FUNCTIONAL"
  echo "+define+UNIT_DELAY="
  echo "+incdir+$out"
  echo "tests/scan/scan_tb.sv"
  echo "$out/spx.v"
  printf '%s\n' "${cells[@]}"
} > "$files"
top=scan_tb
log=$out/four_state.log
echo "scan_shift: four-state run from X, log in $log"
run_status=0
eval "timeout 120 $FOUR_STATE_SIM" > "$log" 2>&1 || run_status=$?
judge "four-state run" "$log" "$run_status"

# Build the testbench in two states with the same models
# Compile the C++ without optimization: at 40,000 cells -Os took 13 minutes against 40 s, for a run of 4 s.
echo "scan_shift: building the two-state model, log in $out/build.log"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --output-split 5000 --output-split-cfuncs 500 -CFLAGS -O0 \
    --top-module scan_tb -Mdir "$out/obj" -I"$out" -DFUNCTIONAL -DUNIT_DELAY= \
    tests/scan/scan_tb.sv "$out/spx.v" "${cells[@]}" > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "SCAN SHIFT FAIL: build"
  exit 1
fi
echo "scan_shift: built in $(( $(date +%s) - start_time )) s"

# Shift in two states from a random start
log=$out/two_state.log
echo "scan_shift: two-state run from a random start, seed $seed, log in $log"
run_status=0
timeout 60 "$out/obj/Vscan_tb" +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1 || run_status=$?
judge "two-state run" "$log" "$run_status"
echo "scan_shift: done in $(( $(date +%s) - start_time )) s"

# Judge the runs, or the faulty copy's runs, which must both fail
if [ -z "$fault" ]; then
  if [ "$status" -eq 0 ]; then
    echo "scan_shift: PASS"
    exit 0
  fi
  echo "scan_shift: FAIL"
  exit 1
fi
failed_runs=$(cat "$out/four_state.log" "$out/two_state.log" | grep -c '^SCAN SHIFT FAIL' || true)
if [ "$status" -eq 1 ] && [ "$failed_runs" -eq 2 ]; then
  echo "scan_shift: PASS, both runs failed on the netlist with the $fault fault"
  exit 0
fi
echo "scan_shift: FAIL, the netlist with the $fault fault was not caught by both runs"
exit 1
