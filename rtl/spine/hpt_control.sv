// Tracking state, harvest sequencing, epoch and event counters of the spine.
module hpt_control (
  input  logic             clk,
  input  logic             rst_n,

  // MODE
  input  logic             bist_mode,
  output logic             record_stop,          // BIST mode: the record path stops taking work, BIST may arm
  output logic             bist_mode_late,       // BIST mode for the slices

  // REGISTER COPIES AND COMMANDS
  input  logic             cfg_valid,
  input  logic             cfg_enable,
  input  logic             cmd_harvest,
  input  logic             cmd_parity_inject,

  // SLICES
  input  logic [3:0]       sts_ready,
  input  logic [3:0][1:0]  sts_lost,
  input  logic [3:0]       sts_parity,
  output logic             ctl_enable,
  output logic [3:0]       ctl_epoch,
  output logic             ctl_harvest,
  output logic             ctl_parity_inject,
  output logic             track,

  // RECORD PATH
  output logic             harvest_busy,
  input  logic             harvest_line_done,    // OKAY of the line that closed the harvest
  input  logic             harvest_abort,        // error response, or the closing line lost in a drain
  input  logic             line_lost,            // a response counted in REC_LOST_LINES
  input  logic [6:0]       flush_lines,          // lines discarded at BIST start
  input  logic             packer_idle,
  input  logic             staging_idle,
  input  logic             writer_idle,
  output logic             record_path_idle,     // BIST may start: slices in BIST mode, staging RAMs unused

  // STATUS
  output logic             st_harvest_done,
  output logic             st_harvest_refused,
  output logic             st_harvest_error,
  output logic [3:0][15:0] st_lost_count,
  output logic [3:0][15:0] st_parity_count,
  output logic [23:0]      st_lost_lines
);

  // SLICE STATUS REGISTERS
  logic [3:0]      slice_ready;
  logic [3:0][1:0] slice_lost;
  logic [3:0]      slice_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_ready  <= '0;
      slice_lost   <= '0;
      slice_parity <= '0;
    end else begin
      slice_ready  <= sts_ready;
      slice_lost   <= sts_lost;
      slice_parity <= sts_parity;
    end
  end

  // BIST MODE
  // The slices see the mode two cycles after the spine stops tracking, so
  // every snoop that passed the input register while ready was 1 is still
  // counted. The BIST controller arms on the first copy, ahead of its
  // synchronized start pin, so a start that rises with the mode is kept.
  logic bist_late_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_stop     <= 1'b0;
      bist_late_first <= 1'b0;
      bist_mode_late  <= 1'b0;
    end else begin
      record_stop     <= bist_mode;
      bist_late_first <= record_stop;
      bist_mode_late  <= bist_late_first;
    end
  end

  assign record_path_idle = bist_mode_late && packer_idle && staging_idle && writer_idle;

  // READY
  // ctl_enable rises with the conditions but falls two cycles after ready,
  // for the same reason as above.
  logic allowed;
  logic allowed_first;
  logic allowed_second;

  assign allowed = cfg_valid && cfg_enable && !record_stop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allowed_first  <= 1'b0;
      allowed_second <= 1'b0;
      ctl_enable     <= 1'b0;
      track          <= 1'b0;
    end else begin
      allowed_first  <= allowed;
      allowed_second <= allowed_first;
      ctl_enable     <= allowed || allowed_first || allowed_second;
      track          <= allowed && ctl_enable && slice_ready == 4'hF;
    end
  end

  // COMMANDS
  logic harvest_start;
  logic harvest_end;
  logic harvest_fail;

  assign harvest_start = cmd_harvest && track && !harvest_busy;
  assign harvest_fail  = harvest_busy && (harvest_abort || (record_stop && !bist_late_first));
  assign harvest_end   = harvest_busy && harvest_line_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_parity_inject <= 1'b0;
      ctl_harvest       <= 1'b0;
    end else begin
      ctl_parity_inject <= cmd_parity_inject;
      ctl_harvest       <= harvest_start;
    end
  end

  // HARVEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_epoch <= '0;
    end else if (harvest_start) begin
      ctl_epoch <= ctl_epoch + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      harvest_busy       <= 1'b0;
      st_harvest_done    <= 1'b0;
      st_harvest_refused <= 1'b0;
      st_harvest_error   <= 1'b0;
    end else if (harvest_start) begin
      harvest_busy       <= 1'b1;
      st_harvest_done    <= 1'b0;
      st_harvest_refused <= 1'b0;
      st_harvest_error   <= 1'b0;
    end else begin
      if (cmd_harvest) begin
        st_harvest_refused <= 1'b1;
      end
      if (harvest_fail) begin
        harvest_busy     <= 1'b0;
        st_harvest_error <= 1'b1;
      end else if (harvest_end) begin
        harvest_busy    <= 1'b0;
        st_harvest_done <= 1'b1;
      end
    end
  end

  // SLICE COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_lost_count   <= '0;
      st_parity_count <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        st_lost_count[n]   <= saturate16(st_lost_count[n], {1'b0, slice_lost[n]});
        st_parity_count[n] <= saturate16(st_parity_count[n], {2'b00, slice_parity[n]});
      end
    end
  end

  // LOST LINES
  logic [24:0] lines_sum;

  assign lines_sum = {1'b0, st_lost_lines} + 25'(flush_lines) + 25'(line_lost);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_lost_lines <= '0;
    end else if (lines_sum[24]) begin
      st_lost_lines <= '1;
    end else begin
      st_lost_lines <= lines_sum[23:0];
    end
  end

  function automatic logic [15:0] saturate16(logic [15:0] count, logic [2:0] step);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(step);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

endmodule
