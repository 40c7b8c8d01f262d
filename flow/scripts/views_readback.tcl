# Readback of the hand-off views

set block_dir $env(FLOW_BLOCK_DIR)
source $env(FLOW_LIB_DIR)/common.tcl
source $block_dir/setup.tcl
if {[info exists env(FLOW_ECO)]} { source $block_dir/eco.tcl }
set out $env(VIEWS_OUT)
set readback [file join $out readback]
file mkdir $readback
set step $env(VIEWS_READBACK)
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}

# Facts for views_check.py, one per line
set facts [open [file join $readback $step.txt] w]
proc fact {args} {
  puts $::facts [join $args "\t"]
  flush $::facts
}

# Run a command and record each warning or error that it prints
proc logged {what command} {
  with_output_to_variable text $command
  puts -nonewline $text
  set count 0
  foreach line [split $text "\n"] {
    if {[regexp -nocase {warning|error} $line]} {
      fact message $what [string trim $line]
      incr count
    }
  }
  fact messages $what $count
}

# Timing model of a mode at a corner
proc model_name {mode corner} {
  if {$mode eq "func"} { return spx_$corner }
  return spx_${mode}_$corner
}

# Objects found by a query that gives NULL for none
proc count_found {objects} {
  if {$objects eq "NULL"} { return 0 }
  return [llength $objects]
}

# Clocks of a mode as the layout's own constraints create them
proc create_mode_clocks {mode} {
  set stream [open [file join $::out spx.$mode.sdc]]
  set text [string map [list "\\\n" " "] [read $stream]]
  close $stream
  set created 0
  foreach line [split $text "\n"] {
    if {[string match "create_clock *" $line]} {
      eval $line
      incr created
    }
  }
  if {$created == 0} { error "no create_clock in [file join $::out spx.$mode.sdc]" }
}

# Record the clocks that the session times with
proc record_clocks {} {
  foreach clock [all_clocks] {
    fact clock [get_name $clock] [format %.4f [get_property $clock period]]
  }
}

# Port conditions at the top level: input transition in ns and output load in pF
# The transitions bracket the edges that the top's buf_4 drivers give through their wires, and the loads
# bracket the 20 fF of a top-level port net. views_check.py fails a condition outside the models' tables.
set port_conditions {{0.05 0.005} {0.05 0.050} {0.50 0.005} {0.50 0.050}}

# Name a condition by its transition and load
proc condition_name {transition load} {
  return [format "%g ns and %g fF" $transition [expr {$load * 1000.0}]]
}

# Drive the ports as a top level would, from ideal clock ports
proc top_conditions {transition load} {
  set_propagated_clock [all_clocks]
  set_input_transition $transition [all_inputs]
  set_load $load [all_outputs]
  set name [condition_name $transition $load]
  fact conditions $name $transition $load "clocks propagated from the ports"
  return $name
}

# Time the ports under each condition, at each corner with its own path search options
proc record_conditions {searches} {
  foreach condition $::port_conditions {
    set name [top_conditions {*}$condition]
    foreach {corner search} $searches {
      record_port_timing $corner $name $search
    }
  }
}

# Record each port's setup, hold and clock-to-output against one clock at a time
# Every port gets a zero budget on that clock alone, so that each path starts and ends on one edge and no
# path between the clocks hides a worse one within a clock.
proc record_port_timing {corner condition search} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {core_clk reg_clk}} { lappend inputs $port }
  }
  set outputs [all_outputs]
  foreach clock {core_clk reg_clk} {
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs
    set period [get_property [get_clocks $clock] period]

    foreach {delay kind} {max output_late min output_early} {
      foreach end [find_timing_paths -path_delay $delay {*}$search -to $outputs -group_path_count 10000 \
        -endpoint_path_count 1] {
        if {![within_clock $end $clock]} continue
        fact timing $corner $condition $kind [get_full_name [get_property $end endpoint]] $clock \
          [format %.4f [get_property $end arrival]]
      }
    }

    # Every endpoint of a port is searched, because paths under one exception form a single group whose
    # worst path can end on the other clock: core_rst_n reaches synchronizers on both.
    foreach port $inputs {
      foreach {delay kind} {max setup min hold} {
        set worst ""
        foreach end [find_timing_paths -from $port -path_delay $delay {*}$search -group_path_count 100000 \
          -endpoint_path_count 1] {
          if {![within_clock $end $clock]} continue
          set slack [get_property $end slack]
          if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        if {$worst eq ""} continue
        set needed [expr {$kind eq "setup" ? $period - $worst : -$worst}]
        fact timing $corner $condition $kind [get_full_name $port] $clock [format %.4f $needed]
      }
    }
    unset_input_delay -clock $clock $inputs
    unset_output_delay -clock $clock $outputs
  }
}

# Whether a path starts and ends on the clock
proc within_clock {end clock} {
  foreach side {startpoint_clock endpoint_clock} {
    set found [get_property $end $side]
    if {$found eq "" || [get_name $found] ne $clock} { return 0 }
  }
  return 1
}

switch -glob $step {
  macro.* {
    # Read the block as a top level would, with one mode's models as the three corners
    set mode [lindex [split $step .] 1]
    read_lef $tech_lef
    read_lef [file join $out spx.lef]
    define_corners {*}$corners
    foreach corner $corners {
      set name [model_name $mode $corner]
      logged $name.lib [list read_liberty -corner $corner [file join $out $name.lib]]
    }
    read_verilog [file join $readback wrapper.v]
    logged link [list link_design spx_top]

    # Record the abstract's pins and each model's pins
    set master [[ord::get_db] findMaster spx]
    if {$master eq "NULL"} { error "no spx macro in [file join $out spx.lef]" }
    foreach mterm [$master getMTerms] {
      fact lef_pin [$mterm getName] [$mterm getIoType] [$mterm getSigType]
    }
    foreach corner $corners {
      foreach pin [get_lib_pins [model_name $mode $corner]/spx/*] {
        fact lib_pin $corner [get_name $pin] [get_property $pin direction]
      }
    }

    # Record the clocks of each port's arcs
    foreach port [get_ports *] {
      set name [get_full_name $port]
      if {$name in {core_clk reg_clk}} continue
      set clocks {}
      foreach clock {core_clk reg_clk} {
        if {[count_found [get_timing_edges -from [get_pins u_spx/$clock] -to [get_pins u_spx/$name]]]} {
          lappend clocks $clock
        }
      }
      fact arc_clocks $name [get_property $port direction] {*}$clocks
    }

    # Time the ports through the models
    # The clock pins are timed as propagated, so each model's clock tree delay is in its figures.
    create_mode_clocks $mode
    record_clocks
    set searches {}
    foreach corner $corners {
      lappend searches $corner [list -scenes $corner]
    }
    record_conditions $searches
  }

  flat.* {
    # Time the routed netlist with one corner's cells and parasitics, from the model's constraints
    lassign [split $step .] - mode corner
    read_physical_views
    read_liberty [file join $cell_lib_dir sky130_fd_sc_hd__$corner.lib]
    foreach master $macro_masters { read_liberty [macro_view $master lib] }
    logged spx.v [list read_verilog [file join $out spx.v]]
    logged link [list link_design spx]
    logged spx.$corner.spef [list read_spef [file join $out spx.$corner.spef]]
    logged flat.$mode.sdc [list read_sdc [file join $readback flat.$mode.sdc]]
    record_clocks
    record_conditions [list $corner {}]
  }

  netlist.* {
    # Read the netlist with one corner's cells and parasitics, then the stand-alone constraints
    set corner [lindex [split $step .] 1]
    read_physical_views
    read_liberty [file join $cell_lib_dir sky130_fd_sc_hd__$corner.lib]
    foreach master $macro_masters { read_liberty [macro_view $master lib] }
    logged spx.v [list read_verilog [file join $out spx.v]]
    logged link [list link_design spx]
    logged spx.$corner.spef [list read_spef [file join $out spx.$corner.spef]]
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    puts $annotation
    regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
    regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
    fact unannotated $corner $unannotated
    fact partially_unannotated $corner $partial
    # Count the loads of each driver without parasitics
    foreach line [split $annotation "\n"] {
      if {![regexp {^\s+(\S+)$} $line -> name]} continue
      set net [get_nets -quiet -of_objects [get_pins $name]]
      set loads 0
      if {[count_found $net]} {
        set loads [expr {[count_found [get_pins -quiet -of_objects $net -filter "direction == input"]]
          + [count_found [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
      }
      fact unannotated_pin $corner $name $loads
    }
    logged spx.func.sdc [list read_sdc [file join $out spx.func.sdc]]
    fact slack $corner setup [format %.4f [worst_slack -max]]
    fact slack $corner hold [format %.4f [worst_slack -min]]
  }

  shift {
    # Read the netlist, the typical parasitics and the shift constraints
    set corner tt_025C_1v80
    read_physical_views
    read_liberty [file join $cell_lib_dir sky130_fd_sc_hd__$corner.lib]
    foreach master $macro_masters { read_liberty [macro_view $master lib] }
    logged spx.v [list read_verilog [file join $out spx.v]]
    logged link [list link_design spx]
    logged spx.$corner.spef [list read_spef [file join $out spx.$corner.spef]]
    logged spx.shift.sdc [list read_sdc [file join $out spx.shift.sdc]]
    fact slack $corner setup [format %.4f [worst_slack -max]]
    fact slack $corner hold [format %.4f [worst_slack -min]]
  }

  default {
    error "unknown readback step $step"
  }
}
fact done $step
close $facts
