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
