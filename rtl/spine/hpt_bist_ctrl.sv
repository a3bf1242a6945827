// March C- memory BIST controller for the way RAMs and the staging RAMs.
module hpt_bist_ctrl (
  input  logic        clk,
  input  logic        rst_n,                 // synchronized core reset
  input  logic        bist_mode,
  input  logic        bist_start,            // asynchronous pin, synchronized here
  input  logic        record_path_idle,

  output logic        bist_flush,            // one-cycle pulse: discard the staging lines
  output logic        bist_running,
  output logic        bist_done,
  output logic        bist_fail,
  output logic [19:0] bist_status,           // BIST_STATUS register layout

  // WAY RAM COLLARS, BROADCAST TO EVERY SLICE
  output logic        bist_clear,
  output logic        bist_write,
  output logic        bist_read,
  output logic [6:0]  bist_addr,
  output logic [1:0]  bist_pattern,          // shared with the staging collars
  output logic        bist_invert,           // shared with the staging collars

  // STAGING RAM COLLARS, BOTH RAMS
  output logic        staging_bist_write,
  output logic        staging_bist_read,
  output logic [5:0]  staging_bist_addr,

  // STICKY FAIL FLAGS
  input  logic [15:0] way_fail,              // bit 4n+w: way w of slice n
  input  logic [1:0]  staging_fail
);

  localparam int DRAIN_CYCLES = 16;

  typedef enum logic [2:0] {
    IDLE,
    ARMED,
    WAYS,
    STAGING,
    DRAIN
  } phase_t;

  phase_t     phase;
  logic       start_sync;
  logic       start_prev;
  logic       start_edge;
  logic       begin_run;
  logic [1:0] background;
  logic [2:0] element;
  logic [6:0] count;
  logic       second_op;
  logic [4:0] drain_count;
  logic       march;
  logic       two_ops;
  logic       last_address;
  logic       last_element;
  logic       op_read;
  logic       op_value;
  logic       descending;
  logic [6:0] address;
  logic [17:0] fail_flags;

  // START
  hpt_sync u_start_sync (
    .clk      (clk),
    .data_in  (bist_start),
    .data_out (start_sync)
  );

  always_ff @(posedge clk) begin
    start_prev <= start_sync;
  end

  assign start_edge = start_sync && !start_prev && bist_mode;
  assign begin_run  = record_path_idle && (phase == ARMED || (phase == IDLE && start_edge));

  // MARCH SEQUENCE
  // Elements 0 to 5: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
  assign march        = phase == WAYS || phase == STAGING;
  assign two_ops      = element != 3'd0 && element != 3'd5;
  assign last_address = (phase == WAYS) ? count == 7'd127 : count[5:0] == 6'd63;
  assign last_element = element == 3'd5;
  assign op_read      = two_ops ? !second_op : element == 3'd5;
  assign op_value     = op_read ? (element != 3'd0 && !element[0]) : element[0];
  assign descending   = element == 3'd3 || element == 3'd4;
  assign address      = descending ? ~count : count;

  always_ff @(posedge clk) begin
    if (!rst_n || !bist_mode) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE:    if (start_edge) phase <= record_path_idle ? WAYS : ARMED;
        ARMED:   if (record_path_idle) phase <= WAYS;
        WAYS:    if (last_address && last_element && background == 2'd3 && !(two_ops && !second_op)) phase <= STAGING;
        STAGING: if (last_address && last_element && background == 2'd3 && !(two_ops && !second_op)) phase <= DRAIN;
        DRAIN:   if (drain_count == 5'(DRAIN_CYCLES - 1)) phase <= IDLE;
        default: phase <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!march) begin
      background <= '0;
      element    <= '0;
      count      <= '0;
      second_op  <= 1'b0;
    end else if (two_ops && !second_op) begin
      second_op <= 1'b1;
    end else begin
      second_op <= 1'b0;
      if (last_address) begin
        count <= '0;
        if (last_element) begin
          element    <= '0;
          background <= background + 2'd1;
        end else begin
          element <= element + 3'd1;
        end
      end else begin
        count <= count + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase != DRAIN) begin
      drain_count <= '0;
    end else begin
      drain_count <= drain_count + 5'd1;
    end
  end

  // COLLAR CONTROLS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_flush         <= 1'b0;
      bist_clear         <= 1'b0;
      bist_write         <= 1'b0;
      bist_read          <= 1'b0;
      staging_bist_write <= 1'b0;
      staging_bist_read  <= 1'b0;
    end else begin
      bist_flush         <= begin_run;
      bist_clear         <= begin_run;
      bist_write         <= phase == WAYS && !op_read;
      bist_read          <= phase == WAYS && op_read;
      staging_bist_write <= phase == STAGING && !op_read;
      staging_bist_read  <= phase == STAGING && op_read;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_addr         <= '0;
      staging_bist_addr <= '0;
      bist_pattern      <= '0;
      bist_invert       <= 1'b0;
    end else begin
      bist_addr         <= address;
      staging_bist_addr <= address[5:0];
      bist_pattern      <= background;
      bist_invert       <= op_value;
    end
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_running <= 1'b0;
      bist_done    <= 1'b0;
      bist_fail    <= 1'b0;
      fail_flags   <= '0;
    end else if (begin_run) begin
      bist_running <= 1'b1;
      bist_done    <= 1'b0;
      bist_fail    <= 1'b0;
      fail_flags   <= '0;
    end else if (phase == DRAIN && drain_count == 5'(DRAIN_CYCLES - 1)) begin
      bist_running <= 1'b0;
      bist_done    <= 1'b1;
      bist_fail    <= {staging_fail, way_fail} != '0;
      fail_flags   <= {staging_fail, way_fail};
    end else if (!bist_mode) begin
      bist_running <= 1'b0;
    end
  end

  assign bist_status = {bist_running, fail_flags, bist_done};

endmodule
