// Register file and AXI4-Lite slave
module spx_regs #(
  parameter int TAPS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // AXI4-Lite slave
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,

  // Configuration
  output logic         cfg_run,
  output logic         cfg_lms_en,
  output logic         cfg_fft_en,
  output logic [4:0]   cfg_mu,
  output logic [9:0]   cfg_delay_value,
  output logic [9:0]   cfg_corr_lag_start,
  output logic [9:0]   cfg_corr_lag_count,
  output logic [15:0]  cfg_corr_length,
  output logic [7:0]   cfg_acc_frames,
  output logic [15:0]  cfg_thr_mant,
  output logic [4:0]   cfg_thr_exp,
  output logic [383:0] cfg_coef_start,

  // Commands
  output logic         tgl_corr_start,
  output logic         tgl_load_delay,
  output logic         tgl_clear_counters,
  output logic [5:0]   tgl_irq_clear,
  output logic         reg_in_reset,

  // Core status
  input  logic         core_in_reset,
  input  logic         core_reset_sync_n,
  input  logic [9:0]   delay_current,
  input  logic [10:0]  fill_count,
  input  logic         corr_busy,
  input  logic         corr_clamped,
  input  logic [9:0]   corr_lag,
  input  logic [18:0]  corr_peak,
  input  logic         lms_active,
  input  logic [383:0] coef_readback,
  input  logic         fft_busy,
  input  logic         report_busy,
  input  logic [4:0]   acc_exp,
  input  logic [7:0]   report_seq,
  input  logic [5:0]   irq_status,
  input  logic [15:0]  ref_drop_count,
  input  logic [15:0]  obs_drop_count,
  input  logic [15:0]  res_drop_count,
  input  logic [15:0]  report_drop_count
);

  localparam logic [31:0] BLOCK_ID = 32'h5350_5801;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    WRITE_RESPONSE,
    READ_ACCEPT,
    READ_RESPONSE
  } axi_state_t;

  axi_state_t  state;
  logic        core_held;
  logic        write_held;
  logic        read_held;
  logic        write_start;
  logic        read_start;
  logic        write_core;
  logic        read_core;
  logic        write_stalled;
  logic        read_stalled;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        write_now;
  logic        read_now;
  logic [9:0]  write_word;
  logic [9:0]  read_word;
  logic [31:0] write_mask;
  logic [31:0] write_bits;
  logic [5:0]  command_bits;
  logic [5:0]  irq_enable;
  logic [31:0] read_value;
  logic [11:0][31:0] coef_start;

  // Hold off core-side addresses while the core is in reset
  // The register-side copy of the core reset asserts with core_rst_n, and core_in_reset covers the core's own
  // release, which can come a core edge after the copy's.
  assign core_held  = !core_reset_sync_n || core_in_reset;
  assign write_held = core_held && s_axil_awaddr[11:8] != 4'd0;
  assign read_held  = core_held && s_axil_araddr[11:8] != 4'd0;

  // Serve a complete write first, else a read
  assign write_start = s_axil_awvalid && s_axil_wvalid && !write_held;
  assign read_start  = s_axil_arvalid && !read_held && !write_start;

  // Step the slave through one transfer at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (write_start) begin
            state <= WRITE_ACCEPT;
          end else if (read_start) begin
            state <= READ_ACCEPT;
          end
        end
        WRITE_ACCEPT: begin
          if (!write_stalled) begin
            state <= WRITE_RESPONSE;
          end
        end
        WRITE_RESPONSE: begin
          if (s_axil_bready) begin
            state <= IDLE;
          end
        end
        READ_ACCEPT: begin
          if (!read_stalled) begin
            state <= READ_RESPONSE;
          end
        end
        READ_RESPONSE: begin
          if (s_axil_rready) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Note whether the accepted address is core-side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_core <= 1'b0;
      read_core  <= 1'b0;
    end else if (state == IDLE) begin
      write_core <= s_axil_awaddr[11:8] != 4'd0;
      read_core  <= s_axil_araddr[11:8] != 4'd0;
    end
  end

  // Stall a core-side handshake while the core reset is asserted
  // A core reset that falls after the start of a transfer must still stop its handshake, so the registered ready
  // is masked at once by the synchroniser's asynchronous assertion, and the slave waits in the accept state.
  assign write_stalled = write_core && !core_reset_sync_n;
  assign read_stalled  = read_core && !core_reset_sync_n;

  // Drive the handshake outputs from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awready_q     <= 1'b0;
      wready_q      <= 1'b0;
      arready_q     <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      awready_q     <= (state == IDLE && write_start) || (state == WRITE_ACCEPT && write_stalled);
      wready_q      <= (state == IDLE && write_start) || (state == WRITE_ACCEPT && write_stalled);
      arready_q     <= (state == IDLE && read_start) || (state == READ_ACCEPT && read_stalled);
      s_axil_bvalid <= (state == WRITE_ACCEPT && !write_stalled) || (s_axil_bvalid && !s_axil_bready);
      s_axil_rvalid <= (state == READ_ACCEPT && !read_stalled) || (s_axil_rvalid && !s_axil_rready);
    end
  end

  assign s_axil_awready = awready_q && !write_stalled;
  assign s_axil_wready  = wready_q && !write_stalled;
  assign s_axil_arready = arready_q && !read_stalled;

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // Check that the master keeps its valids up to the handshake
  always_ff @(posedge clk) begin
    if (state == WRITE_ACCEPT) begin
      assert (s_axil_awvalid && s_axil_wvalid)
        else $error("write valids dropped before awready and wready");
    end
    if (state == READ_ACCEPT) begin
      assert (s_axil_arvalid)
        else $error("arvalid dropped before arready");
    end
  end

  // Decode the write at the handshake edge
  assign write_now  = state == WRITE_ACCEPT && !write_stalled;
  assign read_now   = state == READ_ACCEPT && !read_stalled;
  assign write_word = s_axil_awaddr[11:2];
  assign read_word  = s_axil_araddr[11:2];
  assign write_mask = {{8{s_axil_wstrb[3]}}, {8{s_axil_wstrb[2]}}, {8{s_axil_wstrb[1]}}, {8{s_axil_wstrb[0]}}};
  assign write_bits = s_axil_wdata & write_mask;

  // Write the register file
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_run            <= 1'b0;
      cfg_lms_en         <= 1'b0;
      cfg_fft_en         <= 1'b0;
      cfg_mu             <= 5'd12;
      cfg_delay_value    <= 10'd2;
      cfg_corr_lag_start <= 10'd0;
      cfg_corr_lag_count <= 10'd63;
      cfg_corr_length    <= 16'd255;
      cfg_acc_frames     <= 8'd0;
      cfg_thr_mant       <= 16'd0;
      cfg_thr_exp        <= 5'd0;
      irq_enable         <= 6'd0;
    end else if (write_now) begin
      case (write_word)
        10'h001: begin
          if (s_axil_wstrb[0]) begin
            cfg_run    <= s_axil_wdata[0];
            cfg_lms_en <= s_axil_wdata[1];
            cfg_fft_en <= s_axil_wdata[2];
          end
        end
        10'h002: begin
          if (s_axil_wstrb[0]) begin
            cfg_mu <= s_axil_wdata[4:0];
          end
        end
        10'h003: begin
          cfg_delay_value <= (s_axil_wdata[9:0] & write_mask[9:0]) | (cfg_delay_value & ~write_mask[9:0]);
        end
        10'h004: begin
          cfg_corr_lag_start <= (s_axil_wdata[9:0] & write_mask[9:0]) | (cfg_corr_lag_start & ~write_mask[9:0]);
        end
        10'h005: begin
          cfg_corr_lag_count <= (s_axil_wdata[9:0] & write_mask[9:0]) | (cfg_corr_lag_count & ~write_mask[9:0]);
        end
        10'h006: begin
          cfg_corr_length <= (s_axil_wdata[15:0] & write_mask[15:0]) | (cfg_corr_length & ~write_mask[15:0]);
        end
        10'h007: begin
          if (s_axil_wstrb[0]) begin
            cfg_acc_frames <= s_axil_wdata[7:0];
          end
        end
        10'h008: begin
          cfg_thr_mant <= (s_axil_wdata[15:0] & write_mask[15:0]) | (cfg_thr_mant & ~write_mask[15:0]);
          if (s_axil_wstrb[2]) begin
            cfg_thr_exp <= s_axil_wdata[20:16];
          end
        end
        10'h009: begin
          if (s_axil_wstrb[0]) begin
            irq_enable <= s_axil_wdata[5:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Keep start values only for the taps that are built
  for (genvar k = 0; k < 12; k++) begin : g_coef_start
    if (k < TAPS) begin : g_built
      logic start_clk;

      // clock a start value only when it resets or is written
      spx_clock_gate u_start_gate (
        .clk         (clk),
        .enable      (~rst_n | (write_now & write_word == 10'h010 + 10'(k))),
        .test_enable (scan_en),
        .gated_clk   (start_clk)
      );

      always_ff @(posedge start_clk) begin
        if (!rst_n) begin
          coef_start[k] <= '0;
        end else begin
          coef_start[k] <= write_bits | (coef_start[k] & ~write_mask);
        end
      end
    end else begin : g_absent
      assign coef_start[k] = '0;
    end
  end

  assign cfg_coef_start = coef_start;

  // Flip a toggle for every command bit written as one
  assign command_bits = write_bits[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tgl_corr_start     <= 1'b0;
      tgl_load_delay     <= 1'b0;
      tgl_clear_counters <= 1'b0;
      tgl_irq_clear      <= 6'd0;
    end else if (write_now) begin
      if (write_word == 10'h040) begin
        tgl_corr_start     <= tgl_corr_start ^ command_bits[0];
        tgl_load_delay     <= tgl_load_delay ^ command_bits[1];
        tgl_clear_counters <= tgl_clear_counters ^ command_bits[2];
      end
      if (write_word == 10'h048) begin
        tgl_irq_clear <= tgl_irq_clear ^ command_bits[5:0];
      end
    end
  end

  // Pass the in-reset level to the core
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_in_reset <= 1'b1;
    end else begin
      reg_in_reset <= 1'b0;
    end
  end

  // Select the read data
  always_comb begin
    read_value = 32'd0;
    case (read_word)
      10'h000: read_value = BLOCK_ID;
      10'h001: read_value = {29'd0, cfg_fft_en, cfg_lms_en, cfg_run};
      10'h002: read_value = {27'd0, cfg_mu};
      10'h003: read_value = {22'd0, cfg_delay_value};
      10'h004: read_value = {22'd0, cfg_corr_lag_start};
      10'h005: read_value = {22'd0, cfg_corr_lag_count};
      10'h006: read_value = {16'd0, cfg_corr_length};
      10'h007: read_value = {24'd0, cfg_acc_frames};
      10'h008: read_value = {11'd0, cfg_thr_exp, cfg_thr_mant};
      10'h009: read_value = {26'd0, irq_enable};
      10'h00A: read_value = 32'(TAPS);
      10'h041: read_value = {27'd0, report_busy, fft_busy, lms_active, corr_clamped, corr_busy};
      10'h042: read_value = {22'd0, delay_current};
      10'h043: read_value = {21'd0, fill_count};
      10'h044: read_value = {22'd0, corr_lag};
      10'h045: read_value = {13'd0, corr_peak};
      10'h046: read_value = {16'd0, report_seq, 3'd0, acc_exp};
      10'h048: read_value = {26'd0, irq_status};
      10'h049: read_value = {16'd0, ref_drop_count};
      10'h04A: read_value = {16'd0, obs_drop_count};
      10'h04B: read_value = {16'd0, res_drop_count};
      10'h04C: read_value = {16'd0, report_drop_count};
      default: begin
        for (int k = 0; k < TAPS; k++) begin
          if (read_word == 10'h010 + 10'(k)) begin
            read_value = coef_start[k];
          end
          if (read_word == 10'h050 + 10'(k)) begin
            read_value = coef_readback[32*k +: 32];
          end
        end
      end
    endcase
  end

  // Load the read data at the handshake edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axil_rdata <= '0;
    end else if (read_now) begin
      s_axil_rdata <= read_value;
    end
  end

  // Raise the interrupt for enabled causes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
