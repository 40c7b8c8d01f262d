# Scan enable arrivals at one corner

set corner $env(SCAN_ENABLE_CORNER)
set facts [open $env(SCAN_ENABLE_OUT) w]
proc note {text} {
  puts "scan_enable: $text"
  flush stdout
}
proc ns {seconds} {
  format %.6f [expr {$seconds * 1e9}]
}

# Read the routed layout and one corner's cells
foreach lef $env(SCAN_ENABLE_LEFS) { read_lef $lef }
read_def $env(SCAN_ENABLE_DEF)
foreach lib $env(SCAN_ENABLE_LIBS) { read_liberty $lib }
note "read $env(SCAN_ENABLE_DEF) with the $corner cells"
puts $facts "corner $corner"

# Read the constraints, then the sign-off's parasitics
read_sdc $env(SCAN_ENABLE_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $env(SCAN_ENABLE_SPEF)
note "read $env(SCAN_ENABLE_SPEF)"
write_sdc -no_timestamp -digits 6 [file rootname $env(SCAN_ENABLE_OUT)].sdc

# List every scan enable pin
set filter [join [lmap master $env(SCAN_ENABLE_CELLS) { format "ref_name =~ %s" $master }] " || "]
set pins [get_pins -of_objects [get_cells -filter $filter] -filter "lib_pin_name == SCE"]
foreach pin $pins {
  puts $facts "pin [get_full_name $pin] [get_property [$pin instance] ref_name]"
}
note "[llength $pins] scan enable pins"

# Collect the drivers left without parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set listed 0
set bare {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) } $line -> count]} {
    incr listed $count
  } elseif {[string trim $line] ne ""} {
    dict set bare [string map {\\ {}} [string trim $line]] 1
  }
}
if {[dict size $bare] != $listed} {
  error "read [dict size $bare] drivers from report_parasitic_annotation, which found $listed"
}

# Write the worst path to each pin, late then early
# Each path's data edge, arrival at the pin, clock edge and latency, library check and required time are
# written as the timer holds them. The uncertainty is left for the checker to derive and compare.
set port [get_ports scan_en]
foreach {side check} {max setup min hold} {
  set ends [sta::find_timing_paths -from $port -to $pins -path_delay $side -group_path_count 10000000 \
    -endpoint_path_count 1]
  foreach end $ends {
    set path [$end path]
    foreach pin [$path pins] {
      if {[dict exists $bare [string map {\\ {}} [get_full_name $pin]]]} {
        puts $facts "unannotated $check [get_full_name [$end pin]] [get_full_name $pin]"
      }
    }
    set start [lindex [get_property $end points] 0]
    puts $facts [join [list $check [get_full_name [$end pin]] [get_full_name [$end target_clk]] \
      [get_full_name [get_property $end endpoint_clock_pin]] [$path edge] [ns [$start arrival]] \
      [ns [$end data_arrival_time]] [ns [[$end target_clk_edge] time]] [ns [$end target_clk_delay]] \
      [ns [$end margin]] [ns [$end data_required_time]] [ns [$end slack]]]]
  }
  note "[llength $ends] $check checks reached from scan_en"
}
puts $facts "end"
close $facts
