# Worst setup paths by class at the slow corner

set block_dir $env(FLOW_BLOCK_DIR)
source $env(FLOW_LIB_DIR)/common.tcl
source $block_dir/setup.tcl
if {[info exists env(FLOW_ECO)]} { source $block_dir/eco.tcl }
set stage $env(FLOW_STAGE)
set reports [file join $env(FLOW_BUILD) reports]
file mkdir $reports
set output [file join $reports $stage.classes.txt]

# Read the slow corner
read_physical_views
foreach master $macro_masters { read_liberty [macro_view $master lib] }
read_liberty [dict get $corner_libs slow]
read_db [file join $env(FLOW_BUILD) $stage.odb]

# Parasitics: estimated from placement before routing, extracted after it
# Before the tree is built the clocks are ideal, as the flow times them; scan enable is held low, as in
# the functional sign-off mode.
# A routed stage may take the sign-off's own parasitics instead (FLOW_SPEF).
if {$stage in {2_floorplan 3_place}} {
  source $rc_script
  estimate_parasitics -placement
} elseif {[info exists env(FLOW_SPEF)]} {
  read_spef $env(FLOW_SPEF)
  set output [file join $reports $stage.classes.signoff.txt]
  set ::clock_tree_built 1
} else {
  extract_parasitics -ext_model_file [dict get $extraction_rules slow]
  write_spef [file join $reports $stage.classes.spef]
  read_spef [file join $reports $stage.classes.spef]
  set ::clock_tree_built 1
}
set ::spx_scan_free 0

# Output budgets as the sign-off timer reads them
# This timer takes the reference register of an output budget at its early clock arrival for setup, with
# reconvergence credit for the trunk alone, and so read the east outputs about 0.2 ns below the sign-off,
# which takes that register's late arrival. Each output's setup budget is therefore set against the
# reference register's late arrival, with the capture at the port.
rename set_output_delay ::classes_set_output_delay
proc set_output_delay {args} {
  set at [lsearch -exact $args -reference_pin]
  set max [lsearch -exact $args -max]
  if {$at < 0 || $max < 0} {
    return [::classes_set_output_delay {*}$args]
  }
  set pin [lindex $args $at+1]
  set arrival [get_property $pin arrival_max_rise]
  set args [lreplace $args $at $at+1]
  set max [lsearch -exact $args -max]
  set delay [lindex $args $max+1]
  set args [lreplace $args $max+1 $max+1 [expr {$delay - $arrival}]]
  return [::classes_set_output_delay {*}$args]
}
read_sdc $env(FLOW_MODE_SDC)

# Class of one path, from its ends
proc path_class {start end end_clock} {
  set end_cell [lindex [split $end /] 0]
  set end_pin [lindex [split $end /] end]
  if {$end_pin eq "GATE"} { return "clock gate enables" }
  if {$end_pin in {RESET_B SET_B}} { return "reset recovery" }
  if {$start in {res_tready spur_ready}} { return "ready inputs" }
  if {[regexp {^(ref_|obs_)} $start]} { return "west inputs" }
  if {[regexp {^(res_t|spur_data|spur_valid)} $end]} { return "east outputs" }
  if {[regexp {^(s_axil_|irq)} $start] || [regexp {^(s_axil_|irq)} $end]} { return "register interface ports" }
  if {[regexp {^scan_} $start] || [regexp {^scan_} $end]} { return "scan ports" }
  if {[regexp {/dout[01]} $start]} { return "macro read data" }
  if {[regexp {u_macro/} $end]} { return "macro inputs" }
  if {$end_clock eq "reg_clk"} { return "register interface (reg_clk)" }
  foreach {pattern name} {
    {^u_fir\.res_data} "loop t+1: residual"
    {^u_lms\.step_}    "loop t+2: LMS step"
    {^u_lms\.coef_}    "loop t+3: coefficients"
    {^u_fir\.sample}   "loop t+3: regressor"
    {^u_fir\.product}  "loop t+4..7: products"
    {^u_fir\.bank_}    "loop t+5..8: bank sums"
    {^u_fir\.}         "filter, other"
    {^u_lms\.}         "LMS, other"
    {^u_power\.}       "power pass"
    {^u_fft\.}         "FFT butterfly and control"
    {^u_correlator\.}  "correlator"
    {^u_peak\.}        "peak search"
    {^u_spur_out\.}    "spur link"
    {^u_residual_out\.} "residual link"
    {^u_delay_buffer\.} "delay buffer"
    {^u_control\.}     "control"
    {^u_input\.}       "input registers"
  } {
    if {[regexp $pattern $end_cell]} { return $name }
  }
  return "other"
}

# Worst path into every endpoint, grouped by class
log_step "classes of $stage: timing every endpoint"
set worst [dict create]
set counts [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  if {$path eq ""} continue
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  # The clock comes as its name, and as a null object where the check has no clock.
  set end_clock [get_property $path endpoint_clock]
  if {[string match {_0000000000000000_*} $end_clock]} { set end_clock "" }
  set class [path_class $start $end $end_clock]
  dict incr counts $class
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack $start $end]
  }
}
if {[dict size $worst] == 0} {
  error "no timed endpoint found in $stage"
}

# Write the table, worst class first
set stream [open $output w]
puts $stream [format "%-30s %9s %9s  %s" class endpoints slack_ns "worst path"]
foreach {class entry} [lsort -stride 2 -index {1 0} -real [dict get $worst]] {
  lassign $entry slack start end
  puts $stream [format "%-30s %9d %9.3f  %s -> %s" $class [dict get $counts $class] $slack $start $end]
}
close $stream
log_step "classes of $stage in $output"
puts [read [open $output]]
