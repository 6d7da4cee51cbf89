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

  // queue entries and the head of the next cycle, to the destination arbiters
  output logic [6:0]                                  next_request,
  output logic [XBAR_SOURCE_DEPTH-2:0]                next_read,
  output logic [XBAR_SOURCE_DEPTH-2:0][FLIT_BITS-1:0] entry_flit,
  output logic [XBAR_SOURCE_DEPTH-2:0][TAG_BITS-1:0]  entry_tag,
  input  logic                                        pop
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

  logic [QUEUE_DEPTH-1:0][6:0] entry_request;
  logic [1:0]                  read_pointer;
  logic [1:0]                  write_pointer;
  logic [1:0]                  next_pointer;
  logic [1:0]                  count;
  logic [1:0]                  remaining;
  logic                        spine_move;

  // The spine waits only while the queue is full, and then the source holds
  // no credit, so no new flit can overwrite it.
  assign spine_move = spine_valid & ((count != 2'(QUEUE_DEPTH)) | pop);

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic                 entry_clk;
    logic [FLIT_BITS-1:0] flit;
    logic [TAG_BITS-1:0]  tag;
    logic [6:0]           request;

    are_clock_gate u_gate (
      .clk         (clk),
      .enable      (spine_move && write_pointer == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      flit    <= spine_flit;
      tag     <= spine_tag;
      request <= spine_request;
    end

    assign entry_flit[i]    = flit;
    assign entry_tag[i]     = tag;
    assign entry_request[i] = request;
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  assign remaining    = count - 2'(pop);
  assign next_pointer = pop ? ((read_pointer == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1) : read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_valid   <= 1'b0;
      read_pointer  <= 2'd0;
      write_pointer <= 2'd0;
      count         <= 2'd0;
      credit        <= 1'b0;
    end else begin
      spine_valid  <= in_valid | (spine_valid & ~spine_move);
      credit       <= pop;
      read_pointer <= next_pointer;
      count        <= remaining + 2'(spine_move);

      if (spine_move) begin
        write_pointer <= (write_pointer == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Head of the next cycle
  // ==========================================================================

  // The arbiters grant one cycle ahead, so they see the entry that heads the
  // queue after this cycle's pop, which is the spine flit when the queue runs
  // empty. The spine flit is never read by the multiplexers.
  always_comb begin
    next_read = '0;
    next_read[next_pointer] = 1'b1;

    if (remaining != 2'd0) begin
      next_request = entry_request[next_pointer];
    end else if (spine_valid) begin
      next_request = spine_request;
    end else begin
      next_request = 7'h0;
    end
  end

endmodule
