# Clock trunk ECO on the routed layout
#
# The compact grade's routed layout passes this stage before the final one. It edits the first levels of
# the core clock tree with the grade's clock_eco settings, and only the nets of the cells that change are
# routed again:
# - A second-level trunk cell that drives one load farther than the split distance from its driver moves
#   beside its driver and takes its driver's cell, so that each long branch wire has a driver of its own
#   and the level-1 cell drives short stubs.
# - Each second-level cell that still drives several loads, and then each third-level cell, takes the
#   cell of its own polarity with the lowest cost: the register mean plus what the register spread
#   exceeds clock_eco_spread by, times clock_eco_spread_weight.
# - While the register tree arrives later than the core tree, a delay buffer at the register clock's
#   root, last first, takes the buffer cell that leaves the register tree latest but no later than the
#   core tree, or the last one is taken out where no cell will do. The clock stage's rule stands: the
#   register tree is never later than the core tree.
# Figures are taken at the slow corner on the extracted routes.

set block_dir $env(FLOW_BLOCK_DIR)
source $env(FLOW_LIB_DIR)/common.tcl
source $env(FLOW_LIB_DIR)/scan.tcl
source $env(FLOW_LIB_DIR)/clock_tree.tcl
source $block_dir/setup.tcl
set ::clock_tree_built 1
set reports [file join $env(FLOW_BUILD) reports]
file mkdir $reports

# Read the routed layout at the slow corner
read_physical_views
foreach master $macro_masters { read_liberty [macro_view $master lib] }
read_liberty [dict get $corner_libs slow]
read_db [file join $env(FLOW_BUILD) 5_route.odb]
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_route_adjustments $route_adjustments

proc extract_slow {name} {
  set spef [file join $::reports $name.slow.spef]
  extract_parasitics -ext_model_file [dict get $::extraction_rules slow]
  write_spef $spef
  read_spef $spef
}

proc tree_figures {label} {
  set core [clock_arrivals $::scan_core_clock slow]
  set mean [expr {[tcl::mathop::+ {*}$core] / [llength $core]}]
  set spread [expr {[tcl::mathfunc::max {*}$core] - [tcl::mathfunc::min {*}$core]}]
  set reg_mean [register_clock_mean $::scan_reg_clock slow]
  log_step [format "clock eco: %s: %s mean %.3f ns, spread %.3f ns, %s mean %.3f ns at the slow corner" \
    $label $::scan_core_clock $mean $spread $::scan_reg_clock $reg_mean]
  list $mean $spread $reg_mean
}

# Places and cells before the edits, to find what changed
set before [dict create]
foreach inst [[block] getInsts] {
  dict set before [$inst getName] [concat [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Legalise the changed cells alone and route their nets again
proc reroute_changed {name} {
  global before
  set locked {}
  foreach inst [[block] getInsts] {
    if {![dict exists $before [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict get $before [$inst getName]] ne [concat [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose

  set nets [dict create]
  foreach inst [[block] getInsts] {
    set key [$inst getName]
    if {[dict exists $before $key] &&
        [dict get $before $key] eq [concat [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set nets [$net getName] $net
    }
  }
  foreach net $::eco_nets {
    if {![catch {$net getName}]} { dict set nets [$net getName] $net }
  }
  dict for {key net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  log_step "clock eco: [dict size $nets] nets to route again: [lsort [dict keys $nets]]"
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file [file join $::reports $name.congestion.rpt]
  repair_antennas $::antenna_diode_cell -ratio_margin $::antenna_margin
  set locked {}
  foreach inst [[block] getInsts] {
    if {![dict exists $before [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  detailed_route -output_drc [file join $::reports $name.drc.rpt] \
    -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
    -top_routing_layer [lindex [split $::signal_layers -] 1] \
    -or_seed 1 -verbose 1
  set drc [count_markers [file join $::reports $name.drc.rpt]]
  if {$drc} { error "clock eco: $drc routing violations after $name" }
  set ::eco_nets {}
  foreach inst [[block] getInsts] {
    dict set before [$inst getName] [concat [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
}
set eco_nets {}

extract_slow 5_route
lassign [tree_figures "routed"] mean spread reg_mean

# Split the long branches of the level-1 cell
set level2 {}
set split 0
foreach {inst driver} [clock_trunk $scan_core_clock $clock_eco_cells 2] {
  if {$driver eq [clock_root $scan_core_clock $clock_eco_cells]} continue
  lappend level2 $inst
  set loads [net_loads [output_net $inst]]
  if {[llength $loads] != 1} continue
  lassign [inst_center $inst] x y
  lassign [inst_center $driver] dx dy
  set distance [to_um [expr {abs($x - $dx) + abs($y - $dy)}]]
  if {$distance <= $clock_eco_split_distance} continue
  set master [[$driver getMaster] getName]
  if {[string match *inv* $master] != [string match *inv* [[$inst getMaster] getName]]} continue
  log_step [format "clock eco: %s (%s) %.0f um from its driver %s moves beside it as a %s" \
    [$inst getName] [[$inst getMaster] getName] $distance [$driver getName] $master]
  replace_cell $inst $master
  $inst setLocation {*}[$driver getLocation]
  incr split
}
if {$split} {
  reroute_changed 5_clock_eco_split
  extract_slow 5_clock_eco_split
  lassign [tree_figures "branches split"] mean spread reg_mean
}

# Size the second-level cells that still drive several loads, then the third level, each for the
# earliest mean within the spread
set sizing {}
foreach inst $level2 {
  if {[llength [net_loads [output_net $inst]]] > 1} { lappend sizing $inst }
}
set level3 {}
foreach inst $level2 {
  foreach load [net_loads [output_net $inst]] {
    if {[tree_cell $load $clock_eco_cells] && [clock_buffer $load]} { lappend level3 $load }
  }
}
lappend sizing {*}[lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $level3]
# A trial's cost is its mean plus what its spread exceeds the aim by, times a weight. Two passes let a
# cell sized early follow the cells sized after it.
proc sizing_cost {mean spread} {
  expr {$mean + $::clock_eco_spread_weight * max(0.0, $spread - $::clock_eco_spread)}
}
set start [dict create]
foreach inst $sizing { dict set start [$inst getName] [[$inst getMaster] getName] }
for {set pass 0} {$pass < 2} {incr pass} {
  foreach inst $sizing {
    set inverting [string match *inv* [[$inst getMaster] getName]]
    set best [[$inst getMaster] getName]
    set best_cost [sizing_cost $mean $spread]
    set best_figures [list $mean $spread]
    foreach cell $clock_eco_cells {
      if {[string match *inv* $cell] != $inverting || $cell eq $best} continue
      replace_cell $inst $cell
      lassign [tree_figures "trial $cell for [$inst getName]"] trial_mean trial_spread
      set cost [sizing_cost $trial_mean $trial_spread]
      if {$cost < $best_cost} {
        set best $cell
        set best_cost $cost
        set best_figures [list $trial_mean $trial_spread]
      }
    }
    replace_cell $inst $best
    lassign $best_figures mean spread
  }
}
set sized 0
foreach inst $sizing {
  set first [dict get $start [$inst getName]]
  set final [[$inst getMaster] getName]
  if {$final eq $first} continue
  incr sized
  log_step [format "clock eco: %s sized from %s to %s" [$inst getName] $first $final]
}

if {$sized} {
  reroute_changed 5_clock_eco_sized
  extract_slow 5_clock_eco_sized
  lassign [tree_figures "trunk sized"] mean spread reg_mean
}

# Take out register-clock delay buffers while the register tree is later than the core tree
proc delay_chain {} {
  set chain {}
  set net [[[block] findBTerm $::scan_reg_clock] getNet]
  while {1} {
    set loads [net_loads $net]
    if {[llength $loads] != 1} break
    set inst [lindex $loads 0]
    if {![string match ${::scan_reg_clock}_delay* [$inst getName]]} break
    lappend chain $inst
    set net [output_net $inst]
  }
  return $chain
}
set resized 0
set removed 0
while {$reg_mean > $mean} {
  if {$resized + $removed >= 4} { error "clock eco: the register tree is still later than the core tree" }
  set chain [delay_chain]
  if {![llength $chain]} { error "clock eco: the register tree is later than the core tree with no delay buffer left" }
  # The delay buffers, last first, take the buffer cell that leaves the register tree latest while no
  # later than the core tree.
  set done 0
  foreach inst [lreverse $chain] {
    set first [[$inst getMaster] getName]
    set best ""
    set best_reg 0.0
    $inst setDoNotTouch 0
    foreach cell $clock_eco_cells {
      if {[string match *inv* $cell] || $cell eq $first} continue
      replace_cell $inst $cell
      set trial_reg [register_clock_mean $scan_reg_clock slow]
      if {$trial_reg <= $mean && $trial_reg > $best_reg} {
        set best $cell
        set best_reg $trial_reg
      }
    }
    if {$best eq ""} {
      replace_cell $inst $first
      $inst setDoNotTouch 1
      continue
    }
    replace_cell $inst $best
    $inst setDoNotTouch 1
    log_step [format "clock eco: %s sized from %s to %s, %s mean %.3f ns against %.3f ns" [$inst getName] $first \
      $best $scan_reg_clock $best_reg $mean]
    incr resized
    set done 1
    break
  }
  # Where no size will do, the last delay buffer is taken out.
  if {!$done} {
    set inst [lindex $chain end]
    set name [$inst getName]
    set input [[$inst findITerm A] getNet]
    set output [output_net $inst]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    lappend eco_nets $input
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    log_step "clock eco: $name taken out of the $scan_reg_clock root"
  }
  set step [expr {$resized + $removed}]
  reroute_changed 5_clock_eco_reg_$step
  extract_slow 5_clock_eco_reg_$step
  lassign [tree_figures "register tree step $step"] mean spread reg_mean
}

# The new routes must carry no antenna violation
with_output_to_variable antenna_log {check_antennas -report_file [file join $reports 5_clock_eco.antenna.rpt]}
puts $antenna_log
if {![regexp {Found 0 net violations} $antenna_log]} { error "clock eco: antenna violations after the route" }
log_step [format "clock eco: %d branches split, %d trunk cells sized, %d delay buffers sized, %d taken out" \
  $split $sized $resized $removed]
global_connect
check_supplies
save_stage 5_clock_eco
