// Delay correlator
module spx_correlator #(
  parameter int TAPS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        obs_accept,
  input  logic [23:0] obs_data,
  input  logic [7:0]  slot_phase,
  input  logic [10:0] fill_count,
  input  logic [31:0] corr_data,
  input  logic        corr_start_pulse,
  input  logic [9:0]  cfg_corr_lag_start,
  input  logic [9:0]  cfg_corr_lag_count,
  input  logic [15:0] cfg_corr_length,
  input  logic        corr_applied,
  output logic        corr_read,
  output logic [9:0]  corr_lag_read,
  output logic        corr_result_valid,
  output logic [9:0]  corr_delay,
  output logic        corr_busy,
  output logic        corr_clamped,
  output logic [9:0]  corr_lag,
  output logic [18:0] corr_peak,
  output logic        ev_corr_done
);

  localparam logic [10:0] DelayMin = 11'd2;
  localparam logic [10:0] DelayMax = 11'(1023 - TAPS);
  localparam logic [10:0] LagOffset = 11'(TAPS / 2);

  logic        gated_clk;
  logic        gate_enable;
  logic        armed;
  logic        running;
  logic        finishing;
  logic        result_ready;
  logic        next_slot_seen;
  logic        start_now;
  logic        sample_now;
  logic        lag_done;
  logic        sweep_done;
  logic [9:0]  lag_last;
  logic [15:0] length;
  logic [15:0] sample_count;
  logic        lag_first;

  logic        sample_first;
  logic        sample_lag_end;
  logic        sample_sweep_end;
  logic        sample_lag_first;
  logic [9:0]  sample_lag;
  logic        obs_sign_i;
  logic        obs_sign_q;

  logic        magnitude_valid;
  logic        magnitude_sweep_end;
  logic        magnitude_lag_first;
  logic [9:0]  magnitude_lag;
  logic [9:0]  magnitude_delay;
  logic        magnitude_clamped;
  logic [18:0] magnitude;

  logic signed [18:0] sum_re;
  logic signed [18:0] sum_im;
  logic signed [2:0]  product_re;
  logic signed [2:0]  product_im;
  logic signed [18:0] abs_re;
  logic signed [18:0] abs_im;
  logic signed [10:0] lag_delay;

  logic [9:0]  best_lag;
  logic [18:0] best_peak;
  logic [9:0]  best_delay;
  logic        best_clamped;
  logic        best_done;

  // run the sweep datapath only while a sweep is armed or busy
  assign gate_enable = corr_start_pulse | armed | running | finishing;

  spx_clock_gate u_corr_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // decide whether this slot carries a sweep sample
  assign start_now  = armed & ({1'b0, fill_count} >= {2'b00, lag_last} + 12'd1);
  assign sample_now = obs_accept & (running | start_now);
  assign lag_done   = sample_count == length;
  assign sweep_done = lag_done & (corr_lag_read == lag_last);

  // track the sweep state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed     <= 1'b0;
      running   <= 1'b0;
      finishing <= 1'b0;
    end else begin
      if (corr_start_pulse && !corr_busy) begin
        armed <= 1'b1;
      end
      if (sample_now) begin
        armed     <= 1'b0;
        running   <= ~sweep_done;
        finishing <= sweep_done;
      end
      if (corr_applied) begin
        finishing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_busy <= 1'b0;
    end else if (corr_start_pulse && !corr_busy) begin
      corr_busy <= 1'b1;
    end else if (corr_applied) begin
      corr_busy <= 1'b0;
    end
  end

  // latch the sweep settings when armed
  always_ff @(posedge gated_clk) begin
    if (corr_start_pulse && !corr_busy) begin
      length <= cfg_corr_length;
      if ({1'b0, cfg_corr_lag_start} + {1'b0, cfg_corr_lag_count} > 11'd1023) begin
        lag_last <= 10'd1023;
      end else begin
        lag_last <= cfg_corr_lag_start + cfg_corr_lag_count;
      end
      corr_lag_read <= cfg_corr_lag_start;
      sample_count  <= '0;
      lag_first     <= 1'b1;
    end else if (sample_now) begin
      if (lag_done) begin
        sample_count  <= '0;
        corr_lag_read <= corr_lag_read + 10'd1;
        lag_first     <= 1'b0;
      end else begin
        sample_count <= sample_count + 16'd1;
      end
    end
  end

  // record the sample of this slot
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_read <= 1'b0;
    end else if (obs_accept) begin
      corr_read <= sample_now;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (sample_now) begin
      sample_first     <= sample_count == 16'd0;
      sample_lag_end   <= lag_done;
      sample_sweep_end <= sweep_done;
      sample_lag_first <= lag_first;
      sample_lag       <= corr_lag_read;
      obs_sign_i       <= obs_data[11];
      obs_sign_q       <= obs_data[23];
    end
  end

  // form the sign product, each part in {-2, 0, 2}
  assign product_re = ((obs_sign_i ^ corr_data[15]) ? -3'sd1 : 3'sd1)
                    + ((obs_sign_q ^ corr_data[31]) ? -3'sd1 : 3'sd1);
  assign product_im = ((obs_sign_q ^ corr_data[15]) ? -3'sd1 : 3'sd1)
                    - ((obs_sign_i ^ corr_data[31]) ? -3'sd1 : 3'sd1);

  // accumulate at t+4
  always_ff @(posedge gated_clk) begin
    if (slot_phase[2] && corr_read) begin
      if (sample_first) begin
        sum_re <= 19'(product_re);
        sum_im <= 19'(product_im);
      end else begin
        sum_re <= sum_re + 19'(product_re);
        sum_im <= sum_im + 19'(product_im);
      end
    end
  end

  // take the magnitude at t+5
  assign abs_re = sum_re[18] ? -sum_re : sum_re;
  assign abs_im = sum_im[18] ? -sum_im : sum_im;
  assign lag_delay = $signed({1'b0, sample_lag}) - $signed(LagOffset);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= slot_phase[3] & corr_read & sample_lag_end;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (slot_phase[3] && corr_read && sample_lag_end) begin
      magnitude           <= 19'(abs_re) + 19'(abs_im);
      magnitude_sweep_end <= sample_sweep_end;
      magnitude_lag_first <= sample_lag_first;
      magnitude_lag       <= sample_lag;
      if (lag_delay < $signed(DelayMin)) begin
        magnitude_delay   <= DelayMin[9:0];
        magnitude_clamped <= 1'b1;
      end else if (lag_delay > $signed(DelayMax)) begin
        magnitude_delay   <= DelayMax[9:0];
        magnitude_clamped <= 1'b1;
      end else begin
        magnitude_delay   <= lag_delay[9:0];
        magnitude_clamped <= 1'b0;
      end
    end
  end

  // keep the strictly larger peak at t+6, so ties keep the lower lag
  always_ff @(posedge gated_clk) begin
    if (magnitude_valid && (magnitude_lag_first || magnitude > best_peak)) begin
      best_lag     <= magnitude_lag;
      best_peak    <= magnitude;
      best_delay   <= magnitude_delay;
      best_clamped <= magnitude_clamped;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_done <= 1'b0;
    end else begin
      best_done <= magnitude_valid & magnitude_sweep_end;
    end
  end

  // publish the result once the slot after the last sample has started
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_ready      <= 1'b0;
      next_slot_seen    <= 1'b0;
      corr_result_valid <= 1'b0;
    end else begin
      if (best_done) begin
        result_ready <= 1'b1;
      end
      if (finishing && obs_accept) begin
        next_slot_seen <= 1'b1;
      end
      if ((result_ready || best_done) && (next_slot_seen || (finishing && obs_accept))) begin
        corr_result_valid <= 1'b1;
      end
      if (corr_applied) begin
        result_ready      <= 1'b0;
        next_slot_seen    <= 1'b0;
        corr_result_valid <= 1'b0;
      end
    end
  end

  assign corr_delay = best_delay;

  // record the sweep result for software
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_lag     <= '0;
      corr_peak    <= '0;
      corr_clamped <= 1'b0;
    end else if (best_done) begin
      corr_lag     <= best_lag;
      corr_peak    <= best_peak;
      corr_clamped <= best_clamped;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_corr_done <= 1'b0;
    end else begin
      ev_corr_done <= corr_applied;
    end
  end

endmodule
