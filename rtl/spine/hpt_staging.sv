// Staging buffer of 64 lines in two RAMs, beat 0 in RAM 0 and beat 1 in RAM 1, with the W beat queues.
module hpt_staging (
  input  logic             clk,
  input  logic             rst_n,

  // PACKER
  input  logic [1:0]       beat_done,
  input  logic [6:0]       write_line,
  input  logic [7:0][63:0] line,

  // WRITER
  input  logic [6:0]       issue_line,        // lines before it have their address issued
  input  logic             flush,
  output logic [6:0]       read_line,
  output logic             idle,

  // AXI W
  output logic             axi_wvalid,
  output logic [255:0]     axi_wdata,
  output logic             axi_wlast,
  input  logic             axi_wready,

  // BIST
  input  logic             bist_mode,
  input  logic             bist_clear,
  input  logic             bist_write,
  input  logic             bist_read,
  input  logic [5:0]       bist_addr,
  input  logic [1:0]       bist_pattern,
  input  logic             bist_invert,
  output logic [1:0]       bist_fail
);

  // READ ORDER
  // Beats are read in line order, alternating between the RAMs. A write
  // takes its RAM first, since the line register moves on, and the read
  // waits a cycle. Each RAM has two places for read data, the collar
  // register and a skid register, and a read starts only while one of
  // them is sure to be free when the data arrives.
  logic            read_beat;
  logic            available;
  logic [1:0]      grant;
  logic [1:0][1:0] queued;                    // beats read and not yet accepted on W

  assign available = read_line != issue_line;

  for (genvar k = 0; k < 2; k++) begin : g_grant
    assign grant[k] = available && read_beat == 1'(k) && queued[k] != 2'd2 && !beat_done[k];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_beat <= 1'b0;
      read_line <= '0;
    end else if (flush) begin
      read_line <= write_line;
    end else if (grant != 2'b00) begin
      read_beat <= !read_beat;
      read_line <= read_line + 7'(grant[1]);
    end
  end

  // RAM PORT REGISTERS
  logic [1:0]      ram_ce;
  logic [1:0]      ram_we;
  logic [1:0][5:0] ram_addr;
  logic [1:0]      arrive;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= '0;
      arrive <= '0;
    end else begin
      ram_ce <= beat_done | grant;
      arrive <= ram_ce & ~ram_we;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      ram_we[k]   <= beat_done[k];
      ram_addr[k] <= beat_done[k] ? write_line[5:0] : read_line[5:0];
    end
  end

  // RAMS
  logic [1:0][255:0] rdata;

  for (genvar k = 0; k < 2; k++) begin : g_ram
    hpt_staging_ram u_ram (
      .clk          (clk),
      .rst_n        (rst_n),
      .func_ce      (ram_ce[k]),
      .func_we      (ram_we[k]),
      .func_addr    (ram_addr[k]),
      .func_wdata   (line[4*k +: 4]),
      .rdata        (rdata[k]),
      .bist_mode    (bist_mode),
      .bist_clear   (bist_clear),
      .bist_write   (bist_write),
      .bist_read    (bist_read),
      .bist_addr    (bist_addr),
      .bist_pattern (bist_pattern),
      .bist_invert  (bist_invert),
      .bist_fail    (bist_fail[k])
    );
  end

  // W BEAT QUEUES
  // New data always lands in the collar register, and an older beat that
  // is still waiting there moves to the skid register. The skid is valid
  // only while the collar is, so the collar valid is the queue's.
  logic              out_beat;
  logic              accept;
  logic [1:0]        taken;
  logic [1:0]        collar_valid;
  logic [1:0]        skid_valid;
  logic [1:0]        skid_load;
  logic [1:0][255:0] skid;

  assign axi_wvalid = collar_valid[out_beat] && rst_n;
  assign axi_wdata  = skid_valid[out_beat] ? skid[out_beat] : rdata[out_beat];
  assign axi_wlast  = out_beat;
  assign accept     = axi_wvalid && axi_wready;

  for (genvar k = 0; k < 2; k++) begin : g_queue
    assign taken[k]     = accept && out_beat == 1'(k);
    assign skid_load[k] = arrive[k] && collar_valid[k] && (skid_valid[k] || !taken[k]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_beat     <= 1'b0;
      collar_valid <= '0;
      skid_valid   <= '0;
      queued       <= '0;
    end else begin
      out_beat <= out_beat ^ accept;
      for (int k = 0; k < 2; k++) begin
        collar_valid[k] <= arrive[k] || (collar_valid[k] && !(taken[k] && !skid_valid[k]));
        skid_valid[k]   <= skid_load[k] || (skid_valid[k] && !taken[k]);
        queued[k]       <= queued[k] + 2'(grant[k]) - 2'(taken[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (skid_load[k]) begin
        skid[k] <= rdata[k];
      end
    end
  end

  assign idle = ram_ce == 2'b00 && queued == '0 && !available;

endmodule
