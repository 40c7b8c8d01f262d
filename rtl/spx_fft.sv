// FFT frame collection and transform
module spx_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_fft_en,
  input  logic        res_valid,
  input  logic [31:0] res_data,
  input  logic        bin_read,
  input  logic [8:0]  bin_addr,
  output logic [31:0] bin_data,
  input  logic        pass_done,
  output logic        xform_done,
  output logic [4:0]  frame_exp,
  output logic        fft_busy
);

  localparam int LAST_STAGE = 8;

  // Wait six cycles after the last read of a stage, so that its last write lands before the next stage reads
  localparam logic [2:0] FLUSH_CYCLES = 3'd6;

  // Magnitude bits 14 and 13 of both parts of a word
  function automatic logic [1:0] magnitude_flags(input logic [31:0] word);
    magnitude_flags[1] = (word[14] ^ word[15]) | (word[30] ^ word[31]);
    magnitude_flags[0] = (word[13] ^ word[15]) | (word[29] ^ word[31]);
  endfunction

  // Stage shift from the magnitude flags
  function automatic logic [1:0] stage_shift(input logic [1:0] flags);
    if (flags[1]) begin
      stage_shift = 2'd2;
    end else if (flags[0]) begin
      stage_shift = 2'd1;
    end else begin
      stage_shift = 2'd0;
    end
  endfunction

  // Operand a of butterfly j in stage s (bit s cleared)
  function automatic logic [8:0] operand_address(input logic [7:0] j, input logic [3:0] stage);
    logic [8:0] low_mask;
    low_mask = (9'd1 << stage) - 9'd1;
    operand_address = (({1'b0, j} & ~low_mask) << 1) | ({1'b0, j} & low_mask);
  endfunction

  // Twiddle index of butterfly j in stage s
  function automatic logic [7:0] twiddle_index(input logic [7:0] j, input logic [3:0] stage);
    logic [7:0] low_mask;
    low_mask = 8'((9'd1 << stage) - 9'd1);
    twiddle_index = (j & low_mask) << (4'd8 - stage);
  endfunction

  // Shift one part right and keep 14 bits
  function automatic logic [13:0] scale_part(input logic [15:0] part, input logic [1:0] shift);
    logic signed [15:0] shifted;
    shifted = $signed(part) >>> shift;
    scale_part = shifted[13:0];
  endfunction

  // Frame schedule and collection

  logic       sample;
  logic [8:0] sample_index;
  logic       frame_odd;
  logic       collect_pair;
  logic       collect_write;
  logic       collect_to_pair;
  logic       collect_bank;
  logic [7:0] collect_row;
  logic [31:0] collect_data;
  logic [1:0] collect_flags;
  logic       start_request;
  logic       start_pair;

  assign sample = res_valid & cfg_fft_en;

  // Count samples and frames
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index <= '0;
      frame_odd <= 1'b0;
      collect_pair <= 1'b0;
      collect_write <= 1'b0;
      start_request <= 1'b0;
      start_pair <= 1'b0;
    end else if (!cfg_fft_en) begin
      sample_index <= '0;
      frame_odd <= 1'b0;
      collect_pair <= 1'b0;
      collect_write <= 1'b0;
      start_request <= 1'b0;
    end else begin
      collect_write <= sample & ~frame_odd;
      start_request <= 1'b0;
      if (sample) begin
        sample_index <= sample_index + 9'd1;
        if (sample_index == 9'd511) begin
          frame_odd <= ~frame_odd;
          if (!frame_odd) begin
            collect_pair <= ~collect_pair;
            start_request <= 1'b1;
            start_pair <= collect_pair;
          end
        end
      end
    end
  end

  // Register the sample at its bit-reversed address
  // The bank of bitrev9(i) is the parity of i, so it needs no reversal.
  always_ff @(posedge clk) begin
    if (sample) begin
      collect_to_pair <= collect_pair;
      collect_bank <= ^sample_index;
      for (int n = 0; n < 8; n++) begin
        collect_row[7 - n] <= sample_index[n];
      end
      collect_data <= res_data;
    end
  end

  // Track the stage-0 maximum of the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collect_flags <= '0;
    end else if (sample && !frame_odd) begin
      if (sample_index == 9'd0) begin
        collect_flags <= magnitude_flags(res_data);
      end else begin
        collect_flags <= collect_flags | magnitude_flags(res_data);
      end
    end
  end

  // Transform engine

  logic       engine_clk;
  logic       engine_enable;
  logic       active;
  logic       issuing;
  logic [3:0] read_stage;
  logic [7:0] read_index;
  logic [2:0] flush_count;
  logic       issue_now;
  logic       stage_boundary;
  logic       engine_finish;
  logic [8:0] read_a;
  logic [8:0] read_b;
  logic       engine_pair;
  logic [1:0] shift;
  logic [4:0] exponent;
  logic [1:0] result_flags;
  logic [1:0] shift_flags;
  logic [1:0] flags_now;
  logic       flush_done;

  assign engine_enable = active | start_request | xform_done;

  spx_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  assign flush_done = (flush_count == FLUSH_CYCLES);
  assign issue_now = issuing | stage_boundary;
  assign stage_boundary = active & ~issuing & flush_done & (read_stage <= 4'(LAST_STAGE));
  assign engine_finish = active & ~issuing & flush_done & (read_stage > 4'(LAST_STAGE));
  assign read_a = operand_address(read_index, read_stage);
  assign read_b = read_a | (9'd1 << read_stage);

  // Read stage pipeline registers
  logic       read_enable;
  logic [7:0] read_row [2];
  logic       read_odd;
  logic [7:0] read_twiddle;

  // Pipeline stages between read and write
  logic [5:1] stage_valid;
  logic       odd_1;
  logic       odd_2;
  logic [7:0] twiddle_1;
  logic [7:0] twiddle_2;
  logic [31:0] factor;
  logic [31:0] factor_3;
  logic [27:0] operand_a_3;
  logic [27:0] operand_b_3;
  logic [27:0] operand_a_4;
  logic [27:0] operand_a_5;
  logic signed [29:0] product_rr;
  logic signed [29:0] product_ii;
  logic signed [29:0] product_ri;
  logic signed [29:0] product_ir;
  logic signed [15:0] twiddled_re;
  logic signed [15:0] twiddled_im;

  // Write stage registers
  logic       write_enable;
  logic [7:0] write_row [2];
  logic [31:0] write_data [2];
  logic [3:0] write_stage;
  logic [7:0] write_index;
  logic [8:0] write_a;
  logic [8:0] write_b;
  logic       write_odd;

  // Gather the magnitude flags of the stage results
  // At a stage boundary the last results are still in the write registers, so they are ORed in directly.
  assign result_flags = magnitude_flags(write_data[0]) | magnitude_flags(write_data[1]);
  assign flags_now = write_enable ? (shift_flags | result_flags) : shift_flags;

  // Sequence stages and butterflies
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      issuing <= 1'b0;
      read_stage <= '0;
      read_index <= '0;
      flush_count <= '0;
      xform_done <= 1'b0;
    end else if (!cfg_fft_en) begin
      active <= 1'b0;
      issuing <= 1'b0;
      xform_done <= 1'b0;
    end else begin
      xform_done <= engine_finish;
      if (start_request) begin
        active <= 1'b1;
        issuing <= 1'b1;
        read_stage <= '0;
        read_index <= '0;
      end else if (engine_finish) begin
        active <= 1'b0;
      end else if (issue_now) begin
        read_index <= read_index + 8'd1;
        issuing <= (read_index != 8'd255);
        flush_count <= '0;
        if (read_index == 8'd255) begin
          read_stage <= read_stage + 4'd1;
        end
      end else if (active) begin
        flush_count <= flush_count + 3'd1;
      end
    end
  end

  // Remember the pair under transform
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_pair <= 1'b0;
    end else if (start_request) begin
      engine_pair <= start_pair;
    end
  end

  // Choose the shift of each stage and sum the frame exponent
  always_ff @(posedge engine_clk) begin
    if (start_request) begin
      shift <= stage_shift(collect_flags);
      exponent <= {3'b000, stage_shift(collect_flags)};
      shift_flags <= '0;
    end else if (stage_boundary) begin
      shift <= stage_shift(flags_now);
      exponent <= exponent + {3'b000, stage_shift(flags_now)};
      shift_flags <= '0;
    end else begin
      shift_flags <= flags_now;
    end
  end

  assign frame_exp = exponent;

  // Issue the operand reads
  // Operand a sits in bank parity(a) and b in the other bank, so each macro gets exactly one read.
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      stage_valid <= '0;
      write_enable <= 1'b0;
    end else if (!cfg_fft_en) begin
      read_enable <= 1'b0;
      stage_valid <= '0;
      write_enable <= 1'b0;
    end else begin
      read_enable <= issue_now;
      stage_valid <= {stage_valid[4:1], read_enable};
      write_enable <= stage_valid[5];
    end
  end

  always_ff @(posedge engine_clk) begin
    if (issue_now) begin
      read_odd <= ^read_a;
      read_row[0] <= (^read_a) ? read_b[8:1] : read_a[8:1];
      read_row[1] <= (^read_a) ? read_a[8:1] : read_b[8:1];
      read_twiddle <= twiddle_index(read_index, read_stage);
    end
  end

  // Delay the bank order and twiddle index to the operand stage
  always_ff @(posedge engine_clk) begin
    odd_1 <= read_odd;
    odd_2 <= odd_1;
    twiddle_1 <= read_twiddle;
    twiddle_2 <= twiddle_1;
  end

  spx_twiddle u_twiddle (
    .index  (twiddle_2),
    .factor (factor)
  );

  // Select and scale the operands
  logic [31:0] ram_rd_data [2][2];
  logic [31:0] pair_data [2];

  assign pair_data[0] = engine_pair ? ram_rd_data[1][0] : ram_rd_data[0][0];
  assign pair_data[1] = engine_pair ? ram_rd_data[1][1] : ram_rd_data[0][1];

  logic [31:0] word_a;
  logic [31:0] word_b;

  assign word_a = odd_2 ? pair_data[1] : pair_data[0];
  assign word_b = odd_2 ? pair_data[0] : pair_data[1];

  always_ff @(posedge engine_clk) begin
    operand_a_3 <= {scale_part(word_a[31:16], shift), scale_part(word_a[15:0], shift)};
    operand_b_3 <= {scale_part(word_b[31:16], shift), scale_part(word_b[15:0], shift)};
    factor_3 <= factor;
  end

  // Multiply B by the twiddle factor
  always_ff @(posedge engine_clk) begin
    product_rr <= $signed(operand_b_3[13:0]) * $signed(factor_3[15:0]);
    product_ii <= $signed(operand_b_3[27:14]) * $signed(factor_3[31:16]);
    product_ri <= $signed(operand_b_3[13:0]) * $signed(factor_3[31:16]);
    product_ir <= $signed(operand_b_3[27:14]) * $signed(factor_3[15:0]);
    operand_a_4 <= operand_a_3;
  end

  // Round the complex product to Q.15
  logic signed [30:0] sum_re;
  logic signed [30:0] sum_im;

  assign sum_re = 31'(product_rr) - 31'(product_ii) + 31'sd8192;
  assign sum_im = 31'(product_ri) + 31'(product_ir) + 31'sd8192;

  always_ff @(posedge engine_clk) begin
    twiddled_re <= sum_re[29:14];
    twiddled_im <= sum_im[29:14];
    operand_a_5 <= operand_a_4;
  end

  // Form both results and route them to their banks
  assign write_a = operand_address(write_index, write_stage);
  assign write_b = write_a | (9'd1 << write_stage);
  assign write_odd = ^write_a;

  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic [31:0] sum_word;
  logic [31:0] difference_word;

  assign a_re = 16'($signed(operand_a_5[13:0]));
  assign a_im = 16'($signed(operand_a_5[27:14]));
  assign sum_word = {a_im + twiddled_im, a_re + twiddled_re};
  assign difference_word = {a_im - twiddled_im, a_re - twiddled_re};

  always_ff @(posedge engine_clk) begin
    if (stage_valid[5]) begin
      write_data[0] <= write_odd ? difference_word : sum_word;
      write_data[1] <= write_odd ? sum_word : difference_word;
      write_row[0] <= write_odd ? write_b[8:1] : write_a[8:1];
      write_row[1] <= write_odd ? write_a[8:1] : write_b[8:1];
    end
  end

  // Count the writes of each stage
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_stage <= '0;
      write_index <= '0;
    end else if (start_request || !cfg_fft_en) begin
      write_stage <= '0;
      write_index <= '0;
    end else if (stage_valid[5]) begin
      write_index <= write_index + 8'd1;
      if (write_index == 8'd255) begin
        write_stage <= write_stage + 4'd1;
      end
    end
  end

  // Power pass reads and busy status

  logic bin_bank;
  logic bin_pending;
  logic bin_select;

  // Align the bank select with the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_pending <= 1'b0;
    end else begin
      bin_pending <= bin_read;
    end
  end

  always_ff @(posedge clk) begin
    if (bin_read) begin
      bin_bank <= ^bin_addr;
    end
    if (bin_pending) begin
      bin_select <= bin_bank;
    end
  end

  assign bin_data = ram_rd_data[engine_pair][bin_select];

  // Hold busy from transform start to the end of the power pass
  // The flag is status for the register side, so it takes the reset synchronously.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fft_busy <= 1'b0;
    end else if (!cfg_fft_en) begin
      fft_busy <= 1'b0;
    end else if (start_request) begin
      fft_busy <= 1'b1;
    end else if (pass_done) begin
      fft_busy <= 1'b0;
    end
  end

  // Macros

  logic        ram_wr_en [2][2];
  logic [7:0]  ram_wr_addr [2][2];
  logic [31:0] ram_wr_data [2][2];
  logic        ram_rd_en [2][2];
  logic [7:0]  ram_rd_addr [2][2];

  // Share port 0 between collection and transform, port 1 between transform and power pass
  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (write_enable && engine_pair == pair[0]) begin
          ram_wr_en[pair][bank] = 1'b1;
          ram_wr_addr[pair][bank] = write_row[bank];
          ram_wr_data[pair][bank] = write_data[bank];
        end else begin
          ram_wr_en[pair][bank] = collect_write && collect_to_pair == pair[0] && collect_bank == bank[0];
          ram_wr_addr[pair][bank] = collect_row;
          ram_wr_data[pair][bank] = collect_data;
        end
        if (bin_read) begin
          ram_rd_en[pair][bank] = engine_pair == pair[0] && (^bin_addr) == bank[0];
          ram_rd_addr[pair][bank] = bin_addr[8:1];
        end else begin
          ram_rd_en[pair][bank] = read_enable && engine_pair == pair[0];
          ram_rd_addr[pair][bank] = read_row[bank];
        end
      end
    end
  end

  spx_sram_256x32 u_fft_ram0_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (ram_wr_en[0][0]),
    .wr_addr (ram_wr_addr[0][0]),
    .wr_data (ram_wr_data[0][0]),
    .rd_en   (ram_rd_en[0][0]),
    .rd_addr (ram_rd_addr[0][0]),
    .rd_data (ram_rd_data[0][0])
  );

  spx_sram_256x32 u_fft_ram0_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (ram_wr_en[0][1]),
    .wr_addr (ram_wr_addr[0][1]),
    .wr_data (ram_wr_data[0][1]),
    .rd_en   (ram_rd_en[0][1]),
    .rd_addr (ram_rd_addr[0][1]),
    .rd_data (ram_rd_data[0][1])
  );

  spx_sram_256x32 u_fft_ram1_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (ram_wr_en[1][0]),
    .wr_addr (ram_wr_addr[1][0]),
    .wr_data (ram_wr_data[1][0]),
    .rd_en   (ram_rd_en[1][0]),
    .rd_addr (ram_rd_addr[1][0]),
    .rd_data (ram_rd_data[1][0])
  );

  spx_sram_256x32 u_fft_ram1_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (ram_wr_en[1][1]),
    .wr_addr (ram_wr_addr[1][1]),
    .wr_data (ram_wr_data[1][1]),
    .rd_en   (ram_rd_en[1][1]),
    .rd_addr (ram_rd_addr[1][1]),
    .rd_data (ram_rd_data[1][1])
  );

  // Rules

  // Check that the two operand reads of a cycle go to different macros
  assert property (@(posedge clk) disable iff (!rst_n) !issue_now || ((^read_a) != (^read_b)));

  // Check that the power pass never reads while the engine does
  assert property (@(posedge clk) disable iff (!rst_n) !(bin_read && read_enable));

  // Check that a collection never writes into the pair being transformed or read out
  assert property (@(posedge clk) disable iff (!rst_n) !(collect_write && fft_busy) || (collect_to_pair != engine_pair));

  // Check that a transform starts only when the last one and its power pass have ended
  assert property (@(posedge clk) disable iff (!rst_n) !(start_request && fft_busy));

endmodule
