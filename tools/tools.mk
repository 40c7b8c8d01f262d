# Tool commands

SYNTH := gatesyn
PNR := laypnr
EQUIV := tools/equiv.py
VIEWER := openroad
SIGNOFF := signoff

# Synthesis script, run with the SYNTH_* settings in the environment
synth_command = $(SYNTH) tools/synth.tcl

# Layout step: threads, log, script
# The flow sources the hooks, which turn its neutral settings into the layout tool's own options.
PNR_HOOKS := tools/layout.tcl
pnr_command = FLOW_TOOL_HOOKS=$(PNR_HOOKS) $(PNR) -threads $(1) -no_init -no_splash -exit -log $(2) $(3)

# Clock estimate and proof notes from a synthesis log
synth_log_summary = grep -E "FLOW-040|PROOF-001" $(1) || true

# Global route overflow from a layout log
pnr_congestion = grep -E '\[INFO GRT-' $(1) | tail -n 1

# Picture of a layout: script, run without a display
viewer_command = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit $(1)

# Equivalence of a netlist with the RTL: netlist, output folder, stages folder
equiv_command = $(EQUIV) --top $(DESIGN) --netlist $(1) --out $(2) --stages $(3) \
	--threads $(THREADS) $(addprefix --lib ,$(LIB_SLOW) $(MACRO_LIBS)) \
	$(addprefix --clock ,$(CLOCK_PORTS)) $(addprefix --hold ,$(EQUIV_HOLDS)) \
	$(addprefix --inserted-output ,$(INSERTED_OUTPUTS)) $(addprefix --parameter ,$(DESIGN_PARAMETERS)) \
	$(RTL)
