// Bin power and accumulation
module spx_power (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_fft_en,
  input  logic [7:0]  cfg_acc_frames,
  input  logic        xform_done,
  input  logic [4:0]  frame_exp,
  output logic        bin_read,
  output logic [8:0]  bin_addr,
  input  logic [31:0] bin_data,
  output logic        pass_done,
  output logic [4:0]  acc_exp,
  output logic        search_start,
  output logic        search_valid,
  output logic [8:0]  search_bin,
  output logic [31:0] search_value
);

  // Accumulation period

  logic       pass_start;
  logic [7:0] period_frame;
  logic       first_frame_now;
  logic       last_frame_now;
  logic [4:0] exp_next;

  assign pass_start = xform_done & cfg_fft_en;
  assign first_frame_now = (period_frame == 8'd0);
  assign last_frame_now = (period_frame >= cfg_acc_frames);

  // Align the period exponent to the new frame
  always_comb begin
    if (first_frame_now || frame_exp > acc_exp) begin
      exp_next = frame_exp;
    end else begin
      exp_next = acc_exp;
    end
  end

  // Count the frames of the period
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_frame <= '0;
    end else if (!cfg_fft_en) begin
      period_frame <= '0;
    end else if (pass_start) begin
      period_frame <= last_frame_now ? 8'd0 : period_frame + 8'd1;
    end
  end

  // Reset the exponent synchronously, because the register side reads it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_exp <= '0;
    end else if (!cfg_fft_en) begin
      acc_exp <= '0;
    end else if (pass_start) begin
      acc_exp <= exp_next;
    end
  end

  // Pass sequencing

  logic       pass_clk;
  logic       pass_enable;
  logic       pass_active;
  logic       issuing;
  logic [8:0] issue_bin;
  logic       first_frame;
  logic       last_frame;
  logic [4:0] acc_steps;
  logic [4:0] new_steps;
  logic [8:1] stage_valid;
  logic [8:0] read_bin;
  logic [8:0] write_bin;
  logic       ram_cs;
  logic       ram_we;
  logic [8:0] ram_addr;
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata;
  logic       last_write;

  assign pass_enable = pass_active | xform_done | pass_done;
  assign last_write = ram_cs & ram_we & (ram_addr == 9'd511);

  spx_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (pass_enable),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  // Start, issue the bin reads every other cycle and end after the last write
  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      issuing <= 1'b0;
      issue_bin <= '0;
      bin_read <= 1'b0;
      stage_valid <= '0;
      pass_done <= 1'b0;
      search_start <= 1'b0;
    end else if (!cfg_fft_en) begin
      pass_active <= 1'b0;
      issuing <= 1'b0;
      bin_read <= 1'b0;
      stage_valid <= '0;
      pass_done <= 1'b0;
      search_start <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[7:1], bin_read};
      search_start <= pass_start & last_frame_now;
      pass_done <= last_write;
      bin_read <= issuing & ~bin_read;
      if (pass_start) begin
        pass_active <= 1'b1;
        issuing <= 1'b1;
        issue_bin <= '0;
      end else if (last_write) begin
        pass_active <= 1'b0;
      end
      if (issuing && !bin_read) begin
        issue_bin <= issue_bin + 9'd1;
        if (issue_bin == 9'd511) begin
          issuing <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge pass_clk) begin
    if (issuing && !bin_read) begin
      bin_addr <= issue_bin;
    end
  end

  // Take the period flags and alignment shifts for this frame
  always_ff @(posedge pass_clk) begin
    if (pass_start) begin
      first_frame <= first_frame_now;
      last_frame <= last_frame_now;
      acc_steps <= exp_next - acc_exp;
      new_steps <= exp_next - frame_exp;
    end
  end

  // Power of each bin

  logic [15:0] square_in;
  logic [29:0] square;
  logic [29:0] square_re;
  logic [29:0] power;
  logic [21:0] power_new;

  assign power = square_re + square;

  // Load the real part, then the imaginary part of the same read
  always_ff @(posedge pass_clk) begin
    if (stage_valid[2]) begin
      square_in <= bin_data[15:0];
    end else if (stage_valid[3]) begin
      square_in <= bin_data[31:16];
    end
  end

  // Square one part per cycle
  always_ff @(posedge pass_clk) begin
    square <= $signed(square_in) * $signed(square_in);
    if (stage_valid[4]) begin
      square_re <= square;
    end
    if (stage_valid[5]) begin
      power_new <= power[29:8];
    end
  end

  // Accumulation in the power macro

  logic [31:0] acc_aligned;
  logic [21:0] new_aligned;
  logic [31:0] acc_sum;

  // Align the stored word and the new power to the period exponent
  always_ff @(posedge pass_clk) begin
    if (stage_valid[6]) begin
      acc_aligned <= first_frame ? 32'd0 : ram_rdata >> {acc_steps, 1'b0};
      new_aligned <= power_new >> {new_steps, 1'b0};
    end
    if (stage_valid[7]) begin
      acc_sum <= acc_aligned + {10'd0, new_aligned};
    end
  end

  // Read the stored word, then write the sum
  // The sum needs no saturation: p' is below 2^22 and a period holds at most 256 frames, so the word
  // stays below 2^30.
  // Reads go out at stage 3 and writes at stage 8 of bins issued two cycles apart, so they never meet.
  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_cs <= 1'b0;
      ram_we <= 1'b0;
      read_bin <= '0;
      write_bin <= '0;
    end else if (!cfg_fft_en || pass_start) begin
      ram_cs <= 1'b0;
      ram_we <= 1'b0;
      read_bin <= '0;
      write_bin <= '0;
    end else if (stage_valid[3]) begin
      ram_cs <= ~first_frame;
      ram_we <= 1'b0;
      read_bin <= read_bin + 9'd1;
    end else if (stage_valid[8]) begin
      ram_cs <= 1'b1;
      ram_we <= 1'b1;
      write_bin <= write_bin + 9'd1;
    end else begin
      ram_cs <= 1'b0;
      ram_we <= 1'b0;
    end
  end

  always_ff @(posedge pass_clk) begin
    if (stage_valid[3]) begin
      ram_addr <= read_bin;
    end else if (stage_valid[8]) begin
      ram_addr <= write_bin;
      ram_wdata <= acc_sum;
    end
  end

  // Check that the sum stays within 32 bits
  assert property (@(posedge clk) disable iff (!rst_n)
                   !stage_valid[7] || ((33'(acc_aligned) + 33'(new_aligned)) < 33'h1_0000_0000));

  spx_sram_512x32 u_power_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .cs      (ram_cs),
    .we      (ram_we),
    .addr    (ram_addr),
    .wdata   (ram_wdata),
    .rdata   (ram_rdata)
  );

  // Final values to the peak search

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_valid <= 1'b0;
    end else if (!cfg_fft_en) begin
      search_valid <= 1'b0;
    end else begin
      search_valid <= stage_valid[8] & last_frame;
    end
  end

  assign search_bin = ram_addr;
  assign search_value = ram_wdata;

endmodule
