// ============================================================================
// are_xbar.sv  Seven-port credited crossbar
// ============================================================================

module are_xbar
  import are_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // sources: partitions 0 to 5, local endpoint 6
  input  logic [6:0]                source_valid,
  input  logic [6:0][FLIT_BITS-1:0] source_flit,
  input  logic [6:0][TAG_BITS-1:0]  source_tag,
  input  logic [6:0][DEST_BITS-1:0] source_dest,
  output logic [6:0]                source_credit,

  // destinations: partitions 0 to 5, local endpoint 6
  output logic [6:0]                dest_valid,
  output logic [6:0][FLIT_BITS-1:0] dest_flit,
  output logic [6:0][TAG_BITS-1:0]  dest_tag,
  input  logic [6:0]                dest_credit
);

  localparam int ENTRIES = XBAR_SOURCE_DEPTH - 1;

  logic [6:0][6:0]                          next_request;
  logic [6:0][ENTRIES-1:0]                  next_read;
  logic [6:0][ENTRIES-1:0][FLIT_BITS-1:0]   entry_flit;
  logic [6:0][ENTRIES-1:0][TAG_BITS-1:0]    entry_tag;
  logic [6:0][6:0]                          request;
  logic [6:0][6:0]                          granted;
  logic [6:0]                               pop;

  // ==========================================================================
  // Source buffers
  // ==========================================================================

  for (genvar s = 0; s < 7; s++) begin : g_source
    are_xbar_source u_source (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .in_valid     (source_valid[s]),
      .in_flit      (source_flit[s]),
      .in_tag       (source_tag[s]),
      .in_dest      (source_dest[s]),
      .credit       (source_credit[s]),
      .next_request (next_request[s]),
      .next_read    (next_read[s]),
      .entry_flit   (entry_flit[s]),
      .entry_tag    (entry_tag[s]),
      .pop          (pop[s])
    );
  end

  // ==========================================================================
  // Request and grant transpose
  // ==========================================================================

  // a head asks exactly one destination, so at most one grant pops it
  for (genvar d = 0; d < 7; d++) begin : g_request
    for (genvar s = 0; s < 7; s++) begin : g_source
      assign request[d][s] = next_request[s][d];
    end
  end

  for (genvar s = 0; s < 7; s++) begin : g_pop
    logic [6:0] granted_by;

    for (genvar d = 0; d < 7; d++) begin : g_dest
      assign granted_by[d] = granted[d][s];
    end

    assign pop[s] = |granted_by;
  end

  // ==========================================================================
  // Destination arbiters
  // ==========================================================================

  for (genvar d = 0; d < 7; d++) begin : g_dest
    are_xbar_dest u_dest (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .request    (request[d]),
      .next_read  (next_read),
      .entry_flit (entry_flit),
      .entry_tag  (entry_tag),
      .granted    (granted[d]),
      .out_valid  (dest_valid[d]),
      .out_flit   (dest_flit[d]),
      .out_tag    (dest_tag[d]),
      .out_credit (dest_credit[d])
    );
  end

endmodule
