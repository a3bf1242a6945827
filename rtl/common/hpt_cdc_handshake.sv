// Four-phase request and acknowledge crossing of a held bundle.
module hpt_cdc_handshake #(
  parameter int WIDTH = 1
) (
  // SOURCE DOMAIN
  input  logic             src_clk,
  input  logic             src_clear,    // link closed: drop the request
  input  logic [WIDTH-1:0] src_data,
  output logic             src_done,     // the held bundle was captured
  output logic [WIDTH-1:0] held_data,    // read in the destination only with dst_update

  // DESTINATION DOMAIN
  input  logic             dst_clk,
  input  logic             dst_clear,    // link closed: drop the acknowledge
  output logic             dst_update    // capture held_data at this edge
);

  logic request;
  logic acknowledge;
  logic request_sync;
  logic acknowledge_sync;
  logic start;

  // SOURCE
  hpt_sync u_ack_sync (
    .clk      (src_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  assign start    = !src_clear && !request && !acknowledge_sync;
  assign src_done = !src_clear && request && acknowledge_sync;

  always_ff @(posedge src_clk) begin
    if (src_clear) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (src_done) begin
      request <= 1'b0;
    end
  end

  // Held data has no reset. It loads only when a new request starts, so a
  // reset of either side never changes it under a pending capture.
  always_ff @(posedge src_clk) begin
    if (start) begin
      held_data <= src_data;
    end
  end

  // DESTINATION
  hpt_sync u_req_sync (
    .clk      (dst_clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  assign dst_update = !dst_clear && request_sync && !acknowledge;

  always_ff @(posedge dst_clk) begin
    if (dst_clear) begin
      acknowledge <= 1'b0;
    end else if (dst_update) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // HELD DATA CHECK
  // The request reaches the destination's first synchronizer stage two
  // edges before the capture, and the held bundle must not move in between.
`ifndef SYNTHESIS
  held_stable : assert property (@(posedge dst_clk) disable iff (dst_clear)
    dst_update |-> $stable(held_data) && held_data == $past(held_data, 2));
`endif

endmodule
