// Reset synchronizer with asynchronous assertion and two-flop release.
module hpt_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge raw_rst_n) begin
    if (!raw_rst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // TEST BYPASS
  // Scan takes the reset straight from the pin. The mux is built from kit cells, because a synthesized
  // glitch-free mux keeps a consensus term that lets the raw reset reach every register with scan_mode at 0.
  logic functional_mode;

  INVx1_ASAP7_75t_R u_mode_inv (
    .A (scan_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (raw_rst_n),
    .B1 (functional_mode),
    .B2 (second_stage),
    .Y  (sync_rst_n)
  );

endmodule
