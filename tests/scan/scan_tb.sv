// ----------------------------------------------------------------------------
// scan_tb.sv -- shift of a random pattern through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps
`include "scan_chains.svh"

module scan_tb;

  localparam int CHAINS             = `SCAN_CHAINS;
  localparam int LENGTH [CHAINS]    = `SCAN_LENGTHS;
  localparam bit INVERT [CHAINS]    = `SCAN_INVERTS;
  localparam int PATTERN            = 300;
  localparam int CYCLES             = `SCAN_LONGEST + PATTERN;
  localparam real HALF_PERIOD_NS    = 5.0;

  logic                clock = 1'b0;
  logic [CHAINS-1:0]   scan_in;
  wire  [CHAINS-1:0]   scan_out;

  `include "scan_dut.svh"

  always #(HALF_PERIOD_NS) clock = ~clock;

  // ==========================================================================
  // Shift and compare
  // ==========================================================================
  // A bit driven before edge t leaves the chain's last flop after edge
  // t + LENGTH - 1, since the first flop takes it at edge t.
  bit pattern [CHAINS][PATTERN];
  int wrong   [CHAINS];
  int first   [CHAINS];
  int checked [CHAINS];
  int failed;
  bit seen    [CHAINS][CYCLES];

  // Where a chain's pattern does arrive, for the failure report
  task automatic report_arrival(int c);
    for (int d = 0; d <= `SCAN_LONGEST; d++)
      for (int p = 0; p < 2; p++) begin
        int bad;
        bad = 0;
        for (int k = 0; k < PATTERN; k++)
          if (seen[c][k + d] != (pattern[c][k] ^ p[0]))
            bad++;
        if (bad == 0)
          $display("chain %0d: the pattern leaves after %0d edges, %s, against %0d and %s traced", c, d + 1,
                   p ? "inverted" : "true", LENGTH[c], INVERT[c] ? "inverted" : "true");
      end
  endtask

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 0; k < PATTERN; k++)
        pattern[c][k] = 1'($urandom);
      wrong[c]   = 0;
      first[c]   = -1;
      checked[c] = 0;
    end
    scan_in = '0;

    for (int t = 0; t < CYCLES; t++) begin
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = t < PATTERN ? pattern[c][t] : 1'b0;
      @(posedge clock);
      #1;
      for (int c = 0; c < CHAINS; c++) begin
        int k;
        seen[c][t] = scan_out[c];
        k = t - LENGTH[c] + 1;
        if (k >= 0 && k < PATTERN) begin
          checked[c]++;
          if (scan_out[c] !== (pattern[c][k] ^ INVERT[c])) begin
            if (first[c] < 0)
              first[c] = k;
            wrong[c]++;
          end
        end
      end
    end

    // ========================================================================
    // Verdict
    // ========================================================================
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %0d of %0d bits wrong%s", c, LENGTH[c], wrong[c], checked[c],
               first[c] >= 0 ? $sformatf(", first at bit %0d", first[c]) : "");
      if (wrong[c] != 0 || checked[c] != PATTERN)
        failed++;
      if (wrong[c] != 0)
        report_arrival(c);
    end
    if (failed == 0)
      $display("PASS  scan %s: %0d chains, %0d bits through each with the traced delay and polarity",
               `SCAN_LEVEL, CHAINS, PATTERN);
    else
      $display("FAIL  scan %s: %0d of %0d chains corrupt the shifted pattern", `SCAN_LEVEL, failed, CHAINS);
    $finish;
  end

endmodule
