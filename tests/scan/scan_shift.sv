`timescale 1ns / 1ps

module scan_shift
  import scan_chains_pkg::*;
(
  output logic              clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain]) if (LENGTH[chain] > result) result = LENGTH[chain];
    return result;
  endfunction

  // Each of the three patterns runs for the longest chain's length, so every chain is filled once and
  // then compared over at least twice its length.
  localparam int PHASE = longest();
  localparam int CYCLES = 3 * PHASE;
  localparam real HALF_PERIOD = 5.0;

  function automatic logic stream(int chain, int cycle);
    int unsigned mixed;

    // alternating, in opposite phase on neighbouring chains
    if (cycle < PHASE) return logic'((cycle + chain) % 2);

    // walking one, a cycle later on each chain than on the one before
    if (cycle < 2 * PHASE) return logic'(cycle == PHASE + chain);

    // pseudo-random bits, different on every chain
    mixed = cycle * 32'h9e37_79b1 ^ chain * 32'h85eb_ca77;
    mixed ^= mixed >> 15;
    mixed *= 32'h2c1b_3c6d;
    mixed ^= mixed >> 12;
    return mixed[16];
  endfunction

  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int first_known [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    int passed;
    int failed;
    logic expected;

    clk = 1'b0;
    scan_en = 1'b1;
    foreach (first_known[chain]) begin
      first_known[chain] = -1;
      first_mismatch[chain] = -1;
    end

    // Bits go in while the clock is low. After rising edge t the output of a chain of length L shows
    // the bit that went in at edge t - L + 1, and before that the flops' unknown start state.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream(chain, cycle);
      #(HALF_PERIOD) clk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) first_known[chain] = cycle;
        if (cycle < LENGTH[chain] - 1) continue;
        expected = stream(chain, cycle - LENGTH[chain] + 1) ^ logic'(INVERSIONS[chain] % 2);
        compared[chain]++;
        if ($isunknown(scan_out[chain])) unknown[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle;
        end
      end
    end

    // The first known output marks the length that was shifted through.
    passed = 0;
    failed = 0;
    $display("%5s %6s %8s %10s %8s %10s %7s  %s", "chain", "length", "shifted", "inversions", "compared",
             "mismatches", "unknown", "result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int shifted;
      string result;
      shifted = first_known[chain] < 0 ? -1 : first_known[chain] + 1;
      if (LENGTH[chain] == 0 || compared[chain] == 0) result = "FAIL, no chain traced";
      else if (shifted != LENGTH[chain]) result = "FAIL, shifted length differs";
      else if (mismatches[chain] > 0)
        result = $sformatf("FAIL, first mismatch after edge %0d", first_mismatch[chain]);
      else result = "pass";
      if (result == "pass") passed++;
      else failed++;
      $display("%5d %6d %8d %10d %8d %10d %7d  %s", chain, LENGTH[chain], shifted, INVERSIONS[chain],
               compared[chain], mismatches[chain], unknown[chain], result);
    end
    $display("%0d shift cycles, %0d chains", CYCLES, CHAINS);
    $display("scan shift: %0d passed, %0d failed", passed, failed);
    if (failed > 0) $error("scan shift FAILED");
    else $display("scan shift PASSED");
    $finish;
  end

endmodule
