// Staging buffer of 64 lines in two RAMs, beat 0 in RAM 0 and beat 1 in RAM 1, read out to AXI W.
module hpt_staging (
  input  logic             clk,
  input  logic             rst_n,

  // PACKER
  input  logic [1:0]       beat_done,
  input  logic [6:0]       write_line,
  input  logic [7:0][63:0] line,
  output logic [6:0]       free_line,         // lines before it are sent, so their slots are free

  // WRITER
  input  logic [6:0]       issue_line,        // lines before it have their address issued
  input  logic             flush,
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
  // Beats are read in line order, alternating between the RAMs, and are
  // sent from the collar registers. A write takes its RAM first, since
  // the line register moves on, and the read waits a cycle. A read starts
  // when its collar register is due to be free, which holds while W
  // accepts a beat in every cycle.
  logic            read_beat;
  logic [6:0]      read_line;
  logic            available;
  logic            conflict;
  logic            replay;
  logic [1:0]      grant;
  logic [1:0][1:0] queued;                    // beats read and not yet accepted on W

  assign available = read_line != issue_line;

  for (genvar k = 0; k < 2; k++) begin : g_grant
    assign grant[k] = available && read_beat == 1'(k) && queued[k] != 2'd2 && !beat_done[k] && !replay;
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
      arrive <= ram_ce & ~ram_we & {2{!replay}};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      ram_we[k]   <= beat_done[k];
      ram_addr[k] <= beat_done[k] ? write_line[5:0] : read_line[5:0];
    end
  end

  // BIST REGISTERS
  // Both RAMs take the same March operation, so one set of registers sits
  // between them. The background is reduced to the values of the even and
  // the odd bits before it is registered, and the expected bits follow a
  // read through the RAM and the collar register, two cycles.
  logic       test_mode;
  logic       test_clear;
  logic       test_write;
  logic       test_read;
  logic [5:0] test_addr;
  logic [1:0] test_bits;
  logic [1:0] background;
  logic       check_read;
  logic       check;
  logic [1:0] expect_ram;
  logic [1:0] check_bits;

  always_comb begin
    case (bist_pattern)
      2'd0:    background = 2'b00;
      2'd1:    background = {!bist_addr[0], bist_addr[0]};
      2'd2:    background = {2{bist_addr[0]}};
      default: background = 2'b10;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_mode  <= 1'b0;
      test_clear <= 1'b0;
      test_write <= 1'b0;
      test_read  <= 1'b0;
      check_read <= 1'b0;
      check      <= 1'b0;
    end else begin
      test_mode  <= bist_mode;
      test_clear <= bist_clear;
      test_write <= bist_write;
      test_read  <= bist_read;
      check_read <= test_mode && test_read;
      check      <= check_read;
    end
  end

  always_ff @(posedge clk) begin
    test_addr  <= bist_addr;
    test_bits  <= background ^ {2{bist_invert}};
    expect_ram <= test_bits;
    check_bits <= expect_ram;
  end

  // RAMS
  // A read's data is taken into the collar register when the register is
  // free or its beat leaves on W at the same edge.
  logic [1:0][255:0] rdata;
  logic [1:0]        collar_valid;
  logic [1:0]        load;
  logic [1:0]        taken;

  assign load = arrive & (~collar_valid | taken) & {2{!replay}};

  for (genvar k = 0; k < 2; k++) begin : g_ram
    hpt_staging_ram u_ram (
      .clk        (clk),
      .rst_n      (rst_n),
      .func_ce    (ram_ce[k]),
      .func_we    (ram_we[k]),
      .func_addr  (ram_addr[k]),
      .func_wdata (line[4*k +: 4]),
      .func_load  (load[k]),
      .rdata      (rdata[k]),
      .test_mode  (test_mode),
      .test_clear (test_clear),
      .test_write (test_write),
      .test_read  (test_read),
      .test_addr  (test_addr),
      .test_bits  (test_bits),
      .check      (check),
      .check_bits (check_bits),
      .bist_fail  (bist_fail[k])
    );
  end

  // W BEATS
  logic       out_beat;
  logic       accept;
  logic [1:0] held;

  assign axi_wvalid = collar_valid[out_beat] && rst_n;
  assign axi_wdata  = rdata[out_beat];
  assign axi_wlast  = out_beat;
  assign accept     = axi_wvalid && axi_wready;
  assign taken      = {accept && out_beat, accept && !out_beat};
  assign held       = load | (collar_valid & ~taken);

  // REPLAY
  // When W stalls, a beat can reach a collar register that still holds
  // the beat before it. The beat is dropped, and in the next cycle the
  // reads in flight are cancelled and reading starts again two beats
  // after the oldest unsent one, which is then in the other collar. Lines
  // stay in staging until their last beat is sent, so the data is still
  // there. This costs W cycles only while W stalls, and saves a skid
  // register of 256 bits at each RAM. The replay is registered to keep
  // axi_wready off the read pointer.
  assign conflict = (arrive & collar_valid & ~taken) != 2'b00 && !replay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay <= 1'b0;
    end else begin
      replay <= conflict;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_beat    <= 1'b0;
      read_line    <= '0;
      free_line    <= '0;
      out_beat     <= 1'b0;
      collar_valid <= '0;
      queued       <= '0;
    end else begin
      if (flush) begin
        read_line <= write_line;
        free_line <= write_line;
      end else if (replay) begin
        read_beat <= out_beat;
        read_line <= free_line + 7'd1;
        free_line <= free_line + 7'(taken[1]);
      end else begin
        read_beat <= read_beat ^ (grant != 2'b00);
        read_line <= read_line + 7'(grant[1]);
        free_line <= free_line + 7'(taken[1]);
      end
      out_beat     <= out_beat ^ accept;
      collar_valid <= held;
      for (int k = 0; k < 2; k++) begin
        if (replay) begin
          queued[k] <= 2'(held[k]);
        end else begin
          queued[k] <= queued[k] + 2'(grant[k]) - 2'(taken[k]);
        end
      end
    end
  end

  assign idle = ram_ce == 2'b00 && queued == '0 && !available;

endmodule
