# Floorplan stage

set block_dir $env(FLOW_BLOCK_DIR)
source $env(FLOW_LIB_DIR)/common.tcl
source $env(FLOW_LIB_DIR)/scan.tcl
source $block_dir/setup.tcl
file mkdir [file join $env(FLOW_BUILD) reports]

# Read the netlist
log_step "read $env(FLOW_NETLIST)"
read_physical_views
read_timing_views
read_verilog $env(FLOW_NETLIST)
link_design $design
read_constraints

# Lay out the block
source $block_dir/floorplan.tcl

# Swap flops for scan flops
swap_scan_flops
global_connect
check_macros
check_supplies

save_stage 2_floorplan
