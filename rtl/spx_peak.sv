// Spur threshold and top-eight search
module spx_peak (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_fft_en,
  input  logic [15:0]  cfg_thr_mant,
  input  logic [4:0]   cfg_thr_exp,
  input  logic [4:0]   acc_exp,
  input  logic         search_start,
  input  logic         search_valid,
  input  logic [8:0]   search_bin,
  input  logic [31:0]  search_value,
  output logic         report_valid,
  output logic [3:0]   report_count,
  output logic [4:0]   report_exp,
  output logic [255:0] report_power,
  output logic [71:0]  report_bin
);

  localparam int ENTRIES = 8;

  logic        search_clk;
  logic        search_enable;
  logic        searching;

  assign search_enable = search_start | searching | report_valid;

  spx_clock_gate u_search_gate (
    .clk         (clk),
    .enable      (search_enable),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  // Threshold aligned to the period exponent

  logic [31:0] threshold_now;
  logic [31:0] threshold;
  logic [5:0]  exp_difference;
  logic [5:0]  shift_right;
  logic [5:0]  shift_left;
  logic [47:0] mant_shifted;

  assign exp_difference = {1'b0, acc_exp} - {1'b0, cfg_thr_exp};
  assign shift_right = {exp_difference[4:0], 1'b0};
  assign shift_left = {5'd0 - exp_difference[4:0], 1'b0};
  assign mant_shifted = {32'd0, cfg_thr_mant} << shift_left[4:0];

  // Shift MANT right when E >= EXP, else left with saturation
  always_comb begin
    if (!exp_difference[5]) begin
      threshold_now = {16'd0, cfg_thr_mant} >> shift_right;
    end else if (shift_left[5] || mant_shifted[47:32] != 16'd0) begin
      threshold_now = (cfg_thr_mant != 16'd0) ? 32'hFFFF_FFFF : 32'd0;
    end else begin
      threshold_now = mant_shifted[31:0];
    end
  end

  // Candidate stage

  logic        candidate_valid;
  logic        candidate_pass;
  logic        candidate_last;
  logic [31:0] candidate_value;
  logic [8:0]  candidate_bin;

  // Run from the search start to the last bin, then offer the report
  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      searching <= 1'b0;
      candidate_valid <= 1'b0;
      report_valid <= 1'b0;
    end else if (!cfg_fft_en) begin
      searching <= 1'b0;
      candidate_valid <= 1'b0;
      report_valid <= 1'b0;
    end else begin
      candidate_valid <= search_valid & searching;
      report_valid <= candidate_valid & candidate_last;
      if (search_start) begin
        searching <= 1'b1;
      end else if (candidate_valid && candidate_last) begin
        searching <= 1'b0;
      end
    end
  end

  // Register each final value with its threshold test
  always_ff @(posedge search_clk) begin
    if (search_start) begin
      threshold <= threshold_now;
      report_exp <= acc_exp;
    end
    if (search_valid) begin
      candidate_value <= search_value;
      candidate_bin <= search_bin;
      candidate_pass <= search_value > threshold;
      candidate_last <= search_bin == 9'd511;
    end
  end

  // Sorted list, strongest first

  logic [31:0] entry_power [ENTRIES];
  logic [8:0]  entry_bin [ENTRIES];
  logic [ENTRIES-1:0] above;
  logic [ENTRIES-1:0] above_previous;
  logic [31:0] moved_power [ENTRIES];
  logic [8:0]  moved_bin [ENTRIES];

  // Compare the candidate with every entry
  // Equal values do not move an entry, so a tie keeps the lower bin, which came first. Empty entries
  // hold zero, and a passing value is above the threshold and so above zero.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      above[i] = candidate_value > entry_power[i];
    end
  end

  assign above_previous = {above[ENTRIES-2:0], 1'b0};

  // Offer each entry the one above it
  always_comb begin
    moved_power[0] = candidate_value;
    moved_bin[0] = candidate_bin;
    for (int i = 1; i < ENTRIES; i++) begin
      moved_power[i] = entry_power[i - 1];
      moved_bin[i] = entry_bin[i - 1];
    end
  end

  // Insert a passing candidate and shift the weaker entries down
  always_ff @(posedge search_clk) begin
    if (search_start) begin
      for (int i = 0; i < ENTRIES; i++) begin
        entry_power[i] <= '0;
        entry_bin[i] <= '0;
      end
      report_count <= '0;
    end else if (candidate_valid && candidate_pass) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (above[i] && above_previous[i]) begin
          entry_power[i] <= moved_power[i];
          entry_bin[i] <= moved_bin[i];
        end else if (above[i]) begin
          entry_power[i] <= candidate_value;
          entry_bin[i] <= candidate_bin;
        end
      end
      if (report_count != 4'(ENTRIES)) begin
        report_count <= report_count + 4'd1;
      end
    end
  end

  // Flatten the list for the report
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      report_power[32*i +: 32] = entry_power[i];
      report_bin[9*i +: 9] = entry_bin[i];
    end
  end

endmodule
