// SRAM wrapper 512x32
module spx_sram_512x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        cs,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] macro_dout;
  logic [31:0] macro_dout_unused;
  logic        read_issued;
  logic [31:0] read_data;
  logic        macro_clk;

  // Clock the macro only in the cycles that access it
  // The macro's clock pin draws the same power whether or not it is selected.
  spx_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (cs),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  // Use port 0 and tie off port 1
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (macro_clk),
    .csb0   (~cs),
    .web0   (~we),
    .wmask0 (4'b1111),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (macro_dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (macro_dout_unused)
  );

  // Remember a read for the next edge
  always_ff @(posedge clk) begin
    read_issued <= cs & ~we;
  end

  // Capture read data straight from the macro pins
  // The macro output is only defined in the cycle after a read, so the register loads then and holds otherwise.
  always_ff @(posedge clk) begin
    if (read_issued) begin
      read_data <= macro_dout;
    end
  end

  assign rdata = read_data;

endmodule
