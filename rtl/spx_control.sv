// Core control
module spx_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        obs_accept,
  output logic [7:0]  slot_phase,

  input  logic        reg_in_reset,
  input  logic        tgl_corr_start,
  input  logic        tgl_load_delay,
  input  logic        tgl_clear_counters,
  input  logic [5:0]  tgl_irq_clear,
  output logic        corr_start_pulse,
  output logic        load_delay_pulse,

  input  logic        ev_corr_done,
  input  logic        ev_ref_drop,
  input  logic        ev_obs_drop,
  input  logic        ev_res_drop,
  input  logic        ev_report_drop,
  input  logic        ev_report,

  output logic [5:0]  irq_status,
  output logic [15:0] ref_drop_count,
  output logic [15:0] obs_drop_count,
  output logic [15:0] res_drop_count,
  output logic [15:0] report_drop_count,
  output logic        core_in_reset
);

  logic [8:0]       toggles;
  logic [8:0]       toggles_seen;
  logic [8:0]       commands;
  logic             clear_counters;
  logic [5:0]       irq_clear;
  logic [5:0]       causes;
  logic [3:0]       drop_events;
  logic [3:0][15:0] drop_counts;

  // Delay the acceptance into the slot phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_phase <= '0;
    end else begin
      slot_phase <= {slot_phase[6:0], obs_accept};
    end
  end

  // Pass the in-reset level to the register side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= 1'b0;
    end
  end

  // Copy the command toggles at every edge
  // The copy has no reset, so it tracks the toggles through a reset of either domain and a reset never leaves a
  // difference that reads as a command.
  assign toggles = {tgl_irq_clear, tgl_clear_counters, tgl_load_delay, tgl_corr_start};

  always_ff @(posedge clk) begin
    toggles_seen <= toggles;
  end

  // Turn toggle changes into pulses outside either reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commands <= '0;
    end else if (core_in_reset || reg_in_reset) begin
      commands <= '0;
    end else begin
      commands <= toggles ^ toggles_seen;
    end
  end

  assign corr_start_pulse = commands[0];
  assign load_delay_pulse = commands[1];
  assign clear_counters   = commands[2];
  assign irq_clear        = commands[8:3];

  // Hold the interrupt causes until cleared
  // A new event wins over a clear in the same cycle, so it is never lost.
  assign causes = {ev_report, ev_report_drop, ev_res_drop, ev_obs_drop, ev_ref_drop, ev_corr_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
    end else begin
      irq_status <= causes | (irq_status & ~irq_clear);
    end
  end

  // Count drops with saturation
  // A clear in the same cycle as a drop leaves the count at one.
  assign drop_events = {ev_report_drop, ev_res_drop, ev_obs_drop, ev_ref_drop};

  for (genvar i = 0; i < 4; i++) begin : g_drop_count
    logic count_clk;

    // clock a counter only when it resets, clears or counts
    spx_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (~rst_n | clear_counters | (drop_events[i] & drop_counts[i] != '1)),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        drop_counts[i] <= '0;
      end else if (clear_counters) begin
        drop_counts[i] <= {15'd0, drop_events[i]};
      end else begin
        drop_counts[i] <= drop_counts[i] + 16'd1;
      end
    end
  end

  assign ref_drop_count    = drop_counts[0];
  assign obs_drop_count    = drop_counts[1];
  assign res_drop_count    = drop_counts[2];
  assign report_drop_count = drop_counts[3];

endmodule
