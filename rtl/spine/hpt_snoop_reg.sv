// Snoop input register of all four channels, gated by the tracking state.
module hpt_snoop_reg (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             track,                // HPT_STATUS.ready
  input  logic [3:0]       snoop_valid,
  input  logic [3:0][31:2] snoop_addr,     // the line within a segment is not recorded
  output logic [3:0]       p0_valid,
  output logic [3:0][31:2] p0_addr
);

  // A snoop is tracked when it arrives while ready is 1, so the gate sits
  // here and the slices see only tracked writes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p0_valid <= '0;
    end else begin
      p0_valid <= snoop_valid & {4{track}};
    end
  end

  always_ff @(posedge clk) begin
    p0_addr <= snoop_addr;
  end

endmodule
