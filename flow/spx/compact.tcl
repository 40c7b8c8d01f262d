# spx compact derivative settings: 78 MHz on the updated kit, in its own outline

# Updated kit, with the banned cells kept out of every step
source [file join [file dirname [info script]] kit.tcl]
lappend dont_use_cells {*}$banned_cells

# Floorplan
# The macro plan, insets and pair gap are the frozen block's. The core is 5,696 sites by 477 rows, so that
# the north row leaves two channels of 76.82 um beside the FFT pair, and the die is 2:1 with the frozen
# block's margins round the core. The outline is fixed from the first floorplan, so the band below only
# stops a netlist that no longer fits it.
set core_box {10.12 10.88 2630.28 1308.32}
set die_box {0 0 2640.40 1319.20}
set utilisation_band {0.55 0.66}

# Keep placement out of the channels between the row macros
# At 77 um the channels beside the FFT pairs are too narrow for logic and the routes that cross them
# from the north and south pins into the band, so soft blockages cover them as they cover the pairs.
set macro_channel_keepouts {u_delay_ram0 u_fft_ram0_0 u_fft_ram0_1 u_power_ram u_delay_ram1 u_fft_ram1_0}

# Placement
# Port buffers are held beside their pins, as in the fast grade, so that every port net stays within
# 50 um of its pin. Cells are placed at a density of 0.70: at 0.60 the filter's product stage missed by
# 0.44 ns after placement and repair after the tree resized it on every path, and the shorter wires at
# 0.70 saved 1.1 mW with global routing still clean. At 0.80 the tree came out 0.15 ns later.
set hold_port_buffers 1
set place_density 0.70

# Timing repair
# The 0.30 ns reserve of the 78 MHz grade is for the kit update's wire capacitance, which this layout
# already carries, so repair keeps 0.15 ns for what detailed routing takes. Setup repair changes the
# cells of failing paths alone, and runs again on every path where one stays more than 0.05 ns short.
set setup_margin 0.15
set setup_repair_scope failing
set setup_repair_fallback -0.05

# Clock trees
# The fast grade's tree settings on the updated kit: no drive-2 cells in the tree, the register tree
# never later than the core tree, and one buffer on each leaf net that arrives more than 0.15 ns early
# on global routes.
set clock_tree_left_out {sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__inv_2
  sky130_fd_sc_hd__buf_2}
set clock_balance_early 1
set early_leaf_limit 0.15

# The trunk's first two levels are moved into their loads' bounding boxes and the root is sized, since
# the builder's first branch stood 475 um east of the port and the west half of the trunk ran past it
# and back.
set clock_trunk_depth 2

# On global routes, a clock gate that drives its registers directly and whose registers arrive more
# than 0.12 ns from the mean is moved to a tree net within 150 um that brings them nearer it. The read
# data registers of one memory had arrived 0.21 ns after the mean at sign-off.
set clock_gate_limit 0.12
set clock_gate_radius 150.0

# On the routed layout the trunk is edited by the clock ECO stage. The level-1 cell drove three branches
# of 0.3 to 0.9 mm with a slew of 0.39 ns at the slow corner; each second-level cell more than 400 um from
# it now moves beside it and takes its cell. The trunk cells below are then sized for the lowest register
# mean plus the spread beyond 0.20 ns. The aim is below the 0.30 ns target because the flow's extraction
# puts the west half of the tree 0.03 to 0.05 ns later against the east half than the sign-off's does.
# Aims of 0.20 to 0.24 ns and weights of 1 to 5 gave the same cells.
set clock_eco_split_distance 400.0
set clock_eco_spread 0.20
set clock_eco_spread_weight 1.0
set clock_eco_cells {
  sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__inv_4
  sky130_fd_sc_hd__inv_6 sky130_fd_sc_hd__inv_8 sky130_fd_sc_hd__inv_12 sky130_fd_sc_hd__inv_16
  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__buf_4
  sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16
}
