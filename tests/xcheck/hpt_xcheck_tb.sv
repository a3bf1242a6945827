// Four-state check that no control output of hpt_top is unknown once reset has acted.
module hpt_xcheck_tb;

  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [3:0]   snoop_valid;
  logic [31:0]  snoop_addr [4];
  logic [3:0]   axi_awid;
  logic [63:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awvalid;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_bready;
  logic         ring_in_valid;
  logic         ring_in_write;
  logic [15:0]  ring_in_addr;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic [15:0]  ring_out_addr;
  logic [31:0]  ring_out_data;
  logic [19:0]  scan_out;
  logic         bist_done;
  logic         bist_fail;

  int           checked_cycles;
  int           unknown_cycles;
  logic         skip_reset;

  hpt_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .snoop0_valid  (snoop_valid[0]),
    .snoop0_addr   (snoop_addr[0]),
    .snoop1_valid  (snoop_valid[1]),
    .snoop1_addr   (snoop_addr[1]),
    .snoop2_valid  (snoop_valid[2]),
    .snoop2_addr   (snoop_addr[2]),
    .snoop3_valid  (snoop_valid[3]),
    .snoop3_addr   (snoop_addr[3]),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (1'b1),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (1'b1),
    .axi_bid       (4'd0),
    .axi_bresp     (2'd0),
    .axi_bvalid    (1'b0),
    .axi_bready    (axi_bready),
    .ring_in_valid (ring_in_valid),
    .ring_in_write (ring_in_write),
    .ring_in_addr  (ring_in_addr),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_addr (ring_out_addr),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out),
    .bist_mode     (1'b0),
    .bist_start    (1'b0),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #0.3;
    forever #2.0 ring_clk = ~ring_clk;
  end

  // STIMULUS
  // The snoop ports carry traffic from the start, so that reset, not quiet inputs, is what makes the outputs
  // known. +skip_reset leaves both resets high from time zero: the check must then fail.
  initial begin
    skip_reset = $test$plusargs("skip_reset");
    rst_n = skip_reset;
    ring_rst_n = skip_reset;
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_addr = 16'd0;
    ring_in_data = 32'd0;
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (20) @(posedge ring_clk);

    // enable tracking and read the status back
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = 1'b1;
    ring_in_addr = 16'h0100;
    ring_in_data = 32'd1;
    @(negedge ring_clk);
    ring_in_write = 1'b0;
    ring_in_addr = 16'h0101;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  end

  always @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      snoop_valid[n] <= 1'b1;
      snoop_addr[n] <= {$urandom} ;
    end
  end

  // CONTROL OUTPUTS
  // Checked on every falling clk edge from the tenth cycle of reset on. Data buses are free to be unknown
  // while their valid is low. scan_out is left out: outside shift it shows the last flop of each chain, which
  // may be a datapath flop with no reset.
  initial begin
    checked_cycles = 0;
    unknown_cycles = 0;
    repeat (10) @(posedge clk);
    repeat (600) begin
      @(negedge clk);
      checked_cycles++;
      if ($isunknown({axi_awvalid, axi_wvalid, axi_bready, ring_out_valid, bist_done, bist_fail,
                      axi_awid, axi_awlen, axi_awsize, axi_awburst, axi_wstrb})
          || (axi_wvalid && $isunknown(axi_wlast))
          || (ring_out_valid && $isunknown({ring_out_write, ring_out_addr}))) begin
        unknown_cycles++;
        if (unknown_cycles <= 5) begin
          $display("XCHECK unknown at time %0t: awvalid %b wvalid %b bready %b ring_out_valid %b bist_done %b bist_fail %b",
                   $time, axi_awvalid, axi_wvalid, axi_bready, ring_out_valid, bist_done, bist_fail);
        end
      end
    end
    $display("XCHECK %0d cycles checked, %0d with an unknown control output", checked_cycles, unknown_cycles);
    if (unknown_cycles != 0) begin
      $error("control outputs unknown after reset");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
