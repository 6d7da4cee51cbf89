// ============================================================================
// are_slot_index.sv  Slot number of a flit and port step
// ============================================================================

module are_slot_index (
  input  logic [6:0] index,
  input  logic [1:0] entry,
  input  logic [2:0] nsteps,
  output logic [6:0] slot
);

  // reservation n = index * nsteps + entry, slot = n mod 128
  logic [6:0] triple;
  logic [6:0] base;
  logic [6:0] candidate [4];

  are_prefix_add #(.WIDTH(7)) u_triple (
    .a         (index),
    .b         ({index[5:0], 1'b0}),
    .carry_in  (1'b0),
    .sum       (triple),
    .carry_out ()
  );

  always_comb begin
    case (nsteps)
      3'd2:    base = {index[5:0], 1'b0};
      3'd3:    base = triple;
      3'd4:    base = {index[4:0], 2'b00};
      default: base = index;
    endcase
  end

  // the entry arrives late from the step match, so all four sums are formed
  for (genvar r = 0; r < 4; r++) begin : g_candidate
    are_prefix_add #(.WIDTH(7)) u_offset (
      .a         (base),
      .b         (7'(r)),
      .carry_in  (1'b0),
      .sum       (candidate[r]),
      .carry_out ()
    );
  end

  assign slot = candidate[entry];

endmodule
