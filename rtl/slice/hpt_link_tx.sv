// Link transmitter sending one record per cycle against the spine's credits.
module hpt_link_tx #(
  parameter int DEPTH = 24
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       credit,          // registered link_credit
  input  logic [$clog2(DEPTH+1)-1:0] queue_count,
  input  logic                       record_valid,    // a record waits to enter the queue
  input  logic [63:0]                queue_head,
  output logic                       send,            // pops the queue at this edge
  input  logic                       marker_request,
  input  logic [3:0]                 marker_epoch,
  output logic                       marker_grant,
  output logic                       link_valid,
  output logic [63:0]                link_data
);

  import hpt_pkg::LINK_CREDITS;

  localparam int AHEAD_W = $clog2(DEPTH + 2);

  logic [2:0]         credits;
  logic               credit_ready;
  logic               marker_pending;
  logic [AHEAD_W-1:0] marker_ahead;
  logic [3:0]         marker_epoch_held;
  logic               marker_turn;
  logic               send_marker;
  logic               data_clk;
  logic [18:0]        tag;

  // CREDITS
  // A credit that arrives in this cycle can be spent at once, which keeps the loop at four cycles.
  assign credit_ready = (credits != 3'd0) | credit;
  assign send_marker  = marker_turn & credit_ready;
  assign send         = (queue_count != '0) & credit_ready & ~marker_turn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(LINK_CREDITS);
    end else if ((send | send_marker) & ~credit) begin
      credits <= credits - 3'd1;
    end else if (credit & ~(send | send_marker)) begin
      credits <= credits + 3'd1;
    end
  end

  // MARKER
  // The marker takes no queue entry. It is sent after every record that was queued or waiting to enter
  // when it was granted, so it leaves soon even while S4 makes a record in every cycle.
  assign marker_grant = marker_request & ~marker_pending;
  assign marker_turn  = marker_pending & (marker_ahead == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_pending <= 1'b0;
    end else if (marker_grant) begin
      marker_pending <= 1'b1;
    end else if (send_marker) begin
      marker_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (marker_grant) begin
      marker_ahead      <= AHEAD_W'(queue_count) + AHEAD_W'(record_valid) - AHEAD_W'(send);
      marker_epoch_held <= marker_epoch;
    end else if (send) begin
      marker_ahead <= marker_ahead - 1'b1;
    end
  end

  // SEND REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= send | send_marker;
    end
  end

  // The data register holds between records, so it is gated on a send.
  hpt_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (send | send_marker),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // The queue holds tag and set, so the low page bits are rebuilt from them on the way out, away from the
  // queue's write bus. A marker has page 0, count 0 and every dirty bit set.
  assign tag = queue_head[63:45];

  always_ff @(posedge data_clk) begin
    if (send_marker) begin
      link_data <= {26'd0, 18'd0, 16'hFFFF, marker_epoch_held};
    end else begin
      link_data <= {tag, queue_head[44:38] ^ tag[6:0] ^ tag[13:7] ^ {2'b00, tag[18:14]}, queue_head[37:0]};
    end
  end

endmodule
