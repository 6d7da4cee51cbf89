// ============================================================================
// are_request_send.sv  Four-phase request sender
// ============================================================================

module are_request_send (
  input  logic clk,
  input  logic rst_n,
  input  logic trigger,
  input  logic acknowledge,
  output logic request,
  output logic pending
);

  logic acknowledge_sync;

  are_sync u_sync_acknowledge (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // raise on trigger, drop on acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (trigger && !pending) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // open until the acknowledge has fallen again
  assign pending = request | acknowledge_sync;

endmodule
