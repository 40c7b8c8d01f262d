// Spur report buffer and link
module spx_spur_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         report_valid,
  input  logic [3:0]   report_count,
  input  logic [4:0]   report_exp,
  input  logic [255:0] report_power,
  input  logic [71:0]  report_bin,
  input  logic         spur_ready,
  output logic         spur_valid,
  output logic [63:0]  spur_data,
  output logic         ev_report,
  output logic         ev_report_drop,
  output logic         report_busy,
  output logic [7:0]   report_seq
);

  localparam int QUEUE = 7;

  // Pack one record
  function automatic logic [63:0] record(input logic [31:0] power, input logic [8:0] bin,
                                         input logic [2:0] rank, input logic last, input logic [3:0] count,
                                         input logic [4:0] exponent, input logic [7:0] sequence_number);
    record = {2'b00, sequence_number, exponent, count, last, rank, bin, power};
  endfunction

  logic [31:0] queue_power [QUEUE];
  logic [8:0]  queue_bin [QUEUE];
  logic [2:0]  pending;
  logic [2:0]  next_rank;
  logic [3:0]  held_count;
  logic [4:0]  held_exp;
  logic [7:0]  held_seq;
  logic        load;
  logic        link_free;
  logic        advance;
  logic        queue_clk;
  logic        link_clk;
  logic [63:0] first_record;
  logic [63:0] next_record;

  // Take a report only while the link is empty
  // A report that arrives in the cycle where the last record is accepted is still dropped, so that
  // spur_ready drives nothing but load enables.
  assign load = report_valid & ~spur_valid;
  assign link_free = ~spur_valid | spur_ready;
  assign advance = link_free & (load | (pending != 3'd0));

  assign first_record = record(report_power[31:0], report_bin[8:0], 3'd0, report_count <= 4'd1,
                               report_count, report_exp, report_seq);
  assign next_record = record(queue_power[0], queue_bin[0], next_rank, pending == 3'd1,
                              held_count, held_exp, held_seq);

  // Drive the link registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spur_valid <= 1'b0;
    end else if (link_free) begin
      spur_valid <= load | (pending != 3'd0);
    end
  end

  spx_clock_gate u_link_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (link_clk)
  );

  always_ff @(posedge link_clk or negedge rst_n) begin
    if (!rst_n) begin
      spur_data <= '0;
    end else begin
      spur_data <= load ? first_record : next_record;
    end
  end

  // Mirror the link state for the register side, with a synchronous reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_busy <= 1'b0;
    end else if (link_free) begin
      report_busy <= load | (pending != 3'd0);
    end
  end

  // Hold the rest of the report and step through it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      next_rank <= '0;
    end else if (load) begin
      pending <= (report_count > 4'd1) ? 3'(report_count - 4'd1) : 3'd0;
      next_rank <= 3'd1;
    end else if (advance) begin
      pending <= pending - 3'd1;
      next_rank <= next_rank + 3'd1;
    end
  end

  // Clock the queue only when it loads or moves
  spx_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (load | advance),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (load) begin
      for (int i = 0; i < QUEUE; i++) begin
        queue_power[i] <= report_power[32*(i+1) +: 32];
        queue_bin[i] <= report_bin[9*(i+1) +: 9];
      end
      held_count <= report_count;
      held_exp <= report_exp;
      held_seq <= report_seq;
    end else begin
      for (int i = 0; i < QUEUE - 1; i++) begin
        queue_power[i] <= queue_power[i+1];
        queue_bin[i] <= queue_bin[i+1];
      end
    end
  end

  // Number every completed report
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_seq <= '0;
    end else if (report_valid) begin
      report_seq <= report_seq + 8'd1;
    end
  end

  // Raise the queued or dropped event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_report <= 1'b0;
      ev_report_drop <= 1'b0;
    end else begin
      ev_report <= load;
      ev_report_drop <= report_valid & spur_valid;
    end
  end

endmodule
