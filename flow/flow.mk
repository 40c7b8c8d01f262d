# Implementation flow through placement

DESIGN := spx
# Grade: base (78 MHz, the frozen block and its kit-update ECO), fast (100 MHz on the updated kit) or
# compact (78 MHz on the updated kit in a smaller outline)
GRADE ?= base
ifeq ($(GRADE),base)
BUILD ?= build/$(DESIGN)
CORE_PERIOD := 12.82
else ifeq ($(GRADE),fast)
BUILD ?= build/$(DESIGN)-fast
CORE_PERIOD := 10.0
else ifeq ($(GRADE),compact)
BUILD ?= build/$(DESIGN)-compact
CORE_PERIOD := 12.82
else
$(error GRADE is base, fast or compact, not $(GRADE))
endif
KIT_BUILD ?= build/kit
# Sign-off variant of the grade's layout
# The fast grade keeps the frozen 78 MHz layout's outline and pins, and the compact derivative its pin
# order, so their sign-offs read that layout too.
FROZEN_BUILD ?= build/$(DESIGN)
SIGNOFF_GRADE := $(if $(filter fast,$(GRADE)),-D variant=fast -D fast_build=$(BUILD) -D kit_build=$(KIT_BUILD)) \
	$(if $(filter compact,$(GRADE)),-D frozen_build=$(FROZEN_BUILD) -D kit_build=$(KIT_BUILD))
SIGNOFF_BUILD := $(if $(filter fast,$(GRADE)),$(FROZEN_BUILD),$(BUILD))
GRADE_KIT_FILES := $(addprefix $(KIT_BUILD)/,sky130_fd_sc_hd.tlef rules.openrcx.sky130A.min.calibre \
	rules.openrcx.sky130A.nom.calibre rules.openrcx.sky130A.max.calibre setRC.tcl banned_cells.txt)
RTL_DIR ?= rtl
RTL ?= $(sort $(wildcard $(RTL_DIR)/*.sv))
TAPS ?=
DESIGN_PARAMETERS := $(if $(TAPS),TAPS=$(TAPS))
THREADS ?= 4
PLACE_THREADS ?= 8

# Kit views
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME
KIT_LEF_DIR := $(FLOW_HOME)/platforms/sky130hd/lef
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
MACRO_MASTERS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
LIB_SLOW := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
MACRO_LIBS := $(foreach master,$(MACRO_MASTERS),$(SRAM_DIR)/lib/$(master)_TT_1p8V_25C.lib)
VIEWS := $(BUILD)/views
VIEW_FILES := $(foreach master,$(MACRO_MASTERS),$(VIEWS)/$(master).lib $(VIEWS)/$(master).lef)

# Synthesis settings
# and2_0 is left out because its nitride poly cut has a notch at the left edge that breaks npc.2 beside
# o21ai and decap cells.
SYNTH_DONT_USE := *probe* *lpflow* *__dlx* *__dlr* *__dlclkp* *__sdf* *__sedf* *__dfbb* *__dfxbp* *__dfrbp* \
	*__dfsbp* *__edfxbp* *__and2_0
SYNTH_CLOCK_GATE := sky130_fd_sc_hd__sdlclkp_1
CLOCK_PORTS := core_clk reg_clk
EQUIV_HOLDS := scan_en=0
INSERTED_OUTPUTS := scan_out

# Flow sources
FLOW_LIB_DIR := flow/lib
FLOW_BLOCK_DIR := flow/$(DESIGN)
# The ECO's and the fast grade's settings and the updated kit's are read only where they apply.
FLOW_GRADE_TCL := $(addprefix $(FLOW_BLOCK_DIR)/,eco.tcl fast.tcl compact.tcl kit.tcl)
FLOW_TCL := $(filter-out $(FLOW_GRADE_TCL),$(sort $(wildcard $(FLOW_LIB_DIR)/*.tcl $(FLOW_BLOCK_DIR)/*.tcl))) \
	$(if $(filter fast compact,$(GRADE)),$(FLOW_BLOCK_DIR)/$(GRADE).tcl $(FLOW_BLOCK_DIR)/kit.tcl) $(PNR_HOOKS)
# The clock tree's own settings are read from the clock stage on, so placement does not wait on them.
PLACE_TCL := $(filter-out $(FLOW_BLOCK_DIR)/clock.tcl,$(FLOW_TCL))
FUNC_SDC := constraints/func.sdc
SIGNOFF_CONFIG := signoff/$(DESIGN)$(if $(filter compact,$(GRADE)),_compact).toml

# Content stamps
# A stamp is rewritten only when the sum of its file changes, so that stages follow content, not dates.
HASH := $(BUILD)/hash
hash = $(patsubst %,$(HASH)/%.sha,$(1))

$(HASH)/%.sha: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Settings files, rewritten only when a setting changes
write_setting = $(shell mkdir -p $(dir $(1)) && printf '%s\n' $(2) > $(1).new && \
	if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi)
# The fast grade and the compact derivative synthesize for the updated kit: its technology LEF, and its
# banned cells kept out.
ifneq ($(filter fast compact,$(GRADE)),)
SYNTH_TECH_LEF := $(KIT_BUILD)/sky130_fd_sc_hd.tlef
SYNTH_KIT_FILES := $(GRADE_KIT_FILES)
SYNTH_DONT_USE_FILE := $(KIT_BUILD)/banned_cells.txt
FLOW_GRADE_ENV := FLOW_GRADE=$(GRADE) FLOW_KIT=$(KIT_BUILD)
else
SYNTH_TECH_LEF := $(KIT_LEF_DIR)/sky130_fd_sc_hd.tlef
SYNTH_KIT_FILES :=
SYNTH_DONT_USE_FILE :=
FLOW_GRADE_ENV :=
endif
# Synthesis takes the grade's core period unless a tighter one is given for it alone.
SYNTH_PERIOD ?= $(CORE_PERIOD)
SYNTH_SETTINGS := $(BUILD)/settings/synth.txt
$(call write_setting,$(SYNTH_SETTINGS),"$(RTL)" "$(DESIGN_PARAMETERS)" "$(SYNTH_DONT_USE)" "$(SYNTH_CLOCK_GATE)" "$(LIB_SLOW)" "$(MACRO_LIBS)" \
	"$(GRADE)" "$(SYNTH_PERIOD)")

SYNTH_ENV := SYNTH_TOP=$(DESIGN) SYNTH_OUTPUT=$(BUILD)/1_synth.v SYNTH_REPORTS=$(BUILD)/reports/synth \
	SYNTH_STAGES=$(BUILD)/synth_stages SYNTH_THREADS=$(THREADS) SYNTH_LIB_SLOW="$(LIB_SLOW)" \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_TECH_LEF=$(SYNTH_TECH_LEF) SYNTH_DONT_USE_FILE=$(SYNTH_DONT_USE_FILE) \
	SYNTH_CELL_LEF=$(KIT_LEF_DIR)/sky130_fd_sc_hd_merged.lef \
	SYNTH_MACRO_LEFS="$(foreach master,$(MACRO_MASTERS),$(SRAM_DIR)/lef/$(master).lef)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
	SYNTH_PARAMETERS="$(DESIGN_PARAMETERS)" SYNTH_RTL="$(RTL)" SYNTH_SDC=$(FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SPX_CORE_PERIOD=$(SYNTH_PERIOD)

# The routed layout that the final stage fills: the compact grade's passes a clock trunk ECO first.
ROUTED_STAGE := $(if $(filter compact,$(GRADE)),5_clock_eco,5_route)
FLOW_ENV := FLOW_BUILD=$(BUILD) FLOW_ROUTED_STAGE=$(ROUTED_STAGE) FLOW_LIB_DIR=$(FLOW_LIB_DIR) FLOW_BLOCK_DIR=$(FLOW_BLOCK_DIR) \
	FLOW_VIEWS=$(VIEWS) FLOW_SDC=$(FUNC_SDC) FLOW_NETLIST=$(BUILD)/1_synth.v \
	FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) SPX_CORE_PERIOD=$(CORE_PERIOD) $(FLOW_GRADE_ENV)

# Print the end of a failed log
run_logged = $(1) || { tail -n 30 $(2); echo "flow: failed, see $(2)"; exit 1; }

.DELETE_ON_ERROR:
.PHONY: check-floorplan-final power-sources-check
.PHONY: FORCE synth floorplan place clock route final timing gds signoff early equiv check-floorplan check-floorplan-fault image taps power-sources flow-ci reset-hold-off
FORCE:

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
image: $(BUILD)/3_place.png

# Runtime copies of the SRAM views
$(VIEW_FILES) &: $(call hash,flow/scripts/macro_views.py)
	python3 flow/scripts/macro_views.py $(SRAM_DIR) $(VIEWS) $(MACRO_MASTERS)

# Synthesis
$(BUILD)/1_synth.v: $(call hash,$(RTL) $(FUNC_SDC) tools/synth.tcl $(SYNTH_KIT_FILES)) $(SYNTH_SETTINGS)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports/synth
	@echo "flow: synthesis of $(DESIGN) $(DESIGN_PARAMETERS)"
	@$(call run_logged,$(SYNTH_ENV) $(synth_command) > $(BUILD)/logs/1_synth.log 2>&1,$(BUILD)/logs/1_synth.log)
	@$(call synth_log_summary,$(BUILD)/logs/1_synth.log)

# Floorplan, pins, taps, grid and scan flops
$(BUILD)/2_floorplan.odb: $(call hash,$(BUILD)/1_synth.v $(FUNC_SDC) $(PLACE_TCL) flow/scripts/floorplan.tcl) $(VIEW_FILES)
	@mkdir -p $(BUILD)/logs
	@echo "flow: floorplan"
	@$(call run_logged,$(FLOW_ENV) $(call pnr_command,$(THREADS),$(BUILD)/logs/2_floorplan.log,flow/scripts/floorplan.tcl) > /dev/null 2>&1,$(BUILD)/logs/2_floorplan.log)

# Global placement, scan stitching, repair and detailed placement
$(BUILD)/3_place.odb: $(call hash,$(BUILD)/2_floorplan.odb $(FUNC_SDC) $(PLACE_TCL) flow/scripts/place.tcl)
	@echo "flow: placement on $(PLACE_THREADS) threads"
	@$(call run_logged,$(FLOW_ENV) $(call pnr_command,$(PLACE_THREADS),$(BUILD)/logs/3_place.log,flow/scripts/place.tcl) > /dev/null 2>&1,$(BUILD)/logs/3_place.log)
	@cat $(BUILD)/reports/3_place.summary.rpt
	@$(call pnr_congestion,$(BUILD)/logs/3_place.log)

$(BUILD)/3_place.def $(BUILD)/3_place.v: $(BUILD)/3_place.odb

# Clock trees, balancing and timing repair
clock: $(BUILD)/4_cts.odb
$(BUILD)/4_cts.odb: $(call hash,$(BUILD)/3_place.odb $(FUNC_SDC) $(FLOW_TCL) flow/scripts/clock.tcl)
	@echo "flow: clock trees on $(PLACE_THREADS) threads"
	@$(call run_logged,$(FLOW_ENV) $(call pnr_command,$(PLACE_THREADS),$(BUILD)/logs/4_cts.log,flow/scripts/clock.tcl) > /dev/null 2>&1,$(BUILD)/logs/4_cts.log)
	@grep "^flow: clock:" $(BUILD)/logs/4_cts.log
	@cat $(BUILD)/reports/4_cts.summary.rpt

# Global route, repair, antennas and detailed route
route: $(BUILD)/5_route.odb
$(BUILD)/5_route.odb: $(call hash,$(BUILD)/4_cts.odb $(FUNC_SDC) $(FLOW_TCL) flow/scripts/route.tcl)
	@echo "flow: routing on $(PLACE_THREADS) threads"
	@$(call run_logged,$(FLOW_ENV) $(call pnr_command,$(PLACE_THREADS),$(BUILD)/logs/5_route.log,flow/scripts/route.tcl) > /dev/null 2>&1,$(BUILD)/logs/5_route.log)
	@cat $(BUILD)/reports/5_1_grt.summary.rpt
	@$(call pnr_congestion,$(BUILD)/logs/5_route.log)

# Clock trunk ECO on the routed layout, for the compact grade alone
$(BUILD)/5_clock_eco.odb: $(call hash,$(BUILD)/5_route.odb $(FUNC_SDC) $(FLOW_TCL) flow/scripts/clock_eco.tcl)
	@echo "flow: clock trunk ECO on $(PLACE_THREADS) threads"
	@$(call run_logged,$(FLOW_ENV) $(call pnr_command,$(PLACE_THREADS),$(BUILD)/logs/5_clock_eco.log,flow/scripts/clock_eco.tcl) > /dev/null 2>&1,$(BUILD)/logs/5_clock_eco.log)
	@grep "^flow: clock eco: [^t]" $(BUILD)/logs/5_clock_eco.log

# Fillers, final database and netlist, and a picture of the routed design
final: $(BUILD)/6_final.odb $(BUILD)/6_final.png
$(BUILD)/6_final.odb: $(call hash,$(BUILD)/$(ROUTED_STAGE).odb $(FUNC_SDC) $(FLOW_TCL) flow/scripts/final.tcl)
	@echo "flow: final database on $(PLACE_THREADS) threads"
	@$(call run_logged,$(FLOW_ENV) $(call pnr_command,$(PLACE_THREADS),$(BUILD)/logs/6_final.log,flow/scripts/final.tcl) > /dev/null 2>&1,$(BUILD)/logs/6_final.log)
	@grep -E "^flow: (Design area|.*violations)|ANT-000|DRT-0199" $(BUILD)/logs/6_final.log || true

$(BUILD)/6_final.def $(BUILD)/6_final.v: $(BUILD)/6_final.odb

# Routed timing by mode and corner, each in a session of its own
TIMING_REPORTS := $(foreach mode,func shift,$(foreach corner,slow fast,$(BUILD)/reports/6_final.$(mode).$(corner).summary.rpt))
timing: $(TIMING_REPORTS)
$(BUILD)/reports/6_final.%.summary.rpt: $(call hash,$(BUILD)/6_final.odb constraints/func.sdc constraints/shift.sdc \
	$(FLOW_TCL) flow/scripts/timing.tcl)
	@mkdir -p $(BUILD)/reports
	@$(call run_logged,$(FLOW_ENV) FLOW_STAGE=6_final FLOW_MODE=$(word 1,$(subst ., ,$*)) \
		FLOW_CORNER=$(word 2,$(subst ., ,$*)) FLOW_MODE_SDC=constraints/$(word 1,$(subst ., ,$*)).sdc \
		$(call pnr_command,$(THREADS),$(BUILD)/logs/6_final.$*.log,flow/scripts/timing.tcl) > /dev/null 2>&1,$(BUILD)/logs/6_final.$*.log)
	@grep "^flow: timing" $(BUILD)/logs/6_final.$*.log

# Delay from the core reset to the ready outputs, which the sign-off's timing does not follow
reset-hold-off: $(BUILD)/reports/6_final.reset_hold_off.rpt
$(BUILD)/reports/6_final.reset_hold_off.rpt: $(call hash,$(BUILD)/6_final.odb constraints/func.sdc $(FLOW_TCL) \
	flow/scripts/reset_hold_off.tcl)
	@mkdir -p $(BUILD)/reports
	@$(call run_logged,$(FLOW_ENV) FLOW_STAGE=6_final \
		$(call pnr_command,$(THREADS),$(BUILD)/logs/6_final.reset_hold_off.log,flow/scripts/reset_hold_off.tcl) > /dev/null 2>&1,$(BUILD)/logs/6_final.reset_hold_off.log)
	@grep "^flow: reset hold-off" $(BUILD)/logs/6_final.reset_hold_off.log

# GDS merged from the final DEF and the cells' own layouts
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_TECH := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
GDS_LEFS := $(KIT_LEF_DIR)/sky130_fd_sc_hd.tlef $(KIT_LEF_DIR)/sky130_fd_sc_hd_merged.lef \
	$(foreach master,$(MACRO_MASTERS),$(VIEWS)/$(master).lef)
GDS_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	$(foreach master,$(MACRO_MASTERS),$(SRAM_DIR)/gds/$(master).gds)
gds: $(BUILD)/6_final.gds
$(BUILD)/6_final.gds: $(call hash,$(BUILD)/6_final.def flow/scripts/gds.py) $(VIEW_FILES)
	@echo "flow: GDS merge"
	@$(call run_logged,$(KLAYOUT_PYTHON) flow/scripts/gds.py --tech $(GDS_TECH) --top $(DESIGN) \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --cells ,$(GDS_CELLS)) $(BUILD)/6_final.def $@ \
		> $(BUILD)/logs/6_gds.log 2>&1,$(BUILD)/logs/6_gds.log)
	@grep "^gds:" $(BUILD)/logs/6_gds.log

# Picture of the routed design
$(BUILD)/6_final.png: $(call hash,$(BUILD)/6_final.def flow/scripts/image.tcl)
	@echo "flow: picture of the routed design"
	@$(call run_logged,FLOW_VIEWS=$(VIEWS) FLOW_HOME=$(FLOW_HOME) FLOW_DEF=$(BUILD)/6_final.def FLOW_IMAGE=$@ FLOW_IMAGE_ROUTES=1 \
		$(call viewer_command,flow/scripts/image.tcl) > $(BUILD)/logs/image_final.log 2>&1,$(BUILD)/logs/image_final.log)

# Whole sign-off of the routed design
SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_JOBS ?= 4
SIGNOFF_INPUTS := $(SIGNOFF_CONFIG) $(wildcard signoff/*.toml signoff/pending tb/pending) design.json design_fast.json \
	constraints/func.sdc constraints/shift.sdc $(RTL) $(shell find tb model tests -type f -not -path '*/__pycache__/*' 2>/dev/null)
signoff: $(BUILD)/signoff.verdict
$(BUILD)/signoff.verdict: $(call hash,$(BUILD)/1_synth.v $(BUILD)/6_final.def $(BUILD)/6_final.gds $(SIGNOFF_INPUTS) \
	$(SIGNOFF_BUILD)/6_final.def)
	@echo "flow: sign-off of the routed design in $(SIGNOFF_OUT)"
	@$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_GRADE) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) -D build=$(SIGNOFF_BUILD) $(SIGNOFF_DEFS) \
		| tee $(BUILD)/logs/signoff.log
	@tail -n 1 $(BUILD)/logs/signoff.log | grep -E "^SIGNOFF (PASS|OPEN)" > $@

# Picture of the placement
$(BUILD)/3_place.png: $(call hash,$(BUILD)/3_place.def flow/scripts/image.tcl)
	@echo "flow: picture of the placement"
	@$(call run_logged,FLOW_VIEWS=$(VIEWS) FLOW_HOME=$(FLOW_HOME) FLOW_DEF=$(BUILD)/3_place.def FLOW_IMAGE=$@ \
		$(call viewer_command,flow/scripts/image.tcl) > $(BUILD)/logs/image.log 2>&1,$(BUILD)/logs/image.log)

# Constraints and taps of the placed design, by the sign-off tool
early: $(BUILD)/early/report.json
$(BUILD)/early/report.json: $(call hash,$(BUILD)/3_place.def $(SIGNOFF_CONFIG) $(wildcard signoff/*.toml) \
	constraints/func.sdc constraints/shift.sdc)
	@echo "flow: early sign-off of the placed design"
	@$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_GRADE) -j $(THREADS) --early $(BUILD)/3_place.def --out $(BUILD)/early \
		-D build=$(SIGNOFF_BUILD) $(SIGNOFF_DEFS) | tee $(BUILD)/logs/early.log
	@tail -n 1 $(BUILD)/logs/early.log | grep -q "SIGNOFF PARTIAL"

# Equivalence of the placed netlist with the RTL
equiv: $(BUILD)/equiv/verdict.txt
$(BUILD)/equiv/verdict.txt: $(call hash,$(BUILD)/3_place.v $(RTL))
	@echo "flow: equivalence of the placed netlist with the RTL"
	@$(call equiv_command,$(BUILD)/3_place.v,$(BUILD)/equiv,$(BUILD)/synth_stages)

# Floorplan and scan targets of the placed and of the final design
CHECK_FLOORPLAN := python3 scripts/check_floorplan.py --settings $(FLOW_BLOCK_DIR)/setup.tcl
check-floorplan: $(BUILD)/3_place.def
	$(CHECK_FLOORPLAN) --def $(BUILD)/3_place.def
check-floorplan-final: $(BUILD)/6_final.def
	$(CHECK_FLOORPLAN) --def $(BUILD)/6_final.def --utilisation 0.455 0.465

# The same check must fail on a layout with a south macro turned the wrong way
check-floorplan-fault: $(BUILD)/3_place.def
	@mkdir -p $(BUILD)/fault
	python3 scripts/check_floorplan.py --break-orientation $(BUILD)/3_place.def $(BUILD)/fault/3_place.def
	@if $(CHECK_FLOORPLAN) --def $(BUILD)/fault/3_place.def > $(BUILD)/fault/check.log 2>&1; then \
		echo "check-floorplan-fault: the check passed a broken layout"; exit 1; \
	elif grep "^FAIL macro .* orientation" $(BUILD)/fault/check.log; then \
		echo "check-floorplan-fault: the check failed as it should"; \
	else \
		tail -n 5 $(BUILD)/fault/check.log; echo "check-floorplan-fault: the check failed for another reason"; exit 1; \
	fi

# IR feed points at the ends of the met5 straps, for the sign-off configuration
power-sources: $(BUILD)/6_final.def
	python3 scripts/power_sources.py $(BUILD)/6_final.def met5 signoff/power.toml
power-sources-check: $(BUILD)/6_final.def
	python3 scripts/power_sources.py --check $(BUILD)/6_final.def met5 signoff/power.toml

# Cell counts at three filter lengths
TAPS_VALUES := 6 8 12
taps: $(foreach taps,$(TAPS_VALUES),taps-$(taps))
	@for taps in $(TAPS_VALUES); do printf 'TAPS=%-3s ' $$taps; cat $(BUILD)/taps$$taps/cell_count.txt; done
taps-%:
	@$(MAKE) --no-print-directory synth BUILD=$(BUILD)/taps$* TAPS=$*
	@python3 scripts/count_cells.py $(BUILD)/taps$*/1_synth.v > $(BUILD)/taps$*/cell_count.txt

# Logic cells by unit of the synthesized netlist
.PHONY: unit-sizes
unit-sizes: $(BUILD)/1_synth.v
	python3 scripts/unit_sizes.py $(BUILD)/1_synth.v

# Continuous integration: synthesis to placement and its checks
flow-ci: place equiv early check-floorplan check-floorplan-fault image

# Worst routed paths by class: setup at ss and hold at ff
.PHONY: paths
paths: $(TIMING_REPORTS)
	python3 scripts/path_classes.py --report $(BUILD)/reports/6_final.func.slow.worst_setup.rpt --def $(BUILD)/6_final.def --count 20
	python3 scripts/path_classes.py --report $(BUILD)/reports/6_final.func.fast.worst_hold.rpt --def $(BUILD)/6_final.def --count 20

# Worst setup path of each class at the slow corner, placed and routed
.PHONY: classes
CLASS_REPORTS := $(foreach stage,3_place 6_final,$(BUILD)/reports/$(stage).classes.txt)
classes: $(CLASS_REPORTS)
$(BUILD)/reports/%.classes.txt: $(call hash,$(BUILD)/%.odb constraints/func.sdc $(FLOW_TCL) flow/scripts/classes.tcl)
	@$(call run_logged,$(FLOW_ENV) FLOW_STAGE=$* FLOW_MODE_SDC=constraints/func.sdc \
		$(call pnr_command,$(THREADS),$(BUILD)/logs/$*.classes.log,flow/scripts/classes.tcl) > /dev/null 2>&1,$(BUILD)/logs/$*.classes.log)
	@cat $@

# The same at the routed stage with the sign-off's slow-corner parasitics
$(BUILD)/reports/6_final.classes.signoff.txt: $(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef \
	$(call hash,$(BUILD)/6_final.odb constraints/func.sdc $(FLOW_TCL) flow/scripts/classes.tcl)
	@$(call run_logged,$(FLOW_ENV) FLOW_STAGE=6_final FLOW_MODE_SDC=constraints/func.sdc FLOW_SPEF=$< \
		$(call pnr_command,$(THREADS),$(BUILD)/logs/6_final.classes.signoff.log,flow/scripts/classes.tcl) > /dev/null 2>&1,$(BUILD)/logs/6_final.classes.signoff.log)
	@cat $@
