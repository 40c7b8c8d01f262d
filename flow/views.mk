# Hand-off views of the frozen, the ECO, the fast and the compact layout

VIEWS_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_MODES := func shift
VIEWS_THREADS ?= $(THREADS)
VIEWS_FROZEN_OUT ?= $(BUILD)/views_out
VIEWS_ECO_OUT ?= $(ECO_BUILD)/views_out
VIEWS_FAST_OUT ?= $(FAST_BUILD)/views_out
VIEWS_COMPACT_OUT ?= $(COMPACT_BUILD)/views_out
VIEWS_SIGNOFF ?= $(SIGNOFF_OUT)
VIEWS_ECO_SIGNOFF ?= $(ECO_SIGNOFF_OUT)
VIEWS_FAST_SIGNOFF ?= $(FAST_SIGNOFF_OUT)
VIEWS_COMPACT_SIGNOFF ?= $(COMPACT_SIGNOFF_OUT)
VIEWS_CHECK := python3 scripts/views_check.py
VIEWS_SCRIPTS := flow/scripts/views.tcl scripts/views_check.py
READBACK_SCRIPTS := flow/scripts/views_readback.tcl scripts/views_check.py scripts/check_macros_frozen.py
# Drivers with loads that a SPEF may leave without parasitics. Outputs on no net (unused SRAM read ports,
# adder carries, tie and antenna cells) have nothing to annotate and are counted apart.
VIEWS_UNANNOTATED ?= 0
VIEWS_PLANT_PIN ?= s_axil_rdata[5]
VIEWS_PLANT_OUTPUT ?= spur_valid

.PHONY: views views-frozen views-eco views-fast views-compact views-readback-bad views-compare-bad

views: views-frozen views-eco views-fast views-compact views-readback-bad views-compare-bad

# Views of one database: folder, database without its extension, environment, flow scripts, other inputs,
# sign-off folder
define views_rules
# Copy of the layout, so that the set stays whole when the flow writes a new one
$(1)/spx.gds: $(2).gds
	@mkdir -p $(1)
	cp $$< $$@

# Abstract and netlists
$(1)/work/spx.abstract.lef $(1)/spx.v $(1)/spx.pg.v &: $$(call hash,$(2).odb $(4) $(VIEWS_SCRIPTS)) $(5)
	@mkdir -p $(1)/logs
	@echo "views: abstract and netlists of $(2).odb"
	@$$(call run_logged,$(3) VIEWS_OUT=$(1) VIEWS_DB=$(2).odb VIEWS_STEP=layout \
		$$(call pnr_command,$(VIEWS_THREADS),$(1)/logs/layout.log,flow/scripts/views.tcl) > /dev/null 2>&1,$(1)/logs/layout.log)
	@grep "^flow: views" $(1)/logs/layout.log

$(1)/spx.lef: $(1)/work/spx.abstract.lef $$(call hash,$(2).def scripts/views_check.py)
	$(VIEWS_CHECK) trim-lef --def $(2).def $$< $$@

# Stand-alone constraints by mode, and the same without port drivers for the models
$(foreach mode,$(VIEWS_MODES),$(1)/spx.$(mode).sdc): $(1)/spx.%.sdc: $$(call hash,$(2).odb constraints/%.sdc $(4) \
	$(VIEWS_SCRIPTS)) $(5)
	@mkdir -p $(1)/logs
	@echo "views: $$* constraints of $(2).odb"
	@$$(call run_logged,$(3) VIEWS_OUT=$(1) VIEWS_DB=$(2).odb VIEWS_STEP=constraints VIEWS_MODE=$$* \
		$$(call pnr_command,$(VIEWS_THREADS),$(1)/logs/constraints.$$*.log,flow/scripts/views.tcl) > /dev/null 2>&1,$(1)/logs/constraints.$$*.log)

$(foreach mode,$(VIEWS_MODES),$(1)/spx.$(mode).model.sdc): $(1)/spx.%.model.sdc: $(1)/spx.%.sdc $$(call hash,scripts/views_check.py)
	$(VIEWS_CHECK) model-sdc $$< $$@

# Parasitics and functional timing model, one corner to a session
# The timing model leaves the derates out of its clock-to-output delays, though its checks hold them, so
# they are scaled by the constraints' derates afterwards and compared with flat timing in the readback.
$(foreach corner,$(VIEWS_CORNERS),$(1)/spx_$(corner).lib): $(1)/spx_%.lib: $(1)/spx.func.model.sdc \
	$$(call hash,$(2).odb $(4) $(VIEWS_SCRIPTS)) $(5)
	@mkdir -p $(1)/logs
	@echo "views: func timing model and parasitics of $(2).odb at $$*"
	@$$(call run_logged,$(3) VIEWS_OUT=$(1) VIEWS_DB=$(2).odb VIEWS_STEP=corner VIEWS_MODE=func VIEWS_CORNER=$$* \
		$$(call pnr_command,$(VIEWS_THREADS),$(1)/logs/corner.func.$$*.log,flow/scripts/views.tcl) > /dev/null 2>&1,$(1)/logs/corner.func.$$*.log)
	$(VIEWS_CHECK) derate-model --sdc $(1)/spx.func.model.sdc $(1)/work/spx_$$*.lib $$@

$(foreach corner,$(VIEWS_CORNERS),$(1)/spx.$(corner).spef): $(1)/spx.%.spef: $(1)/spx_%.lib

# Shift timing model on the same parasitics, one corner to a session
$(foreach corner,$(VIEWS_CORNERS),$(1)/spx_shift_$(corner).lib): $(1)/spx_shift_%.lib: $(1)/spx.shift.model.sdc \
	$(1)/spx.%.spef $$(call hash,$(2).odb $(4) $(VIEWS_SCRIPTS)) $(5)
	@echo "views: shift timing model of $(2).odb at $$*"
	@$$(call run_logged,$(3) VIEWS_OUT=$(1) VIEWS_DB=$(2).odb VIEWS_STEP=corner VIEWS_MODE=shift VIEWS_CORNER=$$* \
		$$(call pnr_command,$(VIEWS_THREADS),$(1)/logs/corner.shift.$$*.log,flow/scripts/views.tcl) > /dev/null 2>&1,$(1)/logs/corner.shift.$$*.log)
	$(VIEWS_CHECK) derate-model --sdc $(1)/spx.shift.model.sdc $(1)/work/spx_shift_$$*.lib $$@

# Pin order and macro power
$(1)/spx.pins.csv: $$(call hash,$(2).def scripts/check_macros_frozen.py)
	@mkdir -p $(1)
	python3 scripts/check_macros_frozen.py --frozen $(2).def --pin-order $$@

$(1)/spx.macro_power.csv: $(6)/report.json $(6)/power/instances.tsv signoff/spx.limits.toml \
	$$(call hash,$(2).def scripts/views_check.py)
	@mkdir -p $(1)
	$(VIEWS_CHECK) power --report $(6)/report.json --instances $(6)/power/instances.tsv \
		--limits signoff/spx.limits.toml --def $(2).def $$@

# Readback sessions: the block as a macro of a top level with each mode's models, the netlist with each
# corner's parasitics and the functional constraints, the netlist with the typical parasitics and the shift
# constraints, and flat timing of the netlist against each model
$(1)/readback/wrapper.v: $(1)/spx.v $$(call hash,scripts/views_check.py)
	@mkdir -p $(1)/readback
	$(VIEWS_CHECK) wrapper $$< $$@

$(1)/readback/macro.func.txt: $(1)/spx.lef $(foreach corner,$(VIEWS_CORNERS),$(1)/spx_$(corner).lib) \
	$(1)/readback/wrapper.v $$(call hash,$(4) $(READBACK_SCRIPTS)) $(5)
	@echo "views: readback of the abstract and the func timing models"
	@$$(call run_logged,$(3) VIEWS_OUT=$(1) VIEWS_READBACK=macro.func \
		$$(call pnr_command,$(VIEWS_THREADS),$(1)/logs/readback.macro.func.log,flow/scripts/views_readback.tcl) > /dev/null 2>&1,$(1)/logs/readback.macro.func.log)

$(1)/readback/macro.shift.txt: $(1)/spx.lef $(foreach corner,$(VIEWS_CORNERS),$(1)/spx_shift_$(corner).lib) \
	$(1)/readback/wrapper.v $$(call hash,$(4) $(READBACK_SCRIPTS)) $(5)
	@echo "views: readback of the shift timing models"
	@$$(call run_logged,$(3) VIEWS_OUT=$(1) VIEWS_READBACK=macro.shift \
		$$(call pnr_command,$(VIEWS_THREADS),$(1)/logs/readback.macro.shift.log,flow/scripts/views_readback.tcl) > /dev/null 2>&1,$(1)/logs/readback.macro.shift.log)

$(foreach mode,$(VIEWS_MODES),$(1)/readback/flat.$(mode).sdc): $(1)/readback/flat.%.sdc: $(1)/spx.%.model.sdc \
	$$(call hash,scripts/views_check.py)
	@mkdir -p $(1)/readback
	$(VIEWS_CHECK) flat-sdc $$< $$@

$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(1)/readback/flat.$(mode).$(corner).txt)): \
	$(1)/readback/flat.%.txt: $(1)/spx.v $(foreach corner,$(VIEWS_CORNERS),$(1)/spx.$(corner).spef) \
	$(foreach mode,$(VIEWS_MODES),$(1)/readback/flat.$(mode).sdc) $$(call hash,$(4) $(READBACK_SCRIPTS)) $(5)
	@echo "views: flat timing of the netlist, $$*"
	@$$(call run_logged,$(3) VIEWS_OUT=$(1) VIEWS_READBACK=flat.$$* \
		$$(call pnr_command,$(VIEWS_THREADS),$(1)/logs/readback.flat.$$*.log,flow/scripts/views_readback.tcl) > /dev/null 2>&1,$(1)/logs/readback.flat.$$*.log)

$(foreach corner,$(VIEWS_CORNERS),$(1)/readback/netlist.$(corner).txt): $(1)/readback/netlist.%.txt: $(1)/spx.v \
	$(1)/spx.%.spef $(1)/spx.func.sdc $$(call hash,$(4) $(READBACK_SCRIPTS)) $(5)
	@mkdir -p $(1)/readback
	@echo "views: readback of the netlist, parasitics and constraints at $$*"
	@$$(call run_logged,$(3) VIEWS_OUT=$(1) VIEWS_READBACK=netlist.$$* \
		$$(call pnr_command,$(VIEWS_THREADS),$(1)/logs/readback.netlist.$$*.log,flow/scripts/views_readback.tcl) > /dev/null 2>&1,$(1)/logs/readback.netlist.$$*.log)

$(1)/readback/shift.txt: $(1)/spx.v $(1)/spx.tt_025C_1v80.spef $(1)/spx.shift.sdc $$(call hash,$(4) $(READBACK_SCRIPTS)) $(5)
	@mkdir -p $(1)/readback
	@echo "views: readback of the netlist and the shift constraints"
	@$$(call run_logged,$(3) VIEWS_OUT=$(1) VIEWS_READBACK=shift \
		$$(call pnr_command,$(VIEWS_THREADS),$(1)/logs/readback.shift.log,flow/scripts/views_readback.tcl) > /dev/null 2>&1,$(1)/logs/readback.shift.log)

# Judge the readback
$(1)/readback.txt: $(foreach mode,$(VIEWS_MODES),$(1)/readback/macro.$(mode).txt) \
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(1)/readback/flat.$(mode).$(corner).txt)) \
	$(foreach corner,$(VIEWS_CORNERS),$(1)/readback/netlist.$(corner).txt) $(1)/readback/shift.txt $(1)/spx.pins.csv \
	$(1)/spx.gds $(1)/spx.macro_power.csv $(foreach mode,$(VIEWS_MODES),$(1)/spx.$(mode).model.sdc) \
	$$(call hash,$(2).def $(READBACK_SCRIPTS) $(SIGNOFF_CONFIG))
	@$(VIEWS_CHECK) check --views $(1) --def $(2).def --gds-source $(2).gds --config $(SIGNOFF_CONFIG) \
		--unannotated $(VIEWS_UNANNOTATED) > $(1)/logs/readback.log 2>&1 || { cat $(1)/logs/readback.log; exit 1; }
	@cp $(1)/logs/readback.log $$@
	@cat $$@
endef

$(eval $(call views_rules,$(VIEWS_FROZEN_OUT),$(BUILD)/6_final,$(FLOW_ENV),$(FLOW_TCL),$(VIEW_FILES),$(VIEWS_SIGNOFF)))
$(eval $(call views_rules,$(VIEWS_ECO_OUT),$(ECO_BUILD)/7_eco,$(ECO_ENV),$(ECO_TCL),$(VIEW_FILES) $(KIT_FILES),$(VIEWS_ECO_SIGNOFF)))

views-frozen: $(VIEWS_FROZEN_OUT)/readback.txt
views-eco: $(VIEWS_ECO_OUT)/readback.txt

# Fast layout, in the environment that the fast grade's own flow runs in
# The period repeats the one that flow/flow.mk sets for GRADE=fast. A make run with GRADE=fast has the fast
# layout as its own BUILD, so the rules are made only from another grade to avoid defining them twice.
FAST_VIEW_DIR := $(FAST_BUILD)/views
FAST_VIEW_FILES := $(foreach master,$(MACRO_MASTERS),$(FAST_VIEW_DIR)/$(master).lib $(FAST_VIEW_DIR)/$(master).lef)
FAST_VIEWS_TCL := $(FLOW_TCL) $(FLOW_BLOCK_DIR)/fast.tcl $(FLOW_BLOCK_DIR)/kit.tcl
FAST_VIEWS_ENV := FLOW_BUILD=$(FAST_BUILD) FLOW_LIB_DIR=$(FLOW_LIB_DIR) FLOW_BLOCK_DIR=$(FLOW_BLOCK_DIR) \
	FLOW_VIEWS=$(FAST_VIEW_DIR) FLOW_SDC=$(FUNC_SDC) FLOW_NETLIST=$(FAST_BUILD)/1_synth.v FLOW_HOME=$(FLOW_HOME) \
	PDK_ROOT=$(PDK_ROOT) SPX_CORE_PERIOD=10.0 FLOW_GRADE=fast FLOW_KIT=$(KIT_BUILD)
ifneq ($(FAST_BUILD),$(BUILD))
$(FAST_VIEW_FILES) &: $(call hash,flow/scripts/macro_views.py)
	python3 flow/scripts/macro_views.py $(SRAM_DIR) $(FAST_VIEW_DIR) $(MACRO_MASTERS)

$(eval $(call views_rules,$(VIEWS_FAST_OUT),$(FAST_BUILD)/6_final,$(FAST_VIEWS_ENV),$(FAST_VIEWS_TCL),$(FAST_VIEW_FILES) $(KIT_FILES),$(VIEWS_FAST_SIGNOFF)))
endif

views-fast: $(VIEWS_FAST_OUT)/readback.txt

# Compact layout, in the environment that the compact derivative's own flow runs in
COMPACT_VIEW_DIR := $(COMPACT_BUILD)/views
COMPACT_VIEW_FILES := $(foreach master,$(MACRO_MASTERS),$(COMPACT_VIEW_DIR)/$(master).lib $(COMPACT_VIEW_DIR)/$(master).lef)
COMPACT_VIEWS_TCL := $(FLOW_TCL) $(FLOW_BLOCK_DIR)/compact.tcl $(FLOW_BLOCK_DIR)/kit.tcl
COMPACT_VIEWS_ENV := FLOW_BUILD=$(COMPACT_BUILD) FLOW_LIB_DIR=$(FLOW_LIB_DIR) FLOW_BLOCK_DIR=$(FLOW_BLOCK_DIR) \
	FLOW_VIEWS=$(COMPACT_VIEW_DIR) FLOW_SDC=$(FUNC_SDC) FLOW_NETLIST=$(COMPACT_BUILD)/1_synth.v FLOW_HOME=$(FLOW_HOME) \
	PDK_ROOT=$(PDK_ROOT) SPX_CORE_PERIOD=12.82 FLOW_GRADE=compact FLOW_KIT=$(KIT_BUILD)
ifneq ($(COMPACT_BUILD),$(BUILD))
$(COMPACT_VIEW_FILES) &: $(call hash,flow/scripts/macro_views.py)
	python3 flow/scripts/macro_views.py $(SRAM_DIR) $(COMPACT_VIEW_DIR) $(MACRO_MASTERS)

$(eval $(call views_rules,$(VIEWS_COMPACT_OUT),$(COMPACT_BUILD)/6_final,$(COMPACT_VIEWS_ENV),$(COMPACT_VIEWS_TCL),$(COMPACT_VIEW_FILES) $(KIT_FILES),$(VIEWS_COMPACT_SIGNOFF)))
endif

views-compact: $(VIEWS_COMPACT_OUT)/readback.txt

# Planted copy of the frozen views: folder, model to replace
plant_views = rm -rf $(1) && mkdir -p $(1)/readback $(1)/logs && cd $(1) && \
	for view in ../spx.* ../spx_*.lib ../work; do [ $$(basename $$view) = $(2) ] || ln -s $$view .; done && \
	cd readback && for facts in ../../readback/*; do [ $$(basename $$facts) = macro.func.txt ] || ln -s $$facts .; done
# Readback through the func models and judgement of a planted copy
planted_readback = $(call run_logged,$(FLOW_ENV) VIEWS_OUT=$(1) VIEWS_READBACK=macro.func \
	$(call pnr_command,$(VIEWS_THREADS),$(1)/logs/readback.macro.func.log,flow/scripts/views_readback.tcl) > /dev/null 2>&1,$(1)/logs/readback.macro.func.log)
planted_check = $(VIEWS_CHECK) check --views $(1) --def $(BUILD)/6_final.def --gds-source $(BUILD)/6_final.gds \
	--config $(SIGNOFF_CONFIG) --unannotated $(VIEWS_UNANNOTATED) > $(1)/logs/readback.log 2>&1

# The readback must fail on a slow-corner model with one pin taken out
PLANTED := $(VIEWS_FROZEN_OUT)/planted
views-readback-bad: $(VIEWS_FROZEN_OUT)/readback.txt
	@$(call plant_views,$(PLANTED),spx_ss_100C_1v60.lib)
	$(VIEWS_CHECK) plant-pin $(VIEWS_FROZEN_OUT)/spx_ss_100C_1v60.lib '$(VIEWS_PLANT_PIN)' $(PLANTED)/spx_ss_100C_1v60.lib
	@$(call planted_readback,$(PLANTED))
	@if $(call planted_check,$(PLANTED)); then \
		echo "views-readback-bad: the readback passed a model without $(VIEWS_PLANT_PIN)"; exit 1; \
	elif grep -F -A1 "FAIL spx_ss_100C_1v60.lib pins" $(PLANTED)/logs/readback.log | grep -F "$(VIEWS_PLANT_PIN)"; then \
		grep "^views_check: .* failed" $(PLANTED)/logs/readback.log; \
		echo "views-readback-bad: the readback failed as it should"; \
	else \
		tail -n 5 $(PLANTED)/logs/readback.log; echo "views-readback-bad: the readback failed for another reason"; exit 1; \
	fi

# The comparison with flat timing must fail on a fast-corner model with one output 0.2 ns late, under every port
# condition, and on nothing else
PLANTED_DELAY := $(VIEWS_FROZEN_OUT)/planted-delay
PLANTED_COMPARE := spx_ff_n40C_1v95.lib against flat timing at
views-compare-bad: $(VIEWS_FROZEN_OUT)/readback.txt
	@$(call plant_views,$(PLANTED_DELAY),spx_ff_n40C_1v95.lib)
	$(VIEWS_CHECK) plant-delay $(VIEWS_FROZEN_OUT)/spx_ff_n40C_1v95.lib '$(VIEWS_PLANT_OUTPUT)' 0.2 \
		$(PLANTED_DELAY)/spx_ff_n40C_1v95.lib
	@$(call planted_readback,$(PLANTED_DELAY))
	@log=$(PLANTED_DELAY)/logs/readback.log; \
	if $(call planted_check,$(PLANTED_DELAY)); then \
		echo "views-compare-bad: the readback passed a model with $(VIEWS_PLANT_OUTPUT) 0.2 ns late"; exit 1; \
	fi; \
	conditions=$$(grep -c "^PASS spx_tt_025C_1v80.lib against flat timing at " $$log); \
	caught=$$(grep -F -A1 "FAIL $(PLANTED_COMPARE) " $$log | grep -c -F "late clock-to-output of $(VIEWS_PLANT_OUTPUT) on"); \
	failed=$$(grep -c "^FAIL" $$log); \
	grep -F -A1 "FAIL $(PLANTED_COMPARE) " $$log | grep -v "^--"; \
	if [ $$conditions -ge 4 ] && [ $$caught -eq $$conditions ] && [ $$failed -eq $$conditions ]; then \
		echo "views-compare-bad: the comparison failed as it should, under all $$conditions port conditions"; \
	else \
		grep -A1 "^FAIL" $$log; tail -n 1 $$log; \
		echo "views-compare-bad: $$caught of $$conditions port conditions caught $(VIEWS_PLANT_OUTPUT), $$failed checks failed"; \
		exit 1; \
	fi
