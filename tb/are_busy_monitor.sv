// ============================================================================
// are_busy_monitor.sv  Busy cycles of one signal in a window
// ============================================================================

module are_busy_monitor (
  input logic clk,
  input logic busy
);

  real    from_ns;
  real    to_ns;
  longint cycles;
  longint busy_cycles;

  initial begin
    if (!$value$plusargs("busy_from_ns=%f", from_ns)) from_ns = 0.0;
    if (!$value$plusargs("busy_to_ns=%f", to_ns)) to_ns = 1.0e12;
    cycles = 0;
    busy_cycles = 0;
  end

  // The edge at the window's start is left out and the edge at its end is
  // counted, as for the toggles of the power run.
  always @(posedge clk) begin
    if ($realtime > from_ns && $realtime <= to_ns) begin
      cycles++;
      if (busy === 1'b1) busy_cycles++;
    end
  end

  final begin
    $display("BUSY %m %0d %0d", busy_cycles, cycles);
  end

endmodule

// ----------------------------------------------------------------------------
// Bindings
// ----------------------------------------------------------------------------

bind are_fp32_add are_busy_monitor lane_busy (
  .clk  (clk),
  .busy (valid)
);

bind are_sram_128x64 are_busy_monitor read_busy (
  .clk  (clk),
  .busy (read_enable)
);

bind are_sram_128x64 are_busy_monitor write_busy (
  .clk  (clk),
  .busy (write_enable)
);

bind are_port are_busy_monitor link_in_busy (
  .clk  (clk),
  .busy (link_rx_valid)
);

bind are_port are_busy_monitor link_in_data_busy (
  .clk  (clk),
  .busy (link_rx_valid && (link_rx_meta[META_KIND_LSB +: 2] inside {KIND_FP32, KIND_BF16}))
);

bind are_port are_busy_monitor link_out_busy (
  .clk  (clk),
  .busy (link_tx_valid)
);

bind are_port are_busy_monitor link_out_data_busy (
  .clk  (clk),
  .busy (link_tx_valid && (link_tx_meta[META_KIND_LSB +: 2] inside {KIND_FP32, KIND_BF16}))
);
