#!/usr/bin/env bash
# Testbench at other filter sizes
# The bench runs on the design's own TAPS in the sign-off check; this script builds copies of the RTL at
# the smallest and largest allowed TAPS and runs the adaptation and workload cases on each.
set -euo pipefail
cd "$(dirname "$0")/.."
out=${BENCH_TAPS_OUT:-build/bench-taps}
models=$PDK_ROOT/sky130A/libs.ref
status=0

for taps in ${BENCH_TAPS:-6 12}; do
  folder=$out/taps$taps
  rm -rf "$folder"
  mkdir -p "$folder/rtl"

  # Copy the RTL with the top's TAPS changed
  cp rtl/*.sv "$folder/rtl/"
  sed -i -E "s/(parameter int TAPS = )[0-9]+/\1$taps/" "$folder/rtl/spx.sv"
  grep -q "parameter int TAPS = $taps" "$folder/rtl/spx.sv"

  # Generate the cases for that size
  echo "bench_taps: TAPS = $taps: cases"
  python3 model/gen_cases.py --taps "$taps" --only lms workload --out "$folder/cases" > "$folder/cases.log"

  # Build the bench
  echo "bench_taps: TAPS = $taps: build"
  verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module spx_tb -Mdir "$folder/obj" -DFUNCTIONAL -DUNIT_DELAY= \
    tb/spx_tb.sv "$folder"/rtl/*.sv \
    "$models/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
    "$models/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
    "$models/sky130_fd_sc_hd/verilog/primitives.v" \
    "$models/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" > "$folder/build.log" 2>&1

  # Run the adaptation and workload cases
  for test in lms workload; do
    "$folder/obj/Vspx_tb" +test=$test +cases="$folder/cases" +period_ns=12.82 > "$folder/$test.log" 2>&1 || true
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$folder/$test.log" | tail -n 1)
    echo "bench_taps: TAPS = $taps: $test: ${verdict:-no verdict, see $folder/$test.log}"
    [ "$verdict" = "BENCH PASS" ] || status=1
  done
done
exit $status
