// ============================================================================
// are_request_receive.sv  Four-phase request receiver
// ============================================================================

module are_request_receive (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  output logic act,
  output logic acknowledge
);

  logic request_sync;
  logic armed;

  // The synchronizer stays out of reset so that a request held across a
  // reset of this domain is seen at once and acknowledged without acting.
  are_sync u_sync_request (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  // armed once the request has been seen low after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed       <= 1'b0;
      acknowledge <= 1'b0;
    end else if (!request_sync) begin
      armed       <= 1'b1;
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= 1'b1;
    end
  end

  assign act = request_sync & ~acknowledge & armed;

endmodule
