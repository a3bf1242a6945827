// Fagersta-HPT top level: four slices, the record spine and the register ring stop.
module hpt_top (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // SNOOP
  input  logic         snoop0_valid,
  input  logic [31:0]  snoop0_addr,
  input  logic         snoop1_valid,
  input  logic [31:0]  snoop1_addr,
  input  logic         snoop2_valid,
  input  logic [31:0]  snoop2_addr,
  input  logic         snoop3_valid,
  input  logic [31:0]  snoop3_addr,

  // AXI4 WRITE
  output logic [3:0]   axi_awid,
  output logic [63:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,

  // REGISTER RING
  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic [15:0]  ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic [15:0]  ring_out_addr,
  output logic [31:0]  ring_out_data,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,

  // MEMORY BIST
  input  logic         bist_mode,
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail
);

  // RESETS
  logic core_rst_n;
  logic ring_core_rst_n;

  hpt_reset_sync u_core_reset_sync (
    .clk        (clk),
    .raw_rst_n  (rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (core_rst_n)
  );

  hpt_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .raw_rst_n  (ring_rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (ring_core_rst_n)
  );

  // REGISTER RING STOP AND BANK
  logic             cfg_valid;
  logic             cfg_enable;
  logic [63:6]      cfg_base;
  logic [24:0]      cfg_size;
  logic [23:0]      cfg_tail;
  logic [23:0]      cfg_head;
  logic             cmd_harvest;
  logic             cmd_parity_inject;
  logic             cmd_error_clear;
  logic             track;
  logic             harvest_busy;
  logic             harvest_done;
  logic             harvest_refused;
  logic             harvest_error;
  logic             axi_error;
  logic             record_stop;
  logic [3:0]       epoch;
  logic [23:0]      head;
  logic             head_valid;
  logic [3:0][15:0] lost_count;
  logic [3:0][15:0] parity_count;
  logic [23:0]      lost_lines;
  logic [19:0]      bist_status;

  hpt_regs u_regs (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_core_rst_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_write      (ring_in_write),
    .ring_in_addr       (ring_in_addr),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_write     (ring_out_write),
    .ring_out_addr      (ring_out_addr),
    .ring_out_data      (ring_out_data),
    .clk                (clk),
    .rst_n              (core_rst_n),
    .ring_in_reset      (),
    .cfg_valid          (cfg_valid),
    .cfg_enable         (cfg_enable),
    .cfg_base           (cfg_base),
    .cfg_size           (cfg_size),
    .cfg_tail           (cfg_tail),
    .cfg_head           (cfg_head),
    .cmd_harvest        (cmd_harvest),
    .cmd_parity_inject  (cmd_parity_inject),
    .cmd_error_clear    (cmd_error_clear),
    .st_ready           (track),
    .st_harvest_busy    (harvest_busy),
    .st_harvest_done    (harvest_done),
    .st_harvest_refused (harvest_refused),
    .st_harvest_error   (harvest_error),
    .st_axi_error       (axi_error),
    .st_bist_active     (record_stop),
    .st_epoch           (epoch),
    .st_head            (head),
    .st_head_valid      (head_valid),
    .st_lost_count      (lost_count),
    .st_parity_count    (parity_count),
    .st_lost_lines      (lost_lines),
    .st_bist_status     (bist_status)
  );

  // CONTROL
  logic             bist_mode_late;
  logic             ctl_enable;
  logic             ctl_harvest;
  logic             ctl_parity_inject;
  logic             harvest_line_done;
  logic             harvest_abort;
  logic             line_lost;
  logic [6:0]       flush_lines;
  logic [3:0]       sts_ready;
  logic [3:0][1:0]  sts_lost;
  logic [3:0]       sts_parity;
  logic             packer_idle;
  logic             staging_idle;
  logic             writer_idle;
  logic             record_path_idle;

  hpt_control u_control (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .bist_mode          (bist_mode),
    .record_stop        (record_stop),
    .bist_mode_late     (bist_mode_late),
    .cfg_valid          (cfg_valid),
    .cfg_enable         (cfg_enable),
    .cmd_harvest        (cmd_harvest),
    .cmd_parity_inject  (cmd_parity_inject),
    .sts_ready          (sts_ready),
    .sts_lost           (sts_lost),
    .sts_parity         (sts_parity),
    .ctl_enable         (ctl_enable),
    .ctl_epoch          (epoch),
    .ctl_harvest        (ctl_harvest),
    .ctl_parity_inject  (ctl_parity_inject),
    .track              (track),
    .harvest_busy       (harvest_busy),
    .harvest_line_done  (harvest_line_done),
    .harvest_abort      (harvest_abort),
    .line_lost          (line_lost),
    .flush_lines        (flush_lines),
    .packer_idle        (packer_idle),
    .staging_idle       (staging_idle),
    .writer_idle        (writer_idle),
    .record_path_idle   (record_path_idle),
    .st_harvest_done    (harvest_done),
    .st_harvest_refused (harvest_refused),
    .st_harvest_error   (harvest_error),
    .st_lost_count      (lost_count),
    .st_parity_count    (parity_count),
    .st_lost_lines      (lost_lines)
  );

  // SNOOP INPUT REGISTER
  logic [3:0]       p0_valid;
  logic [3:0][31:2] p0_addr;

  hpt_snoop_reg u_snoop_reg (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .track       (track),
    .snoop_valid ({snoop3_valid, snoop2_valid, snoop1_valid, snoop0_valid}),
    .snoop_addr  ({snoop3_addr[31:2], snoop2_addr[31:2], snoop1_addr[31:2], snoop0_addr[31:2]}),
    .p0_valid    (p0_valid),
    .p0_addr     (p0_addr)
  );

  // MEMORY BIST
  logic        bist_flush;
  logic        bist_running;
  logic        bist_clear;
  logic        bist_write;
  logic        bist_read;
  logic [6:0]  bist_addr;
  logic [1:0]  bist_pattern;
  logic        bist_invert;
  logic        staging_bist_write;
  logic        staging_bist_read;
  logic [5:0]  staging_bist_addr;
  logic [15:0] way_fail;
  logic [1:0]  staging_fail;

  hpt_bist_ctrl u_bist_ctrl (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .bist_mode          (record_stop),
    .bist_start         (bist_start),
    .record_path_idle   (record_path_idle),
    .bist_flush         (bist_flush),
    .bist_running       (bist_running),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .bist_status        (bist_status),
    .bist_clear         (bist_clear),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_addr          (bist_addr),
    .bist_pattern       (bist_pattern),
    .bist_invert        (bist_invert),
    .staging_bist_write (staging_bist_write),
    .staging_bist_read  (staging_bist_read),
    .staging_bist_addr  (staging_bist_addr),
    .way_fail           (way_fail),
    .staging_fail       (staging_fail)
  );

  // SLICES
  logic [3:0]       link_valid;
  logic [3:0][63:0] link_data;
  logic [3:0]       link_credit;
  logic [3:0]       head_valid_rx;
  logic [3:0][63:0] head_data_rx;
  logic [3:0]       pop;

  hpt_slice u_slice0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .snoop_valid       (p0_valid[0]),
    .snoop_addr        ({p0_addr[0], 2'b00}),
    .link_valid        (link_valid[0]),
    .link_data         (link_data[0]),
    .link_credit       (link_credit[0]),
    .ctl_enable        (ctl_enable),
    .ctl_epoch         (epoch),
    .ctl_harvest       (ctl_harvest),
    .ctl_parity_inject (ctl_parity_inject),
    .sts_ready         (sts_ready[0]),
    .sts_lost          (sts_lost[0]),
    .sts_parity        (sts_parity[0]),
    .bist_mode         (bist_mode_late),
    .bist_clear        (bist_clear),
    .bist_write        (bist_write),
    .bist_read         (bist_read),
    .bist_addr         (bist_addr),
    .bist_pattern      (bist_pattern),
    .bist_invert       (bist_invert),
    .bist_fail         (way_fail[3:0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0])
  );

  hpt_slice u_slice1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .snoop_valid       (p0_valid[1]),
    .snoop_addr        ({p0_addr[1], 2'b00}),
    .link_valid        (link_valid[1]),
    .link_data         (link_data[1]),
    .link_credit       (link_credit[1]),
    .ctl_enable        (ctl_enable),
    .ctl_epoch         (epoch),
    .ctl_harvest       (ctl_harvest),
    .ctl_parity_inject (ctl_parity_inject),
    .sts_ready         (sts_ready[1]),
    .sts_lost          (sts_lost[1]),
    .sts_parity        (sts_parity[1]),
    .bist_mode         (bist_mode_late),
    .bist_clear        (bist_clear),
    .bist_write        (bist_write),
    .bist_read         (bist_read),
    .bist_addr         (bist_addr),
    .bist_pattern      (bist_pattern),
    .bist_invert       (bist_invert),
    .bist_fail         (way_fail[7:4]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4])
  );

  hpt_slice u_slice2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .snoop_valid       (p0_valid[2]),
    .snoop_addr        ({p0_addr[2], 2'b00}),
    .link_valid        (link_valid[2]),
    .link_data         (link_data[2]),
    .link_credit       (link_credit[2]),
    .ctl_enable        (ctl_enable),
    .ctl_epoch         (epoch),
    .ctl_harvest       (ctl_harvest),
    .ctl_parity_inject (ctl_parity_inject),
    .sts_ready         (sts_ready[2]),
    .sts_lost          (sts_lost[2]),
    .sts_parity        (sts_parity[2]),
    .bist_mode         (bist_mode_late),
    .bist_clear        (bist_clear),
    .bist_write        (bist_write),
    .bist_read         (bist_read),
    .bist_addr         (bist_addr),
    .bist_pattern      (bist_pattern),
    .bist_invert       (bist_invert),
    .bist_fail         (way_fail[11:8]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8])
  );

  hpt_slice u_slice3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .snoop_valid       (p0_valid[3]),
    .snoop_addr        ({p0_addr[3], 2'b00}),
    .link_valid        (link_valid[3]),
    .link_data         (link_data[3]),
    .link_credit       (link_credit[3]),
    .ctl_enable        (ctl_enable),
    .ctl_epoch         (epoch),
    .ctl_harvest       (ctl_harvest),
    .ctl_parity_inject (ctl_parity_inject),
    .sts_ready         (sts_ready[3]),
    .sts_lost          (sts_lost[3]),
    .sts_parity        (sts_parity[3]),
    .bist_mode         (bist_mode_late),
    .bist_clear        (bist_clear),
    .bist_write        (bist_write),
    .bist_read         (bist_read),
    .bist_addr         (bist_addr),
    .bist_pattern      (bist_pattern),
    .bist_invert       (bist_invert),
    .bist_fail         (way_fail[15:12]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12])
  );

  // LINK RECEIVERS
  for (genvar n = 0; n < 4; n++) begin : g_link
    hpt_link_rx #(
      .SLICE (n)
    ) u_link_rx (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .link_valid  (link_valid[n]),
      .link_data   (link_data[n]),
      .link_credit (link_credit[n]),
      .head_valid  (head_valid_rx[n]),
      .head_data   (head_data_rx[n]),
      .pop         (pop[n])
    );
  end

  // PACKER
  logic [1:0]       beat_done;
  logic [6:0]       write_line;
  logic [7:0][63:0] line;
  logic             open_half;
  logic             close_valid;
  logic [6:0]       close_line;
  logic [6:0]       free_line;
  logic [6:0]       issue_line;

  hpt_packer u_packer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .head_valid    (head_valid_rx),
    .head_data     (head_data_rx),
    .pop           (pop),
    .stop          (record_stop),
    .flush         (bist_flush),
    .free_line     (free_line),
    .harvest_busy  (harvest_busy),
    .harvest_start (ctl_harvest),
    .epoch         (epoch),
    .beat_done     (beat_done),
    .write_line    (write_line),
    .line          (line),
    .open_half     (open_half),
    .close_valid   (close_valid),
    .close_line    (close_line),
    .idle          (packer_idle)
  );

  // STAGING
  hpt_staging u_staging (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .beat_done    (beat_done),
    .write_line   (write_line),
    .line         (line),
    .issue_line   (issue_line),
    .flush        (bist_flush),
    .free_line    (free_line),
    .axi_wvalid   (axi_wvalid),
    .axi_wdata    (axi_wdata),
    .axi_wlast    (axi_wlast),
    .axi_wready   (axi_wready),
    .idle         (staging_idle),
    .bist_mode    (bist_running),
    .bist_clear   (bist_clear),
    .bist_write   (staging_bist_write),
    .bist_read    (staging_bist_read),
    .bist_addr    (staging_bist_addr),
    .bist_pattern (bist_pattern),
    .bist_invert  (bist_invert),
    .bist_fail    (staging_fail)
  );

  // AXI WRITER
  hpt_axi_writer u_axi_writer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .cfg_valid         (cfg_valid),
    .cfg_base          (cfg_base),
    .cfg_size          (cfg_size),
    .cfg_tail          (cfg_tail),
    .cfg_head          (cfg_head),
    .stop              (record_stop),
    .error_clear       (cmd_error_clear),
    .flush             (bist_flush),
    .open_half         (open_half),
    .write_line        (write_line),
    .issue_line        (issue_line),
    .harvest_busy      (harvest_busy),
    .close_valid       (close_valid),
    .close_line        (close_line),
    .harvest_line_done (harvest_line_done),
    .harvest_abort     (harvest_abort),
    .line_lost         (line_lost),
    .flush_lines       (flush_lines),
    .axi_awvalid       (axi_awvalid),
    .axi_awaddr        (axi_awaddr),
    .axi_awready       (axi_awready),
    .axi_bvalid        (axi_bvalid),
    .axi_bid           (axi_bid),
    .axi_bresp         (axi_bresp),
    .axi_bready        (axi_bready),
    .axi_error         (axi_error),
    .head              (head),
    .head_valid        (head_valid),
    .idle              (writer_idle)
  );

  // FIXED AXI FIELDS
  assign axi_awid    = 4'd0;
  assign axi_awlen   = 8'd1;
  assign axi_awsize  = 3'd5;
  assign axi_awburst = 2'd1;
  assign axi_wstrb   = '1;

  // The spine chains are stitched in the layout flow.
  assign scan_out[19:16] = 4'b0000;

endmodule
