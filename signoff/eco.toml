# Kit-update ECO variant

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
keep = ["pins", "pin_order", "outline"]
reason = "The kit update is not functional: the ECO swaps banned cells and repairs timing inside the frozen outline, so the top level keeps the block's outline, pin shapes and pin order. Cells, wires and the clock tree may change."
