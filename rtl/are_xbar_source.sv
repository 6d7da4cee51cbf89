// ============================================================================
// are_xbar_source.sv  Crossbar source buffer with spine register
// ============================================================================

module are_xbar_source
  import are_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // from the source partition
  input  logic                 in_valid,
  input  logic [FLIT_BITS-1:0] in_flit,
  input  logic [TAG_BITS-1:0]  in_tag,
  input  logic [DEST_BITS-1:0] in_dest,
  output logic                 credit,

  // head flit to the destination arbiters
  output logic [6:0]           head_request,
  output logic [FLIT_BITS-1:0] head_flit,
  output logic [TAG_BITS-1:0]  head_tag,
  input  logic                 pop
);

  // the spine register is the first of the buffer entries
  localparam int QUEUE_DEPTH = XBAR_SOURCE_DEPTH - 1;

  // ==========================================================================
  // Spine register
  // ==========================================================================

  logic                 spine_valid;
  logic [FLIT_BITS-1:0] spine_flit;
  logic [TAG_BITS-1:0]  spine_tag;
  logic [6:0]           spine_request;
  logic                 spine_clk;

  are_clock_gate u_gate_spine (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (spine_clk)
  );

  always_ff @(posedge spine_clk) begin
    spine_flit    <= in_flit;
    spine_tag     <= in_tag;
    spine_request <= 7'(1) << in_dest;
  end

  // ==========================================================================
  // Queue behind the spine register
  // ==========================================================================

  logic [QUEUE_DEPTH-1:0][FLIT_BITS-1:0] queue_flit;
  logic [QUEUE_DEPTH-1:0][TAG_BITS-1:0]  queue_tag;
  logic [QUEUE_DEPTH-1:0][6:0]           queue_request;
  logic [1:0]                            read_pointer;
  logic [1:0]                            write_pointer;
  logic [1:0]                            count;
  logic                                  queue_empty;
  logic                                  queue_pop;
  logic                                  spine_taken;
  logic                                  spine_move;

  assign queue_empty = (count == 2'd0);
  assign queue_pop   = pop & ~queue_empty;
  assign spine_taken = pop & queue_empty;

  // With four credits at the source, the queue always has room for the
  // spine flit when a new flit arrives behind it.
  assign spine_move = spine_valid & ~spine_taken & ((count != 2'(QUEUE_DEPTH)) | queue_pop);

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic                 entry_clk;
    logic [FLIT_BITS-1:0] entry_flit;
    logic [TAG_BITS-1:0]  entry_tag;
    logic [6:0]           entry_request;

    are_clock_gate u_gate (
      .clk         (clk),
      .enable      (spine_move && write_pointer == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_flit    <= spine_flit;
      entry_tag     <= spine_tag;
      entry_request <= spine_request;
    end

    assign queue_flit[i]    = entry_flit;
    assign queue_tag[i]     = entry_tag;
    assign queue_request[i] = entry_request;
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_valid   <= 1'b0;
      read_pointer  <= 2'd0;
      write_pointer <= 2'd0;
      count         <= 2'd0;
      credit        <= 1'b0;
    end else begin
      spine_valid <= in_valid | (spine_valid & ~spine_taken & ~spine_move);
      credit      <= pop;

      if (spine_move) begin
        write_pointer <= (write_pointer == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (queue_pop) begin
        read_pointer <= (read_pointer == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      count <= count + 2'(spine_move) - 2'(queue_pop);
    end
  end

  // ==========================================================================
  // Head select
  // ==========================================================================

  // the spine flit goes straight to arbitration when the queue is empty
  always_comb begin
    if (queue_empty) begin
      head_request = spine_valid ? spine_request : 7'h0;
      head_flit    = spine_flit;
      head_tag     = spine_tag;
    end else begin
      head_request = queue_request[read_pointer];
      head_flit    = queue_flit[read_pointer];
      head_tag     = queue_tag[read_pointer];
    end
  end

endmodule
