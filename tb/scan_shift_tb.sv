// ============================================================================
// scan_shift_tb.sv : shift of a pattern through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int  PATTERN = 64;
  localparam real PERIOD  = 10.0;

  int longest = 0;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      if (chain_length(c) > longest) longest = chain_length(c);
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic              clk     = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2.0) clk = ~clk;

  scan_shift_dut dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ==========================================================================
  // Shift
  // ==========================================================================

  bit [PATTERN-1:0] pattern [CHAINS];
  int               misses  [CHAINS];
  int               checked [CHAINS];

  initial begin
    int seed;
    int edges;
    int offset;
    bit expected;
    int failed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (pattern[c]) begin
      pattern[c] = {$urandom, $urandom};
      misses[c]  = 0;
      checked[c] = 0;
    end

    // Every input is driven half a period before the edge that takes it.
    @(negedge clk);
    scan_en = 1'b1;
    for (int step = 0; step < longest + PATTERN; step++) begin
      foreach (pattern[c]) begin
        scan_in[c] = step < PATTERN ? pattern[c][step] : 1'($urandom);
      end
      @(posedge clk);
      #(PERIOD / 4.0);
      edges = step + 1;

      // Bit b, taken at edge b + 1, leaves after edge b + chain_length
      foreach (pattern[c]) begin
        offset = edges - chain_length(c);
        if (offset >= 0 && offset < PATTERN) begin
          expected = pattern[c][offset] ^ chain_inverts(c);
          checked[c]++;
          if (scan_out[c] !== expected) begin
            if (misses[c] == 0) begin
              $display("SCAN_SHIFT FAIL chain %0d: scan_out %b after edge %0d, expected %b (pattern bit %0d)",
                       c, scan_out[c], edges, expected, offset);
            end
            misses[c]++;
          end
        end
      end
      @(negedge clk);
    end

    // Result
    failed = 0;
    foreach (pattern[c]) begin
      if (misses[c] != 0 || checked[c] != PATTERN) begin
        $display("SCAN_SHIFT FAIL chain %0d: %0d of %0d bits wrong after %0d flops", c, misses[c], checked[c],
                 chain_length(c));
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN_SHIFT PASS %0d chains, %0d bits each, longest %0d flops", CHAINS, PATTERN, longest);
    end
    $finish;
  end

endmodule
