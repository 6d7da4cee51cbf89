// ============================================================================
// are_slot_index.sv  Slot number of a flit and port step
// ============================================================================

module are_slot_index (
  input  logic [6:0] index,
  input  logic [1:0] entry,
  input  logic [2:0] nsteps,
  output logic [6:0] slot
);

  logic [6:0] base;

  // reservation n = index * nsteps + entry, slot = n mod 128
  always_comb begin
    case (nsteps)
      3'd2:    base = {index[5:0], 1'b0};
      3'd3:    base = index + {index[5:0], 1'b0};
      3'd4:    base = {index[4:0], 2'b00};
      default: base = index;
    endcase
  end

  assign slot = base + {5'd0, entry};

endmodule
