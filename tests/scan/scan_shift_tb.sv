// ============================================================================
// scan_shift_tb.sv  Shift a random pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int CHAINS  = 1,
  parameter int LONGEST = 1
);

  // bits judged at the end of the longest chain
  localparam int COMPARED = 256;
  localparam int CYCLES   = LONGEST + COMPARED;

  // 100 MHz shift clock, inputs moved a little after its rising edge
  localparam real HALF_PERIOD_NS = 5.0;
  localparam real INPUT_DELAY_NS = 0.1;

  logic              shift_clock = 1'b0;
  logic [CHAINS-1:0] chain_in    = '0;
  wire  [CHAINS-1:0] chain_out;

  always #(HALF_PERIOD_NS) shift_clock = ~shift_clock;

  scan_shift_dut dut (
    .shift_clock (shift_clock),
    .chain_in    (chain_in),
    .chain_out   (chain_out)
  );

  // ==========================================================================
  // Chains and pattern
  // ==========================================================================

  logic [31:0]       lengths    [CHAINS];
  logic [CHAINS-1:0] pattern    [CYCLES];
  int                compared   [CHAINS];
  int                mismatches [CHAINS];
  string             lengths_file;
  int unsigned       seed;

  // ==========================================================================
  // Shift
  // ==========================================================================

  // The bit that enters before rising edge t leaves the chain of N flops
  // after edge t + N, inverted once by each flop, since SDFHx1 has QN alone.
  initial begin
    int failures;
    int edges;

    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("scan-shift: +lengths=FILE is missing");
      $display("SCAN-SHIFT FAIL");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = 'x;
    end
    $readmemh(lengths_file, lengths);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(lengths[chain]) || lengths[chain] == 0 || lengths[chain] > LONGEST) begin
        $display("scan-shift: no valid length for chain %0d in %s", chain, lengths_file);
        $display("SCAN-SHIFT FAIL");
        $finish;
      end
      compared[chain]   = 0;
      mismatches[chain] = 0;
    end

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[cycle][chain] = 1'($urandom);
      end
    end

    edges = 0;
    chain_in = pattern[0];
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(posedge shift_clock);
      edges++;
      #(INPUT_DELAY_NS);
      if (cycle < CYCLES) begin
        chain_in = pattern[cycle];
      end

      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        logic expected;
        length = int'(lengths[chain]);
        if (edges < length) begin
          continue;
        end
        expected = pattern[edges - length][chain] ^ length[0];
        compared[chain]++;
        if (chain_out[chain] !== expected) begin
          if (mismatches[chain] == 0) begin
            $display("scan-shift: chain %0d, shift %0d: scan_out is %b, expected %b",
                     chain, edges, chain_out[chain], expected);
          end
          mismatches[chain]++;
        end
      end
    end

    // result of each chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || compared[chain] < COMPARED) begin
        failures++;
      end
      $display("scan-shift: chain %0d: %0d flops, %0d bits compared, %0d wrong",
               chain, lengths[chain], compared[chain], mismatches[chain]);
    end
    $display("scan-shift: %0d chains, %0d shift cycles", CHAINS, edges);
    if (failures == 0) begin
      $display("SCAN-SHIFT PASS");
    end else begin
      $display("SCAN-SHIFT FAIL in %0d chains", failures);
    end
    $finish;
  end

endmodule
