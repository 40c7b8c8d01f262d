# Shared flow procedures

# Read the layout tool's hooks
if {[info exists env(FLOW_TOOL_HOOKS)]} {
  source $env(FLOW_TOOL_HOOKS)
}

proc log_step {text} {
  puts "flow: $text"
  flush stdout
}

# Runtime copy of a macro view
proc macro_view {master kind} {
  return [file join $::views_dir $master.$kind]
}

proc read_physical_views {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach master $::macro_masters { read_lef [macro_view $master lef] }
}

proc read_timing_views {} {
  define_corners {*}[dict keys $::corner_libs]
  dict for {corner lib} $::corner_libs {
    read_liberty -corner $corner $lib
    foreach master $::macro_masters { read_liberty -corner $corner [macro_view $master lib] }
  }
}

# Read constraints with scan enable left free, then wire values and barred cells
# A constraint that names nothing stops the flow.
proc read_constraints {} {
  set ::spx_scan_free 1
  if {[info exists ::scan_enable_delay]} {
    set ::spx_scan_en_delay $::scan_enable_delay
  }
  with_output_to_variable sdc_log [list read_sdc $::constraints]
  puts -nonewline $sdc_log
  if {[regexp {WARNING STA-} $sdc_log]} {
    error "the constraints in $::constraints gave warnings"
  }
  source $::rc_script
  set_dont_use $::dont_use_cells
  set_max_fanout $::max_fanout [current_design]
}

proc block {} {
  return [[[ord::get_db] getChip] getBlock]
}

proc um {value} {
  return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

proc to_um {value} {
  return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

# Find one instance by master and name ending
proc find_macro {master ending} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set name [$inst getName]
    if {[string match "*$ending" $name] || [string match "*$ending/*" $name] || [string match "*$ending.*" $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master instance named like $ending, found [llength $found]"
  }
  return [lindex $found 0]
}

proc save_stage {name} {
  set base [file join $::env(FLOW_BUILD) $name]
  log_step "write $base.odb and $base.def"
  write_db $base.odb
  write_def $base.def
}

proc load_stage {name} {
  read_physical_views
  read_timing_views
  read_db [file join $::env(FLOW_BUILD) $name.odb]
  read_constraints
}

# Write worst paths, slack totals and design area
proc report_stage {name} {
  set reports [file join $::env(FLOW_BUILD) reports]
  file mkdir $reports
  set prefix [file join $reports $name]
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $prefix.setup.rpt
  report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -format end -digits 3 > $prefix.ends.rpt
  report_checks -path_delay min -group_path_count 5 -digits 3 > $prefix.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.limits.rpt
  set summary [open $prefix.summary.rpt w]
  foreach corner [dict keys $::corner_libs] {
    puts $summary [format "wns_%s %.3f" $corner [worst_slack -max -corner $corner]]
    puts $summary [format "tns_%s %.3f" $corner [total_negative_slack -max -corner $corner]]
  }
  puts $summary [format "hold_wns %.3f" [worst_slack -min]]
  with_output_to_variable area report_design_area
  puts $summary [string trim $area]
  puts $summary "instances [llength [[block] getInsts]]"
  close $summary
  log_step "reports in $prefix.*"
}

# Stop at an unconstrained endpoint or a loop
# Input ports that drive nothing (the low AXI address bits) are left out, as sign-off leaves them out.
proc idle_port {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} { return 0 }
  set net [$bterm getNet]
  return [expr {$net eq "NULL" || [llength [$net getITerms]] == 0}]
}

proc check_constraints {} {
  with_output_to_variable found {check_setup -unconstrained_endpoints -loops -verbose}
  set faults {}
  set idle {}
  foreach line [split $found "\n"] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Warning: There (are|is) \d+ unconstrained endpoints?\.$} $name]} continue
    if {[idle_port $name]} {
      lappend idle $name
    } else {
      lappend faults $line
    }
  }
  if {[llength $faults]} {
    puts [join $faults "\n"]
    error "the constraints leave paths untimed"
  }
  log_step "constraints: every endpoint is constrained, [llength $idle] idle input ports aside"
}

# Stop at a supply pin on no net
proc check_supplies {} {
  set open {}
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
  }
  log_step "supplies: every supply pin is connected"
}

# Stop at a macro off the manufacturing grid or outside the core
proc check_macros {} {
  set grid [um 0.005]
  set core [[block] getCoreArea]
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    if {$x % $grid || $y % $grid} {
      error "[$inst getName] is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "[$inst getName] lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "[$inst getName] is not fixed"
    }
  }
  log_step "macros: on the grid, inside the core and fixed"
}

# Stop at a port net that reaches far from its pin
# Every signal port drives, or is driven by, one buffer beside its pin. A long port wire loses
# transition that the block's timing models cannot carry, so the models would promise the top too much.
proc check_port_nets {limit} {
  set long {}
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in $::clock_pins || $name in $::static_ports} continue
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set far 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
      lassign [$iterm getAvgXY] found ix iy
      if {!$found} { lassign [[$iterm getInst] getLocation] ix iy }
      set far [expr {max($far, abs($ix - $x) + abs($iy - $y))}]
    }
    if {$far > [um $limit]} {
      lappend long [format "%s (%.1f um)" [$bterm getName] [to_um $far]]
    }
  }
  if {[llength $long]} {
    error "[llength $long] port nets reach more than $limit um from their pins, such as [lrange $long 0 4]"
  }
  log_step "ports: every port net stays within $limit um of its pin"
}

# Put a buffer beside the pin of each input port whose net reaches far into the core
proc buffer_far_inputs {limit cell} {
  set core [[block] getCoreArea]
  set inset [um 2.0]
  set count 0
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {$name in $::clock_pins || $name in $::static_ports || [llength [$net getITerms]] == 0} continue
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set far 0
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] ix iy
      set far [expr {max($far, abs($ix - $x) + abs($iy - $y))}]
    }
    if {$far <= [um $limit]} continue
    set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - 4 * $inset)}]
    set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - 4 * $inset)}]
    insert_buffer -net $name -buffer_cell $cell -location [list [to_um $x] [to_um $y]] \
      -buffer_name port_buffer -net_name port_net
    incr count
  }
  log_step "ports: $count input ports far from their loads buffered at the pin"
}

# Move the buffer of each output port that stands more than half the limit from its pin to the pin,
# so that legalising leaves it within the limit
proc move_far_output_buffers {limit} {
  set core [[block] getCoreArea]
  set inset [um 2.0]
  set count 0
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {$name in $::static_ports} continue
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      lassign [$inst getLocation] ix iy
      if {abs($ix - $x) + abs($iy - $y) <= [um $limit] / 2} continue
      set nx [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - 4 * $inset)}]
      set ny [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - 4 * $inset)}]
      $inst setLocation $nx $ny
      incr count
    }
  }
  log_step "ports: $count output buffers far from their pins moved to the pin"
}

# Keep every signal port on its own buffer
# Repair otherwise replaces some port buffers with buffers of its own deep inside the core.
proc hold_port_nets {} {
  set names {}
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in $::clock_pins || $name in $::static_ports} continue
    lappend names [$net getName]
  }
  set_dont_touch $names
  log_step "ports: [llength $names] port nets held against repair"
}

# Keep the buffer of every signal port in place once it is legal
# Repair moves cells along late paths, and a port buffer drawn away from its pin would lengthen the port
# net that the timing models cannot carry.
proc lock_port_buffers {} {
  set count 0
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in $::clock_pins || $name in $::static_ports} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
      $inst setPlacementStatus LOCKED
      incr count
    }
  }
  log_step "ports: $count port buffers locked in place"
}

# Cut global routing capacity by layer
proc set_route_adjustments {adjustments} {
  dict for {layer share} $adjustments {
    set_global_routing_layer_adjustment $layer $share
  }
}

# Clock arrivals at the register clock pins of one clock
# With both corners loaded, the latest arrival is the slow corner's and the earliest the fast corner's.
proc clock_arrivals {clock corner} {
  set kind [expr {$corner eq "fast" ? "min" : "max"}]
  set values {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} continue
    lappend values [get_property $pin arrival_${kind}_rise]
  }
  if {![llength $values]} { error "no register clock pins on $clock" }
  return $values
}

proc register_clock_mean {clock {corner slow}} {
  set values [clock_arrivals $clock $corner]
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Write the clock tree's figures: arrivals, skew, cells by master and clock power
proc report_clock_figures {name} {
  set path [file join $::env(FLOW_BUILD) reports $name.clock.rpt]
  set report [open $path w]
  foreach clock {core_clk reg_clk} {
    foreach corner {slow fast} {
      set values [clock_arrivals $clock $corner]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts $report [format "%s %s sinks %d arrival min %.3f mean %.3f max %.3f spread %.3f" $clock $corner \
        [llength $values] $low [register_clock_mean $clock $corner] $high [expr {$high - $low}]]
    }
  }
  set cells [dict create]
  set total 0
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      set master [[$inst getMaster] getName]
      if {[string match *sdlclkp* $master]} continue
      dict incr cells $master
      incr total
    }
  }
  puts $report "clock_cells $total"
  dict for {master count} $cells { puts $report "clock_cell $master $count" }
  with_output_to_variable power {report_power -corner slow}
  foreach line [split $power "\n"] {
    if {[regexp {^(Clock|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage sum]} {
      puts $report [format "power_%s_slow_mw %.3f" [string tolower $group] [expr {$sum * 1000.0}]]
    }
  }
  close $report
  log_step "clock figures in $path"
}

# Delay the leaf nets of a clock whose registers arrive well before the clock's mean
# Each leaf net (a net that drives register clock pins) whose registers arrive on average more than the
# limit before the mean of all registers gets one clock buffer at its driver, sized by its load.
# Returns the buffers inserted.
proc delay_early_leaves {clock limit corner} {
  set mean [register_clock_mean $clock $corner]
  set kind [expr {$corner eq "fast" ? "min" : "max"}]
  set leaves [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set dbpin [sta::sta_to_db_pin $pin]
    if {[[[$dbpin getInst] getMaster] isBlock]} continue
    dict lappend leaves [[$dbpin getNet] getName] [get_property $pin arrival_${kind}_rise]
  }
  set inserted {}
  dict for {net times} $leaves {
    set sinks [llength $times]
    set leaf_mean [expr {[tcl::mathop::+ {*}$times] / $sinks}]
    if {$leaf_mean >= $mean - $limit} continue
    set cell [expr {$sinks <= 12 ? "sky130_fd_sc_hd__clkbuf_8" : "sky130_fd_sc_hd__clkbuf_16"}]
    lappend inserted [insert_buffer -buffer_cell $cell -net $net -buffer_name ${clock}_early_delay \
      -net_name ${clock}_early_delayed]
    log_step [format "clock: leaf %s of %d registers at %.3f ns, %.3f ns before the mean, delayed by a %s" \
      $net $sinks $leaf_mean [expr {$mean - $leaf_mean}] $cell]
  }
  log_step [format "clock: %d leaf nets of %s delayed, mean %.3f ns at the %s corner" [llength $inserted] $clock $mean $corner]
  return $inserted
}

# Count the markers in a router DRC report
proc count_markers {path} {
  if {![file exists $path]} { error "no DRC report at $path" }
  set stream [open $path]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}
