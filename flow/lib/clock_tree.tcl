# Clock tree trunk edits

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc tree_cell {inst cells} {
  expr {[[$inst getMaster] getName] in $cells}
}

# Buffer or inverter of a built clock tree
proc clock_buffer {inst} {
  set net [output_net $inst]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} { return 0 }
  set master [[$inst getMaster] getName]
  expr {![string match *sdlclkp* $master] && ([string match *__*buf_* $master] || [string match *__*inv_* $master])}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  if {$net eq "NULL"} { return $loads }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  return $loads
}

# Tree cell that the clock port drives alone
proc clock_root {clock cells} {
  set loads [net_loads [[[block] findBTerm $clock] getNet]]
  if {[llength $loads] != 1 || ![tree_cell [lindex $loads 0] $cells]} {
    error "clock: $clock does not drive one tree cell"
  }
  lindex $loads 0
}

# Trunk cells below the root: tree cells whose loads are tree cells alone, down to a depth
# Returns pairs of cell and driver, drivers first.
proc clock_trunk {clock cells depth} {
  set trunk {}
  set frontier [list [clock_root $clock $cells]]
  for {set level 1} {$level <= $depth} {incr level} {
    set next {}
    foreach driver $frontier {
      foreach load [net_loads [output_net $driver]] {
        if {![tree_cell $load $cells]} continue
        set inner 1
        foreach below [net_loads [output_net $load]] {
          if {![tree_cell $below $cells]} { set inner 0 }
        }
        if {!$inner} continue
        lappend trunk $load $driver
        lappend next $load
      }
    }
    set frontier $next
  }
  return $trunk
}

# Move each trunk cell to the point of its loads' bounding box nearest its driver
# With every cell inside that box, no path from the root to a load runs back on itself. The passes
# repeat because a driver's box changes as its loads move.
proc straighten_clock_trunk {clock cells depth} {
  set trunk [clock_trunk $clock $cells $depth]
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach {inst driver} $trunk {
      set xs {}
      set ys {}
      foreach load [net_loads [output_net $inst]] {
        lassign [inst_center $load] x y
        lappend xs $x
        lappend ys $y
      }
      lassign [inst_center $driver] x y
      set x [expr {min(max($x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
      set y [expr {min(max($y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
      set box [$inst getBBox]
      $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
    }
  }
  foreach {inst driver} $trunk {
    lassign [inst_center $inst] x y
    log_step [format "clock: trunk cell %s (%s) at %.1f %.1f um" [$inst getName] \
      [[$inst getMaster] getName] [to_um $x] [to_um $y]]
  }
  return [expr {[llength $trunk] / 2}]
}

# Size the root and trunk cells for the earliest register mean at the slow corner
# The port's driver sees the root's input capacitance, and a weak trunk cell slows a whole branch. Each
# cell in turn takes the size of its own polarity that gives the lowest mean, unless that widens the
# spread of the arrivals by more than the allowance.
proc clock_spread {clock} {
  set values [clock_arrivals $clock slow]
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

proc size_clock_trunk {clock cells depth allowance} {
  set trunk [list [clock_root $clock $cells]]
  foreach {inst driver} [clock_trunk $clock $cells $depth] { lappend trunk $inst }
  set spread_limit [expr {[clock_spread $clock] + $allowance}]
  foreach inst $trunk {
    set inverting [string match *inv* [[$inst getMaster] getName]]
    set best [[$inst getMaster] getName]
    set best_mean [register_clock_mean $clock slow]
    set first $best
    foreach cell $cells {
      if {[string match *inv* $cell] != $inverting || $cell eq $first} continue
      replace_cell $inst $cell
      estimate_parasitics -placement
      set mean [register_clock_mean $clock slow]
      if {$mean < $best_mean && [clock_spread $clock] <= $spread_limit} {
        set best $cell
        set best_mean $mean
      }
    }
    replace_cell $inst $best
    estimate_parasitics -placement
    log_step [format "clock: trunk cell %s sized from %s to %s, register mean %.3f ns at the slow corner" \
      [$inst getName] $first $best $best_mean]
  }
}

# Move small clock gates whose registers arrive far from the clock's mean onto a better tree net
# A gate that drives its registers directly is a sink of the tree, but the builder does not always
# allow for the gate's own delay. Such a gate is moved to the tree net within the radius whose arrival
# brings its registers nearest the mean, among nets of the clock's own polarity that have room for
# another load. Returns the gates moved.
proc balance_clock_gates {clock limit corner radius} {
  set mean [register_clock_mean $clock $corner]
  set kind [expr {$corner eq "fast" ? "min" : "max"}]
  set half_period [expr {[get_property [get_clocks $clock] period] / 2.0}]
  set reach [um $radius]

  # Tree nets ahead of every gate, with the clock's polarity
  # Only buffers and inverters reached from the port without passing a gate qualify, so that a moved gate
  # is never put behind another gate's enable.
  set nets {}
  set drivers {}
  set frontier [net_loads [[[block] findBTerm $clock] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      if {![clock_buffer $inst]} continue
      lappend drivers $inst
      lappend next {*}[net_loads [output_net $inst]]
    }
    set frontier $next
  }
  foreach inst $drivers {
    set net [output_net $inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_${kind}_rise]
    }
    if {$arrival >= $half_period} continue
    if {[llength [net_loads $net]] >= $::max_fanout} continue
    lappend nets [list $net $inst $arrival]
  }

  set moved {}
  foreach gate [[block] getInsts] {
    if {![string match *sdlclkp* [[$gate getMaster] getName]]} continue
    set registers [net_loads [[$gate findITerm GCLK] getNet]]
    set times {}
    foreach register $registers {
      if {[clock_buffer $register] || [[$register getMaster] isBlock]} { set times {}; break }
      set pin [$register findITerm CLK]
      if {$pin eq "NULL"} continue
      lappend times [get_property [get_pins [$register getName]/CLK] arrival_${kind}_rise]
    }
    if {![llength $times]} continue
    set gate_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set offset [expr {$gate_mean - $mean}]
    if {abs($offset) <= $limit} continue
    set clock_pin [$gate findITerm CLK]
    set old_net [$clock_pin getNet]
    set wanted [expr {[get_property [get_pins [$gate getName]/CLK] arrival_${kind}_rise] - $offset}]
    lassign [inst_center $gate] gx gy
    set best {}
    set best_error 1e9
    foreach entry $nets {
      lassign $entry net driver arrival
      if {$net eq $old_net} continue
      lassign [inst_center $driver] dx dy
      if {abs($dx - $gx) + abs($dy - $gy) > $reach} continue
      set error [expr {abs($arrival - $wanted)}]
      if {$error < $best_error} {
        set best $entry
        set best_error $error
      }
    }
    if {![llength $best] || $best_error >= abs($offset)} continue
    lassign $best net driver arrival
    $clock_pin disconnect
    $clock_pin connect $net
    lappend moved $gate
    log_step [format "clock: gate %s of %d registers at %+.3f ns from the mean moved from %s to %s (driver at %.3f ns)" \
      [$gate getName] [llength $times] $offset [$old_net getName] [$net getName] $arrival]
  }
  log_step [format "clock: %d clock gates of %s moved, mean %.3f ns at the %s corner" [llength $moved] $clock $mean $corner]
  return $moved
}
