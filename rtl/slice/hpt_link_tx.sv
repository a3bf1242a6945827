// Link transmitter: one record per cycle against the spine's credits.
module hpt_link_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        credit,          // registered link_credit
  input  logic        queue_ready,     // the victim queue holds a record
  input  logic [63:0] queue_head,
  output logic        send,            // pops the queue at this edge
  output logic        link_valid,
  output logic [63:0] link_data
);

  import hpt_pkg::LINK_CREDITS;

  logic [2:0] credits;
  logic       data_clk;

  // CREDITS
  // A credit that arrives in this cycle can be spent at once, which keeps the loop at four cycles.
  assign send = queue_ready & ((credits != 3'd0) | credit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(LINK_CREDITS);
    end else if (send & ~credit) begin
      credits <= credits - 3'd1;
    end else if (credit & ~send) begin
      credits <= credits + 3'd1;
    end
  end

  // SEND REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= send;
    end
  end

  // The data register holds between records, so it is gated on send.
  hpt_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    link_data <= queue_head;
  end

endmodule
