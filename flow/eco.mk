# Kit-update ECO on the frozen routed layout

ECO_BUILD ?= build/$(DESIGN)-eco
ECO_TCL := $(FLOW_TCL) $(FLOW_BLOCK_DIR)/eco.tcl
ECO_ENV := $(FLOW_ENV) FLOW_ECO=1 FLOW_KIT=$(KIT_BUILD) FLOW_IMPACT=$(ECO_BUILD)/impact

.PHONY: impact eco eco-timing eco-gds

# Frozen layout timed with the updated extraction
IMPACT_REPORTS := $(foreach corner,slow fast,$(ECO_BUILD)/impact/reports/6_final.func.$(corner).summary.rpt)
impact: $(IMPACT_REPORTS)
$(ECO_BUILD)/impact/reports/6_final.func.%.summary.rpt: $(call hash,$(BUILD)/6_final.odb constraints/func.sdc \
	$(ECO_TCL) flow/scripts/timing.tcl) $(KIT_FILES)
	@mkdir -p $(ECO_BUILD)/impact/logs
	@$(call run_logged,$(ECO_ENV) FLOW_BUILD=$(ECO_BUILD)/impact FLOW_DB=$(BUILD)/6_final.odb FLOW_STAGE=6_final \
		FLOW_MODE=func FLOW_CORNER=$* FLOW_MODE_SDC=constraints/func.sdc \
		$(call pnr_command,$(THREADS),$(ECO_BUILD)/impact/logs/6_final.$*.log,flow/scripts/timing.tcl) > /dev/null 2>&1,$(ECO_BUILD)/impact/logs/6_final.$*.log)
	@grep "^flow: timing" $(ECO_BUILD)/impact/logs/6_final.$*.log

# Banned cells swapped, repair, incremental route and fill
eco: $(ECO_BUILD)/7_eco.odb
$(ECO_BUILD)/7_eco.odb: $(call hash,$(BUILD)/6_final.def $(FUNC_SDC) $(ECO_TCL) flow/scripts/eco.tcl) $(KIT_FILES) $(VIEW_FILES) \
	$(IMPACT_REPORTS)
	@mkdir -p $(ECO_BUILD)/logs
	@echo "flow: kit-update ECO on $(PLACE_THREADS) threads"
	@$(call run_logged,$(ECO_ENV) FLOW_BUILD=$(ECO_BUILD) FLOW_FROZEN_DEF=$(BUILD)/6_final.def \
		$(call pnr_command,$(PLACE_THREADS),$(ECO_BUILD)/logs/7_eco.log,flow/scripts/eco.tcl) > /dev/null 2>&1,$(ECO_BUILD)/logs/7_eco.log)
	@grep -E "^flow: (eco|routing|setup|hold)" $(ECO_BUILD)/logs/7_eco.log

$(ECO_BUILD)/7_eco.def $(ECO_BUILD)/7_eco.v: $(ECO_BUILD)/7_eco.odb

# ECO timing by mode and corner
ECO_TIMING_REPORTS := $(foreach mode,func shift,$(foreach corner,slow fast,$(ECO_BUILD)/reports/7_eco.$(mode).$(corner).summary.rpt))
eco-timing: $(ECO_TIMING_REPORTS)
$(ECO_BUILD)/reports/7_eco.%.summary.rpt: $(call hash,$(ECO_BUILD)/7_eco.odb constraints/func.sdc constraints/shift.sdc \
	$(ECO_TCL) flow/scripts/timing.tcl)
	@$(call run_logged,$(ECO_ENV) FLOW_BUILD=$(ECO_BUILD) FLOW_STAGE=7_eco FLOW_MODE=$(word 1,$(subst ., ,$*)) \
		FLOW_CORNER=$(word 2,$(subst ., ,$*)) FLOW_MODE_SDC=constraints/$(word 1,$(subst ., ,$*)).sdc \
		$(call pnr_command,$(THREADS),$(ECO_BUILD)/logs/7_eco.$*.log,flow/scripts/timing.tcl) > /dev/null 2>&1,$(ECO_BUILD)/logs/7_eco.$*.log)
	@grep "^flow: timing" $(ECO_BUILD)/logs/7_eco.$*.log

# Delay from the core reset to the ready outputs of the ECO layout
.PHONY: eco-reset-hold-off
eco-reset-hold-off: $(ECO_BUILD)/reports/7_eco.reset_hold_off.rpt
$(ECO_BUILD)/reports/7_eco.reset_hold_off.rpt: $(call hash,$(ECO_BUILD)/7_eco.odb constraints/func.sdc $(ECO_TCL) \
	flow/scripts/reset_hold_off.tcl)
	@$(call run_logged,$(ECO_ENV) FLOW_BUILD=$(ECO_BUILD) FLOW_STAGE=7_eco \
		$(call pnr_command,$(THREADS),$(ECO_BUILD)/logs/7_eco.reset_hold_off.log,flow/scripts/reset_hold_off.tcl) > /dev/null 2>&1,$(ECO_BUILD)/logs/7_eco.reset_hold_off.log)
	@grep "^flow: reset hold-off" $(ECO_BUILD)/logs/7_eco.reset_hold_off.log

# GDS of the ECO layout, merged with the updated technology
eco-gds: $(ECO_BUILD)/7_eco.gds
$(ECO_BUILD)/7_eco.gds: $(call hash,$(ECO_BUILD)/7_eco.def flow/scripts/gds.py) $(VIEW_FILES) $(KIT_FILES)
	@echo "flow: GDS merge of the ECO layout"
	@$(call run_logged,$(KLAYOUT_PYTHON) flow/scripts/gds.py --tech $(GDS_TECH) --top $(DESIGN) \
		$(addprefix --lef ,$(KIT_BUILD)/sky130_fd_sc_hd.tlef $(filter-out %.tlef,$(GDS_LEFS))) $(addprefix --cells ,$(GDS_CELLS)) \
		$(ECO_BUILD)/7_eco.def $@ > $(ECO_BUILD)/logs/7_gds.log 2>&1,$(ECO_BUILD)/logs/7_gds.log)
	@grep "^gds:" $(ECO_BUILD)/logs/7_gds.log

# Own checks of the ECO layout
FROZEN_DEF ?= $(BUILD)/6_final.def
ECO_DEF ?= $(ECO_BUILD)/7_eco.def
ECO_CHECKS ?= $(ECO_BUILD)/checks
BANNED_CELLS = python3 scripts/banned_cells.py --banned $(KIT_BUILD)/banned_cells.txt

.PHONY: banned-frozen eco-banned-check eco-banned-check-bad eco-macros-check eco-macros-check-bad eco-moves-check \
	eco-moves-check-bad eco-checks

# Banned cells in the frozen layout, by master and by unit
banned-frozen: $(KIT_FILES) $(FROZEN_DEF)
	@mkdir -p $(ECO_CHECKS)
	$(BANNED_CELLS) --def $(FROZEN_DEF) --netlist $(FROZEN_DEF:.def=.v) --rst $(ECO_CHECKS)/banned_frozen.rst

# No banned cell in the ECO layout
eco-banned-check: $(KIT_FILES) $(ECO_BUILD)/7_eco.def
	$(BANNED_CELLS) --def $(ECO_DEF) --expect-none

# The same check must fail on the frozen layout, which still holds banned cells
eco-banned-check-bad: $(KIT_FILES) $(FROZEN_DEF)
	@mkdir -p $(ECO_CHECKS)
	@if $(BANNED_CELLS) --def $(FROZEN_DEF) --expect-none > $(ECO_CHECKS)/banned_bad.log 2>&1; then \
		echo "eco-banned-check-bad: the check passed a layout with banned cells"; exit 1; fi
	grep "banned instances in $(FROZEN_DEF)" $(ECO_CHECKS)/banned_bad.log

# Macros, pins, die and rows of the ECO layout against the frozen one
eco-macros-check: $(ECO_BUILD)/7_eco.def $(FROZEN_DEF)
	python3 scripts/check_macros_frozen.py --frozen $(FROZEN_DEF) --eco $(ECO_DEF)

# The same comparison must fail on a copy with one macro moved by a site
eco-macros-check-bad: $(FROZEN_DEF)
	@mkdir -p $(ECO_CHECKS)
	python3 scripts/check_macros_frozen.py --frozen $(FROZEN_DEF) --plant-move $(ECO_CHECKS)/moved_macro.def

# Every cell of the ECO layout within the bound of its frozen place
CHECK_MOVES = python3 scripts/check_eco_moves.py --settings $(FLOW_BLOCK_DIR)/eco.tcl --frozen $(FROZEN_DEF)
eco-moves-check: $(ECO_BUILD)/7_eco.def $(FROZEN_DEF)
	$(CHECK_MOVES) --eco $(ECO_DEF)

# The same check must fail on a copy with one cell moved 60 um
eco-moves-check-bad: $(ECO_BUILD)/7_eco.def $(FROZEN_DEF)
	@mkdir -p $(ECO_CHECKS)
	cp $(ECO_DEF) $(ECO_CHECKS)/moved_cell.def
	python3 tests/faults/move_cell.py $(ECO_CHECKS)/moved_cell.def 60
	@if $(CHECK_MOVES) --eco $(ECO_CHECKS)/moved_cell.def > $(ECO_CHECKS)/moves_bad.log 2>&1; then \
		echo "eco-moves-check-bad: the check passed a layout with a cell moved 60 um"; exit 1; fi
	grep "FAIL move above the bound" $(ECO_CHECKS)/moves_bad.log

# Scan shift through the chains of the ECO netlist
.PHONY: scan-sim-eco
scan-sim-eco: $(ECO_BUILD)/7_eco.v
	SCAN_NETLIST=$(ECO_BUILD)/7_eco.v SCAN_OUT=build/dft/scan-eco bash scripts/scan_shift.sh

eco-checks: eco-banned-check eco-banned-check-bad eco-macros-check eco-macros-check-bad eco-moves-check \
	eco-moves-check-bad

# Whole sign-off of the ECO layout
ECO_SIGNOFF_OUT ?= build/signoff/eco
signoff: $(ECO_BUILD)/signoff.verdict
$(ECO_BUILD)/signoff.verdict: $(call hash,$(BUILD)/1_synth.v $(BUILD)/6_final.def $(ECO_BUILD)/7_eco.def $(ECO_BUILD)/7_eco.gds \
	$(KIT_FILES) $(SIGNOFF_INPUTS))
	@echo "flow: sign-off of the ECO layout in $(ECO_SIGNOFF_OUT)"
	@$(SIGNOFF) run $(SIGNOFF_CONFIG) -D variant=eco -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_OUT) -D build=$(BUILD) \
		-D eco_build=$(ECO_BUILD) -D kit_build=$(KIT_BUILD) \
		$(SIGNOFF_DEFS) | tee $(ECO_BUILD)/logs/signoff.log
	@tail -n 1 $(ECO_BUILD)/logs/signoff.log | grep -E "^SIGNOFF (PASS|OPEN)" > $@
