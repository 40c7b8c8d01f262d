# Delay of the core reset to the register interface's ready outputs

set block_dir $env(FLOW_BLOCK_DIR)
source $env(FLOW_LIB_DIR)/common.tcl
source $block_dir/setup.tcl
if {[info exists env(FLOW_ECO)]} { source $block_dir/eco.tcl }
set corner slow
set reports [file join $env(FLOW_BUILD) reports]
file mkdir $reports
set report [file join $reports $env(FLOW_STAGE).reset_hold_off.rpt]

# Read the slow corner with its extracted parasitics
read_physical_views
foreach master $macro_masters { read_liberty [macro_view $master lib] }
read_liberty [dict get $corner_libs $corner]
read_db [file join $env(FLOW_BUILD) $env(FLOW_STAGE).odb]
log_step "extract $corner parasitics with [dict get $extraction_rules $corner]"
extract_parasitics -ext_model_file [dict get $extraction_rules $corner]
set spef [file join $reports $env(FLOW_STAGE).reset_hold_off.spef]
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Follow the asynchronous clear arcs
# Timing leaves these arcs out by default, so the assertion of core_rst_n through the register-side
# synchroniser's clear to the masked ready outputs is reported here alone. The slack printed against the
# reset's maximum delay counts the interface's output budget as well.
set sta_preset_clear_arcs_enabled 1
set ready_ports [get_ports {s_axil_awready s_axil_wready s_axil_arready}]
report_checks -from [get_ports core_rst_n] -to $ready_ports -path_delay max -group_path_count 3 -endpoint_path_count 1 \
  -fields {net fanout cap slew} -digits 3 > $report

# Log the latest arrival
set latest 0.0
set latest_port ""
foreach port {s_axil_awready s_axil_wready s_axil_arready} {
  set ends [find_timing_paths -from [get_ports core_rst_n] -to [get_ports $port] -path_delay max]
  if {[llength $ends] == 0} { error "no path from core_rst_n to $port" }
  foreach path_end $ends {
    set arrival [get_property $path_end arrival]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_port $port
    }
  }
}
log_step [format "reset hold-off of $env(FLOW_STAGE) at $corner: core_rst_n to %s in %.3f ns (%s)" $latest_port $latest $report]
