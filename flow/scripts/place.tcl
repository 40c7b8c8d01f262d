# Placement stage

set block_dir $env(FLOW_BLOCK_DIR)
source $env(FLOW_LIB_DIR)/common.tcl
source $env(FLOW_LIB_DIR)/scan.tcl
source $block_dir/setup.tcl
load_stage 2_floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place roughly for the scan order
log_step "first global placement"
global_placement -density $place_density
stitch_scan_chains
check_constraints

# Place for timing
log_step "timing-driven global placement"
global_placement -timing_driven -density $place_density

# Buffer the ports, then long and heavy nets
# Every switching port gets a buffer of its own, so that the outside load and driver meet a known cell.
estimate_parasitics -placement
buffer_ports
repair_design

# Hold the ports where the grade asks for it
# The timing-driven placement's rebuffering drives some port nets straight into the core, and
# buffer_ports then leaves them alone, so those inputs get a buffer at the pin and every port net is
# then kept from repair.
if {$hold_port_buffers} {
  buffer_far_inputs $port_net_limit $port_buffer_cell
  move_far_output_buffers $port_net_limit
  hold_port_nets
}

# Legalise
# Tie cells keep a site free on each side, where some neighbours break a poly rule.
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose
if {$hold_port_buffers} { lock_port_buffers }
global_connect
check_macros
check_supplies
check_constraints
if {$hold_port_buffers} { check_port_nets $port_net_limit }

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
write_verilog [file join $env(FLOW_BUILD) 3_place.v]

# Estimate routing congestion
log_step "global route estimate"
set_route_adjustments $route_adjustments
global_route -allow_congestion -congestion_report_file [file join $env(FLOW_BUILD) reports 3_place.congestion.rpt]
