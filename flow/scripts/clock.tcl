# Clock tree stage

set block_dir $env(FLOW_BLOCK_DIR)
source $env(FLOW_LIB_DIR)/common.tcl
source $env(FLOW_LIB_DIR)/scan.tcl
source $env(FLOW_LIB_DIR)/clock_tree.tcl
source $block_dir/setup.tcl
load_stage 3_place
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Build and balance the trees
log_step "clock tree synthesis"
source $block_dir/clock.tcl
report_clock_skew > [file join $env(FLOW_BUILD) reports 4_cts.skew.rpt]

# Repair setup and hold at both corners
log_step "timing repair after the tree"
repair_design
repair_timing -setup -setup_margin $setup_margin {*}[setup_repair_scope_options $setup_repair_scope]
if {$setup_repair_fallback ne "" && [worst_slack -max] < $setup_repair_fallback} {
  log_step [format "setup repair leaves %.3f ns: repair again on every path" [worst_slack -max]]
  repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin

# Legalise
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect
check_supplies
check_constraints

estimate_parasitics -placement
report_stage 4_cts
report_clock_figures 4_cts
save_stage 4_cts
