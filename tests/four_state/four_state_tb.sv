// Four-state reset testbench
`timescale 1ns / 1ps

module four_state_tb;

  localparam real CORE_HALF_NS = 6.41;
  localparam real REG_HALF_NS = 12.82;
  localparam int RESET_CYCLES = 8;
  localparam int SAMPLE_SPACING = 4;
  localparam int AXI_TIMEOUT = 200;
  localparam int REPORT_TIMEOUT = 12000;
  localparam int MAX_REPORTED = 10;

  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] DELAY_VALUE = 12'h00C;
  localparam logic [11:0] CORR_LAG_START = 12'h010;
  localparam logic [11:0] CORR_LAG_COUNT = 12'h014;
  localparam logic [11:0] CORR_LENGTH = 12'h018;
  localparam logic [11:0] IRQ_ENABLE = 12'h024;
  localparam logic [11:0] COEF_START = 12'h040;
  localparam logic [11:0] CMD = 12'h100;
  localparam logic [11:0] STATUS = 12'h104;
  localparam logic [11:0] DELAY = 12'h108;
  localparam logic [11:0] FILL = 12'h10C;
  localparam logic [11:0] CORR_LAG = 12'h110;
  localparam logic [11:0] IRQ_STATUS = 12'h120;
  localparam logic [11:0] COEF = 12'h140;

  // Ports
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic ref_valid = 1'b0;
  logic [15:0] ref_i = '0;
  logic [15:0] ref_q = '0;
  logic obs_valid = 1'b0;
  logic [11:0] obs_i = '0;
  logic [11:0] obs_q = '0;
  logic [31:0] res_tdata;
  logic res_tvalid;
  logic res_tready = 1'b1;
  logic [63:0] spur_data;
  logic spur_valid;
  logic spur_ready = 1'b1;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic irq;
  logic [7:0] scan_out;

  spx dut (
    .core_clk, .reg_clk, .core_rst_n, .reg_rst_n,
    .ref_valid, .ref_i, .ref_q, .obs_valid, .obs_i, .obs_q,
    .res_tdata, .res_tvalid, .res_tready,
    .spur_data, .spur_valid, .spur_ready,
    .s_axil_awaddr, .s_axil_awvalid, .s_axil_awready,
    .s_axil_wdata, .s_axil_wstrb, .s_axil_wvalid, .s_axil_wready,
    .s_axil_bresp, .s_axil_bvalid, .s_axil_bready,
    .s_axil_araddr, .s_axil_arvalid, .s_axil_arready,
    .s_axil_rdata, .s_axil_rresp, .s_axil_rvalid, .s_axil_rready,
    .irq,
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (8'd0),
    .scan_out
  );

  // Clocks with coinciding rising edges
  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(REG_HALF_NS) reg_clk = ~reg_clk;

  // Output checks, on from the point where both resets have acted
  bit checking = 1'b0;
  bit streaming = 1'b0;
  int errors = 0;
  longint core_cycles = 0;
  int residuals = 0;
  int records = 0;
  int reports = 0;
  int write_responses = 0;
  int read_responses = 0;
  int irq_cycles = 0;

  task automatic flag(input string message);
    errors++;
    if (errors <= MAX_REPORTED) $display("four_state: FAIL at %0.2f ns: %s", $realtime, message);
  endtask

  task automatic expect_known(input string name, input logic [63:0] value, input bit condition = 1'b1);
    if (condition && $isunknown(value)) flag($sformatf("%s is %b", name, value));
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      core_cycles++;
      expect_known("res_tvalid", res_tvalid);
      expect_known("spur_valid", spur_valid);
      expect_known("res_tdata", res_tdata, res_tvalid === 1'b1);
      expect_known("spur_data", spur_data, spur_valid === 1'b1);
      expect_known("s_axil_awready", s_axil_awready);
      expect_known("s_axil_wready", s_axil_wready);
      expect_known("s_axil_bvalid", s_axil_bvalid);
      expect_known("s_axil_arready", s_axil_arready);
      expect_known("s_axil_rvalid", s_axil_rvalid);
      expect_known("irq", irq);
      expect_known("s_axil_bresp", s_axil_bresp, s_axil_bvalid === 1'b1);
      expect_known("s_axil_rresp", s_axil_rresp, s_axil_rvalid === 1'b1);
      expect_known("s_axil_rdata", s_axil_rdata, s_axil_rvalid === 1'b1);
      if (irq === 1'b1) irq_cycles++;
    end
  end

  // Count what the outputs delivered
  always @(posedge core_clk) begin
    if (checking && res_tvalid === 1'b1 && res_tready) residuals++;
    if (checking && spur_valid === 1'b1 && spur_ready) begin
      records++;
      if (spur_data[44] === 1'b1) reports++;
    end
  end

  // Back-pressure both output links at random
  always @(negedge core_clk) begin
    res_tready <= ($urandom_range(7) != 0);
    spur_ready <= ($urandom_range(3) != 0);
  end

  // Reference and observation streams, one sample each every four cycles
  int phase = 0;

  always @(negedge core_clk) begin
    ref_valid = streaming && phase == 0;
    obs_valid = streaming && phase == 1;
    if (ref_valid) begin
      ref_i = 16'($urandom);
      ref_q = 16'($urandom);
    end
    if (obs_valid) begin
      obs_i = 12'($urandom);
      obs_q = 12'($urandom);
    end
    phase = (phase + 1) % SAMPLE_SPACING;
  end

  // Register accesses
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    @(negedge reg_clk);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_wvalid = 1'b1;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1) && waited < AXI_TIMEOUT);
    @(negedge reg_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    while (s_axil_bvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    @(posedge reg_clk);
    @(negedge reg_clk);
    s_axil_bready = 1'b0;
    if (waited >= AXI_TIMEOUT) flag($sformatf("write of 0x%03h timed out", address));
    else write_responses++;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    @(negedge reg_clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (s_axil_arready !== 1'b1 && waited < AXI_TIMEOUT);
    @(negedge reg_clk);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    while (s_axil_rvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    data = s_axil_rdata;
    @(posedge reg_clk);
    @(negedge reg_clk);
    s_axil_rready = 1'b0;
    if (waited >= AXI_TIMEOUT) flag($sformatf("read of 0x%03h timed out", address));
    else read_responses++;
  endtask

  task automatic show(input string name, input logic [11:0] address);
    logic [31:0] data;
    axi_read(address, data);
    $display("four_state: %s = 0x%08h", name, data);
  endtask

  initial begin
    logic [31:0] data;
    int waited;

    // Power up with both resets asserted and every flop and memory word unknown
    $display("four_state: power-up, resets asserted");

    // Start the checks once the resets have acted
    repeat (3) @(posedge reg_clk);
    checking = 1'b1;
    $display("four_state: output checks on");
    repeat (RESET_CYCLES - 3) @(posedge reg_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    $display("four_state: resets released");

    // Set a long delay, so that the first filter reads fall on unwritten positions
    axi_write(DELAY_VALUE, 32'd300);
    axi_write(CMD, 32'h2);
    for (int tap = 0; tap < 4; tap++) axi_write(COEF_START + 12'(4 * tap), $urandom);
    axi_write(CORR_LAG_START, 32'd280);
    axi_write(CORR_LAG_COUNT, 32'd7);
    axi_write(CORR_LENGTH, 32'd15);
    axi_write(IRQ_ENABLE, 32'h3f);

    // Run the canceller, the adaptation and the spectrum path
    axi_write(CTRL, 32'h7);
    streaming = 1'b1;
    $display("four_state: streams on, DELAY_VALUE 300");
    repeat (400) @(posedge core_clk);
    show("FILL", FILL);
    show("DELAY", DELAY);

    // Sweep the correlator and wait for its result
    axi_write(CMD, 32'h1);
    $display("four_state: correlator sweep of lags 280 to 287");
    waited = 0;
    do begin
      axi_read(STATUS, data);
      waited++;
    end while (data[0] !== 1'b0 && waited < 400);
    if (data[0] !== 1'b0) flag("the correlator sweep did not end");
    show("CORR_LAG", CORR_LAG);
    show("DELAY", DELAY);
    show("COEF[0]", COEF);
    show("IRQ_STATUS", IRQ_STATUS);
    axi_write(IRQ_STATUS, 32'h3f);

    // Wait for a spectrum report
    $display("four_state: waiting for a spur report");
    waited = 0;
    while (reports == 0 && waited < REPORT_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    if (reports == 0) flag("no spur report arrived");
    repeat (50) @(posedge core_clk);
    show("STATUS", STATUS);
    show("IRQ_STATUS", IRQ_STATUS);

    // Reset the core alone with a core-side read waiting, then the register side alone
    $display("four_state: core reset alone, FILL read held off");
    fork
      begin
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (20) @(posedge reg_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge reg_clk);
        show("FILL", FILL);
      end
    join
    repeat (400) @(posedge core_clk);
    $display("four_state: register reset alone");
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (6) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    axi_write(CTRL, 32'h7);
    repeat (400) @(posedge core_clk);
    show("FILL", FILL);

    // Stop the streams and let the outputs settle
    streaming = 1'b0;
    axi_write(CTRL, 32'h0);
    repeat (100) @(posedge core_clk);

    $display("four_state: %0d core cycles checked, %0d residuals, %0d spur records in %0d reports", core_cycles,
             residuals, records, reports);
    $display("four_state: %0d writes, %0d reads, irq high for %0d core cycles", write_responses, read_responses,
             irq_cycles);
    if (residuals == 0 || records == 0) flag("a stream output was never exercised");
    if (errors != 0) begin
      $display("FOUR STATE FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("FOUR STATE PASS");
    $finish;
  end

endmodule
