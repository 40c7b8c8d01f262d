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

# Objects found by a query that gives NULL for none
proc count_found {objects} {
  if {$objects eq "NULL"} { return 0 }
  return [llength $objects]
}

switch -glob $step {
  macro {
    # Read the block as a top level would
    read_lef $tech_lef
    read_lef [file join $out spx.lef]
    define_corners {*}$corners
    foreach corner $corners {
      logged spx_$corner.lib [list read_liberty -corner $corner [file join $out spx_$corner.lib]]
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
      foreach pin [get_lib_pins spx_$corner/spx/*] {
        fact lib_pin $corner [get_name $pin] [get_property $pin direction]
      }
    }

    # Drive the block from ideal ports
    # The block's clock pins are timed as propagated, so each model's clock tree delay is in its figures.
    create_clock -name core_clk -period 12.82 [get_ports core_clk]
    create_clock -name reg_clk -period 25.64 -waveform {0 12.82} [get_ports reg_clk]
    set_propagated_clock [all_clocks]
    set_input_transition 0.1 [all_inputs]
    set_load 0.020 [all_outputs]
    fact conditions "input transition 0.1 ns, output load 0.020 pF, clocks propagated from the ports"

    # Give each port a zero budget on the clocks of its arcs, so that every path starts and ends on one edge
    foreach port [get_ports *] {
      set name [get_full_name $port]
      if {$name in {core_clk reg_clk}} continue
      set direction [get_property $port direction]
      set clocks {}
      foreach clock {core_clk reg_clk} {
        if {[count_found [get_timing_edges -from [get_pins u_spx/$clock] -to [get_pins u_spx/$name]]]} {
          lappend clocks $clock
        }
      }
      fact arc_clocks $name $direction {*}$clocks
      set add {}
      foreach clock $clocks {
        if {$direction eq "output"} {
          set_output_delay 0 -clock $clock {*}$add $port
        } else {
          set_input_delay 0 -clock $clock {*}$add $port
        }
        set add -add_delay
      }
    }

    # Record clock-to-output and the hold that each input needs, by corner
    set macro_inputs [get_pins -of_objects [get_cells u_spx] -filter "direction == input"]
    foreach corner $corners {
      foreach delay {max min} {
        foreach end [find_timing_paths -path_delay $delay -scenes $corner -to [all_outputs] \
          -group_path_count 10000 -endpoint_path_count 4] {
          set clock [get_name [get_property $end startpoint_clock]]
          if {$clock ne [get_name [get_property $end endpoint_clock]]} continue
          fact clock_to_output $corner $delay [get_full_name [get_property $end endpoint]] $clock \
            [format %.4f [get_property $end arrival]]
        }
      }
      foreach end [find_timing_paths -path_delay min -scenes $corner -to $macro_inputs \
        -group_path_count 10000 -endpoint_path_count 4] {
        set clock [get_name [get_property $end startpoint_clock]]
        if {$clock ne [get_name [get_property $end endpoint_clock]]} continue
        fact hold $corner [get_full_name [get_property $end endpoint]] $clock \
          [format %.4f [expr {-[get_property $end slack]}]]
      }
    }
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
