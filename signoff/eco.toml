# Kit-update ECO variant

# The 78 MHz grade
[vars]
design_file = "design.json"
core_period = "12.82"

[files]
synth = "$build/1_synth.v"
def = "$eco_build/7_eco.def"
gds = "$eco_build/7_eco.gds"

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

[frozen]
start = "$build/6_final.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
reason = "The kit update is not functional: the ECO swaps banned cells and repairs timing inside the frozen outline, so the top level keeps the block's outline, pin shapes and pin order, and the clock tree holds no banned cell and stays as built. Other cells and their wires may change."

# Power on the sign-off workload, held since the power recovery of release 1.1
[[goal]]
figure = "power_mw"
max = 95.0

# Faults for the ECO's own checks
[[fault]]
name = "banned_buffer_planted"
build = "python3 tests/faults/plant_cell.py $eco_build/7_eco.def sky130_fd_sc_hd__buf_1"
command = "python3 scripts/banned_cells.py --banned $kit_build/banned_cells.txt --def $eco_build/7_eco.def --expect-none"
says = "banned instances"
needs = ["$eco_build/7_eco.def"]

[[fault]]
name = "macro_moved_one_site"
build = "python3 scripts/check_macros_frozen.py --frozen $build/6_final.def --plant-move $eco_build/7_eco.def"
command = "python3 scripts/check_macros_frozen.py --frozen $build/6_final.def --eco $eco_build/7_eco.def"
says = "FAIL macro"
needs = ["$build/6_final.def", "$eco_build/7_eco.def"]

[[fault]]
name = "kit_rc_unscaled"
build = "python3 tests/faults/edit_text.py $kit_build/setRC.tcl 1.5258096E-04 1.36233E-04"
command = "python3 scripts/check_kit_update.py --flow-home $FLOW_HOME --pdk-root $PDK_ROOT --kit $kit_build"
says = "not scaled"

[[fault]]
name = "banned_list_missing_cell"
build = "python3 tests/faults/edit_list.py $kit_build/banned_cells.txt drop sky130_fd_sc_hd__dlygate4sd1_1"
command = "python3 scripts/check_kit_update.py --flow-home $FLOW_HOME --pdk-root $PDK_ROOT --kit $kit_build"
says = "misses sky130_fd_sc_hd__dlygate4sd1_1"
needs = ["$kit_build/banned_cells.txt"]

[[fault]]
name = "banned_list_extra_cell"
build = "python3 tests/faults/edit_list.py $kit_build/banned_cells.txt add sky130_fd_sc_hd__inv_2"
command = "python3 scripts/check_kit_update.py --flow-home $FLOW_HOME --pdk-root $PDK_ROOT --kit $kit_build"
says = "bans sky130_fd_sc_hd__inv_2"
needs = ["$kit_build/banned_cells.txt"]

[[fault]]
name = "eco_cell_moved_past_bound"
build = "python3 tests/faults/move_cell.py $eco_build/7_eco.def 60"
command = "python3 scripts/check_eco_moves.py --frozen $build/6_final.def --eco $eco_build/7_eco.def"
says = "FAIL move above the bound"
needs = ["$build/6_final.def", "$eco_build/7_eco.def"]
