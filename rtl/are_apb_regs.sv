// ============================================================================
// are_apb_regs.sv  APB3 register file, pclk domain
// ============================================================================

module are_apb_regs
  import are_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // APB3 slave
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // configuration, held while a START is open or the core is busy
  output logic [3:0]  coord_x,
  output logic [3:0]  coord_y,
  output logic [3:0]  coord_z,
  output logic [2:0]  ring_x,
  output logic [2:0]  ring_y,
  output logic [2:0]  ring_z,
  output logic        format_bf16,
  output logic [15:0] length,
  output logic [3:0]  coll_id,

  // commands to the core
  output logic start_request,
  input  logic start_acknowledge,
  output logic abort_request,
  input  logic abort_acknowledge,

  // status from the core
  input  logic [2:0] core_status_code,
  input  logic       core_refused,
  input  logic [7:0] core_dropped_gray
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_CTRL    = 12'h004;
  localparam logic [11:0] ADDR_STATUS  = 12'h008;
  localparam logic [11:0] ADDR_COORD   = 12'h00C;
  localparam logic [11:0] ADDR_RING    = 12'h010;
  localparam logic [11:0] ADDR_FORMAT  = 12'h014;
  localparam logic [11:0] ADDR_LENGTH  = 12'h018;
  localparam logic [11:0] ADDR_COLL_ID = 12'h01C;

  localparam logic [31:0] BLOCK_ID = 32'h4152_4501;

  // ==========================================================================
  // Status synchronizers
  // ==========================================================================

  logic [2:0] code_sync;
  logic       busy_sync;
  logic       done_sync;
  logic       error_sync;
  logic       refused_sync;
  logic [7:0] dropped_gray_sync;
  logic [7:0] dropped;

  // The code and the count change at most one bit on a core clock edge,
  // and the constraints hold the skew between their bits below one core
  // cycle, so the synchronized bits form a value that the core had.
  for (genvar i = 0; i < 3; i++) begin : g_sync_code
    are_sync u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (core_status_code[i]),
      .q     (code_sync[i])
    );
  end

  always_comb begin
    busy_sync  = 1'b0;
    done_sync  = 1'b0;
    error_sync = 1'b0;
    case (code_sync)
      STATUS_IDLE: begin
      end
      STATUS_DONE: begin
        done_sync = 1'b1;
      end
      STATUS_BUSY_ERROR: begin
        busy_sync  = 1'b1;
        error_sync = 1'b1;
      end
      STATUS_DONE_ERROR: begin
        done_sync  = 1'b1;
        error_sync = 1'b1;
      end
      // BUSY, and the unused codes, which show no outcome
      default: begin
        busy_sync = 1'b1;
      end
    endcase
  end

  are_sync u_sync_refused (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_refused),
    .q     (refused_sync)
  );

  for (genvar i = 0; i < 8; i++) begin : g_sync_dropped
    are_sync u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (core_dropped_gray[i]),
      .q     (dropped_gray_sync[i])
    );
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      dropped[i] = ^(dropped_gray_sync >> i);
    end
  end

  // ==========================================================================
  // Command handshakes
  // ==========================================================================

  logic start_trigger;
  logic start_pending;
  logic abort_trigger;
  logic abort_pending;
  logic abort_waiting;
  logic busy_view;

  are_request_send u_start (
    .clk         (clk),
    .rst_n       (rst_n),
    .trigger     (start_trigger),
    .acknowledge (start_acknowledge),
    .request     (start_request),
    .pending     (start_pending)
  );

  are_request_send u_abort (
    .clk         (clk),
    .rst_n       (rst_n),
    .trigger     (abort_trigger),
    .acknowledge (abort_acknowledge),
    .request     (abort_request),
    .pending     (abort_pending)
  );

  assign busy_view = start_pending | busy_sync;

  // ==========================================================================
  // Access decode
  // ==========================================================================

  logic        ready;
  logic        access_end;
  logic        sample;
  logic        write_enable;
  logic        read_only;
  logic        config_address;
  logic        known_address;
  logic        access_error;
  logic [31:0] read_value;
  logic        refused_local;
  logic        status_masked;

  assign access_end   = psel & penable & pready;
  assign sample       = psel & ~access_end;
  assign write_enable = access_end & pwrite & ~pslverr;

  assign read_only      = (paddr == ADDR_ID) | (paddr == ADDR_STATUS);
  assign config_address = (paddr == ADDR_COORD)  | (paddr == ADDR_RING)   |
                          (paddr == ADDR_FORMAT) | (paddr == ADDR_LENGTH) |
                          (paddr == ADDR_COLL_ID);
  assign known_address  = read_only | config_address | (paddr == ADDR_CTRL);

  assign access_error = ~known_address |
                        (pwrite & read_only) |
                        (pwrite & config_address & busy_view);

  // done, error, refused and dropped of the last run are hidden until the
  // new START has been acknowledged, so no stale value is read after it
  assign status_masked = start_pending;

  always_comb begin
    read_value = 32'h0;
    case (paddr)
      ADDR_ID: begin
        read_value = BLOCK_ID;
      end
      ADDR_STATUS: begin
        read_value[0]    = busy_view;
        read_value[1]    = done_sync & ~status_masked;
        read_value[2]    = error_sync & ~status_masked;
        read_value[3]    = refused_local | (refused_sync & ~status_masked);
        read_value[15:8] = status_masked ? 8'h00 : dropped;
      end
      ADDR_COORD: begin
        read_value[3:0]  = coord_x;
        read_value[7:4]  = coord_y;
        read_value[11:8] = coord_z;
      end
      ADDR_RING: begin
        read_value[2:0]  = ring_x;
        read_value[6:4]  = ring_y;
        read_value[10:8] = ring_z;
      end
      ADDR_FORMAT: begin
        read_value[0] = format_bf16;
      end
      ADDR_LENGTH: begin
        read_value[15:0] = length;
      end
      ADDR_COLL_ID: begin
        read_value[3:0] = coll_id;
      end
      default: begin
        read_value = 32'h0;
      end
    endcase
  end

  // ==========================================================================
  // Response registers
  // ==========================================================================

  // read data and error are taken in the setup phase and held to the end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready   <= 1'b0;
      prdata  <= 32'h0;
      pslverr <= 1'b0;
    end else begin
      ready <= 1'b1;
      if (sample) begin
        prdata  <= read_value;
        pslverr <= access_error;
      end
    end
  end

  // rst_n comes straight from the reset synchronizer and falls with presetn,
  // one pclk edge before the ready register does
  assign pready = ready & rst_n;

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coord_x     <= 4'h0;
      coord_y     <= 4'h0;
      coord_z     <= 4'h0;
      ring_x      <= 3'h0;
      ring_y      <= 3'h0;
      ring_z      <= 3'h0;
      format_bf16 <= 1'b0;
      length      <= 16'h0;
      coll_id     <= 4'h0;
    end else if (write_enable) begin
      case (paddr)
        ADDR_COORD: begin
          coord_x <= pwdata[3:0];
          coord_y <= pwdata[7:4];
          coord_z <= pwdata[11:8];
        end
        ADDR_RING: begin
          ring_x <= pwdata[2:0];
          ring_y <= pwdata[6:4];
          ring_z <= pwdata[10:8];
        end
        ADDR_FORMAT: begin
          format_bf16 <= pwdata[0];
        end
        ADDR_LENGTH: begin
          length <= pwdata[15:0];
        end
        ADDR_COLL_ID: begin
          coll_id <= pwdata[3:0];
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // CTRL
  // ==========================================================================

  logic ctrl_write;

  assign ctrl_write    = write_enable & (paddr == ADDR_CTRL);
  assign start_trigger = ctrl_write & pwdata[0] & ~busy_view;

  // ABORT waits for an open START, so the core sees them in write order
  assign abort_trigger = abort_waiting & ~start_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused_local <= 1'b0;
      abort_waiting <= 1'b0;
    end else begin
      if (ctrl_write && pwdata[0]) begin
        refused_local <= busy_view;
      end

      if (ctrl_write && pwdata[1] && !abort_pending) begin
        abort_waiting <= 1'b1;
      end else if (abort_trigger) begin
        abort_waiting <= 1'b0;
      end
    end
  end

endmodule
