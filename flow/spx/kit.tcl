# Updated kit: technology LEF, layer RC and extraction rules with met1 to met4 capacitance raised, and the
# cells that the update bans

set kit_dir $env(FLOW_KIT)
set tech_lef $kit_dir/sky130_fd_sc_hd.tlef
set rc_script $kit_dir/setRC.tcl
set extraction_rules [dict create \
  slow $kit_dir/rules.openrcx.sky130A.max.calibre \
  fast $kit_dir/rules.openrcx.sky130A.min.calibre]
set stream [open $kit_dir/banned_cells.txt]
set banned_cells [lsearch -all -inline -not [split [read $stream] "\n"] {}]
close $stream
if {[llength $banned_cells] == 0} {
  error "no banned cells read from $kit_dir/banned_cells.txt"
}
