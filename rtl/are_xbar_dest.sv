// ============================================================================
// are_xbar_dest.sv  Crossbar destination arbiter and output register
// ============================================================================

module are_xbar_dest
  import are_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // heads of the seven sources
  input  logic [6:0]                request,
  input  logic [6:0][FLIT_BITS-1:0] head_flit,
  input  logic [6:0][TAG_BITS-1:0]  head_tag,
  output logic [6:0]                grant,

  // to the destination queue
  output logic                 out_valid,
  output logic [FLIT_BITS-1:0] out_flit,
  output logic [TAG_BITS-1:0]  out_tag,
  input  logic                 out_credit
);

  // ==========================================================================
  // Credits
  // ==========================================================================

  logic       credit_q;
  logic [3:0] credits;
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
  // Output register
  // ==========================================================================

  logic [FLIT_BITS-1:0] select_flit;
  logic [TAG_BITS-1:0]  select_tag;
  logic                 out_clk;

  always_comb begin
    select_flit = '0;
    select_tag  = '0;
    for (int s = 0; s < 7; s++) begin
      select_flit = select_flit | ({FLIT_BITS{grant[s]}} & head_flit[s]);
      select_tag  = select_tag  | ({TAG_BITS{grant[s]}} & head_tag[s]);
    end
  end

  are_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (grant_any),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_flit <= select_flit;
    out_tag  <= select_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= grant_any;
    end
  end

endmodule
