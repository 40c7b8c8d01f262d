// Burford-SPX top
module spx #(
  parameter int TAPS = 11
) (
  input  logic        core_clk,
  input  logic        reg_clk,
  input  logic        core_rst_n,
  input  logic        reg_rst_n,

  input  logic        ref_valid,
  input  logic [15:0] ref_i,
  input  logic [15:0] ref_q,
  input  logic        obs_valid,
  input  logic [11:0] obs_i,
  input  logic [11:0] obs_q,

  output logic [31:0] res_tdata,
  output logic        res_tvalid,
  input  logic        res_tready,

  output logic [63:0] spur_data,
  output logic        spur_valid,
  input  logic        spur_ready,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        irq,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets
  logic core_rst_sync_n;
  logic core_reset_reg_sync_n;
  logic reg_rst_sync_n;

  // Configuration
  logic         cfg_run;
  logic         cfg_lms_en;
  logic         cfg_fft_en;
  logic [4:0]   cfg_mu;
  logic [9:0]   cfg_delay_value;
  logic [9:0]   cfg_corr_lag_start;
  logic [9:0]   cfg_corr_lag_count;
  logic [15:0]  cfg_corr_length;
  logic [7:0]   cfg_acc_frames;
  logic [15:0]  cfg_thr_mant;
  logic [4:0]   cfg_thr_exp;
  logic [383:0] cfg_coef_start;

  // Commands and in-reset levels
  logic       tgl_corr_start;
  logic       tgl_load_delay;
  logic       tgl_clear_counters;
  logic [5:0] tgl_irq_clear;
  logic       reg_in_reset;
  logic       core_in_reset;
  logic       corr_start_pulse;
  logic       load_delay_pulse;

  // Events and counters
  logic        ev_ref_drop;
  logic        ev_obs_drop;
  logic        ev_res_drop;
  logic        ev_corr_done;
  logic        ev_report_drop;
  logic        ev_report;
  logic [5:0]  irq_status;
  logic [15:0] ref_drop_count;
  logic [15:0] obs_drop_count;
  logic [15:0] res_drop_count;
  logic [15:0] report_drop_count;

  // Sample slot and canceller
  logic               ref_accept;
  logic [31:0]        ref_data;
  logic               obs_accept;
  logic [23:0]        obs_data;
  logic [7:0]         slot_phase;
  logic [31:0]        filter_data;
  logic [31:0]        corr_data;
  logic               corr_applied;
  logic               slot_restart;
  logic               slot_adapt_ok;
  logic [10:0]        fill_count;
  logic [9:0]         delay_current;
  logic [TAPS*32-1:0] coef;
  logic [TAPS*32-1:0] regressor;
  logic [383:0]       coef_readback;
  logic               lms_active;
  logic               res_valid;
  logic [31:0]        res_data;

  // Correlator
  logic        corr_read;
  logic [9:0]  corr_lag_read;
  logic        corr_result_valid;
  logic [9:0]  corr_delay;
  logic        corr_busy;
  logic        corr_clamped;
  logic [9:0]  corr_lag;
  logic [18:0] corr_peak;

  // Spectrum path
  logic         bin_read;
  logic [8:0]   bin_addr;
  logic [31:0]  bin_data;
  logic         pass_done;
  logic         xform_done;
  logic [4:0]   frame_exp;
  logic         fft_busy;
  logic [4:0]   acc_exp;
  logic         search_start;
  logic         search_valid;
  logic [8:0]   search_bin;
  logic [31:0]  search_value;
  logic         report_valid;
  logic [3:0]   report_count;
  logic [4:0]   report_exp;
  logic [255:0] report_power;
  logic [71:0]  report_bin;
  logic         report_busy;
  logic [7:0]   report_seq;

  // Synchronize the resets
  spx_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  // Copy the core reset into the register domain, so that core-side transfers stop as soon as it is asserted
  spx_reset_sync u_core_reset_reg_sync (
    .clk       (reg_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_reg_sync_n)
  );

  spx_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_rst_sync_n)
  );

  // Register domain
  spx_regs #(
    .TAPS (TAPS)
  ) u_regs (
    .clk                (reg_clk),
    .rst_n              (reg_rst_sync_n),
    .scan_en            (scan_en),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .irq                (irq),
    .cfg_run            (cfg_run),
    .cfg_lms_en         (cfg_lms_en),
    .cfg_fft_en         (cfg_fft_en),
    .cfg_mu             (cfg_mu),
    .cfg_delay_value    (cfg_delay_value),
    .cfg_corr_lag_start (cfg_corr_lag_start),
    .cfg_corr_lag_count (cfg_corr_lag_count),
    .cfg_corr_length    (cfg_corr_length),
    .cfg_acc_frames     (cfg_acc_frames),
    .cfg_thr_mant       (cfg_thr_mant),
    .cfg_thr_exp        (cfg_thr_exp),
    .cfg_coef_start     (cfg_coef_start),
    .tgl_corr_start     (tgl_corr_start),
    .tgl_load_delay     (tgl_load_delay),
    .tgl_clear_counters (tgl_clear_counters),
    .tgl_irq_clear      (tgl_irq_clear),
    .reg_in_reset       (reg_in_reset),
    .core_in_reset      (core_in_reset),
    .core_reset_sync_n  (core_reset_reg_sync_n),
    .delay_current      (delay_current),
    .fill_count         (fill_count),
    .corr_busy          (corr_busy),
    .corr_clamped       (corr_clamped),
    .corr_lag           (corr_lag),
    .corr_peak          (corr_peak),
    .lms_active         (lms_active),
    .coef_readback      (coef_readback),
    .fft_busy           (fft_busy),
    .report_busy        (report_busy),
    .acc_exp            (acc_exp),
    .report_seq         (report_seq),
    .irq_status         (irq_status),
    .ref_drop_count     (ref_drop_count),
    .obs_drop_count     (obs_drop_count),
    .res_drop_count     (res_drop_count),
    .report_drop_count  (report_drop_count)
  );

  // Core control
  spx_control u_control (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .obs_accept         (obs_accept),
    .slot_phase         (slot_phase),
    .reg_in_reset       (reg_in_reset),
    .tgl_corr_start     (tgl_corr_start),
    .tgl_load_delay     (tgl_load_delay),
    .tgl_clear_counters (tgl_clear_counters),
    .tgl_irq_clear      (tgl_irq_clear),
    .corr_start_pulse   (corr_start_pulse),
    .load_delay_pulse   (load_delay_pulse),
    .ev_corr_done       (ev_corr_done),
    .ev_ref_drop        (ev_ref_drop),
    .ev_obs_drop        (ev_obs_drop),
    .ev_res_drop        (ev_res_drop),
    .ev_report_drop     (ev_report_drop),
    .ev_report          (ev_report),
    .irq_status         (irq_status),
    .ref_drop_count     (ref_drop_count),
    .obs_drop_count     (obs_drop_count),
    .res_drop_count     (res_drop_count),
    .report_drop_count  (report_drop_count),
    .core_in_reset      (core_in_reset)
  );

  // Input streams
  spx_input u_input (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .cfg_run     (cfg_run),
    .ref_valid   (ref_valid),
    .ref_i       (ref_i),
    .ref_q       (ref_q),
    .obs_valid   (obs_valid),
    .obs_i       (obs_i),
    .obs_q       (obs_q),
    .ref_accept  (ref_accept),
    .ref_data    (ref_data),
    .obs_accept  (obs_accept),
    .obs_data    (obs_data),
    .ev_ref_drop (ev_ref_drop),
    .ev_obs_drop (ev_obs_drop)
  );

  // Delay buffer
  spx_delay_buffer #(
    .TAPS (TAPS)
  ) u_delay_buffer (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .ref_accept        (ref_accept),
    .ref_data          (ref_data),
    .obs_accept        (obs_accept),
    .slot_phase        (slot_phase),
    .load_delay_pulse  (load_delay_pulse),
    .cfg_delay_value   (cfg_delay_value),
    .corr_result_valid (corr_result_valid),
    .corr_delay        (corr_delay),
    .corr_read         (corr_read),
    .corr_lag_read     (corr_lag_read),
    .filter_data       (filter_data),
    .corr_data         (corr_data),
    .corr_applied      (corr_applied),
    .slot_restart      (slot_restart),
    .slot_adapt_ok     (slot_adapt_ok),
    .fill_count        (fill_count),
    .delay_current     (delay_current)
  );

  // Canceller filter
  spx_fir #(
    .TAPS (TAPS)
  ) u_fir (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .obs_accept  (obs_accept),
    .obs_data    (obs_data),
    .slot_phase  (slot_phase),
    .filter_data (filter_data),
    .coef        (coef),
    .regressor   (regressor),
    .res_valid   (res_valid),
    .res_data    (res_data)
  );

  // Coefficient update
  spx_lms #(
    .TAPS (TAPS)
  ) u_lms (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .slot_phase     (slot_phase),
    .res_data       (res_data),
    .regressor      (regressor),
    .slot_restart   (slot_restart),
    .slot_adapt_ok  (slot_adapt_ok),
    .cfg_lms_en     (cfg_lms_en),
    .cfg_mu         (cfg_mu),
    .cfg_coef_start (cfg_coef_start),
    .coef           (coef),
    .coef_readback  (coef_readback),
    .lms_active     (lms_active)
  );

  // Delay search
  spx_correlator #(
    .TAPS (TAPS)
  ) u_correlator (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .obs_accept         (obs_accept),
    .obs_data           (obs_data),
    .slot_phase         (slot_phase),
    .fill_count         (fill_count),
    .corr_data          (corr_data),
    .corr_start_pulse   (corr_start_pulse),
    .cfg_corr_lag_start (cfg_corr_lag_start),
    .cfg_corr_lag_count (cfg_corr_lag_count),
    .cfg_corr_length    (cfg_corr_length),
    .corr_applied       (corr_applied),
    .corr_read          (corr_read),
    .corr_lag_read      (corr_lag_read),
    .corr_result_valid  (corr_result_valid),
    .corr_delay         (corr_delay),
    .corr_busy          (corr_busy),
    .corr_clamped       (corr_clamped),
    .corr_lag           (corr_lag),
    .corr_peak          (corr_peak),
    .ev_corr_done       (ev_corr_done)
  );

  // Residual stream
  spx_residual_out u_residual_out (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_tready  (res_tready),
    .res_tdata   (res_tdata),
    .res_tvalid  (res_tvalid),
    .ev_res_drop (ev_res_drop)
  );

  // Transform
  spx_fft u_fft (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .cfg_fft_en (cfg_fft_en),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .bin_read   (bin_read),
    .bin_addr   (bin_addr),
    .bin_data   (bin_data),
    .pass_done  (pass_done),
    .xform_done (xform_done),
    .frame_exp  (frame_exp),
    .fft_busy   (fft_busy)
  );

  // Power accumulation
  spx_power u_power (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .cfg_fft_en     (cfg_fft_en),
    .cfg_acc_frames (cfg_acc_frames),
    .xform_done     (xform_done),
    .frame_exp      (frame_exp),
    .bin_read       (bin_read),
    .bin_addr       (bin_addr),
    .bin_data       (bin_data),
    .pass_done      (pass_done),
    .acc_exp        (acc_exp),
    .search_start   (search_start),
    .search_valid   (search_valid),
    .search_bin     (search_bin),
    .search_value   (search_value)
  );

  // Peak search
  spx_peak u_peak (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .cfg_fft_en   (cfg_fft_en),
    .cfg_thr_mant (cfg_thr_mant),
    .cfg_thr_exp  (cfg_thr_exp),
    .acc_exp      (acc_exp),
    .search_start (search_start),
    .search_valid (search_valid),
    .search_bin   (search_bin),
    .search_value (search_value),
    .report_valid (report_valid),
    .report_count (report_count),
    .report_exp   (report_exp),
    .report_power (report_power),
    .report_bin   (report_bin)
  );

  // Spur link
  spx_spur_out u_spur_out (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .report_valid   (report_valid),
    .report_count   (report_count),
    .report_exp     (report_exp),
    .report_power   (report_power),
    .report_bin     (report_bin),
    .spur_ready     (spur_ready),
    .spur_valid     (spur_valid),
    .spur_data      (spur_data),
    .ev_report      (ev_report),
    .ev_report_drop (ev_report_drop),
    .report_busy    (report_busy),
    .report_seq     (report_seq)
  );

  // Tie the scan outputs until the chains are stitched
  assign scan_out = 8'd0;

endmodule
