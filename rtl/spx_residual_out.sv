// Residual stream output
module spx_residual_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        res_valid,
  input  logic [31:0] res_data,
  input  logic        res_tready,
  output logic [31:0] res_tdata,
  output logic        res_tvalid,
  output logic        ev_res_drop
);

  logic [2:0]       stage_valid;
  logic [2:0][31:0] stage_data;
  logic             load;
  logic [2:0]       stage_load;
  logic [2:0][31:0] stage_in;
  logic [2:0]       stage_clk;
  logic             east_clk;

  // carry the residual across the die in three stages, t+2 to t+4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], res_valid};
    end
  end

  // clock each stage only when a valid word moves into it
  assign stage_load = {stage_valid[1:0], res_valid};
  assign stage_in[0] = res_data;
  assign stage_in[1] = stage_data[0];
  assign stage_in[2] = stage_data[1];

  for (genvar stage = 0; stage < 3; stage++) begin : g_stage
    spx_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_load[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );

    always_ff @(posedge stage_clk[stage]) begin
      stage_data[stage] <= stage_in[stage];
    end
  end

  // load the east register at t+5 when it is empty or being accepted
  // The ready input arrives late, so it feeds only these east flops.
  assign load = stage_valid[2] & (~res_tvalid | res_tready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_tvalid  <= 1'b0;
      ev_res_drop <= 1'b0;
    end else begin
      res_tvalid  <= stage_valid[2] | (res_tvalid & ~res_tready);
      ev_res_drop <= stage_valid[2] & res_tvalid & ~res_tready;
    end
  end

  spx_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge east_clk) begin
    res_tdata <= stage_data[2];
  end

endmodule
