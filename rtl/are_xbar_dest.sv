// ============================================================================
// are_xbar_dest.sv  Crossbar destination arbiter and output register
// ============================================================================

module are_xbar_dest
  import are_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // heads of the seven sources in the next cycle, and their queue entries
  input  logic [6:0]                                       request,
  input  logic [6:0][XBAR_SOURCE_DEPTH-2:0]                next_read,
  input  logic [6:0][XBAR_SOURCE_DEPTH-2:0][FLIT_BITS-1:0] entry_flit,
  input  logic [6:0][XBAR_SOURCE_DEPTH-2:0][TAG_BITS-1:0]  entry_tag,
  output logic [6:0]                                       granted,

  // to the destination queue
  output logic                 out_valid,
  output logic [FLIT_BITS-1:0] out_flit,
  output logic [TAG_BITS-1:0]  out_tag,
  input  logic                 out_credit
);

  localparam int ENTRIES = XBAR_SOURCE_DEPTH - 1;

  // ==========================================================================
  // Credits
  // ==========================================================================

  logic       credit_q;
  logic [3:0] credits;
  logic [6:0] grant;
  logic       grant_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      credits  <= 4'(XBAR_QUEUE_DEPTH);
    end else begin
      credit_q <= out_credit;
      credits  <= credits + 4'(credit_q) - 4'(grant_any);
    end
  end

  // ==========================================================================
  // Round-robin arbiter
  // ==========================================================================

  // The mask holds the sources after the last grant, so every requesting
  // source is served within six grants to others.
  logic [6:0] mask;
  logic [6:0] masked;
  logic [6:0] pick;

  assign masked = request & mask;
  assign pick   = (masked != 7'h0) ? masked : request;
  assign grant  = (credits != 4'd0) ? (pick & (~pick + 7'd1)) : 7'h0;

  assign grant_any = (grant != 7'h0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= 7'h7F;
    end else if (grant_any) begin
      mask <= ~((grant << 1) - 7'd1);
    end
  end

  // ==========================================================================
  // Registered grant
  // ==========================================================================

  // The grant is taken one cycle ahead of the transfer and registered with
  // the entry it reads, so that no arbitration logic drives the wide
  // multiplexer. The source pops its head in the cycle of the transfer.
  logic [7*ENTRIES-1:0] select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted   <= 7'h0;
      select    <= '0;
      out_valid <= 1'b0;
    end else begin
      granted   <= grant;
      out_valid <= (granted != 7'h0);
      for (int s = 0; s < 7; s++) begin
        select[s * ENTRIES +: ENTRIES] <= {ENTRIES{grant[s]}} & next_read[s];
      end
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic [7*ENTRIES-1:0][FLIT_BITS-1:0] masked_flit;
  logic [7*ENTRIES-1:0][TAG_BITS-1:0]  masked_tag;
  logic [FLIT_BITS-1:0]                select_flit;
  logic [TAG_BITS-1:0]                 select_tag;
  logic                                out_clk;

  for (genvar k = 0; k < 7 * ENTRIES; k++) begin : g_mask
    assign masked_flit[k] = {FLIT_BITS{select[k]}} & entry_flit[k / ENTRIES][k % ENTRIES];
    assign masked_tag[k]  = {TAG_BITS{select[k]}} & entry_tag[k / ENTRIES][k % ENTRIES];
  end

  always_comb begin
    select_flit = '0;
    select_tag  = '0;
    for (int k = 0; k < 7 * ENTRIES; k++) begin
      select_flit = select_flit | masked_flit[k];
      select_tag  = select_tag | masked_tag[k];
    end
  end

  are_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (granted != 7'h0),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_flit <= select_flit;
    out_tag  <= select_tag;
  end

endmodule
