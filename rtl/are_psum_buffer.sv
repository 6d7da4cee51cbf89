// ============================================================================
// are_psum_buffer.sv  Partial-sum buffer, four 128x64 macros
// ============================================================================

module are_psum_buffer (
  input  logic         clk,
  input  logic         read_enable,
  input  logic [6:0]   read_slot,
  output logic [255:0] read_data,
  input  logic         write_enable,
  input  logic [6:0]   write_slot,
  input  logic [255:0] write_data,
  input  logic         mbist_active,
  input  logic         mbist_read_enable,
  input  logic [6:0]   mbist_read_address,
  input  logic         mbist_write_enable,
  input  logic [6:0]   mbist_write_address,
  input  logic [63:0]  mbist_write_data
);

  // --------------------------------------------------------------------------
  // Functional or BIST request
  // --------------------------------------------------------------------------

  logic         macro_read_enable;
  logic [6:0]   macro_read_address;
  logic         macro_write_enable;
  logic [6:0]   macro_write_address;
  logic [255:0] macro_write_data;

  assign macro_read_enable   = mbist_active ? mbist_read_enable : read_enable;
  assign macro_read_address  = mbist_active ? mbist_read_address : read_slot;
  assign macro_write_enable  = mbist_active ? mbist_write_enable : write_enable;
  assign macro_write_address = mbist_active ? mbist_write_address : write_slot;
  assign macro_write_data    = mbist_active ? {4{mbist_write_data}} : write_data;

  // --------------------------------------------------------------------------
  // Macros, elements 2k and 2k+1 in macro k
  // --------------------------------------------------------------------------

  are_sram_128x64 u_sram0 (
    .clk           (clk),
    .read_enable   (macro_read_enable),
    .read_address  (macro_read_address),
    .read_data     (read_data[63:0]),
    .write_enable  (macro_write_enable),
    .write_address (macro_write_address),
    .write_data    (macro_write_data[63:0])
  );

  are_sram_128x64 u_sram1 (
    .clk           (clk),
    .read_enable   (macro_read_enable),
    .read_address  (macro_read_address),
    .read_data     (read_data[127:64]),
    .write_enable  (macro_write_enable),
    .write_address (macro_write_address),
    .write_data    (macro_write_data[127:64])
  );

  are_sram_128x64 u_sram2 (
    .clk           (clk),
    .read_enable   (macro_read_enable),
    .read_address  (macro_read_address),
    .read_data     (read_data[191:128]),
    .write_enable  (macro_write_enable),
    .write_address (macro_write_address),
    .write_data    (macro_write_data[191:128])
  );

  are_sram_128x64 u_sram3 (
    .clk           (clk),
    .read_enable   (macro_read_enable),
    .read_address  (macro_read_address),
    .read_data     (read_data[255:192]),
    .write_enable  (macro_write_enable),
    .write_address (macro_write_address),
    .write_data    (macro_write_data[255:192])
  );

endmodule
