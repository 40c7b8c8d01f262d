# spx clock trees

# Tree settings
# The 78 MHz grade builds the tree from every cell below and stops the register-clock delay within half a
# buffer of the core tree. A grade may leave cells out (clock_tree_left_out) and keep the register tree
# from ending later than the core tree (clock_balance_early).
if {![info exists clock_balance_early]} { set clock_balance_early 0 }
set clock_buffer_cell sky130_fd_sc_hd__clkbuf_4
set clock_balance_corner slow
set sram_clock_pins {clk0 clk1}
set clock_tree_cells {
  sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
  sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__inv_4 sky130_fd_sc_hd__inv_6 sky130_fd_sc_hd__inv_8
  sky130_fd_sc_hd__inv_12 sky130_fd_sc_hd__inv_16 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4
  sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16
}
# A grade may leave cells out of the tree.
if {[info exists clock_tree_left_out]} {
  set clock_tree_cells [lmap cell $clock_tree_cells {
    if {$cell in $clock_tree_left_out} continue
    set cell
  }]
}

# Build the trees
# The tree builder takes the SRAM clock pins as sinks of the core tree, so they hang on leaf nets beside
# the read-data registers rather than on an early branch of their own.
clock_tree_synthesis -buf_list $clock_tree_cells
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Straighten the core tree's trunk and size its root
# The tree builder places the first branch cells near the centroid of their loads, which can send a
# branch past the port and back. A grade may move the trunk cells below the root (clock_trunk_depth
# levels) into their loads' bounding boxes and size the root for the earliest mean arrival. Sizing the
# trunk cells as well gave an earlier mean but a register tree a whole delay buffer early.
if {![info exists clock_trunk_depth]} { set clock_trunk_depth 0 }
if {$clock_trunk_depth > 0} {
  straighten_clock_trunk $scan_core_clock $clock_tree_cells $clock_trunk_depth
  estimate_parasitics -placement
  size_clock_trunk $scan_core_clock $clock_tree_cells 0 0.02
}

# Delay the register tree to the core tree
# Both clocks come edge-aligned from one source outside the block, and the register tree is shallower.
# Clock buffers go in at the reg_clk port until the mean arrivals at the slow corner meet within half a
# buffer, so that paths between the domains see no skew for hold.
proc clock_gap {} {
  expr {[register_clock_mean $::scan_core_clock $::clock_balance_corner] -
        [register_clock_mean $::scan_reg_clock $::clock_balance_corner]}
}
set gap [clock_gap]
set step 0.0
set delay_cells {}
while {$gap > $step / 2.0} {
  # Where the grade asks for it, a buffer that would make the register tree later than the core tree is
  # taken back, so that the register tree ends no more than one buffer early.
  if {$clock_balance_early} { layout_trial_begin }
  set cell [insert_buffer -buffer_cell $clock_buffer_cell -net $scan_reg_clock \
    -buffer_name ${scan_reg_clock}_delay -net_name ${scan_reg_clock}_delayed]
  estimate_parasitics -placement
  set last $gap
  set gap [clock_gap]
  set step [expr {$last - $gap}]
  if {$clock_balance_early} {
    if {$gap < 0.0} {
      layout_trial_end 0
      estimate_parasitics -placement
      set gap [clock_gap]
      break
    }
    layout_trial_end 1
  }
  lappend delay_cells $cell
  if {$step <= 0.0 || [llength $delay_cells] > 40} {
    error "clock: the delay at the $scan_reg_clock root does not close the gap of $last ns"
  }
}
set_dont_touch $delay_cells
log_step [format "clock: %d buffers at the %s root, mean arrivals %.3f ns apart at the %s corner" \
  [llength $delay_cells] $scan_reg_clock $gap $clock_balance_corner]

# Check the SRAM clock pins
# A pin left on the clock port stops the flow. The others are logged with their arrival beside the
# register mean, which is where the tree builder aims its leaves.
proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *conb* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

set mean [register_clock_mean $scan_core_clock $clock_balance_corner]
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin_name $sram_clock_pins {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL" || [tied $net]} continue
    if {[llength [$net getBTerms]]} {
      error "clock: [$inst getName]/$pin_name hangs on the clock port with no tree"
    }
    set pin [get_pins [$inst getName]/$pin_name]
    set arrival [get_property $pin arrival_max_rise]
    log_step [format "clock: %s/%s on %s at %.3f ns, register mean %.3f ns" \
      [$inst getName] $pin_name [$net getName] $arrival $mean]
  }
}
