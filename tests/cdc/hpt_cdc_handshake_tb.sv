`timescale 1ns/1ps

module hpt_cdc_handshake_tb;

  localparam int WIDTH = 16;
  localparam int GOOD_TRANSFERS = 20;

  logic             src_clk = 1'b0;
  logic             dst_clk = 1'b0;
  logic             src_clear = 1'b1;
  logic             dst_clear = 1'b1;
  logic [WIDTH-1:0] src_data = '0;
  logic             src_done;
  logic [WIDTH-1:0] held_data;
  logic             dst_update;
  logic [WIDTH-1:0] captured;
  int               transfers = 0;
  int               errors = 0;

  // The source runs at the core clock and the destination at the ring clock,
  // as in the status crossing.
  always #0.5 src_clk = ~src_clk;

  initial begin
    #0.37;
    forever #2.0 dst_clk = ~dst_clk;
  end

  hpt_cdc_handshake #(
    .WIDTH (WIDTH)
  ) dut (
    .src_clk    (src_clk),
    .src_clear  (src_clear),
    .src_data   (src_data),
    .src_done   (src_done),
    .held_data  (held_data),
    .dst_clk    (dst_clk),
    .dst_clear  (dst_clear),
    .dst_update (dst_update)
  );

  // SOURCE DATA
  // A new value in every source cycle, so that any move of the held bundle shows.
  always_ff @(posedge src_clk) begin
    src_data <= src_data + 1'b1;
  end

  // CAPTURES
  always_ff @(posedge dst_clk) begin
    if (dst_update) begin
      if (transfers > 0 && held_data <= captured) begin
        errors++;
        $display("CDC FAIL capture %0d took %04h after %04h", transfers, held_data, captured);
      end
      captured  <= held_data;
      transfers <= transfers + 1;
    end
  end

  initial begin
    repeat (4) @(posedge dst_clk);
    @(negedge src_clk);
    src_clear = 1'b0;
    dst_clear = 1'b0;

    // GOOD TRANSFERS
    while (transfers < GOOD_TRANSFERS)
      @(posedge dst_clk);
    if (errors != 0) begin
      $display("CDC FAIL %0d errors in the good transfers", errors);
      $finish;
    end
    $display("CDC GOOD PASS after %0d transfers", transfers);

    // BAD INPUT
    // A one-cycle clear of the source alone, once the destination's first
    // synchronizer stage holds the request. The source drops the request and
    // loads new data a cycle later, while the destination never sees the
    // request fall and captures the new data. The design never clears one
    // side alone, so the assertion must fire here.
    @(posedge dst_clk);
    while (!(dut.request && dut.u_req_sync.first_stage && !dut.u_req_sync.second_stage))
      @(posedge dst_clk);
    @(negedge src_clk);
    src_clear = 1'b1;
    @(negedge src_clk);
    src_clear = 1'b0;
    $display("CDC BAD INPUT applied at %0.1f ns", $realtime);
    repeat (8) @(posedge dst_clk);
    $display("CDC BAD INPUT not caught");
    $finish;
  end

endmodule
