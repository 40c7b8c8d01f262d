# Final stage

set block_dir $env(FLOW_BLOCK_DIR)
source $env(FLOW_LIB_DIR)/common.tcl
source $env(FLOW_LIB_DIR)/scan.tcl
source $block_dir/setup.tcl
set ::clock_tree_built 1
load_stage $env(FLOW_ROUTED_STAGE)
set reports [file join $env(FLOW_BUILD) reports]

# Fill the rows
log_step "filler cells"
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies
if {$hold_port_buffers} { check_port_nets $port_net_limit }

# Count what the router left
set drc_report [file join $reports 6_final.drc.rpt]
drt::check_drc -output_file $drc_report
log_step "routing: [count_markers $drc_report] violations in $drc_report"
check_antennas -report_file [file join $reports 6_final.antenna.rpt]

# Write the layout before extraction, which drops the router's patches
save_stage 6_final
write_verilog [file join $env(FLOW_BUILD) 6_final.v]

# Report the area with fillers
with_output_to_variable area report_design_area
log_step [string trim $area]
