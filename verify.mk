# Verification targets

SIGNOFF_CONFIG ?= signoff/spx.toml
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
FUNCTION_OUT ?= build/signoff/function

.PHONY: ci model-tests cases signoff-function

# Checks of every landing
ci:
	bash scripts/ci_checks.sh

# Reference model unit tests
model-tests:
	python3 -m pytest model -q

# Testbench stimulus and expected outputs, from the reference model
cases:
	python3 model/gen_cases.py

# Testbench on the RTL, and mutants, by the sign-off tool
signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out $(FUNCTION_OUT)

.PHONY: scan-sim scan-sim-bad four-state four-state-bad

# Scan shift through every chain of the stitched netlist (SCAN_NETLIST, default the final one)
scan-sim:
	bash scripts/scan_shift.sh

# The same on a netlist with two chain flops swapped, which must fail
scan-sim-bad:
	bash scripts/scan_shift.sh --fault swap

# Four-state reset simulation of the RTL
four-state:
	bash scripts/four_state.sh

# The same with the delay buffer's zero fill taken out, which must fail
four-state-bad:
	bash scripts/four_state.sh --fault zero-fill

.PHONY: own-checks
# Own checks of both layouts, which sign-off runs beside its own
OWN_CHECKS := scan-sim scan-sim-eco four-state check-floorplan-final unit-sizes kit-update-check power-sources-check \
	eco-banned-check eco-macros-check eco-moves-check twiddle-check fast-checks
own-checks: $(OWN_CHECKS)
signoff: own-checks

# Twiddle ROM against its generator
.PHONY: twiddle-check
twiddle-check:
	python3 scripts/gen_twiddle.py --check rtl/spx_twiddle.sv
