// ============================================================================
// are_pkg.sv  Shared constants and field layouts
// ============================================================================

package are_pkg;

  // adder lanes per partition: 4 or 8
  localparam int ADDER_LANES = 4;

  // flit and header
  localparam int FLIT_BITS  = 256;
  localparam int META_BITS  = 34;
  localparam int TAG_BITS   = 21;
  localparam int STEP_BITS  = 4;
  localparam int INDEX_BITS = 16;
  localparam int ID_BITS    = 4;

  // slots and queues
  localparam int SLOTS             = 128;
  localparam int SLOT_BITS         = 7;
  localparam int PORT_STEPS        = 4;
  localparam int LINK_CREDITS      = 8;
  localparam int RX_QUEUE_DEPTH    = 8;
  localparam int XBAR_QUEUE_DEPTH  = 8;
  localparam int XBAR_SOURCE_DEPTH = 4;
  localparam int LOCAL_QUEUE_DEPTH = 8;

  // ports
  localparam int LINK_PORTS = 6;
  localparam int LOCAL_PORT = 6;
  localparam int DEST_BITS  = 3;

  // link meta fields
  localparam int META_KIND_LSB   = 0;
  localparam int META_STEP_LSB   = 2;
  localparam int META_INDEX_LSB  = 6;
  localparam int META_ID_LSB     = 22;
  localparam int META_GSTEP_LSB  = 26;
  localparam int META_GCOUNT_LSB = 30;

  localparam logic [1:0] KIND_GRANT = 2'd0;
  localparam logic [1:0] KIND_FP32  = 2'd1;
  localparam logic [1:0] KIND_BF16  = 2'd2;

  // crossbar tag fields
  localparam int TAG_INDEX_LSB = 0;
  localparam int TAG_STEP_LSB  = 16;
  localparam int TAG_BF16_BIT  = 20;

  // STATUS code from the sequencer to the register file
  localparam logic [2:0] STATUS_IDLE       = 3'b000;
  localparam logic [2:0] STATUS_BUSY       = 3'b001;
  localparam logic [2:0] STATUS_DONE       = 3'b011;
  localparam logic [2:0] STATUS_BUSY_ERROR = 3'b101;
  localparam logic [2:0] STATUS_DONE_ERROR = 3'b100;

  // canonical quiet NaN
  localparam logic [31:0] FP32_QNAN = 32'h7FC0_0000;

endpackage
