// Canceller filter
module spx_fir #(
  parameter int TAPS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               obs_accept,
  input  logic [23:0]        obs_data,
  input  logic [7:0]         slot_phase,
  input  logic [31:0]        filter_data,
  input  logic [TAPS*32-1:0] coef,
  output logic [TAPS*32-1:0] regressor,
  output logic               res_valid,
  output logic [31:0]        res_data
);

  // Bank sums stay in carry-save form (a sum and a carry word), so each
  // accumulation edge is a 3:2 compressor tree only. The subtract stage resolves them.
  localparam int Width = 33 + $clog2(TAPS);
  localparam int Operands = TAPS + 3;

  function automatic int compress_count(input int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int tree_levels(input int count);
    int levels;
    int remaining;
    levels = 0;
    remaining = count;
    while (remaining > 2) begin
      remaining = compress_count(remaining);
      levels = levels + 1;
    end
    return levels;
  endfunction

  function automatic int level_count(input int level);
    int remaining;
    remaining = Operands;
    for (int i = 0; i < level; i++) begin
      remaining = compress_count(remaining);
    end
    return remaining;
  endfunction

  localparam int Levels = tree_levels(Operands);

  logic              regressor_clk;
  logic [31:0]       sample [TAPS+1];
  logic              parity;
  logic              write_bank;
  logic [1:0][1:0][Width-1:0] bank_sum;
  logic [1:0][1:0][Width-1:0] bank_carry;
  logic signed [31:0] product   [TAPS];
  logic              product_load;
  logic              product_clk;
  logic [1:0][1:0]   bank_clk;
  logic              sum_load;
  logic              sum_fresh;
  logic              sum_negate;
  logic              sum_part;
  logic [Width-1:0]  sum_constant;
  logic [Width-1:0]  tree [Levels+1][Operands];

  // shift the regressor at t+3
  spx_clock_gate u_regressor_gate (
    .clk         (clk),
    .enable      (slot_phase[1]),
    .test_enable (scan_en),
    .gated_clk   (regressor_clk)
  );

  always_ff @(posedge regressor_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k <= TAPS; k++) begin
        sample[k] <= '0;
      end
    end else begin
      sample[0] <= filter_data;
      for (int k = 1; k <= TAPS; k++) begin
        sample[k] <= sample[k-1];
      end
    end
  end

  for (genvar k = 0; k < TAPS; k++) begin : g_regressor
    assign regressor[32*k +: 32] = sample[k+1];
  end

  // multiply one real product per tap and cycle, t+4 to t+7
  assign product_load = |slot_phase[5:2];

  spx_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_load),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    logic signed [15:0] coef_operand;
    logic signed [15:0] sample_operand;

    assign coef_operand   = (slot_phase[3] | slot_phase[5]) ? coef[32*k+16 +: 16] : coef[32*k +: 16];
    assign sample_operand = (slot_phase[3] | slot_phase[4]) ? sample[k][31:16] : sample[k][15:0];

    always_ff @(posedge product_clk) begin
      product[k] <= coef_operand * sample_operand;
    end
  end

  // choose the bank of y(n + 2) by sample parity
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity     <= 1'b0;
      write_bank <= 1'b0;
    end else begin
      if (obs_accept) begin
        parity <= ~parity;
      end
      if (slot_phase[2]) begin
        write_bank <= ~parity;
      end
    end
  end

  // sum the products in carry-save form, t+5 to t+8
  // The rounding constant 2^13 enters with the first product of each part, and
  // the subtracted product hr*sr - hi*si is added inverted with TAPS as the +1s.
  assign sum_load   = |slot_phase[6:3];
  assign sum_fresh  = slot_phase[3] | slot_phase[5];
  assign sum_negate = slot_phase[4];
  assign sum_part   = slot_phase[5] | slot_phase[6];

  always_comb begin
    sum_constant = '0;
    if (sum_fresh) begin
      sum_constant = Width'(1 << 13);
    end else if (sum_negate) begin
      sum_constant = Width'(TAPS);
    end
  end

  for (genvar k = 0; k < TAPS; k++) begin : g_operand
    assign tree[0][k] = Width'(product[k]) ^ {Width{sum_negate}};
  end

  assign tree[0][TAPS]   = sum_fresh ? '0 : bank_sum[write_bank][sum_part];
  assign tree[0][TAPS+1] = sum_fresh ? '0 : bank_carry[write_bank][sum_part];
  assign tree[0][TAPS+2] = sum_constant;

  for (genvar level = 0; level < Levels; level++) begin : g_level
    localparam int Count = level_count(level);
    localparam int Groups = Count / 3;

    for (genvar group = 0; group < Groups; group++) begin : g_compress
      logic [Width-1:0] a;
      logic [Width-1:0] b;
      logic [Width-1:0] c;

      assign a = tree[level][3*group];
      assign b = tree[level][3*group+1];
      assign c = tree[level][3*group+2];
      assign tree[level+1][2*group]   = a ^ b ^ c;
      assign tree[level+1][2*group+1] = {(a[Width-2:0] & b[Width-2:0]) | (a[Width-2:0] & c[Width-2:0])
                                         | (b[Width-2:0] & c[Width-2:0]), 1'b0};
    end

    for (genvar rest = 0; rest < Count % 3; rest++) begin : g_pass
      assign tree[level+1][2*Groups+rest] = tree[level][3*Groups+rest];
    end

    for (genvar unused = 2*Groups + Count % 3; unused < Operands; unused++) begin : g_idle
      assign tree[level+1][unused] = '0;
    end
  end

  // gate each bank word to the cycles that write it
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar part = 0; part < 2; part++) begin : g_part
      spx_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (sum_load && write_bank == 1'(bank) && sum_part == 1'(part)),
        .test_enable (scan_en),
        .gated_clk   (bank_clk[bank][part])
      );

      always_ff @(posedge bank_clk[bank][part] or negedge rst_n) begin
        if (!rst_n) begin
          bank_sum[bank][part]   <= '0;
          bank_carry[bank][part] <= '0;
        end else begin
          bank_sum[bank][part]   <= tree[Levels][0];
          bank_carry[bank][part] <= tree[Levels][1];
        end
      end
    end
  end

  // subtract y(n) and saturate into the error register at t+1
  // The bank words are subtracted directly, with the carry out of their low 14
  // bits, so this stage has one carry chain. The difference wraps at Width-14
  // bits, which hold every value that it can take.
  for (genvar part = 0; part < 2; part++) begin : g_residual
    logic [Width-1:0]  sum_word;
    logic [Width-1:0]  carry_word;
    logic              low_carry;
    logic [Width-15:0] observation;
    logic [Width-15:0] difference;

    assign sum_word   = bank_sum[parity][part];
    assign carry_word = bank_carry[parity][part];
    assign low_carry  = sum_word[13:0] > ~carry_word[13:0];
    assign observation = {{(Width-30){obs_data[12*part+11]}}, obs_data[12*part +: 12], 4'b0000};
    assign difference = observation + ~sum_word[Width-1:14] + ~carry_word[Width-1:14]
                      + {{(Width-16){1'b0}}, ~low_carry, low_carry};

    always_ff @(posedge clk) begin
      if (obs_accept) begin
        res_data[16*part +: 16] <= saturate(difference);
      end
    end
  end

  function automatic logic [15:0] saturate(input logic [Width-15:0] value);
    if (!value[Width-15] && |value[Width-16:15]) begin
      return 16'h7fff;
    end else if (value[Width-15] && !(&value[Width-16:15])) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= obs_accept;
    end
  end

endmodule
