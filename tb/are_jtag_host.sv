// ============================================================================
// are_jtag_host.sv  IEEE 1149.1 TAP controller driver
// ============================================================================

module are_jtag_host (
  input  logic tck,
  output logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  event updated;
  bit   in_reset_state;

  initial begin
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    in_reset_state = 1;
  end

  // TMS and TDI change on the falling edge, TDO is taken on the rising edge
  task automatic clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // Returns when the reset synchronizer has released the TAP, two edges
  // after the pin rises, so the next clock is the first one that counts.
  task automatic reset(input int cycles);
    trst_n = 1'b0;
    tms = 1'b1;
    repeat (cycles) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    in_reset_state = 1;
    repeat (2) @(posedge tck);
  endtask

  // Test-Logic-Reset by five TMS ones, then Run-Test/Idle
  task automatic reset_by_tms();
    logic ignored;
    repeat (5) clock(1'b1, 1'b0, ignored);
    clock(1'b0, 1'b0, ignored);
  endtask

  // one scan at a time, requested by the bench through req_pending; from
  // Run-Test/Idle back to Run-Test/Idle, bits in and out LSB first
  bit          req_pending;
  bit          req_instruction;
  int          req_length;
  int          req_pause_after;
  logic [63:0] req_data;
  logic [63:0] data_out;

  initial begin
    logic bit_out;
    req_pending = 0;
    forever begin
      wait (req_pending);
      data_out = '0;
      if (in_reset_state) clock(1'b0, 1'b0, bit_out);
      in_reset_state = 0;
      clock(1'b1, 1'b0, bit_out);
      if (req_instruction) clock(1'b1, 1'b0, bit_out);
      clock(1'b0, 1'b0, bit_out);
      clock(1'b0, 1'b0, bit_out);
      for (int index = 0; index < req_length; index++) begin
        clock(index == req_length - 1 || index == req_pause_after - 1, req_data[index], bit_out);
        data_out[index] = bit_out;

        // Exit1, Pause twice, Exit2, back to Shift
        if (index == req_pause_after - 1 && index != req_length - 1) begin
          clock(1'b0, 1'b0, bit_out);
          clock(1'b0, 1'b0, bit_out);
          clock(1'b1, 1'b0, bit_out);
          clock(1'b0, 1'b0, bit_out);
        end
      end
      clock(1'b1, 1'b0, bit_out);
      -> updated;
      clock(1'b0, 1'b0, bit_out);
      req_pending = 0;
    end
  end

endmodule
