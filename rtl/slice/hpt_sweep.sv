// Harvest sweep over the swept-set map, with the epoch and the marker request.
module hpt_sweep (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       harvest,
  input  logic [3:0] harvest_epoch,

  // epoch seen by S4, and the one it sees next cycle
  output logic [3:0] epoch,
  output logic [3:0] epoch_next,

  // sweep operations
  output logic       request,
  output logic [6:0] request_set,
  input  logic       grant,

  // marks from S4
  input  logic       mark_valid,
  input  logic [6:0] mark_set,
  input  logic       sweep_busy,

  // marker record
  output logic       marker_request,
  input  logic       marker_grant
);

  logic           active;
  logic [127:0]   swept;
  logic           all_swept;
  logic           pointer_swept;

  // EPOCH
  assign epoch_next = harvest ? harvest_epoch : epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= 4'd0;
    end else begin
      epoch <= epoch_next;
    end
  end

  // SWEPT-SET MAP
  // Left without reset because every harvest clears it before it is read.
  always_ff @(posedge clk) begin
    if (harvest) begin
      swept <= '0;
    end else if (mark_valid) begin
      swept[mark_set] <= 1'b1;
    end
  end

  // A mark is one cycle old when it lands, so the full map is taken a cycle after the last mark.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_swept <= 1'b0;
    end else begin
      all_swept <= ~harvest & (&swept);
    end
  end

  // SET POINTER
  assign pointer_swept = swept[request_set];
  assign request       = active & ~pointer_swept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_set <= 7'd0;
    end else if (harvest) begin
      request_set <= 7'd0;
    end else if (active & (pointer_swept | grant)) begin
      request_set <= request_set + 7'd1;
    end
  end

  // SWEEP STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (harvest) begin
      active <= 1'b1;
    end else if (marker_grant) begin
      active <= 1'b0;
    end
  end

  assign marker_request = active & all_swept & ~sweep_busy;

endmodule
