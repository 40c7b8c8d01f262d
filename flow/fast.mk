# Fast grade: 100 MHz on the updated kit, built from the same RTL by the same rules in a build folder of its own

FAST_BUILD ?= build/$(DESIGN)-fast
FAST_SIGNOFF_OUT ?= build/signoff/fast
FAST_MAKE = $(MAKE) --no-print-directory GRADE=fast BUILD=$(FAST_BUILD) KIT_BUILD=$(KIT_BUILD) \
	FROZEN_BUILD=$(BUILD)
FAST_CHECKS ?= $(FAST_BUILD)/checks

.PHONY: fast fast-classes fast-place fast-early fast-equiv fast-timing fast-paths fast-check-floorplan fast-signoff-verdict \
	fast-banned-check fast-macros-check fast-macros-check-bad fast-unit-sizes scan-sim-fast fast-checks fast-ci

# Synthesis to placement, and the whole flow to the routed layout, its picture and its timing
fast-place:
	@$(FAST_MAKE) place
fast:
	@$(FAST_MAKE) $(FAST_BUILD)/6_final.gds $(FAST_BUILD)/6_final.png timing

# Early sign-off of the placed layout and equivalence of its netlist with the RTL
fast-early:
	@$(FAST_MAKE) early
fast-equiv:
	@$(FAST_MAKE) equiv

# Delay from the core reset to the ready outputs
.PHONY: fast-reset-hold-off
fast-reset-hold-off:
	@$(FAST_MAKE) reset-hold-off

# Worst paths by class, and the worst routed paths
fast-classes:
	@$(FAST_MAKE) classes
fast-paths:
	@$(FAST_MAKE) paths

# Whole sign-off of the fast layout; it reads the frozen layout's outline and pins
signoff: fast-signoff-verdict
fast-signoff-verdict: $(BUILD)/6_final.def
	@$(FAST_MAKE) $(FAST_BUILD)/signoff.verdict SIGNOFF_OUT=$(FAST_SIGNOFF_OUT)

# Outline, core, macro places and pin shapes of the fast layout against the frozen one
fast-macros-check: $(BUILD)/6_final.def
	@$(FAST_MAKE) $(FAST_BUILD)/6_final.def
	python3 scripts/check_macros_frozen.py --frozen $(BUILD)/6_final.def --eco $(FAST_BUILD)/6_final.def

# The same comparison must fail on a copy of the fast layout with one macro moved by one site
fast-macros-check-bad: $(BUILD)/6_final.def
	@$(FAST_MAKE) $(FAST_BUILD)/6_final.def
	@mkdir -p $(FAST_CHECKS)
	python3 scripts/check_macros_frozen.py --frozen $(BUILD)/6_final.def --eco $(FAST_BUILD)/6_final.def \
		--plant-move $(FAST_CHECKS)/moved_macro.def

# Floorplan of the fast layout: macro places, insets, pins and outline, and the utilisation that the power
# and area recovery reached, 46.04% of the core (the release 1.2 layout filled 46.91%)
FAST_UTILISATION ?= 0.40 0.4605
fast-check-floorplan:
	@$(FAST_MAKE) $(FAST_BUILD)/6_final.def
	$(CHECK_FLOORPLAN) --def $(FAST_BUILD)/6_final.def --utilisation $(FAST_UTILISATION)

# No banned cell anywhere in the fast layout
fast-banned-check: $(KIT_FILES)
	@$(FAST_MAKE) $(FAST_BUILD)/6_final.def
	$(BANNED_CELLS) --def $(FAST_BUILD)/6_final.def --expect-none

# Logic cells by unit of the fast netlist
fast-unit-sizes:
	@$(FAST_MAKE) unit-sizes

# Scan shift through the chains of the fast netlist
scan-sim-fast:
	@$(FAST_MAKE) $(FAST_BUILD)/6_final.v
	@$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(FAST_BUILD)/6_final.v \
		SCAN_CHAINS=$(FAST_BUILD)/reports/scan_chains.txt SCAN_OUT=build/dft/scan-fast

fast-checks: fast-macros-check fast-macros-check-bad fast-check-floorplan fast-banned-check fast-unit-sizes scan-sim-fast

# Continuous integration of the fast grade: synthesis to placement, early sign-off, floorplan and equivalence
fast-ci:
	@$(FAST_MAKE) place early check-floorplan equiv
