// ============================================================================
// are_tap.sv  IEEE 1149.1 TAP with memory BIST registers
// ============================================================================

module are_tap (
  input  logic tck,
  input  logic rst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,

  // memory BIST in the core domain
  output logic        bist_request,
  input  logic        bist_acknowledge,
  input  logic        bist_done,
  input  logic        bist_refused,
  input  logic [23:0] bist_fail
);

  // ==========================================================================
  // Controller
  // ==========================================================================

  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] UPDATE_IR        = 4'hD;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

  logic [3:0] state;
  logic [3:0] state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ==========================================================================
  // Instruction register
  // ==========================================================================

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b0010;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;

  localparam logic [31:0] IDCODE = 32'h1ABE_0001;

  logic [3:0] instruction;
  logic [3:0] instruction_shift;

  always_ff @(posedge tck) begin
    if (!rst_n) begin
      instruction       <= IR_IDCODE;
      instruction_shift <= 4'h0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction       <= IR_IDCODE;
        CAPTURE_IR:       instruction_shift <= 4'b0001;
        SHIFT_IR:         instruction_shift <= {tdi, instruction_shift[3:1]};
        UPDATE_IR:        instruction       <= instruction_shift;
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Memory BIST status
  // ==========================================================================

  logic        bist_trigger;
  logic        bist_pending;
  logic        done_sync;
  logic        refused_sync;
  logic        done_seen;
  logic [25:0] bist_status;

  are_request_send u_request (
    .clk         (tck),
    .rst_n       (rst_n),
    .trigger     (bist_trigger),
    .acknowledge (bist_acknowledge),
    .request     (bist_request),
    .pending     (bist_pending)
  );

  are_sync u_sync_done (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (bist_done),
    .q     (done_sync)
  );

  are_sync u_sync_refused (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (bist_refused),
    .q     (refused_sync)
  );

  // Status of the last run is hidden while a new request is open. The fail
  // flags are taken only while done is seen, since they are held then.
  assign done_seen   = done_sync & ~bist_pending;
  assign bist_status = {done_seen ? bist_fail : 24'h0, refused_sync & ~bist_pending, done_seen};

  // ==========================================================================
  // Data registers
  // ==========================================================================

  // every data register shares one shift register, shifted out from bit 0
  logic [31:0] data_shift;

  always_ff @(posedge tck) begin
    if (!rst_n) begin
      data_shift <= 32'h0;
    end else begin
      case (state)
        CAPTURE_DR: begin
          case (instruction)
            IR_IDCODE:       data_shift <= IDCODE;
            IR_MBIST_STATUS: data_shift <= {6'h0, bist_status};
            default:         data_shift <= 32'h0;
          endcase
        end
        SHIFT_DR: begin
          case (instruction)
            IR_IDCODE:       data_shift <= {tdi, data_shift[31:1]};
            IR_MBIST_STATUS: data_shift[25:0] <= {tdi, data_shift[25:1]};
            default:         data_shift[0] <= tdi;
          endcase
        end
        default: begin
        end
      endcase
    end
  end

  assign bist_trigger = (state == UPDATE_DR) & (instruction == IR_MBIST_CTRL) & data_shift[0];

  // ==========================================================================
  // Test data out
  // ==========================================================================

  always_ff @(negedge tck) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
