# Routed timing at one corner and mode

set block_dir $env(FLOW_BLOCK_DIR)
source $env(FLOW_LIB_DIR)/common.tcl
source $block_dir/setup.tcl
if {[info exists env(FLOW_ECO)]} { source $block_dir/eco.tcl }
set corner $env(FLOW_CORNER)
set mode $env(FLOW_MODE)
set reports [file join $env(FLOW_BUILD) reports]
file mkdir $reports
set prefix [file join $reports $env(FLOW_STAGE).$mode.$corner]

# Read one corner
read_physical_views
foreach master $macro_masters { read_liberty [macro_view $master lib] }
read_liberty [dict get $corner_libs $corner]
if {[info exists env(FLOW_DB)]} {
  read_db $env(FLOW_DB)
} else {
  read_db [file join $env(FLOW_BUILD) $env(FLOW_STAGE).odb]
}

# Extract with the corner's rules, then read the constraints against the routed clock arrivals
log_step "extract $corner parasitics with [dict get $extraction_rules $corner]"
extract_parasitics -ext_model_file [dict get $extraction_rules $corner]
write_spef $prefix.spef
read_spef $prefix.spef
set ::clock_tree_built 1
read_sdc $env(FLOW_MODE_SDC)

# Report paths, limits and totals
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 3 > $prefix.setup.rpt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -format end -digits 3 > $prefix.ends.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $prefix.hold.rpt
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -format end -digits 3 > $prefix.hold_ends.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {input_pins net fanout cap slew} -digits 3 > $prefix.worst_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {input_pins net fanout cap slew} -digits 3 > $prefix.worst_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.limits.rpt
report_clock_skew > $prefix.skew.rpt
set summary [open $prefix.summary.rpt w]
puts $summary [format "setup_wns %.3f" [worst_slack -max]]
puts $summary [format "setup_tns %.3f" [total_negative_slack -max]]
puts $summary [format "hold_wns %.3f" [worst_slack -min]]
puts $summary [format "hold_tns %.3f" [total_negative_slack -min]]
foreach clock {core_clk reg_clk} {
  puts $summary [format "mean_arrival_%s %.3f" $clock [register_clock_mean $clock]]
}
close $summary
log_step "timing of $env(FLOW_STAGE) in $mode at $corner: [string map {"\n" ", "} [string trim [read [open $prefix.summary.rpt]]]]"
