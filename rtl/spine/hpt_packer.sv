// Packs up to four records a cycle into the 512-bit line register and closes a harvest's line.
module hpt_packer (
  input  logic             clk,
  input  logic             rst_n,

  // LINK BUFFER HEADS, SLICE ORDER
  input  logic [3:0]       head_valid,
  input  logic [3:0][63:0] head_data,
  output logic [3:0]       pop,

  // MODE
  input  logic             stop,              // BIST mode: take nothing
  input  logic             flush,             // BIST start: drop a half-stored open line
  output logic             idle,

  // STAGING
  input  logic [6:0]       free_line,         // lines from here on hold data
  output logic [1:0]       beat_done,         // beat k of write_line is complete in this cycle
  output logic [6:0]       write_line,        // open line, counted modulo 128
  output logic [7:0][63:0] line,
  output logic             open_half,         // beat 0 of the open line is stored

  // HARVEST
  input  logic             harvest_busy,
  input  logic             harvest_start,
  input  logic [3:0]       epoch,
  output logic             close_valid,       // the line that holds the last marker is known
  output logic [6:0]       close_line
);

  // ROOM
  // The open line needs a free staging slot. The check is registered and
  // keeps one line in hand for the line that may complete meanwhile.
  logic [6:0] stored;
  logic       room;

  assign stored = write_line - free_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= !stop && stored <= 7'd62;
    end
  end

  assign idle = !room;

  // PLACEMENT
  // Records land in slice order at the fill position, wrapping into the
  // next line.
  logic             pad;
  logic             pad_now;
  logic [3:0]       take;
  logic [2:0]       fill;
  logic [3:0][3:0]  position;
  logic [3:0]       fill_sum;

  assign pad_now = room && pad;
  assign take    = head_valid & {4{room && !pad}};
  assign pop     = take;

  assign position[0] = {1'b0, fill};
  assign position[1] = position[0] + 4'(take[0]);
  assign position[2] = position[1] + 4'(take[1]);
  assign position[3] = position[2] + 4'(take[2]);
  assign fill_sum    = position[3] + 4'(take[3]);

  assign open_half = fill[2];

  always_comb begin
    if (pad_now) begin
      beat_done[0] = !fill[2];
      beat_done[1] = 1'b1;
    end else begin
      beat_done[0] = !fill[2] && fill_sum[3:2] != 2'b00;
      beat_done[1] = fill_sum[3];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (pad_now && 3'(s) >= fill) begin
        line[s] <= '0;
      end
      for (int j = 0; j < 4; j++) begin
        if (take[j] && position[j][2:0] == 3'(s)) begin
          line[s] <= head_data[j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill       <= '0;
      write_line <= '0;
    end else begin
      if (pad_now || (flush && fill[2])) begin
        fill <= '0;
      end else begin
        fill <= fill_sum[2:0];
      end
      write_line <= write_line + 7'(beat_done[1]);
    end
  end

  // MARKERS
  // Only a marker of the running harvest counts, so one left from a
  // failed harvest is packed as a plain record.
  logic [3:0] marker;
  logic [3:0] seen;
  logic       last;
  logic       last_spill;                   // the last marker went into the next line
  logic       last_in_done_line;

  for (genvar j = 0; j < 4; j++) begin : g_marker
    assign marker[j] = take[j] && harvest_busy
                       && head_data[j][hpt_pkg::REC_COUNT_LSB +: hpt_pkg::COUNT_W] == '0
                       && head_data[j][hpt_pkg::REC_EPOCH_LSB +: hpt_pkg::EPOCH_W] == epoch;
  end

  assign last = (seen | marker) == 4'hF && seen != 4'hF;

  always_comb begin
    last_spill = 1'b0;
    for (int j = 0; j < 4; j++) begin
      if (marker[j]) begin
        last_spill = position[j][3];
      end
    end
  end

  assign last_in_done_line = fill_sum[3] && !last_spill;

  always_ff @(posedge clk) begin
    if (!rst_n || harvest_start) begin
      seen <= '0;
    end else begin
      seen <= seen | marker;
    end
  end

  // CLOSE
  // The line with the last marker is closed with pads in the next cycle
  // that has room, unless it completed with the marker. No record is taken
  // meanwhile, so the pads follow the records packed with the marker.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pad         <= 1'b0;
      close_valid <= 1'b0;
    end else begin
      pad         <= (pad && !pad_now && harvest_busy) || (last && !last_in_done_line);
      close_valid <= last;
    end
  end

  always_ff @(posedge clk) begin
    if (last) begin
      close_line <= last_in_done_line ? write_line : write_line + 7'(fill_sum[3]);
    end
  end

endmodule
