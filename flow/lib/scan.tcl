# Scan insertion by database edits

# Name the scan twin of a flop master, or nothing
proc scan_twin {master} {
  if {![regsub {__(e?)df} $master {__s\1df} twin]} { return "" }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} { return "" }
  return $twin
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  return $net
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  return [$bterm getNet]
}

proc signal_iterms {inst} {
  lmap iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set iterm
  }
}

# Swap every flop for its scan twin and tie test enables to scan enable
proc swap_scan_flops {} {
  set enable [port_net $::scan_enable_port]
  set swapped 0
  foreach inst [[block] getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [signal_iterms $inst] {
      set net [net_of $iterm]
      if {$net ne ""} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create [block] [[ord::get_db] findMaster $twin] $name]
    foreach {pin net} $connections { [$scan findITerm $pin] connect $net }
    [$scan findITerm SCE] connect $enable
    incr swapped
  }

  # Open every clock gate in shift
  set gates 0
  foreach inst [[block] getInsts] {
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SCE]
    if {[net_of $pin] ne $enable} {
      $pin disconnect
      $pin connect $enable
      incr gates
    }
  }
  log_step "swapped $swapped flops for scan flops, tied $gates clock gate test enables to $::scan_enable_port"
}

# Follow a clock pin back through gates and buffers to its port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [net_of $iterm]
    if {$net eq ""} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

proc scan_flops {} {
  lmap inst [[block] getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [string match *sdlclkp* [[$inst getMaster] getName]]} continue
    set inst
  }
}

# Order flops in a serpentine over bands of the given height
proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int([to_um $y] / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# Keep a synchroniser's first stage off the end of a chain
proc keep_off_end {chain stages} {
  if {![dict exists $stages [lindex $chain end]]} { return $chain }
  for {set at [expr {[llength $chain] - 2}]} {$at >= 0} {incr at -1} {
    if {![dict exists $stages [lindex $chain $at]]} {
      set flop [lindex $chain $at]
      return [concat [lreplace $chain $at $at] [list $flop]]
    }
  }
  error "every flop of a chain is reset straight from a port"
}

proc connect_chain {index chain} {
  set previous [port_net "$::scan_in_port\[$index\]"]
  foreach inst $chain {
    set pin [$inst findITerm SCD]
    if {[net_of $pin] ne ""} { $pin disconnect }
    $pin connect $previous
    set output [$inst findITerm Q]
    set previous [net_of $output]
    if {$previous eq ""} {
      set previous [odb::dbNet_create [block] "scan_[$inst getId]"]
      $output connect $previous
    }
  }

  # Drive the scan output from the last flop
  set port [port_net "$::scan_out_port\[$index\]"]
  set driver ""
  foreach iterm [$port getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
  if {$driver ne "" && [[$driver getInst] findITerm A] ne "NULL"} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $previous
  } else {
    if {$driver ne ""} { $driver disconnect }
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $::scan_buffer_cell] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port
    set location [[[block] findBTerm "$::scan_out_port\[$index\]"] getBBox]
    $buffer setLocation [$location xMin] [$location yMin]
    $buffer setPlacementStatus PLACED
  }
}

# Stitch chains by location: chain 0 takes the register clock, the others share the core clock evenly
proc stitch_scan_chains {} {
  set reset_nets [lmap port $::scan_reset_ports { port_net $port }]
  set stages {}
  set domains [dict create $::scan_reg_clock {} $::scan_core_clock {}]
  foreach inst [scan_flops] {
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $clock]} {
      error "[$inst getName] is clocked from '$clock', which no chain takes"
    }
    dict lappend domains $clock $inst
    foreach pin {RESET_B SET_B} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [net_of $iterm] in $reset_nets} { dict set stages $inst 1 }
    }
  }

  set chains [list [serpentine [dict get $domains $::scan_reg_clock] 50.0]]
  set core [dict get $domains $::scan_core_clock]
  set count [expr {$::scan_chain_count - 1}]
  set keyed [lmap inst $core { list [lindex [$inst getLocation] 0] $inst }]
  set ordered [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * [llength $ordered] / $count}]
    set last [expr {($chain + 1) * [llength $ordered] / $count - 1}]
    lappend chains [serpentine [lrange $ordered $first $last] 50.0]
  }

  set report [open [file join $::env(FLOW_BUILD) reports scan_chains.txt] w]
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [keep_off_end [lindex $chains $index] $stages]
    connect_chain $index $chain
    set clock [expr {$index == 0 ? $::scan_reg_clock : $::scan_core_clock}]
    log_step "chain $index on $clock: [llength $chain] flops"
    puts $report "chain $index $clock [llength $chain] [lmap inst $chain { $inst getName }]"
  }
  close $report
}
