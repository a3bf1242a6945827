// Link transmitter sending one record per cycle against the spine's credits.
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

  logic [2:0]  credits;
  logic        data_clk;
  logic [18:0] tag;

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

  // The queue holds tag and set, so the low page bits are rebuilt from them on the way out, away from the
  // queue's write bus.
  assign tag = queue_head[63:45];

  always_ff @(posedge data_clk) begin
    link_data <= {tag, queue_head[44:38] ^ tag[6:0] ^ tag[13:7] ^ {2'b00, tag[18:14]}, queue_head[37:0]};
  end

endmodule
