# Synthesis of the spx block

# Read settings from the environment
set top $env(SYNTH_TOP)
set output $env(SYNTH_OUTPUT)
set reports $env(SYNTH_REPORTS)
file mkdir $reports
set_thread_count $env(SYNTH_THREADS)

# Read libraries
# The slow standard cells come first, so that they set the units; the SRAM views follow.
read_liberty $env(SYNTH_LIB_SLOW)
foreach lib $env(SYNTH_MACRO_LIBS) { read_liberty $lib }
read_lef $env(SYNTH_TECH_LEF)
read_lef $env(SYNTH_CELL_LEF)
foreach lef $env(SYNTH_MACRO_LEFS) { read_lef $lef }
# A grade on the updated kit also bars the cells that the update bans, read from a file of names.
set dont_use $env(SYNTH_DONT_USE)
if {[info exists env(SYNTH_DONT_USE_FILE)] && $env(SYNTH_DONT_USE_FILE) ne ""} {
  set stream [open $env(SYNTH_DONT_USE_FILE)]
  set banned [lsearch -all -inline -not [split [read $stream] "\n"] {}]
  close $stream
  if {[llength $banned] == 0} { error "no cell names in $env(SYNTH_DONT_USE_FILE)" }
  lappend dont_use {*}$banned
}
set_dont_use $dont_use

# Keep registers by name
# Registers stay as written, also constant and equal ones, and never hold their complement, so that the
# layout can be proved against the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate register banks that have a load enable
set_clock_gating -cells $env(SYNTH_CLOCK_GATE)

# Read the design
set parameters {}
foreach assignment $env(SYNTH_PARAMETERS) { lappend parameters -parameter $assignment }
read_rtl -top $top {*}$parameters {*}$env(SYNTH_RTL)

# Read constraints
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# Build the netlist
synthesize -stages $env(SYNTH_STAGES)

# Write results
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_checks -path_count 10 > $reports/paths.txt
write_netlist $output
