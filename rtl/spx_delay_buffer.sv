// Reference delay buffer
module spx_delay_buffer #(
  parameter int TAPS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ref_accept,
  input  logic [31:0] ref_data,
  input  logic        obs_accept,
  input  logic [7:0]  slot_phase,
  input  logic        load_delay_pulse,
  input  logic [9:0]  cfg_delay_value,
  input  logic        corr_result_valid,
  input  logic [9:0]  corr_delay,
  input  logic        corr_read,
  input  logic [9:0]  corr_lag_read,
  output logic [31:0] filter_data,
  output logic [31:0] corr_data,
  output logic        corr_applied,
  output logic        slot_restart,
  output logic        slot_adapt_ok,
  output logic [10:0] fill_count,
  output logic [9:0]  delay_current
);

  localparam logic [9:0]  DelayMin = 10'd2;
  localparam logic [9:0]  DelayMax = 10'(1023 - TAPS);
  localparam logic [11:0] AdaptMargin = 12'(TAPS + 1);

  logic [9:0]  write_pointer;
  logic [9:0]  write_pointer_next;
  logic [10:0] fill_next;
  logic [9:0]  delay_request;
  logic [9:0]  delay_slot;
  logic [9:0]  delay_slot_next;
  logic        software_pending;
  logic        software_pending_next;
  logic        corr_pending;
  logic        corr_take;
  logic [9:0]  filter_address;
  logic        filter_written;
  logic [9:0]  corr_address;
  logic        filter_bank;
  logic        filter_zero;
  logic        corr_bank;
  logic        write_pending;
  logic [31:0] write_buffer;
  logic [9:0]  write_address;
  logic        write_go;
  logic        ram_read;
  logic [1:0]  ram_cs;
  logic [9:0]  ram_address;
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata0;
  logic [31:0] ram_rdata1;

  // count accepted reference samples
  assign write_pointer_next = write_pointer + 10'(ref_accept);
  assign fill_next = fill_count + {10'd0, ref_accept & ~fill_count[10]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count <= '0;
    end else begin
      fill_count <= fill_next;
    end
  end

  // clamp the software delay
  always_ff @(posedge clk) begin
    if (cfg_delay_value < DelayMin) begin
      delay_request <= DelayMin;
    end else if (cfg_delay_value > DelayMax) begin
      delay_request <= DelayMax;
    end else begin
      delay_request <= cfg_delay_value;
    end
  end

  // select the delay of the next slot
  // A software load arriving after a correlator result still wins, and a result
  // arriving while a software load waits leaves the software value in place.
  assign corr_take = corr_result_valid & ~corr_pending;
  assign software_pending_next = load_delay_pulse | (software_pending & ~obs_accept);
  assign corr_applied = obs_accept & corr_pending;

  always_comb begin
    delay_slot_next = delay_slot;
    if (load_delay_pulse) begin
      delay_slot_next = delay_request;
    end else if (corr_take && !(software_pending && !obs_accept)) begin
      delay_slot_next = corr_delay;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_slot       <= DelayMin;
      software_pending <= 1'b0;
      corr_pending     <= 1'b0;
    end else begin
      delay_slot       <= delay_slot_next;
      software_pending <= software_pending_next;
      corr_pending     <= corr_take | (corr_pending & ~obs_accept);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_current <= DelayMin;
    end else if (obs_accept) begin
      delay_current <= delay_slot;
    end
  end

  // precompute the filter read of the next slot
  // The slot start (obs_accept) comes late in the cycle, so the address and the
  // written check are registered from the next-state pointer and delay.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_address <= 10'h3ff;
      filter_written <= 1'b0;
    end else begin
      filter_address <= write_pointer_next + 10'd1 - delay_slot_next;
      filter_written <= (fill_next + 11'd1) >= {1'b0, delay_slot_next};
    end
  end

  // mark restarts and the adaptation condition of a slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_restart  <= 1'b0;
      slot_adapt_ok <= 1'b0;
    end else if (obs_accept) begin
      slot_restart  <= software_pending | corr_pending;
      slot_adapt_ok <= {1'b0, fill_count} >= {2'b00, delay_slot} + AdaptMargin;
    end
  end

  // register the read selections of the slot
  always_ff @(posedge clk) begin
    if (obs_accept) begin
      corr_address <= write_pointer - 10'd1 - corr_lag_read;
      filter_bank    <= filter_address[9];
      filter_zero    <= ~filter_written;
    end
    if (slot_phase[0]) begin
      corr_bank <= corr_address[9];
    end
  end

  // hold a reference write that meets a slot read
  assign write_go = (ref_accept | write_pending) & ~obs_accept & ~slot_phase[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= (ref_accept | write_pending) & ~write_go;
    end
  end

  always_ff @(posedge clk) begin
    if (ref_accept) begin
      write_buffer  <= ref_data;
      write_address <= write_pointer;
    end
  end

  // share the macro port between the slot reads and the write
  always_comb begin
    ram_read = 1'b0;
    if (obs_accept) begin
      ram_address = filter_address;
      ram_read    = filter_written;
    end else if (slot_phase[0]) begin
      ram_address = corr_address;
      ram_read    = corr_read;
    end else if (ref_accept) begin
      ram_address = write_pointer;
    end else begin
      ram_address = write_address;
    end
  end

  assign ram_wdata = ref_accept ? ref_data : write_buffer;
  assign ram_cs[0] = (ram_read | write_go) & ~ram_address[9];
  assign ram_cs[1] = (ram_read | write_go) & ram_address[9];

  spx_sram_512x32 u_delay_ram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .cs      (ram_cs[0]),
    .we      (write_go),
    .addr    (ram_address[8:0]),
    .wdata   (ram_wdata),
    .rdata   (ram_rdata0)
  );

  spx_sram_512x32 u_delay_ram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .cs      (ram_cs[1]),
    .we      (write_go),
    .addr    (ram_address[8:0]),
    .wdata   (ram_wdata),
    .rdata   (ram_rdata1)
  );

  // select the read data and zero unwritten positions
  assign filter_data = filter_zero ? 32'd0 : (filter_bank ? ram_rdata1 : ram_rdata0);
  assign corr_data = corr_bank ? ram_rdata1 : ram_rdata0;

  // Reference samples are four edges apart, so a held write always drains first.
  assert property (@(posedge clk) disable iff (!rst_n) !(ref_accept && write_pending));

endmodule
