// Scan shift testbench
`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN = 1024;
  localparam real HALF_PERIOD_NS = 25.0;
  localparam int STATE_INTERVAL = 16;
  localparam int MAX_REPORTED = 5;

  `include "chains.svh"

  localparam int CYCLES = 2 * PATTERN + LONGEST + 1;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stream [CYCLES];
  int errors = 0;

  spx dut (
    .core_clk       (clock),
    .reg_clk        (clock),
    .core_rst_n     (1'b1),
    .reg_rst_n      (1'b1),
    .ref_valid      (1'b0),
    .ref_i          (16'd0),
    .ref_q          (16'd0),
    .obs_valid      (1'b0),
    .obs_i          (12'd0),
    .obs_q          (12'd0),
    .res_tdata      (),
    .res_tvalid     (),
    .res_tready     (1'b1),
    .spur_data      (),
    .spur_valid     (),
    .spur_ready     (1'b1),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .irq            (),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clock gate cells of each size in the netlist, enable low
  logic gate_test_enable = 1'b0;
  logic [2:0] gated;
  int gated_edges [3];

  sky130_fd_sc_hd__sdlclkp_1 u_gate_1 (.CLK(clock), .GATE(1'b0), .SCE(gate_test_enable), .GCLK(gated[0]));
  sky130_fd_sc_hd__sdlclkp_2 u_gate_2 (.CLK(clock), .GATE(1'b0), .SCE(gate_test_enable), .GCLK(gated[1]));
  sky130_fd_sc_hd__sdlclkp_4 u_gate_4 (.CLK(clock), .GATE(1'b0), .SCE(gate_test_enable), .GCLK(gated[2]));

  always @(posedge gated[0]) gated_edges[0]++;
  always @(posedge gated[1]) gated_edges[1]++;
  always @(posedge gated[2]) gated_edges[2]++;

  always #(HALF_PERIOD_NS) clock = ~clock;

  task automatic check_gates(input logic test_enable, input int expected);
    @(negedge clock);
    gate_test_enable = test_enable;
    @(negedge clock);
    gated_edges = '{0, 0, 0};
    repeat (16) @(negedge clock);
    foreach (gated_edges[size]) begin
      if (gated_edges[size] != expected) begin
        $display("scan: FAIL: sdlclkp size %0d, SCE %0b: %0d gated edges in 16 cycles, expected %0d",
                 1 << size, test_enable, gated_edges[size], expected);
        errors++;
      end
    end
    $display("scan: clock gates with GATE 0, SCE %0b: %0d, %0d, %0d edges in 16 cycles",
             test_enable, gated_edges[0], gated_edges[1], gated_edges[2]);
  endtask

  // Fill each chain's stream with a random pattern, its complement and random flush bits
  task automatic make_streams();
    for (int cycle = 0; cycle < PATTERN; cycle++) begin
      stream[cycle] = CHAINS'($urandom);
      stream[cycle + PATTERN] = ~stream[cycle];
    end
    for (int cycle = 2 * PATTERN; cycle < CYCLES; cycle++) begin
      stream[cycle] = CHAINS'($urandom);
    end
  endtask

  // Find the delay that the output does follow
  function automatic int seen_delay(input int chain, input int last_cycle, input logic seen [CYCLES]);
    for (int delay = 1; delay <= LONGEST + 8; delay++) begin
      bit match;
      match = 1'b1;
      for (int cycle = LONGEST + 8; cycle <= last_cycle && match; cycle++) begin
        if (seen[cycle] !== stream[cycle - delay][chain]) match = 1'b0;
      end
      if (match) return delay;
    end
    return -1;
  endfunction

  logic seen [CHAINS][CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int misplaced [CHAINS];
  int unknown [CHAINS];

  initial begin
    $display("scan: chains %0d, longest %0d, %0d shift cycles at %0.1f ns", CHAINS, LONGEST, CYCLES,
             2 * HALF_PERIOD_NS);

    // Check the clock gate model opens with its test enable
    check_gates(1'b1, 16);
    check_gates(1'b0, 0);

    make_streams();
    compared = '{default: 0};
    mismatches = '{default: 0};
    misplaced = '{default: 0};
    unknown = '{default: 0};

    // Sample the outputs and drive the next bit at each falling edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        length = CHAIN_LENGTH[chain];
        seen[chain][cycle] = scan_out[chain];
        if (cycle >= length) begin
          compared[chain]++;
          if ($isunknown(scan_out[chain])) unknown[chain]++;
          if (scan_out[chain] !== stream[cycle - length][chain]) begin
            mismatches[chain]++;
            if (mismatches[chain] <= MAX_REPORTED) begin
              $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       stream[cycle - length][chain]);
            end
          end

          // Check each flop's place in its chain every few cycles
          if (cycle % STATE_INTERVAL == 0) begin
            for (int position = 1; position <= length; position++) begin
              if (chain_state[chain][position - 1] !== stream[cycle - position][chain]) begin
                misplaced[chain]++;
                if (misplaced[chain] <= MAX_REPORTED) begin
                  $display("scan: chain %0d cycle %0d: flop at position %0d holds %b, expected %b", chain,
                           cycle, position, chain_state[chain][position - 1], stream[cycle - position][chain]);
                end
              end
            end
          end
        end
      end
      scan_in = stream[cycle];
      if (cycle > 0 && cycle % 512 == 0) $display("scan: cycle %0d of %0d", cycle, CYCLES);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      string verdict;
      verdict = (mismatches[chain] == 0 && misplaced[chain] == 0 && unknown[chain] == 0) ? "ok" : "FAIL";
      if (mismatches[chain] != 0) begin
        $display("scan: chain %0d: output follows the input %0d cycles late, the report gives %0d", chain,
                 seen_delay(chain, CYCLES - 1, seen[chain]), CHAIN_LENGTH[chain]);
      end
      $display("scan: chain %0d %s length %0d: %0d bits compared, %0d wrong, %0d X, %0d flop states wrong: %s",
               chain, CHAIN_CLOCK[chain], CHAIN_LENGTH[chain], compared[chain], mismatches[chain], unknown[chain],
               misplaced[chain], verdict);
      errors += mismatches[chain] + unknown[chain] + misplaced[chain];
    end

    if (errors != 0) begin
      $display("SCAN SHIFT FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
