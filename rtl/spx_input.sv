// Input stream capture
module spx_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_run,
  input  logic        ref_valid,
  input  logic [15:0] ref_i,
  input  logic [15:0] ref_q,
  input  logic        obs_valid,
  input  logic [11:0] obs_i,
  input  logic [11:0] obs_q,
  output logic        ref_accept,
  output logic [31:0] ref_data,
  output logic        obs_accept,
  output logic [23:0] obs_data,
  output logic        ev_ref_drop,
  output logic        ev_obs_drop
);

  logic       ref_valid_q;
  logic       obs_valid_q;
  logic       run_q;
  logic [2:0] ref_history;
  logic [2:0] obs_history;

  // capture strobes and RUN at the west pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_valid_q <= 1'b0;
      obs_valid_q <= 1'b0;
      run_q       <= 1'b0;
    end else begin
      ref_valid_q <= ref_valid;
      obs_valid_q <= obs_valid;
      run_q       <= cfg_run;
    end
  end

  // capture samples
  always_ff @(posedge clk) begin
    ref_data <= {ref_q, ref_i};
    obs_data <= {obs_q, obs_i};
  end

  // check the rate against the three previous edges
  assign ref_accept  = ref_valid_q & run_q & ~|ref_history;
  assign obs_accept  = obs_valid_q & run_q & ~|obs_history;
  assign ev_ref_drop = ref_valid_q & run_q & |ref_history;
  assign ev_obs_drop = obs_valid_q & run_q & |obs_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_history <= '0;
      obs_history <= '0;
    end else begin
      ref_history <= {ref_history[1:0], ref_accept};
      obs_history <= {obs_history[1:0], obs_accept};
    end
  end

endmodule
