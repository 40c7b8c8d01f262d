# Compact derivative: 78 MHz on the updated kit in a smaller outline, built from the same RTL by the same
# rules in a build folder of its own

COMPACT_BUILD ?= build/$(DESIGN)-compact
COMPACT_SIGNOFF_OUT ?= build/signoff/compact
COMPACT_MAKE = $(MAKE) --no-print-directory GRADE=compact BUILD=$(COMPACT_BUILD) KIT_BUILD=$(KIT_BUILD) \
	FROZEN_BUILD=$(BUILD)
COMPACT_CHECKS ?= $(COMPACT_BUILD)/checks
COMPACT_POWER := signoff/compact_power.toml
# The floorplan check reads the derivative's outline from its own settings.
COMPACT_CHECK_FLOORPLAN = FLOW_GRADE=compact FLOW_KIT=$(KIT_BUILD) $(CHECK_FLOORPLAN)
# The die is held at 2:1 within 1%, with the long side east-west.
COMPACT_ASPECT ?= 1.98 2.02
# Utilisation of the placed and of the routed layout; the plan derives both bands.
COMPACT_PLACED_UTILISATION ?= 0.56 0.64
COMPACT_UTILISATION ?= 0.58 0.64

.PHONY: compact compact-place compact-early compact-equiv compact-classes compact-paths compact-signoff-verdict \
	compact-check-floorplan compact-check-floorplan-placed compact-check-floorplan-bad compact-pins-check \
	compact-pins-check-bad compact-banned-check compact-unit-sizes compact-power-sources compact-power-sources-check \
	scan-sim-compact compact-checks compact-ci

# Synthesis to placement, and the whole flow to the routed layout, its picture and its timing
compact-place:
	@$(COMPACT_MAKE) place
compact:
	@$(COMPACT_MAKE) $(COMPACT_BUILD)/6_final.gds $(COMPACT_BUILD)/6_final.png timing

# Early sign-off of the placed layout and equivalence of its netlist with the RTL
compact-early:
	@$(COMPACT_MAKE) early
compact-equiv:
	@$(COMPACT_MAKE) equiv

# Delay from the core reset to the ready outputs
.PHONY: compact-reset-hold-off
compact-reset-hold-off:
	@$(COMPACT_MAKE) reset-hold-off

# Worst paths by class, and the worst routed paths
compact-classes:
	@$(COMPACT_MAKE) classes
compact-paths:
	@$(COMPACT_MAKE) paths

# Whole sign-off of the compact layout; it reads the frozen layout's pin order
signoff: compact-signoff-verdict
compact-signoff-verdict: $(BUILD)/6_final.def
	@$(COMPACT_MAKE) $(COMPACT_BUILD)/signoff.verdict SIGNOFF_OUT=$(COMPACT_SIGNOFF_OUT)

# Outline, shape, macro places, insets, pins and utilisation of the routed and of the placed layout
compact-check-floorplan: $(KIT_FILES)
	@$(COMPACT_MAKE) $(COMPACT_BUILD)/6_final.def
	$(COMPACT_CHECK_FLOORPLAN) --def $(COMPACT_BUILD)/6_final.def --aspect $(COMPACT_ASPECT) \
		--utilisation $(COMPACT_UTILISATION)
compact-check-floorplan-placed: $(KIT_FILES)
	@$(COMPACT_MAKE) $(COMPACT_BUILD)/3_place.def
	$(COMPACT_CHECK_FLOORPLAN) --def $(COMPACT_BUILD)/3_place.def --aspect $(COMPACT_ASPECT) \
		--utilisation $(COMPACT_PLACED_UTILISATION)

# The same check must fail on a copy of the placed layout with a die three times as wide as tall
compact-check-floorplan-bad: $(KIT_FILES)
	@$(COMPACT_MAKE) $(COMPACT_BUILD)/3_place.def
	@mkdir -p $(COMPACT_CHECKS)
	cp $(COMPACT_BUILD)/3_place.def $(COMPACT_CHECKS)/stretched.def
	python3 tests/faults/stretch_die.py $(COMPACT_CHECKS)/stretched.def
	@if $(COMPACT_CHECK_FLOORPLAN) --def $(COMPACT_CHECKS)/stretched.def --aspect $(COMPACT_ASPECT) \
		--utilisation $(COMPACT_PLACED_UTILISATION) > $(COMPACT_CHECKS)/stretched.log 2>&1; then \
		echo "compact-check-floorplan-bad: the check passed a stretched die"; exit 1; \
	elif grep "^FAIL die shape" $(COMPACT_CHECKS)/stretched.log; then \
		echo "compact-check-floorplan-bad: the check failed as it should"; \
	else \
		tail -n 5 $(COMPACT_CHECKS)/stretched.log; echo "compact-check-floorplan-bad: the check failed for another reason"; exit 1; \
	fi

# Pin names, edges, layers, shapes and order against the frozen layout, at any stage after the floorplan
COMPACT_PINS_FROZEN ?= $(BUILD)/6_final.def
COMPACT_PINS_STAGE ?= 6_final
compact-pins-check: $(COMPACT_PINS_FROZEN)
	@$(COMPACT_MAKE) $(COMPACT_BUILD)/$(COMPACT_PINS_STAGE).def
	python3 scripts/check_macros_frozen.py --frozen $(COMPACT_PINS_FROZEN) \
		--derivative $(COMPACT_BUILD)/$(COMPACT_PINS_STAGE).def

# The same comparison must fail on a copy with one pin moved to another layer
compact-pins-check-bad: $(COMPACT_PINS_FROZEN)
	@$(COMPACT_MAKE) $(COMPACT_BUILD)/$(COMPACT_PINS_STAGE).def
	@mkdir -p $(COMPACT_CHECKS)
	python3 scripts/check_macros_frozen.py --frozen $(COMPACT_PINS_FROZEN) \
		--derivative $(COMPACT_BUILD)/$(COMPACT_PINS_STAGE).def --plant-pin-layer $(COMPACT_CHECKS)/pin_layer.def

# No banned cell anywhere in the compact layout
compact-banned-check: $(KIT_FILES)
	@$(COMPACT_MAKE) $(COMPACT_BUILD)/6_final.def
	$(BANNED_CELLS) --def $(COMPACT_BUILD)/6_final.def --expect-none

# Logic cells by unit of the compact netlist
compact-unit-sizes:
	@$(COMPACT_MAKE) unit-sizes

# IR feed points at the ends of the met5 straps of the compact layout
compact-power-sources:
	@$(COMPACT_MAKE) $(COMPACT_BUILD)/6_final.def
	python3 scripts/power_sources.py $(COMPACT_BUILD)/6_final.def met5 $(COMPACT_POWER) --target compact-power-sources
compact-power-sources-check:
	@$(COMPACT_MAKE) $(COMPACT_BUILD)/6_final.def
	python3 scripts/power_sources.py --check $(COMPACT_BUILD)/6_final.def met5 $(COMPACT_POWER) --target compact-power-sources

# Scan shift through the chains of the compact netlist
scan-sim-compact:
	@$(COMPACT_MAKE) $(COMPACT_BUILD)/6_final.v
	@$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(COMPACT_BUILD)/6_final.v \
		SCAN_CHAINS=$(COMPACT_BUILD)/reports/scan_chains.txt SCAN_OUT=build/dft/scan-compact

compact-checks: compact-check-floorplan compact-check-floorplan-bad compact-pins-check compact-pins-check-bad \
	compact-banned-check compact-unit-sizes compact-power-sources-check scan-sim-compact

# Continuous integration of the compact derivative: synthesis to placement, early sign-off, floorplan,
# pins against the placed frozen layout and equivalence
compact-ci:
	@$(COMPACT_MAKE) place early equiv
	@$(MAKE) --no-print-directory compact-check-floorplan-placed compact-check-floorplan-bad
	@$(MAKE) --no-print-directory compact-pins-check compact-pins-check-bad COMPACT_PINS_FROZEN=$(BUILD)/3_place.def \
		COMPACT_PINS_STAGE=3_place
