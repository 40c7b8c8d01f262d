#!/usr/bin/env bash
# Four-state reset simulation
set -euo pipefail
cd "$(dirname "$0")/.."

fault=""
seeds=${FOUR_STATE_SEEDS:-1 2 3}
out=${FOUR_STATE_OUT:-build/dft/four_state}
while [ $# -gt 0 ]; do
  case $1 in
    --fault) fault=$2; shift 2 ;;
    --seeds) seeds=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "four_state: unknown option $1" >&2; exit 2 ;;
  esac
done

if [ -z "${FOUR_STATE_SIM:-}" ]; then
  echo "four_state: FOUR_STATE_SIM is not set; run it through make, which takes it from tools/sim.mk" >&2
  echo "FOUR STATE FAIL: no simulator"
  exit 1
fi

models=$PDK_ROOT/sky130A/libs.ref
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
[ -n "$fault" ] && out=$out-$fault
rm -rf "$out"
mkdir -p "$out"

# Copy the RTL with the zero fill of the delay buffer taken out
if [ -n "$fault" ]; then
  [ "$fault" = zero-fill ] || { echo "four_state: unknown fault $fault" >&2; exit 2; }
  mkdir -p "$out/rtl"
  cp $rtl "$out/rtl/"
  sed -i -E 's/(assign filter_data = )filter_zero \? 32.d0 : \((.*)\);/\1\2;/' "$out/rtl/spx_delay_buffer.sv"
  if cmp -s rtl/spx_delay_buffer.sv "$out/rtl/spx_delay_buffer.sv"; then
    echo "four_state: the zero fill was not found in spx_delay_buffer.sv" >&2
    exit 1
  fi
  echo "four_state: zero fill removed in $out/rtl/spx_delay_buffer.sv"
  rtl=$(for file in $rtl; do echo "$out/rtl/$(basename "$file")"; done)
fi

# List the sources
files=$out/files.f
{
  echo "+define+FUNCTIONAL"
  echo "+define+UNIT_DELAY="
  echo "tests/four_state/four_state_tb.sv"
  printf '%s\n' $rtl
  echo "$models/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"
  echo "$models/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
  echo "$models/sky130_fd_sc_hd/verilog/primitives.v"
  echo "$models/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
} > "$files"

# Run the testbench once for each seed, leaving out the memory models' access lines
[ -n "$fault" ] && seeds=${seeds%% *}
top=four_state_tb
failed=0
for seed in $seeds; do
  log=$out/seed$seed.log
  echo "four_state: simulating $top, seed $seed, log in $log"
  status=0
  eval "timeout 60 $FOUR_STATE_SIM" > "$log" 2>&1 || status=$?
  grep -E '^(four_state:|FOUR STATE)' "$log" || true
  grep -v -E '^(four_state:|FOUR STATE|[[:space:]]*[0-9]+ (Reading|Writing) |[[:space:]]*$)' "$log" \
    > "$out/seed$seed.other.log" || true
  echo "four_state: $(wc -l < "$out/seed$seed.other.log") further lines from the simulator in $out/seed$seed.other.log"
  verdict=$(grep -E '^FOUR STATE (PASS|FAIL)' "$log" | tail -n 1 || true)
  if [ "$status" -eq 0 ] && [ "$verdict" = "FOUR STATE PASS" ]; then
    continue
  fi
  grep -v warning "$out/seed$seed.other.log" | head -n 8 || true
  echo "four_state: seed $seed: exit $status, ${verdict:-no verdict}"
  failed=1
  [[ "$status" -ne 0 && "$verdict" == "FOUR STATE FAIL"* ]] || failed=2
done

# Judge the runs, or the faulty copy's run, which must fail
if [ -z "$fault" ]; then
  if [ "$failed" -eq 0 ]; then
    echo "four_state: PASS"
    exit 0
  fi
  echo "four_state: FAIL"
  exit 1
fi
if [ "$failed" -eq 1 ]; then
  echo "four_state: PASS, the check failed on the RTL without the zero fill"
  exit 0
fi
echo "four_state: FAIL, the RTL without the zero fill was not caught"
exit 1
