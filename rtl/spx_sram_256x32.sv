// SRAM wrapper 256x32
module spx_sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] macro_dout0_unused;
  logic [31:0] macro_dout1;
  logic        read_issued;
  logic [31:0] read_data;
  logic        write_clk;
  logic        read_clk;

  // Clock each port only in the cycles that use it
  // The macro's clock pins draw the same power whether or not the port is selected.
  spx_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  spx_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rd_en),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // Write through port 0, read through port 1
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (write_clk),
    .csb0   (~wr_en),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (macro_dout0_unused),
    .clk1   (read_clk),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (macro_dout1)
  );

  // Remember a read for the next edge
  always_ff @(posedge clk) begin
    read_issued <= rd_en;
  end

  // Capture read data straight from the macro pins
  // The macro output is only defined in the cycle after a read, so the register loads then and holds otherwise.
  always_ff @(posedge clk) begin
    if (read_issued) begin
      read_data <= macro_dout1;
    end
  end

  assign rd_data = read_data;

  // Check for a read of the word being written
  always_ff @(posedge clk) begin
    if (wr_en && rd_en) begin
      assert (wr_addr != rd_addr)
        else $error("read and write of the same address at one edge");
    end
  end

endmodule
