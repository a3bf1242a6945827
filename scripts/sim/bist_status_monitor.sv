module bist_status_monitor (
  input logic        ring_clk,
  input logic        ring_out_valid,
  input logic        ring_out_write,
  input logic [15:0] ring_out_addr,
  input logic [31:0] ring_out_data,
  input logic        bist_start,
  input logic        bist_done,
  input logic        bist_fail
);

  localparam logic [15:0] BIST_STATUS = 16'h0111;

  always @(posedge bist_start)
    $display("BIST start at %0.1f ns", $realtime);

  // bist_fail settles in the same time step as bist_done
  always @(posedge bist_done) begin
    #0.1;
    $display("BIST done at %0.1f ns, bist_fail %b", $realtime - 0.1, bist_fail);
  end

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1 && ring_out_write === 1'b0 && ring_out_addr === BIST_STATUS) begin
      $display("BIST_STATUS %05h at %0.1f ns: done %b, running %b, fail bits %05h", ring_out_data[19:0], $realtime,
               ring_out_data[0], ring_out_data[19], ring_out_data[18:1]);
      if (ring_out_data[0] === 1'b1) begin
        for (int slice = 0; slice < 4; slice++)
          for (int way = 0; way < 4; way++)
            $display("BIST_STATUS bit %2d slice %0d way RAM %0d: %s", 1 + 4 * slice + way, slice, way,
                     verdict(ring_out_data[1 + 4 * slice + way]));
        for (int ram = 0; ram < 2; ram++)
          $display("BIST_STATUS bit %2d staging RAM %0d: %s", 17 + ram, ram, verdict(ring_out_data[17 + ram]));
      end
    end
  end

  function automatic string verdict(logic fail);
    if (fail === 1'b0)
      return "pass";
    if (fail === 1'b1)
      return "FAIL";
    return "unknown";
  endfunction

endmodule

bind hpt_tb bist_status_monitor u_bist_status_monitor (
  .ring_clk       (ring_clk),
  .ring_out_valid (ring_out_valid),
  .ring_out_write (ring_out_write),
  .ring_out_addr  (ring_out_addr),
  .ring_out_data  (ring_out_data),
  .bist_start     (bist_start),
  .bist_done      (bist_done),
  .bist_fail      (bist_fail)
);
