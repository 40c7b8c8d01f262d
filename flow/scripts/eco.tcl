# Kit-update ECO stage

set block_dir $env(FLOW_BLOCK_DIR)
source $env(FLOW_LIB_DIR)/common.tcl
source $env(FLOW_LIB_DIR)/scan.tcl
source $block_dir/setup.tcl
source $block_dir/eco.tcl
set ::clock_tree_built 1
set reports [file join $env(FLOW_BUILD) reports]
file mkdir $reports

# Read the frozen layout into the updated technology
log_step "read $env(FLOW_FROZEN_DEF) with $tech_lef"
read_physical_views
read_timing_views
read_def $env(FLOW_FROZEN_DEF)

# Restore the supply connection rules, which a DEF does not carry
add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^vssd1$}
read_constraints
set_dont_use $banned_cells
set_dont_touch [get_cells ${scan_reg_clock}_delay*]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Take the frozen layout's parasitics, extracted with the updated rules, for every repair below
dict for {corner spef} $frozen_parasitics {
  log_step "read $corner parasitics $spef"
  read_spef -corner $corner $spef
}

# Take out fillers and decaps, and start an incremental global route
set fillers 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] in $filler_cells} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
log_step "eco: $fillers fillers and decaps taken out"
set frozen_places [dict create]
foreach inst [[block] getInsts] {
  dict set frozen_places [$inst getName] [concat [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set_route_adjustments $route_adjustments
global_route -start_incremental

# Swap banned cells for allowed ones
set touched [dict create]
set counts [dict create]
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $banned_cells || [dict exists $split_cells [regsub {_[0-9]+$} $master {}]]} continue
  if {![dict exists $replacements $master]} { error "no replacement for the banned [$inst getName] ($master)" }
  set replacement_name [dict get $replacements $master]
  if {[string match antload* [$inst getName]] && [dict exists $load_replacements $master]} {
    set replacement_name [dict get $load_replacements $master]
  }
  set replacement [[ord::get_db] findMaster $replacement_name]
  if {![$inst swapMaster $replacement]} { error "cannot swap [$inst getName] from $master" }
  dict incr counts "$master -> [$replacement getName]"
  dict set touched [$inst getName] 1
}

# Split xor3 and xnor3 into two gates
proc net_on {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
  return $net
}

foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  set family [regsub {_[0-9]+$} $master {}]
  if {$master ni $banned_cells || ![dict exists $split_cells $family]} continue
  lassign [dict get $split_cells $family] first_master second_master
  set name [$inst getName]
  set middle [odb::dbNet_create [block] ${name}_eco_xor]
  set first [odb::dbInst_create [block] [[ord::get_db] findMaster $first_master] ${name}_eco_first]
  set second [odb::dbInst_create [block] [[ord::get_db] findMaster $second_master] ${name}_eco_second]
  foreach {pin net} [list A [net_on $inst A] B [net_on $inst B]] { [$first findITerm $pin] connect $net }
  [$first findITerm X] connect $middle
  [$second findITerm A] connect $middle
  [$second findITerm B] connect [net_on $inst C]
  set output [net_on $inst X]
  [$inst findITerm X] disconnect
  [$second findITerm [expr {[string match *xnor2* $second_master] ? "Y" : "X"}]] connect $output
  foreach new [list $first $second] {
    $new setLocation {*}[$inst getLocation]
    $new setPlacementStatus PLACED
    dict set touched [$new getName] 1
  }
  foreach pin {A B C} { [$inst findITerm $pin] disconnect }
  odb::dbInst_destroy $inst
  dict incr counts "$master -> $first_master + $second_master"
}
dict for {change count} $counts { log_step "eco: $count x $change" }

# Legalise the grown and new cells only
# Every other cell is locked for the legaliser and set back to placed afterwards. Port buffers that the
# frozen flow fixed beside their pins may grow as well, so they are freed here and fixed again at the end.
global_connect
set port_buffers {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] in {LOCKED FIRM}} {
    lappend port_buffers $inst
    if {[dict exists $touched [$inst getName]]} { $inst setPlacementStatus PLACED }
  }
}
set locked {}
foreach inst [[block] getInsts] {
  if {[dict exists $touched [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose

# Repair setup and hold on the updated wire load
# Only what misses its margin is repaired, so that cells that meet timing keep their places. Nets keep
# their extracted parasitics, and only nets that repair adds are estimated.
report_stage 7_0_eco_swapped
repair_design
if {[worst_slack -max] < $eco_setup_margin} {
  log_step "setup repair to a margin of $eco_setup_margin ns"
  repair_timing -setup -setup_margin $eco_setup_margin
}
if {[worst_slack -min] < $eco_hold_margin} {
  log_step "hold repair to a margin of $eco_hold_margin ns"
  repair_timing -hold -hold_margin $eco_hold_margin
}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set resized [expr {[dict exists $frozen_places $name] && [lindex [dict get $frozen_places $name] 3] ne [[$inst getMaster] getName]}]
  if {$resized && [$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  if {[$inst getPlacementStatus] eq "PLACED"} { dict set touched $name 1 }
}
detailed_placement
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# Reroute every net on a cell that changed, moved or is new
set rerouted [dict create]
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set moved [expr {![dict exists $frozen_places $name] ||
    [dict get $frozen_places $name] ne [concat [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ||
    [dict exists $touched $name]}]
  if {!$moved} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set rerouted [$net getName] $net
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
log_step "eco: [dict size $rerouted] nets to reroute"
global_route -end_incremental -congestion_report_file [file join $reports 7_eco.congestion.rpt]

# Protect the rerouted nets with diodes, as the frozen layout's were
log_step "antenna repair of the rerouted nets"
repair_antennas $antenna_diode_cell -ratio_margin $antenna_margin
foreach inst [[block] getInsts] {
  if {![dict exists $frozen_places [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $frozen_places [$inst getName]] 3] eq [[$inst getMaster] getName] &&
      [lrange [dict get $frozen_places [$inst getName]] 0 2] eq [concat [$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# Route the changed nets in detail
log_step "detailed route of the changed nets"
detailed_route -output_drc [file join $reports 7_eco.drc.rpt] \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -or_seed 1 -verbose 1
with_output_to_variable antenna_log {check_antennas -report_file [file join $reports 7_eco.antenna.rpt]}
puts $antenna_log
if {![regexp {Found 0 net violations} $antenna_log]} { error "antenna violations after the ECO's route" }

# Fill, check and write the layout
# The tie cells' padding only steers the legaliser, and fillers may abut them as in the frozen layout.
set_placement_padding -masters $tie_cell -left 0 -right 0
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies
set drc_report [file join $reports 7_eco.final_drc.rpt]
drt::check_drc -output_file $drc_report
set markers [count_markers $drc_report]
log_step "routing: $markers violations in $drc_report"
if {$markers} { error "the ECO's route leaves $markers DRC violations" }

# Measure every cell's move from its frozen place
# FLOW_ECO_MOVE_BOUND can only tighten the bound, so that a stop can be shown without editing the setting.
if {[info exists env(FLOW_ECO_MOVE_BOUND)]} {
  set eco_move_bound [expr {min($eco_move_bound, $env(FLOW_ECO_MOVE_BOUND))}]
}
set units [expr {double([[block] getDbUnitsPerMicron])}]
set moves {}
set compared 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $frozen_places $name]} continue
  incr compared
  lassign [dict get $frozen_places $name] frozen_x frozen_y
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $frozen_x) + abs($y - $frozen_y)) / $units}]
  if {$distance > 0} {
    lappend moves [list $distance $name [[$inst getMaster] getName] \
      [format "(%.3f, %.3f)" [expr {$frozen_x / $units}] [expr {$frozen_y / $units}]] \
      [format "(%.3f, %.3f)" [expr {$x / $units}] [expr {$y / $units}]]]
  }
}
set moves [lsort -real -decreasing -index 0 $moves]
set largest 0.0
set summary [format "no cell moved, bound %.3f um" $eco_move_bound]
if {[llength $moves]} {
  lassign [lindex $moves 0] largest name master from to
  set summary [format "largest move %s (%s) from %s to %s, %.3f um; %d cells moved, bound %.3f um" \
    $name $master $from $to $largest [llength $moves] $eco_move_bound]
}

# Write the moves, largest first
set moves_report [file join $reports 7_eco.moves.rpt]
set stream [open $moves_report w]
puts $stream "cells in both layouts  $compared"
puts $stream "cells moved            [llength $moves]"
puts $stream [format "bound                  %.3f um" $eco_move_bound]
puts $stream $summary
puts $stream ""
puts $stream [format "%-10s %-40s %-34s %-24s %s" um cell master from to]
foreach move $moves {
  puts $stream [format "%-10.3f %-40s %-34s %-24s %s" {*}$move]
}
close $stream
log_step "eco: $summary"
if {$largest > $eco_move_bound} {
  error [format "%s moved %.3f um, above the bound of %.3f um (%s)" $name $largest $eco_move_bound $moves_report]
}

# Fix the port buffers again
foreach inst $port_buffers { $inst setPlacementStatus LOCKED }

# Stop on a banned cell left anywhere
set left {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] in $banned_cells} { lappend left [$inst getName] }
}
if {[llength $left]} { error "[llength $left] banned cells remain, such as [lrange $left 0 4]" }
log_step "eco: no banned cell remains"
save_stage 7_eco
write_verilog [file join $env(FLOW_BUILD) 7_eco.v]
