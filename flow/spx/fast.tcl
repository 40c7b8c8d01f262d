# spx fast grade settings: 100 MHz on the updated kit, from synthesis on

# Updated kit, with the banned cells kept out of every step
source [file join [file dirname [info script]] kit.tcl]
lappend dont_use_cells {*}$banned_cells

# Floorplan
# The outline, pins and macro places are the 78 MHz block's. The utilisation that the netlist would give
# is only reported; the band is wide because the faster netlist is larger in the same outline.
set utilisation_band {0.40 0.60}

# Placement
# Port buffers go in before the timing-driven placement and their port nets are held, so that each
# port net stays beside its pin and the timing models carry its transition.
set hold_port_buffers 1
# The cells are placed at a density of 0.60 rather than 0.50: at 0.50 the placer spread the filter and
# the LMS over more of the core than they need, and the longer data wires cost switching power on the
# workload and repair buffers. At 0.60 the wire length of the placement fell by 7.7%, and global
# routing still had no overflow.
set place_density 0.60

# Scan enable
# The flow leaves scan enable free so that repair builds its tree and pads the shift paths for hold.
# Against the 10 ns core clock the stream budget of 5.8 ns left 3.8 ns to reach 5,509 flops and 79 clock
# gate test enables, and repair then built 1,950 buffers on it and pushed the clock gates deeper into the
# tree. Sign-off holds scan enable constant in both modes, and in shift it has 40 ns after its 10 ns
# budget, so the flow gives it the whole core period.
set scan_enable_delay 0.0

# Timing repair
# The 0.30 ns that the 78 MHz grade keeps is the reserve for the kit update's wire capacitance, which
# this grade already carries. 0.15 ns is kept for what detailed routing adds on the product stage, whose
# slack falls by 0.1 to 0.4 ns from global routes to the routed layout.
set setup_margin 0.15
# Setup repair changes the cells of failing paths alone; left free it resized 26,265 cells after the
# tree and 7,614 on global routes, where it reports most of those as on paths that met. Where a path stays
# more than 0.05 ns short, repair runs again on every path.
set setup_repair_scope failing
set setup_repair_fallback -0.05

# Clock trees
# Tree cells of drive 2 gained the most delay from the tree builder's estimate to the global routes on
# the raised wire capacitance, and the gated branches that began with them arrived up to 0.25 ns late.
set clock_tree_left_out {sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__inv_2
  sky130_fd_sc_hd__buf_2}
# The sign-off's insertion is the later of the two trees' mean arrivals, so the register tree is delayed
# up to the core tree but never past it.
set clock_balance_early 1
# Leaf nets whose registers arrive more than 0.15 ns before the core tree's mean on global routes get
# one buffer: the flat branches of the small clock gates at the SRAM read data and the west input
# registers, which set the skew and the port skew.
set early_leaf_limit 0.15
