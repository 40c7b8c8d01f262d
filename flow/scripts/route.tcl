# Routing stage

set block_dir $env(FLOW_BLOCK_DIR)
source $env(FLOW_LIB_DIR)/common.tcl
source $env(FLOW_LIB_DIR)/scan.tcl
source $env(FLOW_LIB_DIR)/clock_tree.tcl
source $block_dir/setup.tcl
set ::clock_tree_built 1
load_stage 4_cts
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports [file join $env(FLOW_BUILD) reports]

# Route globally
# The router stops on overflow, so that detailed routing starts only from a clean global route.
log_step "global route"
set_route_adjustments $route_adjustments
global_route -congestion_report_file [file join $reports 5_1_grt.congestion.rpt]
estimate_parasitics -global_routing
report_stage 5_0_grt

# Repair timing on the global routes
log_step "timing repair on global routes"
global_route -start_incremental
if {![info exists clock_gate_limit]} { set clock_gate_limit 0.0 }
if {$clock_gate_limit > 0.0} {
  balance_clock_gates $scan_core_clock $clock_gate_limit slow $clock_gate_radius
  estimate_parasitics -global_routing
}
if {$early_leaf_limit > 0.0} {
  set early [delay_early_leaves $scan_core_clock $early_leaf_limit slow]
  if {[llength $early]} {
    set_dont_touch $early
    estimate_parasitics -global_routing
  }
}
repair_design
repair_timing -setup -setup_margin $setup_margin {*}[setup_repair_scope_options $setup_repair_scope]
if {$setup_repair_fallback ne "" && [worst_slack -max] < $setup_repair_fallback} {
  log_step [format "setup repair leaves %.3f ns: repair again on every path" [worst_slack -max]]
  repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file [file join $reports 5_1_grt.congestion.rpt]
estimate_parasitics -global_routing
report_stage 5_1_grt
report_clock_figures 5_1_grt

# Stop after global routing, to judge a change there
if {[info exists env(FLOW_STOP_AFTER_GLOBAL_ROUTE)]} {
  save_stage 5_1_grt
  exit
}

# Stop short of detailed routing when setup is far from met
set worst [worst_slack -max]
if {$worst < $route_setup_floor} {
  error [format "setup misses by %.3f ns on global routes, more than the %.3f ns allowed before detailed routing" \
    $worst $route_setup_floor]
}

# Protect long nets with diodes
log_step "antenna repair"
repair_antennas $antenna_diode_cell -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose

# Route in detail
log_step "detailed route"
detailed_route -output_drc [file join $reports 5_2_route.drc.rpt] \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -or_seed 1 -verbose 1
check_antennas -report_file [file join $reports 5_2_route.antenna.rpt]
global_connect
check_supplies
save_stage 5_route
