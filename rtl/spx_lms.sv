// Sign-error LMS update
module spx_lms #(
  parameter int TAPS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [7:0]         slot_phase,
  input  logic [31:0]        res_data,
  input  logic [TAPS*32-1:0] regressor,
  input  logic               slot_restart,
  input  logic               slot_adapt_ok,
  input  logic               cfg_lms_en,
  input  logic [4:0]         cfg_mu,
  input  logic [383:0]       cfg_coef_start,
  output logic [TAPS*32-1:0] coef,
  output logic [383:0]       coef_readback,
  output logic               lms_active
);

  logic        step_clk;
  logic        coef_clk;
  logic        step_enable;
  logic        coef_enable;
  logic        coef_slot;
  logic        adapt;
  logic        restart;
  logic [4:0]  mu;
  logic        error_negative_re;
  logic        error_negative_im;

  logic signed [31:0] coef_re [TAPS];
  logic signed [31:0] coef_im [TAPS];
  logic signed [32:0] step_re [TAPS];
  logic signed [32:0] step_im [TAPS];

  // hold the step size
  always_ff @(posedge clk) begin
    mu <= cfg_mu;
  end

  // decide the coefficient load of the slot at t+2
  assign step_enable = slot_phase[0] & cfg_lms_en & slot_adapt_ok & ~slot_restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt   <= 1'b0;
      restart <= 1'b0;
    end else if (slot_phase[0]) begin
      adapt   <= step_enable;
      restart <= slot_restart;
    end
  end

  // scale the sign-error product at t+2
  spx_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_enable),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  assign error_negative_re = res_data[15];
  assign error_negative_im = res_data[31];

  for (genvar k = 0; k < TAPS; k++) begin : g_step
    logic signed [17:0] sample_re;
    logic signed [17:0] sample_im;
    logic signed [17:0] update_re;
    logic signed [17:0] update_im;

    assign sample_re = 18'(signed'(regressor[32*k +: 16]));
    assign sample_im = 18'(signed'(regressor[32*k+16 +: 16]));

    assign update_re = (error_negative_re ? -sample_re : sample_re)
                     + (error_negative_im ? -sample_im : sample_im);
    assign update_im = (error_negative_im ? -sample_re : sample_re)
                     - (error_negative_re ? -sample_im : sample_im);

    always_ff @(posedge step_clk) begin
      step_re[k] <= $signed({update_re, 15'd0}) >>> mu;
      step_im[k] <= $signed({update_im, 15'd0}) >>> mu;
    end
  end

  // load the whole coefficient set at t+3
  // The gate also opens in reset because these flops take a synchronous reset.
  assign coef_slot = slot_phase[1];
  assign coef_enable = (coef_slot & (adapt | restart)) | ~rst_n;

  spx_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (coef_enable),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  for (genvar k = 0; k < TAPS; k++) begin : g_coef
    logic signed [33:0] next_re;
    logic signed [33:0] next_im;

    assign next_re = 34'(coef_re[k]) + 34'(step_re[k]);
    assign next_im = 34'(coef_im[k]) + 34'(step_im[k]);

    always_ff @(posedge coef_clk) begin
      if (!rst_n) begin
        coef_re[k] <= '0;
        coef_im[k] <= '0;
      end else if (restart) begin
        coef_re[k] <= {cfg_coef_start[32*k +: 16], 16'd0};
        coef_im[k] <= {cfg_coef_start[32*k+16 +: 16], 16'd0};
      end else begin
        coef_re[k] <= saturate(next_re);
        coef_im[k] <= saturate(next_im);
      end
    end

    assign coef[32*k +: 32] = {coef_im[k][31:16], coef_re[k][31:16]};
  end

  assign coef_readback = 384'(coef);

  function automatic logic signed [31:0] saturate(input logic signed [33:0] value);
    if (value > 34'sh0_7fff_ffff) begin
      return 32'sh7fff_ffff;
    end else if (value < -34'sh0_8000_0000) begin
      return 32'sh8000_0000;
    end
    return value[31:0];
  endfunction

  // report whether the last slot adapted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lms_active <= 1'b0;
    end else if (coef_slot) begin
      lms_active <= adapt;
    end
  end

  // The coefficient set that follows an error must load within 8 cycles of the
  // error register. Here it loads at the second edge after it.
  assert property (@(posedge clk) disable iff (!rst_n) slot_phase[0] |=> coef_slot);

endmodule
