// ============================================================================
// are_greater.sv  Unsigned magnitude compare as a tree
// ============================================================================

module are_greater #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic             greater,
  output logic             equal
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int SPAN   = 1 << LEVELS;

  logic [SPAN-1:0] greater_bits [LEVELS+1];
  logic [SPAN-1:0] equal_bits   [LEVELS+1];

  // bits above WIDTH compare equal
  for (genvar i = 0; i < SPAN; i++) begin : g_leaf
    if (i < WIDTH) begin : g_bit
      assign greater_bits[0][i] = a[i] & ~b[i];
      assign equal_bits[0][i]   = ~(a[i] ^ b[i]);
    end else begin : g_pad
      assign greater_bits[0][i] = 1'b0;
      assign equal_bits[0][i]   = 1'b1;
    end
  end

  // upper half decides unless it is equal
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    for (genvar pair = 0; pair < SPAN; pair++) begin : g_pair
      if (pair < (SPAN >> level)) begin : g_node
        assign greater_bits[level][pair] = greater_bits[level-1][2*pair+1]
                                         | (equal_bits[level-1][2*pair+1] & greater_bits[level-1][2*pair]);
        assign equal_bits[level][pair]   = equal_bits[level-1][2*pair+1] & equal_bits[level-1][2*pair];
      end else begin : g_unused
        assign greater_bits[level][pair] = 1'b0;
        assign equal_bits[level][pair]   = 1'b0;
      end
    end
  end

  assign greater = greater_bits[LEVELS][0];
  assign equal   = equal_bits[LEVELS][0];

endmodule
