// ============================================================================
// fakeregfile_128x64.sv  Macro model with one stuck cell
// ============================================================================

// Same behaviour as the macro model, except that the copy named by
// +stuck_macro=K (instance u_sramK) holds bit +stuck_bit of word +stuck_word
// at +stuck_value.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:127];

  logic        stuck = 1'b0;
  int          stuck_macro = 0;
  int          stuck_word = 0;
  int          stuck_bit = 0;
  int          stuck_value = 0;
  string       path;
  string       name;

  initial begin
    path = $sformatf("%m");
    if ($value$plusargs("stuck_macro=%d", stuck_macro)) begin
      name = $sformatf("u_sram%0d.u_macro", stuck_macro);
      if (path.len() >= name.len() && path.substr(path.len() - name.len(), path.len() - 1) == name) begin
        stuck = 1'b1;
        void'($value$plusargs("stuck_word=%d", stuck_word));
        void'($value$plusargs("stuck_bit=%d", stuck_bit));
        void'($value$plusargs("stuck_value=%d", stuck_value));
        $display("stuck cell: %s word %0d bit %0d at %0d", path, stuck_word, stuck_bit, stuck_value);
      end
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
      if (stuck && int'(raddr_in) == stuck_word) begin
        rdata_out[stuck_bit] <= 1'(stuck_value);
      end
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
