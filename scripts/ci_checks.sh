#!/usr/bin/env bash
# Checks of every landing
set -u
passed=0
failed=0
failures=()

# Run one check and count it
check() {
  local name=$1
  shift
  echo "ci: $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED"
  fi
}

check "model unit tests" python3 -m pytest model -q
check "twiddle ROM against its generator" python3 scripts/gen_twiddle.py --check rtl/spx_twiddle.sv
check "test cases against their generator" python3 model/gen_cases.py --check
check "kit update against the installed kit" make kit-update-check
check "kit update check on planted faults" make kit-update-check-bad
check "sign-off: lock, design, bench, coverage and mutants" make signoff-function
check "testbench at TAPS 6 and 12" bash scripts/bench_taps.sh
check "flow to placement with its checks" make flow-ci
check "fast grade to placement: early sign-off, floorplan and equivalence" make fast-ci
check "compact derivative to placement: early sign-off, floorplan, pins and equivalence" make compact-ci
check "logic cells by unit" make unit-sizes
check "four-state reset simulation" make four-state
check "four-state check on a faulty copy" make four-state-bad
check "scan shift through the placed chains" make scan-sim SCAN_NETLIST=build/spx/3_place.v

for name in "${failures[@]}"; do
  echo "ci: failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
