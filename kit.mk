# Kit update

KIT_BUILD ?= build/kit
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT_SOURCES = --flow-home $(FLOW_HOME) --pdk-root $(PDK_ROOT)

.PHONY: kit-update kit-update-check kit-update-check-bad

KIT_FILES := $(addprefix $(KIT_BUILD)/,sky130_fd_sc_hd.tlef rules.openrcx.sky130A.min.calibre \
	rules.openrcx.sky130A.nom.calibre rules.openrcx.sky130A.max.calibre setRC.tcl banned_cells.txt)

# Technology LEF, extraction rules and layer RC with met1 to met4 capacitance raised, and the banned cells
kit-update: $(KIT_FILES)
$(KIT_FILES) &: $(call hash,scripts/kit_update.py)
	python3 scripts/kit_update.py $(KIT_SOURCES) --out $(KIT_BUILD)

# The written files against the installed kit
kit-update-check: kit-update
	python3 scripts/check_kit_update.py $(KIT_SOURCES) --kit $(KIT_BUILD)

# The same check on copies with planted faults, each of which it must catch
kit-update-check-bad: kit-update
	python3 scripts/check_kit_update.py $(KIT_SOURCES) --kit $(KIT_BUILD) --plant $(KIT_BUILD)/planted
