// Residual stream output
module spx_residual_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        res_valid,
  input  logic [31:0] res_data,
  input  logic        res_tready,
  output logic [31:0] res_tdata,
  output logic        res_tvalid,
  output logic        ev_res_drop
);

  logic [2:0]  stage_valid;
  logic [31:0] stage_data [3];
  logic        load;

  // carry the residual across the die in three stages, t+2 to t+4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], res_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_data[0] <= res_data;
    stage_data[1] <= stage_data[0];
    stage_data[2] <= stage_data[1];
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

  always_ff @(posedge clk) begin
    if (load) begin
      res_tdata <= stage_data[2];
    end
  end

endmodule
