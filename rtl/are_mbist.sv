// ============================================================================
// are_mbist.sv  March C- test of the partition's four macros
// ============================================================================

module are_mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  output logic         active,
  output logic         done,
  output logic [3:0]   fail,
  output logic         read_enable,
  output logic [6:0]   read_address,
  output logic         write_enable,
  output logic [6:0]   write_address,
  output logic [63:0]  write_data,
  input  logic [255:0] read_data
);

  // --------------------------------------------------------------------------
  // March sequence
  // --------------------------------------------------------------------------

  // elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       issuing;
  logic       checkerboard;
  logic [2:0] element;
  logic       second_operation;
  logic [6:0] address;

  logic       is_write;
  logic       data_value;
  logic       descending;
  logic       word_end;
  logic       element_end;
  logic       last_operation;

  // the second operation of an element is always its write
  assign is_write       = (element == 3'd0) | second_operation;
  assign data_value     = is_write ? element[0] : (element == 3'd2) | (element == 3'd4);
  assign descending     = (element == 3'd3) | (element == 3'd4);
  assign word_end       = is_write | (element == LAST_ELEMENT);
  assign element_end    = word_end & (address == (descending ? 7'd0 : 7'd127));
  assign last_operation = element_end & (element == LAST_ELEMENT) & checkerboard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing          <= 1'b0;
      checkerboard     <= 1'b0;
      element          <= 3'd0;
      second_operation <= 1'b0;
      address          <= 7'd0;
    end else if (start) begin
      issuing          <= 1'b1;
      checkerboard     <= 1'b0;
      element          <= 3'd0;
      second_operation <= 1'b0;
      address          <= 7'd0;
    end else if (issuing) begin
      if (last_operation) begin
        issuing <= 1'b0;
      end

      // read, then write the same word
      second_operation <= ~word_end;

      // the two descending elements start at the top word
      if (element_end) begin
        element <= (element == LAST_ELEMENT) ? 3'd0 : element + 3'd1;
        address <= (element == 3'd2 || element == 3'd3) ? 7'd127 : 7'd0;
        if (element == LAST_ELEMENT) begin
          checkerboard <= 1'b1;
        end
      end else if (word_end) begin
        address <= descending ? address - 7'd1 : address + 7'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Macro requests
  // --------------------------------------------------------------------------

  // solid or checkerboard word, alternating by bit and by address
  logic even_bit;
  logic odd_bit;

  assign even_bit = checkerboard ? (data_value ^ ~address[0]) : data_value;
  assign odd_bit  = checkerboard ? ~even_bit : data_value;

  assign read_enable   = issuing & ~is_write;
  assign read_address  = address;
  assign write_enable  = issuing & is_write;
  assign write_address = address;
  assign write_data    = {32{odd_bit, even_bit}};

  // --------------------------------------------------------------------------
  // Compare, one cycle after each read
  // --------------------------------------------------------------------------

  logic check_valid;
  logic check_last;
  logic check_even;
  logic check_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_last  <= 1'b0;
    end else begin
      check_valid <= read_enable & ~start;
      check_last  <= issuing & last_operation & ~start;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      check_even <= even_bit;
      check_odd  <= odd_bit;
    end
  end

  logic [3:0] mismatch;

  for (genvar macro = 0; macro < 4; macro++) begin : g_compare
    assign mismatch[macro] = (read_data[64*macro +: 64] != {32{check_odd, check_even}});
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      done   <= 1'b0;
      fail   <= 4'd0;
    end else if (start) begin
      active <= 1'b1;
      done   <= 1'b0;
      fail   <= 4'd0;
    end else begin
      if (check_last) begin
        active <= 1'b0;
        done   <= 1'b1;
      end
      if (check_valid) begin
        fail <= fail | mismatch;
      end
    end
  end

endmodule
