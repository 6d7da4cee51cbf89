// ============================================================================
// are_xbar_port.sv  Crossbar input queue and output register
// ============================================================================

module are_xbar_port
  import are_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // crossbar pins
  input  logic                  xbar_in_valid,
  input  logic [FLIT_BITS-1:0]  xbar_in_flit,
  input  logic [TAG_BITS-1:0]   xbar_in_tag,
  output logic                  xbar_in_credit,
  output logic                  xbar_out_valid,
  output logic [FLIT_BITS-1:0]  xbar_out_flit,
  output logic [TAG_BITS-1:0]   xbar_out_tag,
  output logic [DEST_BITS-1:0]  xbar_out_dest,
  input  logic                  xbar_out_credit,

  // collective state
  input  logic                  running,
  input  logic                  abort,
  input  logic                  cfg_bf16,
  input  logic [INDEX_BITS-1:0] cfg_length,
  input  logic [2:0]            cfg_nsteps,
  input  logic [15:0]           cfg_steps,
  output logic                  error,

  // own partial to S1
  output logic                  operand_valid,
  output logic [1:0]            operand_entry,
  output logic [INDEX_BITS-1:0] operand_index,
  output logic [SLOT_BITS-1:0]  operand_slot,
  output logic [FLIT_BITS-1:0]  operand_data,
  input  logic                  operand_take,

  // own partial to the transmitter
  output logic                  partial_valid,
  output logic [1:0]            partial_entry,
  output logic [STEP_BITS-1:0]  partial_step,
  output logic [INDEX_BITS-1:0] partial_index,
  output logic                  partial_bf16,
  output logic [FLIT_BITS-1:0]  partial_data,
  input  logic                  partial_take,
  output logic                  partial_empty,

  // sums to the crossbar
  input  logic                  send_valid,
  input  logic [FLIT_BITS-1:0]  send_data,
  input  logic [TAG_BITS-1:0]   send_tag,
  input  logic [DEST_BITS-1:0]  send_dest,
  output logic                  send_credit
);

  localparam int DEPTH = XBAR_QUEUE_DEPTH;
  localparam int PTR   = $clog2(DEPTH);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic                 in_valid;
  logic [FLIT_BITS-1:0] in_flit;
  logic [TAG_BITS-1:0]  in_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid    <= 1'b0;
      send_credit <= 1'b0;
    end else begin
      in_valid    <= xbar_in_valid;
      send_credit <= xbar_out_credit;
    end
  end

  always_ff @(posedge clk) begin
    in_flit <= xbar_in_flit;
    in_tag  <= xbar_in_tag;
  end

  // --------------------------------------------------------------------------
  // Tag decode
  // --------------------------------------------------------------------------

  logic                  bf16;
  logic [STEP_BITS-1:0]  step;
  logic [INDEX_BITS-1:0] index;
  logic [3:0]            match;
  logic [1:0]            entry;
  logic                  range_ok;
  logic                  accept;

  assign bf16  = in_tag[TAG_BF16_BIT];
  assign step  = in_tag[TAG_STEP_LSB +: STEP_BITS];
  assign index = in_tag[TAG_INDEX_LSB +: INDEX_BITS];

  always_comb begin
    for (int r = 0; r < PORT_STEPS; r++) begin
      match[r] = (3'(r) < cfg_nsteps) && (cfg_steps[4*r +: 4] == step);
    end
  end

  always_comb begin
    entry = 2'd0;
    for (int r = PORT_STEPS - 1; r >= 0; r--) begin
      if (match[r]) begin
        entry = 2'(r);
      end
    end
  end

  are_greater #(.WIDTH(INDEX_BITS)) u_range (
    .a       (cfg_length),
    .b       (index),
    .greater (range_ok),
    .equal   ()
  );

  assign accept = in_valid && running && !abort && (|match) && range_ok
               && (bf16 == (cfg_bf16 && (step == '0))) && !(bf16 && index[0]);

  assign error = in_valid && running && !abort && !accept;

  logic [SLOT_BITS-1:0] slot_low;
  logic [SLOT_BITS-1:0] slot_high;

  are_slot_index u_slot_low (
    .index  (index[6:0]),
    .entry  (entry),
    .nsteps (cfg_nsteps),
    .slot   (slot_low)
  );

  are_slot_index u_slot_high (
    .index  (index[6:0] | 7'd1),
    .entry  (entry),
    .nsteps (cfg_nsteps),
    .slot   (slot_high)
  );

  // --------------------------------------------------------------------------
  // Input queue
  // --------------------------------------------------------------------------

  // write, pipeline, transmitter and free pointers
  logic [PTR:0] write_ptr;
  logic [PTR:0] pipe_ptr;
  logic [PTR:0] send_ptr;
  logic [PTR:0] free_ptr;
  logic         half;
  logic         pipe_pop;
  logic         release_entry;

  logic [DEPTH-1:0]      entry_clk;
  logic [FLIT_BITS-1:0]  queue_flit      [DEPTH];
  logic [INDEX_BITS-1:0] queue_index     [DEPTH];
  logic [1:0]            queue_entry     [DEPTH];
  logic [STEP_BITS-1:0]  queue_step      [DEPTH];
  logic                  queue_bf16      [DEPTH];
  logic [SLOT_BITS-1:0]  queue_slot_low  [DEPTH];
  logic [SLOT_BITS-1:0]  queue_slot_high [DEPTH];

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    are_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && (write_ptr[PTR-1:0] == PTR'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[k])
    );

    logic [FLIT_BITS-1:0]  stored_flit;
    logic [INDEX_BITS-1:0] stored_index;
    logic [1:0]            stored_entry;
    logic [STEP_BITS-1:0]  stored_step;
    logic                  stored_bf16;
    logic [SLOT_BITS-1:0]  stored_slot_low;
    logic [SLOT_BITS-1:0]  stored_slot_high;

    always_ff @(posedge entry_clk[k]) begin
      stored_flit      <= in_flit;
      stored_index     <= index;
      stored_entry     <= entry;
      stored_step      <= step;
      stored_bf16      <= bf16;
      stored_slot_low  <= slot_low;
      stored_slot_high <= slot_high;
    end

    assign queue_flit[k]      = stored_flit;
    assign queue_index[k]     = stored_index;
    assign queue_entry[k]     = stored_entry;
    assign queue_step[k]      = stored_step;
    assign queue_bf16[k]      = stored_bf16;
    assign queue_slot_low[k]  = stored_slot_low;
    assign queue_slot_high[k] = stored_slot_high;
  end

  // pipeline side, one FP32 operand a cycle
  logic [FLIT_BITS-1:0] pipe_flit;
  logic                 pipe_bf16;

  assign pipe_flit     = queue_flit[pipe_ptr[PTR-1:0]];
  assign pipe_bf16     = queue_bf16[pipe_ptr[PTR-1:0]];
  assign operand_valid = (pipe_ptr != write_ptr);
  assign operand_entry = queue_entry[pipe_ptr[PTR-1:0]];
  assign operand_index = queue_index[pipe_ptr[PTR-1:0]] | {15'd0, half};

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      if (pipe_bf16 && half) begin
        operand_data[32*e +: 32] = {pipe_flit[128 + 16*e +: 16], 16'd0};
      end else if (pipe_bf16) begin
        operand_data[32*e +: 32] = {pipe_flit[16*e +: 16], 16'd0};
      end else begin
        operand_data[32*e +: 32] = pipe_flit[32*e +: 32];
      end
    end
  end

  assign pipe_pop = operand_take && (!pipe_bf16 || half);

  // slot of the next S1 operand, selected a cycle ahead as in the receiver
  logic [PTR:0]         pipe_after;
  logic                 stay_from_input;
  logic                 after_from_input;
  logic [SLOT_BITS-1:0] stay_low;
  logic [SLOT_BITS-1:0] stay_high;
  logic [SLOT_BITS-1:0] after_low;

  assign pipe_after       = pipe_ptr + 1'b1;
  assign stay_from_input  = accept && (write_ptr == pipe_ptr);
  assign after_from_input = accept && (write_ptr == pipe_after);
  assign stay_low         = stay_from_input ? slot_low : queue_slot_low[pipe_ptr[PTR-1:0]];
  assign stay_high        = stay_from_input ? slot_high : queue_slot_high[pipe_ptr[PTR-1:0]];
  assign after_low        = after_from_input ? slot_low : queue_slot_low[pipe_after[PTR-1:0]];

  always_ff @(posedge clk) begin
    if (pipe_pop) begin
      operand_slot <= after_low;
    end else if (operand_take || half) begin
      operand_slot <= stay_high;
    end else begin
      operand_slot <= stay_low;
    end
  end

  // transmitter side, straight from the input register when it has caught up
  always_comb begin
    if (send_ptr == write_ptr) begin
      partial_valid = accept;
      partial_entry = entry;
      partial_step  = step;
      partial_index = index;
      partial_bf16  = bf16;
      partial_data  = in_flit;
    end else begin
      partial_valid = 1'b1;
      partial_entry = queue_entry[send_ptr[PTR-1:0]];
      partial_step  = queue_step[send_ptr[PTR-1:0]];
      partial_index = queue_index[send_ptr[PTR-1:0]];
      partial_bf16  = queue_bf16[send_ptr[PTR-1:0]];
      partial_data  = queue_flit[send_ptr[PTR-1:0]];
    end
  end

  assign partial_empty = (send_ptr == write_ptr) && !in_valid;

  // an entry is released once both readers have passed it
  assign release_entry = (free_ptr != pipe_ptr) && (free_ptr != send_ptr);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      pipe_ptr  <= '0;
      send_ptr  <= '0;
      free_ptr  <= '0;
      half      <= 1'b0;
    end else if (abort) begin
      pipe_ptr <= write_ptr;
      send_ptr <= write_ptr;
      free_ptr <= write_ptr;
      half     <= 1'b0;
    end else begin
      if (accept) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pipe_pop) begin
        pipe_ptr <= pipe_ptr + 1'b1;
        half     <= 1'b0;
      end else if (operand_take) begin
        half <= 1'b1;
      end
      if (partial_take) begin
        send_ptr <= send_ptr + 1'b1;
      end
      if (release_entry) begin
        free_ptr <= free_ptr + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Credit return
  // --------------------------------------------------------------------------

  logic [PTR+1:0] owed;
  logic [PTR+1:0] owed_total;
  logic [PTR:0]   flushed;

  assign flushed    = abort ? (write_ptr - free_ptr) : '0;
  assign owed_total = owed + (PTR+2)'(in_valid && !accept) + (PTR+2)'(release_entry && !abort)
                    + (PTR+2)'(flushed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed           <= '0;
      xbar_in_credit <= 1'b0;
    end else begin
      owed           <= owed_total - (PTR+2)'(owed_total != '0);
      xbar_in_credit <= (owed_total != '0);
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_out_valid <= 1'b0;
      xbar_out_tag   <= '0;
      xbar_out_dest  <= '0;
    end else begin
      xbar_out_valid <= send_valid;
      if (send_valid) begin
        xbar_out_tag  <= send_tag;
        xbar_out_dest <= send_dest;
      end
    end
  end

  // the sum comes straight from the adders' result register
  assign xbar_out_flit = send_data;

endmodule
