`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 10.0;      // scan shift at 100 MHz
  localparam int MARGIN = 64;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  // The shift clock drives both clock ports. ring_clk follows clk by a
  // quarter period, so the hand-off through the lockup latch does not rest on
  // the order of same-time events in a zero-delay netlist.
  initial
    forever #(PERIOD / 2.0) clk = ~clk;

  initial begin
    #(PERIOD / 4.0);
    forever #(PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // CHAINS AND DUT
  // The table and the instance come from the trace of the netlist.
  `include "scan_chains.svh"

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  // PATTERN
  // One xorshift stream a chain, seeded by the chain's index, so that
  // crossed chains differ.
  localparam int CYCLES = 2 * LONGEST + MARGIN;

  logic sent [CHAINS][CYCLES];
  int unsigned state [CHAINS];
  int compared [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int first_bad [CHAINS];

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][7];
  endfunction

  // SHIFT
  // A bit driven at the falling edge of cycle t leaves scan_out LENGTH cycles
  // later and is read at that falling edge, before the next bit is driven.
  initial begin
    int failed;
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
      compared[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
      first_bad[chain] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          expected = sent[chain][cycle - LENGTH[chain]] ^ INVERT[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if ($isunknown(scan_out[chain]))
              unknown[chain]++;
            else
              wrong[chain]++;
            if (first_bad[chain] < 0)
              first_bad[chain] = cycle;
          end
        end
        sent[chain][cycle] = next_bit(chain);
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // RESULTS
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] != 0 || unknown[chain] != 0)
        failed++;
      $display("SCAN chain %0d: %0d flops, %s, %0d bits compared, %0d wrong, %0d unknown%s: %s", chain,
               LENGTH[chain], INVERT[chain] ? "inverted" : "true", compared[chain], wrong[chain], unknown[chain],
               first_bad[chain] < 0 ? "" : $sformatf(" (first at cycle %0d)", first_bad[chain]),
               wrong[chain] == 0 && unknown[chain] == 0 ? "PASS" : "FAIL");
    end
    $display("SCAN %s: %0d chains, %0d cycles at %0.1f ns, %0d failed", LEVEL, CHAINS, CYCLES, PERIOD, failed);
    if (failed != 0)
      $error("scan shift failed on %0d chains", failed);
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
