# spx kit-update ECO settings

# Updated kit
source [file join [file dirname [info script]] kit.tcl]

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
# Antenna load cells only add gate area, so theirs must not shrink: buf_1's input is 0.1965 um2 and
# clkbuf_2's 0.213 um2, against 0.159 um2 for buf_2.
set load_replacements {
  sky130_fd_sc_hd__buf_1          sky130_fd_sc_hd__clkbuf_2
}
set split_cells {
  sky130_fd_sc_hd__xor3  {sky130_fd_sc_hd__xor2_1 sky130_fd_sc_hd__xor2_1}
  sky130_fd_sc_hd__xnor3 {sky130_fd_sc_hd__xor2_1 sky130_fd_sc_hd__xnor2_1}
}

# Repair
# Repair reads the frozen layout's parasitics, extracted with the updated rules. Hold keeps the frozen
# flow's 0.1 ns at ff, since the drive-2 cells take about 0.05 ns from paths behind swapped port and hold
# buffers. Setup keeps 0.68 ns after the update on the frozen layout (run record Kit-update ECO), so it is
# repaired only if it goes negative.
set frozen_parasitics [dict create \
  slow $env(FLOW_IMPACT)/reports/6_final.func.slow.spef \
  fast $env(FLOW_IMPACT)/reports/6_final.func.fast.spef]
set eco_setup_margin 0.0
set eco_hold_margin 0.10

# Displacement
# A cell may end at most 15 um (Manhattan) from its frozen place. That adds at most about 3.4 fF to each
# of its nets, and the first ECO run moved no cell more than 8.2 um.
set eco_move_bound 15.0
