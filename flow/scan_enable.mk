# Scan enable timing of each routed layout

# Neither sign-off mode times scan_en, which both hold constant, so each layout is timed here on the
# sign-off's own parasitics, with the slow corner's setup and the fast corner's hold in sessions of their own.
# Every input is read as it stands and none is rebuilt: a missing layout or SPEF fails the measurement.
SCAN_ENABLE := python3 scripts/scan_enable.py
SCAN_ENABLE_TIMER ?= openroad
SCAN_ENABLE_OPTIONS = --sdc constraints/scan_enable.sdc --script flow/scripts/scan_enable.tcl \
	--timer $(SCAN_ENABLE_TIMER) --threads $(THREADS) --cell-libs $(CELL_LIB_DIR) $(addprefix --macro-lib ,$(MACRO_LIBS))
SCAN_ENABLE_BAD ?= build/scan-enable/bad

.PHONY: scan-enable scan-enable-base scan-enable-eco scan-enable-fast scan-enable-compact scan-enable-bad

# Measurement of one layout: name, netlist and DEF without their extension, folder of the technology LEF,
# folder of the SRAM LEFs, folder of the SPEFs, reports folder
scan_enable_measure = $(SCAN_ENABLE) measure --layout $(1) --netlist $(2).v --def $(2).def \
	$(addprefix --lef ,$(3)/sky130_fd_sc_hd.tlef $(KIT_LEF_DIR)/sky130_fd_sc_hd_merged.lef \
	$(foreach master,$(MACRO_MASTERS),$(4)/$(master).lef)) --parasitics $(5) --out $(6) $(SCAN_ENABLE_OPTIONS)

# The four layouts in turn, so that one session runs at a time
scan-enable:
	@for layout in base eco fast compact; do $(MAKE) --no-print-directory scan-enable-$$layout || exit 1; done

scan-enable-base:
	@$(call scan_enable_measure,spx-base,$(FROZEN_BUILD)/6_final,$(KIT_LEF_DIR),$(FROZEN_BUILD)/views,$(SIGNOFF_OUT)/parasitics,$(FROZEN_BUILD)/reports)

scan-enable-eco:
	@$(call scan_enable_measure,spx-eco,$(ECO_BUILD)/7_eco,$(KIT_BUILD),$(FROZEN_BUILD)/views,$(ECO_SIGNOFF_OUT)/parasitics,$(ECO_BUILD)/reports)

scan-enable-fast:
	@$(call scan_enable_measure,spx-fast,$(FAST_BUILD)/6_final,$(KIT_BUILD),$(FROZEN_BUILD)/views,$(FAST_SIGNOFF_OUT)/parasitics,$(FAST_BUILD)/reports)

# The compact derivative reads its own SRAM views, as its sign-off does
scan-enable-compact:
	@$(call scan_enable_measure,spx_compact,$(COMPACT_BUILD)/6_final,$(KIT_BUILD),$(COMPACT_BUILD)/views,$(COMPACT_SIGNOFF_OUT)/parasitics,$(COMPACT_BUILD)/reports)

# The measurement must fail on the frozen layout with a slow-corner SPEF that lacks the net of scan_en
SCAN_ENABLE_PLANTED = $(call scan_enable_measure,spx-base,$(FROZEN_BUILD)/6_final,$(KIT_LEF_DIR),$(FROZEN_BUILD)/views,$(SCAN_ENABLE_BAD)/parasitics,$(SCAN_ENABLE_BAD))
scan-enable-bad:
	@mkdir -p $(SCAN_ENABLE_BAD)/parasitics
	$(SCAN_ENABLE) plant --spef $(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef --port scan_en \
		--out $(SCAN_ENABLE_BAD)/parasitics/ss_100C_1v60.spef
	@ln -sf $(abspath $(SIGNOFF_OUT)/parasitics/ff_n40C_1v95.spef) $(SCAN_ENABLE_BAD)/parasitics/ff_n40C_1v95.spef
	@if $(SCAN_ENABLE_PLANTED) > $(SCAN_ENABLE_BAD)/measure.log 2>&1; then \
		echo "scan-enable-bad: the measurement passed a SPEF without scan_en"; exit 1; \
	elif grep "^FAIL ss_100C_1v60: scan_en on the .* has no parasitics" $(SCAN_ENABLE_BAD)/measure.log; then \
		echo "scan-enable-bad: the measurement failed as it should"; \
	else \
		tail -n 5 $(SCAN_ENABLE_BAD)/measure.log; echo "scan-enable-bad: the measurement failed for another reason"; exit 1; \
	fi
