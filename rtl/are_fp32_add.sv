// ============================================================================
// are_fp32_add.sv  Three-stage FP32 adder lane
// ============================================================================

module are_fp32_add (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [31:0] sum
);

  // --------------------------------------------------------------------------
  // Stage valid flags
  // --------------------------------------------------------------------------

  logic align_valid;
  logic round_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
      round_valid <= 1'b0;
    end else begin
      align_valid <= valid;
      round_valid <= align_valid;
    end
  end

  // --------------------------------------------------------------------------
  // S2: classify, compare and swap
  // --------------------------------------------------------------------------

  logic        a_exponent_zero;
  logic        b_exponent_zero;
  logic        a_exponent_max;
  logic        b_exponent_max;
  logic        a_fraction_zero;
  logic        b_fraction_zero;
  logic        a_infinite;
  logic        b_infinite;
  logic        a_nan;
  logic        b_nan;
  logic        a_larger;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [7:0]  a_exponent_excess;
  logic [7:0]  b_exponent_excess;

  // operand class
  assign a_exponent_zero = (operand_a[30:23] == 8'd0);
  assign b_exponent_zero = (operand_b[30:23] == 8'd0);
  assign a_exponent_max  = (operand_a[30:23] == 8'hFF);
  assign b_exponent_max  = (operand_b[30:23] == 8'hFF);
  assign a_fraction_zero = (operand_a[22:0] == 23'd0);
  assign b_fraction_zero = (operand_b[22:0] == 23'd0);
  assign a_infinite      = a_exponent_max & a_fraction_zero;
  assign b_infinite      = b_exponent_max & b_fraction_zero;
  assign a_nan           = a_exponent_max & ~a_fraction_zero;
  assign b_nan           = b_exponent_max & ~b_fraction_zero;

  // subnormal inputs become zero with their sign
  assign a_significand = a_exponent_zero ? 24'd0 : {1'b1, operand_a[22:0]};
  assign b_significand = b_exponent_zero ? 24'd0 : {1'b1, operand_b[22:0]};

  // Magnitude compare as a tree of greater and equal pairs. Synthesis turns a
  // plain 31-bit compare into a ripple chain that does not fit behind the
  // macro read.
  logic [31:0] greater [6];
  logic [31:0] equal   [6];

  assign greater[0] = {1'b0, operand_a[30:0] & ~operand_b[30:0]};
  assign equal[0]   = {1'b1, ~(operand_a[30:0] ^ operand_b[30:0])};

  for (genvar level = 1; level < 6; level++) begin : g_compare
    for (genvar pair = 0; pair < 32; pair++) begin : g_pair
      if (pair < (32 >> level)) begin : g_node
        assign greater[level][pair] = greater[level-1][2*pair+1] | (equal[level-1][2*pair+1] & greater[level-1][2*pair]);
        assign equal[level][pair]   = equal[level-1][2*pair+1] & equal[level-1][2*pair];
      end else begin : g_unused
        assign greater[level][pair] = 1'b0;
        assign equal[level][pair]   = 1'b0;
      end
    end
  end

  // both exponent differences in parallel with the compare
  assign a_larger          = greater[5][0] | equal[5][0];

  are_prefix_add #(.WIDTH(8)) u_a_excess (
    .a         (operand_a[30:23]),
    .b         (~operand_b[30:23]),
    .carry_in  (1'b1),
    .sum       (a_exponent_excess),
    .carry_out ()
  );

  are_prefix_add #(.WIDTH(8)) u_b_excess (
    .a         (operand_b[30:23]),
    .b         (~operand_a[30:23]),
    .carry_in  (1'b1),
    .sum       (b_exponent_excess),
    .carry_out ()
  );

  logic        align_sign;
  logic        align_subtract;
  logic        align_nan;
  logic        align_infinite;
  logic [7:0]  align_exponent;
  logic [7:0]  align_shift;
  logic [23:0] align_large;
  logic [23:0] align_small;

  always_ff @(posedge clk) begin
    if (valid) begin
      align_sign     <= a_larger ? operand_a[31] : operand_b[31];
      align_subtract <= operand_a[31] ^ operand_b[31];
      align_nan      <= a_nan | b_nan | (a_infinite & b_infinite & (operand_a[31] ^ operand_b[31]));
      align_infinite <= a_infinite | b_infinite;
      align_exponent <= a_larger ? operand_a[30:23] : operand_b[30:23];
      align_shift    <= a_larger ? a_exponent_excess : b_exponent_excess;
      align_large    <= a_larger ? a_significand : b_significand;
      align_small    <= a_larger ? b_significand : a_significand;
    end
  end

  // --------------------------------------------------------------------------
  // S3: align and add
  // --------------------------------------------------------------------------

  logic        align_far;
  logic [25:0] shifted_small;
  logic [23:0] sticky_bits;
  logic        align_sticky;
  logic [27:0] addend;
  logic [27:0] significand_sum;

  // kept, guard and round bits
  assign align_far     = (align_shift[7:5] != 3'd0);
  assign shifted_small = align_far ? 26'd0 : ({align_small, 2'd0} >> align_shift[4:0]);

  // sticky from a mask, in parallel with the shifter
  for (genvar bit_index = 0; bit_index < 24; bit_index++) begin : g_sticky
    assign sticky_bits[bit_index] = align_small[bit_index] & (align_shift > 8'(bit_index + 2));
  end
  assign align_sticky = |sticky_bits;

  // the smaller magnitude is subtracted, so the result is never negative
  assign addend          = {1'b0, shifted_small, align_sticky} ^ {28{align_subtract}};
  are_prefix_add #(.WIDTH(28)) u_significand_add (
    .a         ({1'b0, align_large, 3'd0}),
    .b         (addend),
    .carry_in  (align_subtract),
    .sum       (significand_sum),
    .carry_out ()
  );

  logic        round_sign;
  logic        round_subtract;
  logic        round_nan;
  logic        round_infinite;
  logic [7:0]  round_exponent;
  logic [27:0] round_sum;

  always_ff @(posedge clk) begin
    if (align_valid) begin
      round_sign     <= align_sign;
      round_subtract <= align_subtract;
      round_nan      <= align_nan;
      round_infinite <= align_infinite;
      round_exponent <= align_exponent;
      round_sum      <= significand_sum;
    end
  end

  // --------------------------------------------------------------------------
  // S4: normalize, round and flush
  // --------------------------------------------------------------------------

  // rounding path: carry out, no shift or one-bit cancellation
  logic        carry_out;
  logic        no_shift;
  logic [23:0] kept;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic        round_carry;
  logic [22:0] rounded;

  assign carry_out   = round_sum[27];
  assign no_shift    = ~round_sum[27] & round_sum[26];
  assign kept        = carry_out ? round_sum[27:4] : no_shift ? round_sum[26:3] : round_sum[25:2];
  assign guard       = carry_out ? round_sum[3] : no_shift ? round_sum[2] : round_sum[1];
  assign sticky      = carry_out ? |round_sum[2:0] : no_shift ? |round_sum[1:0] : round_sum[0];
  assign round_up    = guard & (sticky | kept[0]);
  assign round_carry = round_up & (&kept);

  are_prefix_add #(.WIDTH(23)) u_round_increment (
    .a         (kept[22:0]),
    .b         (23'd0),
    .carry_in  (round_up),
    .sum       (rounded),
    .carry_out ()
  );

  // exponent candidates from the register, selected late
  logic [7:0] exponent_down;
  logic [7:0] exponent_up;
  logic [7:0] exponent_up_two;
  logic [7:0] near_exponent;
  logic       up_two;
  logic       up_one;
  logic       near_overflow;
  logic       near_underflow;

  assign exponent_down   = round_exponent - 8'd1;
  assign exponent_up     = round_exponent + 8'd1;
  assign exponent_up_two = round_exponent + 8'd2;

  always_comb begin
    if (carry_out) begin
      near_exponent = round_carry ? exponent_up_two : exponent_up;
    end else if (no_shift) begin
      near_exponent = round_carry ? exponent_up : round_exponent;
    end else begin
      near_exponent = round_carry ? round_exponent : exponent_down;
    end
  end

  assign up_two         = carry_out & round_carry;
  assign up_one         = (carry_out & ~round_carry) | (no_shift & round_carry);
  assign near_overflow  = (up_two & (round_exponent >= 8'd253)) | (up_one & (round_exponent == 8'd254));
  assign near_underflow = ~carry_out & ~no_shift & ~round_carry & (round_exponent <= 8'd1);

  // Cancellation path: exact, because it only occurs when the exponents are
  // at most one apart. A mask on the exponent finds the underflow in
  // parallel with the shift.
  logic        cancel;
  logic [24:0] shift_16;
  logic [24:0] shift_8;
  logic [24:0] shift_4;
  logic [24:0] shift_2;
  logic [22:0] cancel_fraction;
  logic [4:0]  leading_zeros;
  logic [7:0]  cancel_exponent;
  logic [24:0] normal_bits;
  logic        cancel_underflow;

  assign cancel           = (round_sum[27:25] == 3'd0);
  assign leading_zeros[4] = (round_sum[24:9] == 16'd0);
  assign shift_16         = leading_zeros[4] ? {round_sum[8:0], 16'd0} : round_sum[24:0];
  assign leading_zeros[3] = (shift_16[24:17] == 8'd0);
  assign shift_8          = leading_zeros[3] ? {shift_16[16:0], 8'd0} : shift_16;
  assign leading_zeros[2] = (shift_8[24:21] == 4'd0);
  assign shift_4          = leading_zeros[2] ? {shift_8[20:0], 4'd0} : shift_8;
  assign leading_zeros[1] = (shift_4[24:23] == 2'd0);
  assign shift_2          = leading_zeros[1] ? {shift_4[22:0], 2'd0} : shift_4;
  assign leading_zeros[0] = ~shift_2[24];
  assign cancel_fraction  = leading_zeros[0] ? shift_2[22:0] : shift_2[23:1];
  assign cancel_exponent  = round_exponent - 8'd2 - {3'd0, leading_zeros};

  for (genvar bit_index = 0; bit_index < 25; bit_index++) begin : g_normal
    assign normal_bits[bit_index] = round_sum[bit_index] & (round_exponent >= 8'(27 - bit_index));
  end
  assign cancel_underflow = (normal_bits == 25'd0);

  // result select
  logic        result_zero;
  logic        overflow;
  logic        underflow;
  logic [31:0] finite_sum;
  logic [31:0] next_sum;

  assign result_zero = (round_sum == 28'd0);
  assign overflow    = ~cancel & near_overflow;
  assign underflow   = cancel ? cancel_underflow : near_underflow;
  assign finite_sum  = cancel ? {round_sign, cancel_exponent, cancel_fraction} : {round_sign, near_exponent, rounded};

  always_comb begin
    if (round_nan) begin
      next_sum = are_pkg::FP32_QNAN;
    end else if (round_infinite | overflow) begin
      next_sum = {round_sign, 8'hFF, 23'd0};
    end else if (result_zero) begin
      next_sum = {round_sign & ~round_subtract, 31'd0};
    end else if (underflow) begin
      next_sum = {round_sign, 31'd0};
    end else begin
      next_sum = finite_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (round_valid) begin
      sum <= next_sum;
    end
  end

endmodule
