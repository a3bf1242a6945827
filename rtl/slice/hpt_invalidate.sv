// Invalidation sweep of the way RAMs after reset and after BIST mode.
module hpt_invalidate (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_mode,

  output logic       active,
  output logic       clear_valid,
  output logic [6:0] clear_set
);

  // SET COUNTER
  // The count restarts for as long as BIST mode is on, so the sweep runs once it falls.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active    <= 1'b1;
      clear_set <= 7'd0;
    end else if (bist_mode) begin
      active    <= 1'b1;
      clear_set <= 7'd0;
    end else if (active) begin
      clear_set <= clear_set + 7'd1;
      if (clear_set == 7'd127) begin
        active <= 1'b0;
      end
    end
  end

  assign clear_valid = active & ~bist_mode;

endmodule
