# Scan shift mode constraints

# Clocks
# Both clocks shift at 20 MHz and rise together.
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold the test inputs high
# Shift selects the scan data at every flop and opens every clock gate through its test enable.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# Hold the resets inactive
# Test mode bypasses the synchronisers, and the tester keeps both resets released while it shifts.
set_case_analysis 1 [get_ports {core_rst_n reg_rst_n}]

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

# Scan chains
set_input_delay {*}$reg_ref -max 10.0 [get_ports {scan_in[0]}]
set_input_delay {*}$reg_ref -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$reg_ref -max 10.0 [get_ports {scan_out[0]}]
set_output_delay {*}$reg_ref -min 0.0 [get_ports {scan_out[0]}]
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_ref -max 10.0 $core_scan_in
set_input_delay {*}$core_ref -min 0.0 $core_scan_in
set_output_delay {*}$core_ref -max 10.0 $core_scan_out
set_output_delay {*}$core_ref -min 0.0 $core_scan_out

# Stream ports on core_clk
set core_inputs [get_ports {ref_valid ref_i[*] ref_q[*] obs_valid obs_i[*] obs_q[*] res_tready spur_ready}]
set core_outputs [get_ports {res_tdata[*] res_tvalid spur_data[*] spur_valid}]
set_input_delay {*}$core_ref -max 10.0 $core_inputs
set_input_delay {*}$core_ref -min 0.0 $core_inputs
set_output_delay {*}$core_ref -max 10.0 $core_outputs
set_output_delay {*}$core_ref -min 0.0 $core_outputs

# Register interface on reg_clk
set reg_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set reg_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set_input_delay {*}$reg_ref -max 10.0 $reg_inputs
set_input_delay {*}$reg_ref -min 0.0 $reg_inputs
set_output_delay {*}$reg_ref -max 10.0 $reg_outputs
set_output_delay {*}$reg_ref -min 0.0 $reg_outputs
