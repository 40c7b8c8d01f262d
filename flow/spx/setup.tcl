# spx block settings

# Design and views
set design spx
set kit_lef_dir $env(FLOW_HOME)/platforms/sky130hd/lef
set cell_lib_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set views_dir $env(FLOW_VIEWS)
set tech_lef $kit_lef_dir/sky130_fd_sc_hd.tlef
set cell_lef $kit_lef_dir/sky130_fd_sc_hd_merged.lef
set macro_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set corner_libs [dict create \
  slow $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
  fast $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set rc_script $env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set constraints $env(FLOW_SDC)

# Cells kept out of the design
# and2_0 has a notch in its nitride poly cut at the left edge, which breaks npc.2 beside o21ai and decap cells.
set dont_use_cells {*probe* *lpflow* *__dlx* *__dlr* *__dlclkp* *__dfbb* *__dfxbp* *__dfrbp* *__dfsbp* *__edfxbp*
  *__and2_0}
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1
set scan_buffer_cell sky130_fd_sc_hd__buf_2

# Supplies
set power_net vccd1
set ground_net vssd1

# Floorplan
# The outline is frozen at the areas measured at RTL freeze, 46% utilisation on a 2:1 core. The floorplan
# recomputes the utilisation that the netlist would give and stops outside the band below. The band reaches
# down to 45% because the clock gates added for power took the multiplexers out of about 600 flops, and the
# outline stays as frozen.
set core_box {10.12 10.88 3029.56 1523.20}
set die_box {0 0 3039.68 1534.08}
set utilisation_band {0.450 0.465}
set cell_growth 1.10
set site_name unithd
set site_width 0.46
set row_height 2.72
set macro_inset 40.0
set macro_gap 60.0
set macro_halo 5.0
set tap_distance 14.0
# SRAM top edges sit 0.8 um above a multiple of 6.9 um, where their upper pins routed clean.
set sram_edge_pitch 6.9
set sram_edge_offset 0.8

# Macro plan: instance name ending, row, column
set macro_plan {
  u_delay_ram0 north west
  u_fft_ram0_0 north centre_left
  u_fft_ram0_1 north centre_right
  u_power_ram  north east
  u_delay_ram1 south west
  u_fft_ram1_0 south centre_left
  u_fft_ram1_1 south centre_right
}

# Pins, by edge and interface in order along the edge
set pin_plan {
  west  met3 {ref_valid ref_i ref_q obs_valid obs_i obs_q}
  east  met3 {res_tdata res_tvalid res_tready spur_data spur_valid spur_ready}
  south met2 {s_axil_awaddr s_axil_awvalid s_axil_awready s_axil_wdata s_axil_wstrb s_axil_wvalid
              s_axil_wready s_axil_bresp s_axil_bvalid s_axil_bready s_axil_araddr s_axil_arvalid
              s_axil_arready s_axil_rdata s_axil_rresp s_axil_rvalid s_axil_rready irq}
  north met2 {core_rst_n reg_rst_n test_mode scan_en scan_in scan_out}
}
set pin_pitch_tracks 3
# The clock pins enter through the channel between the two north FFT memories, above the middle of the
# core, so that the trunk to the far ends of the band is as short as the die allows.
set clock_pins {core_clk reg_clk}
set clock_pin_layer met2

# Routing
set signal_layers met1-met4
set clock_layers met3-met4

# Scan
set scan_chain_count 8
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_reg_clock reg_clk
set scan_core_clock core_clk
set scan_reset_ports {core_rst_n reg_rst_n}

# Placement
set place_density 0.50
set max_fanout 24
# Every port buffer sits beside its pin and a port net that reaches farther stops the flow, so that the
# hand-off models' delay tables hold at every port. Left to repair, the placement of the hold-off fix ran
# scan_in[2] 650 um into the core, and its model missed flat timing by 18 ps. test_mode is constant in
# every mode, so it has no timing to model, and it is left to repair, which buffers its net for slew.
set hold_port_buffers 1
set port_net_limit 50.0
set port_buffer_cell sky130_fd_sc_hd__buf_4
set static_ports {test_mode}

# Timing repair
# Repair keeps 0.3 ns of setup in hand, the reserve that the kit update's wire capacitance will take, and
# pads hold to 0.1 ns at the fast corner because the sign-off extraction differs from the flow's estimates.
set setup_margin 0.30
set hold_margin 0.10
# Setup repair after the tree and on global routes resizes cells on every path as it sees fit (scope
# all). A grade that narrows it to failing paths may name a worst slack below which the repair runs
# again on every path; empty is never.
set setup_repair_scope all
set setup_repair_fallback {}

# Global routing
# Capacity cuts per layer, set only for routing so that the placer does not inflate cells by them.
set route_adjustments {met1 0.45 met2 0.35 met3 0.10 met4 0.10}
set antenna_diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30
set route_setup_floor -0.10
# Leaf nets of the core clock that arrive this much before its mean on global routes get a delay buffer;
# 0 leaves the tree as built.
set early_leaf_limit 0.0

# Filler cells, decaps first
set filler_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Extraction rules by corner, as sign-off takes them
set extraction_rules [dict create \
  slow $env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
  fast $env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]

# Grade
# The fast grade's settings follow the 78 MHz grade's and change what they name.
if {[info exists env(FLOW_GRADE)] && $env(FLOW_GRADE) ne "base"} {
  source [file join [file dirname [info script]] $env(FLOW_GRADE).tcl]
}
