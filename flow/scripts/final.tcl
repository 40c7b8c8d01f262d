# Final stage

set block_dir $env(FLOW_BLOCK_DIR)
source $env(FLOW_LIB_DIR)/common.tcl
source $env(FLOW_LIB_DIR)/scan.tcl
source $block_dir/setup.tcl
set ::clock_tree_built 1
load_stage 5_route
set reports [file join $env(FLOW_BUILD) reports]

# Fill the rows
log_step "filler cells"
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

# Count what the router left
with_output_to_variable drc_log {detailed_route -check_only -output_drc [file join $reports 6_final.drc.rpt]}
puts $drc_log
check_antennas -report_file [file join $reports 6_final.antenna.rpt]

# Write the layout before extraction, which drops the router's patches
save_stage 6_final
write_verilog [file join $env(FLOW_BUILD) 6_final.v]

# Report the area with fillers
with_output_to_variable area report_design_area
log_step [string trim $area]
