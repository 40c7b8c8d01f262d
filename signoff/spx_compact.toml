# Burford-SPX compact derivative sign-off configuration

include = ["signoff/spx_compact.limits.toml", "signoff/compact_power.toml"]
name = "spx_compact"
design = "design.json"

# reg_clk is core_clk divided by two outside the block, so the two keep a fixed phase.
related_clocks = [["core_clk", "reg_clk"]]

[vars]
build = "build/spx-compact"
frozen_build = "build/spx"
kit_build = "build/kit"

[files]
synth = "$build/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# Updated technology first, with the kit's cells
[platform]
lef = ["$kit_build/sky130_fd_sc_hd.tlef", "$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"]

# Corners with the updated extraction rules
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"
rcx = "$kit_build/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"
rcx = "$kit_build/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"
rcx = "$kit_build/rules.openrcx.sky130A.min.calibre"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SPX_CORE_PERIOD = "12.82" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "The SRAM views limit address and mask slew to 0.04 ns, which no cell meets; these pins are held to the SDC's transition limit."

# SRAMs, with gate areas added to their input pins for antenna repair
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Flops are swapped for scan flops after the floorplan and stitched after global placement; the RTL ties scan_out low."

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "Asynchronous reset from the SoC, released through a two-stage synchroniser on core_clk, and through another on reg_clk for the register side's hold-off of core-side transfers."

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "Asynchronous reset from the SoC, released through a two-stage synchroniser on reg_clk."

# Register interface ties
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "Every access is answered OKAY, so both response fields are tied low."

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "Registers are whole words and address bits 1 and 0 are ignored."

# Same pin edges and order as the frozen block
[frozen]
start = "$frozen_build/6_final.def"
keep = ["pin_order"]
reason = "The derivative has its own, smaller outline, so its pins stand at new positions. Each edge keeps the frozen block's pins in the same order, so that the SoC routes to it as to the released block."

# Port skew of the core clock, held since the derivative's first sign-off
[[goal]]
figure = "port_skew_ns"
max = 0.20

# Insertion and skew of the core clock at ss, held at the derivative's own targets
[[goal]]
figure = "clock_latency_ns"
max = 2.50

[[goal]]
figure = "clock_skew_ns"
max = 0.30

# Faults for the compact layout's own checks
[[fault]]
name = "compact_scan_chain_swap"
build = "python3 tests/scan/scan_chains.py --chains $build/reports/scan_chains.txt --netlist $build/6_final.v --fault swap --output $build/6_final.swapped.v && mv $build/6_final.swapped.v $build/6_final.v"
command = "make scan-sim SCAN_NETLIST=$build/6_final.v SCAN_CHAINS=$build/reports/scan_chains.txt SCAN_OUT=build/dft/scan-compact"
says = "SCAN SHIFT FAIL"
needs = ["$build/6_final.v"]
release = true

[[fault]]
name = "compact_banned_buffer_planted"
build = "python3 tests/faults/plant_cell.py $build/6_final.def sky130_fd_sc_hd__buf_1"
command = "python3 scripts/banned_cells.py --banned $kit_build/banned_cells.txt --def $build/6_final.def --expect-none"
says = "banned instances"
needs = ["$build/6_final.def"]

[[fault]]
name = "compact_die_stretched"
build = "python3 tests/faults/stretch_die.py $build/6_final.def"
command = "FLOW_GRADE=compact FLOW_KIT=$kit_build python3 scripts/check_floorplan.py --settings flow/spx/setup.tcl --def $build/6_final.def --aspect 1.98 2.02 --utilisation 0.58 0.64"
says = "FAIL die shape"
needs = ["$build/6_final.def"]

[[fault]]
name = "compact_pin_layer_moved"
build = "python3 scripts/check_macros_frozen.py --frozen $frozen_build/6_final.def --derivative $build/6_final.def --plant-pin-layer $build/6_final.planted.def && mv $build/6_final.planted.def $build/6_final.def"
command = "python3 scripts/check_macros_frozen.py --frozen $frozen_build/6_final.def --derivative $build/6_final.def"
says = "FAIL pin core_clk layer"
needs = ["$build/6_final.def", "$frozen_build/6_final.def"]

[[fault]]
name = "compact_power_feed_moved"
build = "python3 tests/faults/edit_text.py signoff/compact_power.toml '[\"met5\", 10.620' '[\"met5\", 12.620'"
command = "python3 scripts/power_sources.py --check $build/6_final.def met5 signoff/compact_power.toml --target compact-power-sources"
says = "differs from the feed points"
needs = ["$build/6_final.def"]
