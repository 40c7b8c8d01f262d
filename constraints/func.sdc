# Functional mode constraints

# Clocks
# reg_clk is core_clk divided by two outside the block; both rise together, and they are timed as one synchronous pair.
# The core period is the grade's: 12.82 ns (78 MHz) unless SPX_CORE_PERIOD names another, 10.0 ns for the fast grade.
if {[info exists ::env(SPX_CORE_PERIOD)]} {
  set core_period $::env(SPX_CORE_PERIOD)
} else {
  set core_period 12.82
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period [expr {2 * $core_period}] -waveform [list 0 $core_period] [get_ports reg_clk]
set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold the test inputs low
# Test mode and scan enable are static at 0 in operation. The layout flow sets spx_scan_free to leave scan
# enable free, so that shift paths are repaired as well.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::spx_scan_free] || !$::spx_scan_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# Set drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.5 [current_design]

# Apply on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their own delays get twice the margin of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]

source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set reg_ref [at_mean_arrival reg_clk]

# West stream inputs
set west_inputs [get_ports {ref_valid ref_i[*] ref_q[*] obs_valid obs_i[*] obs_q[*]}]
set_input_delay {*}$core_ref -max 5.8 $west_inputs
set_input_delay {*}$core_ref -min 0.0 $west_inputs

# East result and spur streams
set east_inputs [get_ports {res_tready spur_ready}]
set east_outputs [get_ports {res_tdata[*] res_tvalid spur_data[*] spur_valid}]
set_input_delay {*}$core_ref -max 6.4 $east_inputs
set_input_delay {*}$core_ref -min 0.0 $east_inputs
set_output_delay {*}$core_ref -max 6.4 $east_outputs
set_output_delay {*}$core_ref -min 0.0 $east_outputs

# South register interface
set south_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set south_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set_input_delay {*}$reg_ref -max 10.3 $south_inputs
set_input_delay {*}$reg_ref -min 0.0 $south_inputs
set_output_delay {*}$reg_ref -max 10.3 $south_outputs
set_output_delay {*}$reg_ref -min 0.0 $south_outputs

# North scan ports
# Chain 0 shifts on reg_clk and chains 1 to 7 on core_clk. In operation the scan outputs show the last flop
# of each chain, so they keep the stream budget of their clock.
set_input_delay {*}$reg_ref -max 5.8 [get_ports {scan_in[0]}]
set_input_delay {*}$reg_ref -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$reg_ref -max 6.4 [get_ports {scan_out[0]}]
set_output_delay {*}$reg_ref -min 0.0 [get_ports {scan_out[0]}]
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_ref -max 5.8 $core_scan_in
set_input_delay {*}$core_ref -min 0.0 $core_scan_in
set_output_delay {*}$core_ref -max 6.4 $core_scan_out
set_output_delay {*}$core_ref -min 0.0 $core_scan_out

# North scan enable, timed only where the flow leaves it free
# Sign-off holds scan enable constant in both modes: it changes only between shift cycles of 50 ns, where the
# test ports have a 10 ns budget. The flow times it against the core clock only so that repair builds its tree
# and pads the shift paths for hold. The stream budget of 5.8 ns stands unless the flow names another delay in
# spx_scan_en_delay.
if {[info exists ::spx_scan_free] && $::spx_scan_free} {
  set scan_en_delay 5.8
  if {[info exists ::spx_scan_en_delay]} {
    set scan_en_delay $::spx_scan_en_delay
  }
  set_input_delay {*}$core_ref -max $scan_en_delay [get_ports scan_en]
  set_input_delay {*}$core_ref -min 0.0 [get_ports scan_en]
}

# North asynchronous resets
# Each reset is released through a two-stage synchroniser in its own domain, so only a bound on the wire to
# the first stages is kept, and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
