// ============================================================================
// are_fp32_add_tb.sv  Unit testbench of the FP32 adder lane
// ============================================================================

`timescale 1ns / 1ps

module are_fp32_add_tb;

  localparam logic [31:0] QNAN = 32'h7FC0_0000;

  // exact sums are integers in units of 2^-149, below 2^278
  localparam int WIDE = 288;

  logic        clk;
  logic        rst_n = 1'b0;
  logic        valid = 1'b0;
  logic [31:0] operand_a = 32'd0;
  logic [31:0] operand_b = 32'd0;
  logic [31:0] sum_forward;
  logic [31:0] sum_reverse;

  initial begin
    clk = 1'b0;
    forever #0.5555 clk = ~clk;
  end

  // one lane with the operands in each order
  are_fp32_add u_forward (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid     (valid),
    .operand_a (operand_a),
    .operand_b (operand_b),
    .sum       (sum_forward)
  );

  are_fp32_add u_reverse (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid     (valid),
    .operand_a (operand_b),
    .operand_b (operand_a),
    .sum       (sum_reverse)
  );

  // ==========================================================================
  // Reference model
  // ==========================================================================

  // Exact integer sum of the two flushed operands, then one rounding to 24 bits.
  function automatic logic [31:0] reference_sum(input logic [31:0] a, input logic [31:0] b);
    logic                   sign_a;
    logic                   sign_b;
    int                     exponent_a;
    int                     exponent_b;
    logic                   nan_a;
    logic                   nan_b;
    logic                   infinite_a;
    logic                   infinite_b;
    logic signed [WIDE-1:0] value_a;
    logic signed [WIDE-1:0] value_b;
    logic signed [WIDE-1:0] total;
    logic [WIDE-1:0]        magnitude;
    logic [WIDE-1:0]        quotient;
    logic [WIDE-1:0]        remainder;
    logic [WIDE-1:0]        half;
    logic                   sign;
    int                     top;
    int                     shift;
    int                     exponent;

    sign_a     = a[31];
    sign_b     = b[31];
    exponent_a = int'(a[30:23]);
    exponent_b = int'(b[30:23]);
    nan_a      = (exponent_a == 255) && (a[22:0] != 23'd0);
    nan_b      = (exponent_b == 255) && (b[22:0] != 23'd0);
    infinite_a = (exponent_a == 255) && (a[22:0] == 23'd0);
    infinite_b = (exponent_b == 255) && (b[22:0] == 23'd0);

    // special operands
    if (nan_a || nan_b) begin
      return QNAN;
    end
    if (infinite_a && infinite_b) begin
      return (sign_a == sign_b) ? a : QNAN;
    end
    if (infinite_a) begin
      return a;
    end
    if (infinite_b) begin
      return b;
    end

    // exact sum, subnormal operands as zero
    value_a = '0;
    value_b = '0;
    if (exponent_a != 0) begin
      value_a = WIDE'({1'b1, a[22:0]}) << (exponent_a - 1);
    end
    if (exponent_b != 0) begin
      value_b = WIDE'({1'b1, b[22:0]}) << (exponent_b - 1);
    end
    if (sign_a) begin
      value_a = -value_a;
    end
    if (sign_b) begin
      value_b = -value_b;
    end
    total = value_a + value_b;

    if (total == 0) begin
      return {sign_a & sign_b, 31'd0};
    end
    sign      = total < 0;
    magnitude = sign ? WIDE'(-total) : WIDE'(total);

    // leading one, searched down from the larger operand
    top = ((exponent_a > exponent_b) ? exponent_a : exponent_b) + 24;
    while (!magnitude[top]) begin
      top = top - 1;
    end

    // below the smallest normal: exact, flushed with its sign
    if (top < 23) begin
      return {sign, 31'd0};
    end

    // round to nearest, ties to even
    shift    = top - 23;
    quotient = magnitude >> shift;
    if (shift > 0) begin
      remainder = magnitude & ((WIDE'(1) << shift) - 1);
      half      = WIDE'(1) << (shift - 1);
      if ((remainder > half) || ((remainder == half) && quotient[0])) begin
        quotient = quotient + 1;
      end
    end
    if (quotient[24]) begin
      quotient = quotient >> 1;
      top      = top + 1;
    end

    exponent = top - 22;
    if (exponent >= 255) begin
      return {sign, 8'hFF, 23'd0};
    end
    return {sign, exponent[7:0], quotient[22:0]};
  endfunction

  // ==========================================================================
  // Special operands
  // ==========================================================================

  localparam int SPECIALS = 46;

  // positive values; each is also used with its sign set
  function automatic logic [31:0] special(input int index);
    case (index)
      0:  return 32'h0000_0000;   // zero
      1:  return 32'h0000_0001;   // smallest subnormal
      2:  return 32'h0040_0000;   // subnormal
      3:  return 32'h007F_FFFF;   // largest subnormal
      4:  return 32'h0080_0000;   // smallest normal
      5:  return 32'h0080_0001;
      6:  return 32'h0080_0002;
      7:  return 32'h00C0_0000;
      8:  return 32'h00FF_FFFF;
      9:  return 32'h0100_0000;
      10: return 32'h0100_0001;
      11: return 32'h0180_0001;
      12: return 32'h3380_0000;   // half an ulp of 1.0: tie, stays even
      13: return 32'h3380_0001;   // just above half an ulp of 1.0
      14: return 32'h337F_FFFF;   // just below half an ulp of 1.0
      15: return 32'h3400_0000;   // one ulp of 1.0
      16: return 32'h33C0_0000;   // 1.5 half ulps of 1.0
      17: return 32'h3F80_0000;   // 1.0
      18: return 32'h3F80_0001;   // 1.0 plus one ulp (odd)
      19: return 32'h3F80_0003;
      20: return 32'h3F7F_FFFF;   // 1.0 minus half an ulp
      21: return 32'h3FFF_FFFF;   // largest below 2.0
      22: return 32'h3FC0_0000;   // 1.5
      23: return 32'h4000_0000;   // 2.0
      24: return 32'h4B7F_FFFF;
      25: return 32'h4B80_0000;   // 2^24
      26: return 32'h4B80_0001;
      27: return 32'h3F00_0000;   // 0.5
      28: return 32'h3EFF_FFFF;
      29: return 32'h0C00_0000;   // far below 1.0
      30: return 32'h7E80_0000;
      31: return 32'h7EFF_FFFF;
      32: return 32'h7F00_0000;   // 2^127
      33: return 32'h7F7F_FFFE;
      34: return 32'h7F7F_FFFF;   // largest normal
      35: return 32'h7F7F_FFF0;
      36: return 32'h7300_0000;   // half an ulp of the largest normal
      37: return 32'h7300_0001;
      38: return 32'h7F80_0000;   // infinity
      39: return 32'h7F80_0001;   // signalling NaN
      40: return 32'h7FC0_0000;   // quiet NaN
      41: return 32'h7FFF_FFFF;
      42: return 32'h7FA5_A5A5;
      43: return 32'h0080_0003;
      44: return 32'h7280_0000;   // half an ulp of 2^127 minus one ulp
      45: return 32'h7280_0001;
      default: return 32'h0000_0000;
    endcase
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // random operand, biased to extreme exponents and trailing ones
  function automatic logic [31:0] random_operand();
    logic [31:0] value;
    int          kind;

    value = $urandom;
    kind  = $urandom_range(0, 9);
    if (kind == 0) begin
      value[30:23] = 8'($urandom_range(0, 3));
    end else if (kind == 1) begin
      value[30:23] = 8'($urandom_range(248, 255));
    end else if (kind == 2) begin
      value[30:23] = 8'($urandom_range(120, 134));
    end
    if ($urandom_range(0, 7) == 0) begin
      value[22:0] = 23'h7FFFFF;
    end else if ($urandom_range(0, 7) == 0) begin
      value[22:0] = value[22:0] | (23'h7FFFFF >> $urandom_range(0, 22));
    end
    return value;
  endfunction

  // partner of a, chosen to hit alignment, cancellation and rounding carries
  function automatic logic [31:0] random_partner(input logic [31:0] a);
    logic [31:0] value;
    int          kind;
    int          exponent;

    value = $urandom;
    kind  = $urandom_range(0, 9);
    if (kind <= 2) begin
      value = random_operand();
    end else if (kind <= 5) begin
      exponent     = int'(a[30:23]) + $urandom_range(0, 60) - 30;
      exponent     = (exponent < 0) ? 0 : (exponent > 255) ? 255 : exponent;
      value[30:23] = 8'(exponent);
    end else if (kind <= 7) begin
      exponent     = int'(a[30:23]) + $urandom_range(0, 2) - 1;
      exponent     = (exponent < 0) ? 0 : (exponent > 255) ? 255 : exponent;
      value[30:23] = 8'(exponent);
      value[22:0]  = a[22:0] ^ (23'($urandom) & (23'h7FFFFF >> $urandom_range(0, 23)));
    end else if (kind == 8) begin
      value = {~a[31], a[30:0]} + 32'($urandom_range(0, 4)) - 32'd2;
    end else begin
      exponent     = int'(a[30:23]) + $urandom_range(0, 4) - 26;
      exponent     = (exponent < 0) ? 0 : exponent;
      value[30:23] = 8'(exponent);
      if ($urandom_range(0, 1) == 1) begin
        value[22:0] = 23'd0;
      end
    end
    return value;
  endfunction

  // ==========================================================================
  // Checking
  // ==========================================================================

  // expected pipeline, one entry per register stage
  logic [2:0]  expect_valid = 3'd0;
  logic [31:0] expect_sum [3];
  logic [31:0] expect_a [3];
  logic [31:0] expect_b [3];
  logic        result_known = 1'b0;
  logic [31:0] result_sum;
  logic [31:0] result_a;
  logic [31:0] result_b;

  int unsigned errors = 0;
  int unsigned checked = 0;
  int unsigned compared = 0;

  task automatic report_error(input string what, input logic [31:0] got);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("BENCH ERROR %s: a=%08h b=%08h expected %08h got %08h", what, result_a, result_b,
               result_sum, got);
    end
  endtask

  // Step one cycle: the operands taken at the last edge enter the model
  // pipeline, the outputs are compared with the value due, then new operands
  // are driven.
  task automatic cycle(input logic next_valid, input logic [31:0] next_a, input logic [31:0] next_b);
    @(negedge clk);

    expect_valid  = {expect_valid[1:0], valid};
    expect_sum[2] = expect_sum[1];
    expect_a[2]   = expect_a[1];
    expect_b[2]   = expect_b[1];
    expect_sum[1] = expect_sum[0];
    expect_a[1]   = expect_a[0];
    expect_b[1]   = expect_b[0];
    if (valid) begin
      expect_sum[0] = reference_sum(operand_a, operand_b);
    end
    expect_a[0]   = operand_a;
    expect_b[0]   = operand_b;

    if (expect_valid[2]) begin
      result_known = 1'b1;
      result_sum   = expect_sum[2];
      result_a     = expect_a[2];
      result_b     = expect_b[2];
      checked      = checked + 1;
    end
    if (result_known) begin
      compared = compared + 1;
      if (sum_forward !== result_sum) begin
        report_error("sum", sum_forward);
      end
      if (sum_reverse !== sum_forward) begin
        report_error("commuted sum", sum_reverse);
      end
    end

    valid     = next_valid;
    operand_a = next_a;
    operand_b = next_b;
  endtask

  int unsigned random_pairs;
  int unsigned seed;
  int unsigned special_pairs;
  int unsigned exponent_pairs;
  int unsigned latency;
  logic [31:0] a;
  logic [31:0] b;

  initial begin
    if (!$value$plusargs("pairs=%d", random_pairs)) begin
      random_pairs = 200000;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // reset, with operands offered that must be ignored
    repeat (4) begin
      @(negedge clk);
      valid     = 1'b1;
      operand_a = $urandom;
      operand_b = $urandom;
    end
    @(negedge clk);
    valid = 1'b0;
    rst_n = 1'b1;
    repeat (4) begin
      cycle(1'b0, 32'd0, 32'd0);
    end

    // latency: one operand pair after an idle gap
    a = 32'h3F80_0000;
    b = 32'h4000_0000;
    cycle(1'b1, a, b);
    latency = 0;
    while (sum_forward !== 32'h4040_0000 && latency < 8) begin
      cycle(1'b0, 32'd0, 32'd0);
      latency = latency + 1;
    end
    $display("latency %0d cycles", latency);
    if (latency != 3) begin
      $display("BENCH ERROR latency %0d, expected 3", latency);
      errors = errors + 1;
    end
    repeat (4) begin
      cycle(1'b0, 32'd0, 32'd0);
    end

    // every pair of special values, both signs, back to back
    special_pairs = 0;
    for (int i = 0; i < 2 * SPECIALS; i++) begin
      for (int j = 0; j < 2 * SPECIALS; j++) begin
        a = special(i % SPECIALS) | {(i >= SPECIALS), 31'd0};
        b = special(j % SPECIALS) | {(j >= SPECIALS), 31'd0};
        cycle(1'b1, a, b);
        special_pairs = special_pairs + 1;
      end
    end

    // every pair of exponents, random signs and fractions
    exponent_pairs = 0;
    for (int i = 0; i < 256; i++) begin
      for (int j = 0; j < 256; j++) begin
        a = random_operand();
        b = random_operand();
        a[30:23] = 8'(i);
        b[30:23] = 8'(j);
        cycle(1'b1, a, b);
        exponent_pairs = exponent_pairs + 1;
      end
    end

    // random pairs with random gaps
    for (int unsigned n = 0; n < random_pairs; n++) begin
      while ($urandom_range(0, 7) == 0) begin
        cycle(1'b0, $urandom, $urandom);
      end
      a = random_operand();
      b = random_partner(a);
      if ($urandom_range(0, 1) == 1) begin
        cycle(1'b1, a, b);
      end else begin
        cycle(1'b1, b, a);
      end
    end

    // drain
    repeat (4) begin
      cycle(1'b0, 32'd0, 32'd0);
    end

    $display("special pairs %0d, exponent pairs %0d, random pairs %0d, results checked %0d, cycles compared %0d",
             special_pairs, exponent_pairs, random_pairs, checked, compared);
    if (checked != special_pairs + exponent_pairs + random_pairs + 1) begin
      $display("BENCH ERROR %0d results expected", special_pairs + exponent_pairs + random_pairs + 1);
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
