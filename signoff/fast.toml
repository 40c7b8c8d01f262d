# Speed grade variant: 100 MHz on the updated kit, a fresh implementation from the RTL

# The 100 MHz grade: the bench and the power workload run the core clock at 10 ns
[vars]
design_file = "design_fast.json"
core_period = "10.0"

[files]
synth = "$fast_build/1_synth.v"
def = "$fast_build/6_final.def"
gds = "$fast_build/6_final.gds"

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

# Drop-in for the 78 MHz block
[frozen]
start = "$build/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "The fast grade replaces the 78 MHz block in the same SoC floorplan, so it keeps the frozen layout's die and core, pin shapes and pin order. Its cells, wires and clock tree are its own."

# Period of the fast grade, held since its first sign-off at 100 MHz
[[goal]]
figure = "period_ns"
max = 10.0

# Power on the sign-off workload, and the core clock's insertion, skew and port skew, held since the
# power and area recovery of release 1.3
[[goal]]
figure = "power_mw"
max = 95.0

[[goal]]
figure = "clock_latency_ns"
max = 2.65

[[goal]]
figure = "clock_skew_ns"
max = 0.408

[[goal]]
figure = "port_skew_ns"
max = 0.22

# Faults for the fast layout's own checks
[[fault]]
name = "fast_scan_chain_swap"
build = "python3 tests/scan/scan_chains.py --chains $fast_build/reports/scan_chains.txt --netlist $fast_build/6_final.v --fault swap --output $fast_build/6_final.swapped.v && mv $fast_build/6_final.swapped.v $fast_build/6_final.v"
command = "make scan-sim SCAN_NETLIST=$fast_build/6_final.v SCAN_CHAINS=$fast_build/reports/scan_chains.txt SCAN_OUT=build/dft/scan-fast"
says = "SCAN SHIFT FAIL"
needs = ["$fast_build/6_final.v"]
release = true

[[fault]]
name = "fast_banned_buffer_planted"
build = "python3 tests/faults/plant_cell.py $fast_build/6_final.def sky130_fd_sc_hd__buf_1"
command = "python3 scripts/banned_cells.py --banned $kit_build/banned_cells.txt --def $fast_build/6_final.def --expect-none"
says = "banned instances"
needs = ["$fast_build/6_final.def"]

[[fault]]
name = "fast_macro_moved_one_site"
build = "python3 scripts/check_macros_frozen.py --frozen $build/6_final.def --plant-move $fast_build/6_final.def"
command = "python3 scripts/check_macros_frozen.py --frozen $build/6_final.def --eco $fast_build/6_final.def"
says = "FAIL macro"
needs = ["$build/6_final.def", "$fast_build/6_final.def"]
