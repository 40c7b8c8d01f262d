# Scan enable timing constraints

# Clocks
# Both clocks shift and capture at 20 MHz and rise together, as in scan shift.
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold test mode and the resets high
set_case_analysis 1 [get_ports {test_mode core_rst_n reg_rst_n}]

# Set drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.5 [current_design]

# Apply on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]

# Scan enable
# Both sign-off modes hold scan_en constant. Here it is left free and counts from the clock edge at the ports
# with no budget outside, so that each check on it gives the block's own share of the tester's window.
set_input_delay 0.0 -clock core_clk [get_ports scan_en]
set_input_delay 0.0 -clock reg_clk -add_delay [get_ports scan_en]
