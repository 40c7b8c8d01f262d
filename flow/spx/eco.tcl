# spx kit-update ECO settings

# Updated kit
set kit_dir $env(FLOW_KIT)
set tech_lef $kit_dir/sky130_fd_sc_hd.tlef
set rc_script $kit_dir/setRC.tcl
set extraction_rules [dict create \
  slow $kit_dir/rules.openrcx.sky130A.max.calibre \
  fast $kit_dir/rules.openrcx.sky130A.min.calibre]
set stream [open $kit_dir/banned_cells.txt]
set banned_cells [lsearch -all -inline -not [split [read $stream] "\n"] {}]
close $stream

# Replacements
# Buffers and inverters take the drive-2 cell of their own kind. xor3 and xnor3 are split into two
# two-input gates.
set replacements {
  sky130_fd_sc_hd__inv_1          sky130_fd_sc_hd__inv_2
  sky130_fd_sc_hd__clkinv_1       sky130_fd_sc_hd__clkinv_2
  sky130_fd_sc_hd__buf_1          sky130_fd_sc_hd__buf_2
  sky130_fd_sc_hd__clkbuf_1       sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__einvn_1        sky130_fd_sc_hd__einvn_2
  sky130_fd_sc_hd__einvp_1        sky130_fd_sc_hd__einvp_2
  sky130_fd_sc_hd__ebufn_1        sky130_fd_sc_hd__ebufn_2
  sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s15_2
  sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s50_2
  sky130_fd_sc_hd__dlymetal6s2s_1 sky130_fd_sc_hd__dlygate4sd3_1
  sky130_fd_sc_hd__dlymetal6s4s_1 sky130_fd_sc_hd__dlygate4sd3_1
  sky130_fd_sc_hd__dlymetal6s6s_1 sky130_fd_sc_hd__dlygate4sd3_1
  sky130_fd_sc_hd__dlygate4sd1_1  sky130_fd_sc_hd__dlygate4sd3_1
  sky130_fd_sc_hd__dlygate4sd2_1  sky130_fd_sc_hd__dlygate4sd3_1
}
set split_cells {
  sky130_fd_sc_hd__xor3  {sky130_fd_sc_hd__xor2_1 sky130_fd_sc_hd__xor2_1}
  sky130_fd_sc_hd__xnor3 {sky130_fd_sc_hd__xor2_1 sky130_fd_sc_hd__xnor2_1}
}

# Repair
# The updated extraction takes 0.17 ns of setup at ss and leaves hold at ff unchanged on the frozen layout
# (run record Kit-update ECO), so setup is repaired only if it goes negative, and hold keeps the margin
# that the faster drive-2 cells eat into.
set eco_setup_margin 0.0
set eco_hold_margin 0.05
