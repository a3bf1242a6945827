// One slice of the page tracker, with its counter cache, harvest sweep, victim queue and record link.
module hpt_slice #(
  parameter int VICTIM_DEPTH = 28
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        snoop_valid,
  input  logic [31:0] snoop_addr,

  output logic        link_valid,
  output logic [63:0] link_data,
  input  logic        link_credit,

  input  logic        ctl_enable,
  input  logic [3:0]  ctl_epoch,
  input  logic        ctl_harvest,
  input  logic        ctl_parity_inject,

  output logic        sts_ready,
  output logic [1:0]  sts_lost,
  output logic        sts_parity,

  input  logic        bist_mode,
  input  logic        bist_clear,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [6:0]  bist_addr,
  input  logic [1:0]  bist_pattern,
  input  logic        bist_invert,
  output logic [3:0]  bist_fail,

  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int COUNT_W = $clog2(VICTIM_DEPTH + 1);

  // input registers
  logic        reset_n;
  logic        credit;
  logic        enable;
  logic [3:0]  harvest_epoch;
  logic        harvest;
  logic        parity_inject;
  logic        test_mode;
  logic        test_clear;
  logic        test_write;
  logic        test_read;
  logic [6:0]  test_address;
  logic [1:0]  test_pattern;
  logic        test_invert;

  // S1
  logic        s1_valid;
  logic [25:0] s1_page;
  logic [3:0]  s1_segment;
  logic [6:0]  s1_set;

  // invalidation and sweep
  logic        invalidating;
  logic        clear_valid;
  logic [6:0]  clear_set;
  logic [3:0]  epoch;
  logic [3:0]  epoch_next;
  logic        sweep_request;
  logic [6:0]  sweep_set;
  logic        sweep_grant;
  logic        mark_valid;
  logic [6:0]  mark_set;
  logic        sweep_busy;
  logic        marker_request;
  logic        marker_grant;

  // way RAMs
  logic              way_read_enable;
  logic [6:0]        way_read_address;
  logic [3:0][63:0]  way_read_data;
  logic [3:0]        way_read_parity_bad;
  logic [3:0]        way_write_enable;
  logic [6:0]        way_write_address;
  logic [3:0][63:0]  way_write_data;

  // victim queue and link
  logic               record_valid;
  logic [63:0]        record_data;
  logic [63:0]        queue_head;
  logic [COUNT_W-1:0] queue_count;
  logic               send;

  // INPUT REGISTERS
  // The reset input is already synchronized in the spine and is used here as a synchronous reset.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit        <= 1'b0;
      enable        <= 1'b0;
      harvest       <= 1'b0;
      parity_inject <= 1'b0;
      test_mode     <= 1'b0;
      test_write    <= 1'b0;
      test_read     <= 1'b0;
    end else begin
      credit        <= link_credit;
      enable        <= ctl_enable;
      harvest       <= ctl_harvest;
      parity_inject <= ctl_parity_inject;
      test_mode     <= bist_mode;
      test_write    <= bist_write;
      test_read     <= bist_read;
    end
  end

  always_ff @(posedge clk) begin
    harvest_epoch <= ctl_epoch;
    test_clear    <= bist_clear;
    test_address  <= bist_addr;
    test_pattern  <= bist_pattern;
    test_invert   <= bist_invert;
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sts_ready <= 1'b0;
    end else begin
      sts_ready <= enable & ~invalidating & ~test_mode;
    end
  end

  // Scan chains are stitched in the layout flow.
  assign scan_out = 4'b0000;

  // S1
  hpt_slice_input u_input (
    .clk           (clk),
    .rst_n         (reset_n),
    .snoop_valid   (snoop_valid),
    .snoop_address (snoop_addr[31:2]),
    .ready         (sts_ready),
    .s1_valid      (s1_valid),
    .s1_page       (s1_page),
    .s1_segment    (s1_segment),
    .s1_set        (s1_set)
  );

  // INVALIDATION
  hpt_invalidate u_invalidate (
    .clk         (clk),
    .rst_n       (reset_n),
    .bist_mode   (test_mode),
    .active      (invalidating),
    .clear_valid (clear_valid),
    .clear_set   (clear_set)
  );

  // HARVEST SWEEP
  hpt_sweep u_sweep (
    .clk            (clk),
    .rst_n          (reset_n),
    .harvest        (harvest),
    .harvest_epoch  (harvest_epoch),
    .epoch          (epoch),
    .epoch_next     (epoch_next),
    .request        (sweep_request),
    .request_set    (sweep_set),
    .grant          (sweep_grant),
    .mark_valid     (mark_valid),
    .mark_set       (mark_set),
    .sweep_busy     (sweep_busy),
    .marker_request (marker_request),
    .marker_grant   (marker_grant)
  );

  // UPDATE PIPELINE
  hpt_update #(
    .VICTIM_DEPTH (VICTIM_DEPTH)
  ) u_update (
    .clk                 (clk),
    .rst_n               (reset_n),
    .bist_mode           (test_mode),
    .s1_valid            (s1_valid),
    .s1_page             (s1_page),
    .s1_segment          (s1_segment),
    .s1_set              (s1_set),
    .clear_valid         (clear_valid),
    .clear_set           (clear_set),
    .sweep_request       (sweep_request),
    .sweep_set           (sweep_set),
    .sweep_grant         (sweep_grant),
    .epoch               (epoch),
    .epoch_next          (epoch_next),
    .harvest             (harvest),
    .parity_inject       (parity_inject),
    .way_read_enable     (way_read_enable),
    .way_read_address    (way_read_address),
    .way_read_data       (way_read_data),
    .way_read_parity_bad (way_read_parity_bad),
    .way_write_enable    (way_write_enable),
    .way_write_address   (way_write_address),
    .way_write_data      (way_write_data),
    .mark_valid          (mark_valid),
    .mark_set            (mark_set),
    .sweep_busy          (sweep_busy),
    .queue_count         (queue_count),
    .record_valid        (record_valid),
    .record_data         (record_data),
    .lost                (sts_lost),
    .parity_error        (sts_parity)
  );

  // WAY RAMS
  for (genvar w = 0; w < 4; w++) begin : g_way
    hpt_way_ram u_way (
      .clk             (clk),
      .rst_n           (reset_n),
      .read_enable     (way_read_enable),
      .read_address    (way_read_address),
      .read_data       (way_read_data[w]),
      .read_parity_bad (way_read_parity_bad[w]),
      .write_enable    (way_write_enable[w]),
      .write_address   (way_write_address),
      .write_data      (way_write_data[w]),
      .bist_mode       (test_mode),
      .bist_clear      (test_clear),
      .bist_write      (test_write),
      .bist_read       (test_read),
      .bist_address    (test_address),
      .bist_pattern    (test_pattern),
      .bist_invert     (test_invert),
      .bist_fail       (bist_fail[w])
    );
  end

  // VICTIM QUEUE
  hpt_victim_queue #(
    .DEPTH (VICTIM_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .push      (record_valid),
    .push_data (record_data),
    .pop       (send),
    .head_data (queue_head),
    .count     (queue_count)
  );

  // LINK
  hpt_link_tx #(
    .DEPTH (VICTIM_DEPTH)
  ) u_link (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .credit         (credit),
    .queue_count    (queue_count),
    .record_valid   (record_valid),
    .queue_head     (queue_head),
    .send           (send),
    .marker_request (marker_request),
    .marker_epoch   (epoch),
    .marker_grant   (marker_grant),
    .link_valid     (link_valid),
    .link_data      (link_data)
  );

endmodule
