// ============================================================================
// are_link_rx.sv  Link receiver, receive queue and grant extraction
// ============================================================================

module are_link_rx
  import are_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // link pins
  input  logic                  link_rx_valid,
  input  logic [FLIT_BITS-1:0]  link_rx_flit,
  input  logic [META_BITS-1:0]  link_rx_meta,
  output logic                  link_rx_credit,

  // collective state
  input  logic                  running,
  input  logic                  abort,
  input  logic [ID_BITS-1:0]    cfg_id,
  input  logic                  cfg_bf16,
  input  logic [INDEX_BITS-1:0] cfg_length,
  input  logic [2:0]            cfg_nsteps,
  input  logic [15:0]           cfg_steps,
  input  logic                  last_id_valid,
  input  logic [ID_BITS-1:0]    last_id,

  // received grants
  output logic                  grant_valid,
  output logic [STEP_BITS-1:0]  grant_step,
  output logic [3:0]            grant_count,
  output logic [ID_BITS-1:0]    grant_id,
  output logic                  error,

  // operand to S1
  output logic                  operand_valid,
  output logic [1:0]            operand_entry,
  output logic [INDEX_BITS-1:0] operand_index,
  output logic [SLOT_BITS-1:0]  operand_slot,
  output logic [FLIT_BITS-1:0]  operand_data,
  input  logic                  operand_take
);

  localparam int DEPTH = RX_QUEUE_DEPTH;
  localparam int PTR   = $clog2(DEPTH);

  // --------------------------------------------------------------------------
  // Input register (S0)
  // --------------------------------------------------------------------------

  logic                 s0_valid;
  logic [FLIT_BITS-1:0] s0_flit;
  logic [META_BITS-1:0] s0_meta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= link_rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    s0_flit <= link_rx_flit;
    s0_meta <= link_rx_meta;
  end

  // --------------------------------------------------------------------------
  // Header decode
  // --------------------------------------------------------------------------

  logic [1:0]            kind;
  logic [STEP_BITS-1:0]  step;
  logic [INDEX_BITS-1:0] index;
  logic [ID_BITS-1:0]    id;

  assign kind        = s0_meta[META_KIND_LSB +: 2];
  assign step        = s0_meta[META_STEP_LSB +: STEP_BITS];
  assign index       = s0_meta[META_INDEX_LSB +: INDEX_BITS];
  assign id          = s0_meta[META_ID_LSB +: ID_BITS];
  assign grant_step  = s0_meta[META_GSTEP_LSB +: STEP_BITS];
  assign grant_count = s0_meta[META_GCOUNT_LSB +: 4];
  assign grant_id    = id;

  logic       id_ok;
  logic [3:0] match;
  logic [1:0] entry;
  logic       served;
  logic       bf16;
  logic       data_kind;
  logic       format_ok;
  logic       range_ok;
  logic       accept;

  // while idle, only flits of the last collective are stale
  assign id_ok = running ? (id == cfg_id) : !(last_id_valid && (id == last_id));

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

  assign served    = |match;
  assign bf16      = (kind == KIND_BF16);
  assign data_kind = (kind == KIND_FP32) || bf16;
  assign format_ok = (bf16 == (cfg_bf16 && (step == '0))) && !(bf16 && index[0]);

  are_greater #(.WIDTH(INDEX_BITS)) u_range (
    .a       (cfg_length),
    .b       (index),
    .greater (range_ok),
    .equal   ()
  );

  assign accept = s0_valid && running && !abort && id_ok && data_kind && served && range_ok && format_ok;

  // grants that arrive while idle are kept with their identifier
  assign grant_valid = s0_valid && !abort && id_ok
                    && (running ? ((kind == KIND_GRANT) || accept) : (kind != 2'd3));

  assign error = s0_valid && running && !abort && id_ok && !accept && (kind != KIND_GRANT);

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
  // Receive queue
  // --------------------------------------------------------------------------

  logic [PTR:0]            head;
  logic [PTR:0]            tail;
  logic                    half;
  logic                    empty;
  logic                    pop;
  logic [DEPTH-1:0]        entry_clk;
  logic [FLIT_BITS-1:0]    queue_flit      [DEPTH];
  logic [INDEX_BITS-1:0]   queue_index     [DEPTH];
  logic [1:0]              queue_entry     [DEPTH];
  logic                    queue_bf16      [DEPTH];
  logic [SLOT_BITS-1:0]    queue_slot_low  [DEPTH];
  logic [SLOT_BITS-1:0]    queue_slot_high [DEPTH];

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    are_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && (tail[PTR-1:0] == PTR'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[k])
    );

    logic [FLIT_BITS-1:0]  stored_flit;
    logic [INDEX_BITS-1:0] stored_index;
    logic [1:0]            stored_entry;
    logic                  stored_bf16;
    logic [SLOT_BITS-1:0]  stored_slot_low;
    logic [SLOT_BITS-1:0]  stored_slot_high;

    always_ff @(posedge entry_clk[k]) begin
      stored_flit      <= s0_flit;
      stored_index     <= index;
      stored_entry     <= entry;
      stored_bf16      <= bf16;
      stored_slot_low  <= slot_low;
      stored_slot_high <= slot_high;
    end

    assign queue_flit[k]      = stored_flit;
    assign queue_index[k]     = stored_index;
    assign queue_entry[k]     = stored_entry;
    assign queue_bf16[k]      = stored_bf16;
    assign queue_slot_low[k]  = stored_slot_low;
    assign queue_slot_high[k] = stored_slot_high;
  end

  assign empty = (head == tail);

  // S1 takes operands only from the queue, because the step match and slot
  // number of a flit in S0 do not fit in front of the slot lookup
  logic [FLIT_BITS-1:0]  head_flit;
  logic [INDEX_BITS-1:0] head_index;
  logic                  head_bf16;

  assign operand_valid  = !empty;
  assign operand_entry  = queue_entry[head[PTR-1:0]];
  assign head_flit      = queue_flit[head[PTR-1:0]];
  assign head_index     = queue_index[head[PTR-1:0]];
  assign head_bf16      = queue_bf16[head[PTR-1:0]];

  assign operand_index = head_index | {15'd0, half};

  // BF16 widening, elements 0-7 then 8-15
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      if (head_bf16 && half) begin
        operand_data[32*e +: 32] = {head_flit[128 + 16*e +: 16], 16'd0};
      end else if (head_bf16) begin
        operand_data[32*e +: 32] = {head_flit[16*e +: 16], 16'd0};
      end else begin
        operand_data[32*e +: 32] = head_flit[32*e +: 32];
      end
    end
  end

  assign pop = operand_take && (!head_bf16 || half);

  // The slot of the next S1 operand is selected a cycle ahead and held in
  // a register, so that the slot lookup starts at a flop. The late take
  // decision only picks between the staying and the following entry.
  logic [PTR:0]         head_after;
  logic                 stay_from_s0;
  logic                 after_from_s0;
  logic [SLOT_BITS-1:0] stay_low;
  logic [SLOT_BITS-1:0] stay_high;
  logic [SLOT_BITS-1:0] after_low;

  assign head_after    = head + 1'b1;
  assign stay_from_s0  = accept && (tail == head);
  assign after_from_s0 = accept && (tail == head_after);
  assign stay_low      = stay_from_s0 ? slot_low : queue_slot_low[head[PTR-1:0]];
  assign stay_high     = stay_from_s0 ? slot_high : queue_slot_high[head[PTR-1:0]];
  assign after_low     = after_from_s0 ? slot_low : queue_slot_low[head_after[PTR-1:0]];

  always_ff @(posedge clk) begin
    if (pop) begin
      operand_slot <= after_low;
    end else if (operand_take || half) begin
      operand_slot <= stay_high;
    end else begin
      operand_slot <= stay_low;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      half <= 1'b0;
    end else if (abort) begin
      head <= tail;
      half <= 1'b0;
    end else begin
      if (accept) begin
        tail <= tail + 1'b1;
      end
      if (pop) begin
        head <= head + 1'b1;
        half <= 1'b0;
      end else if (operand_take) begin
        half <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Credit return
  // --------------------------------------------------------------------------

  // a dropped flit and a popped flit can free two credits in one cycle
  logic [PTR+1:0] owed;
  logic [PTR+1:0] owed_base;
  logic [PTR:0]   flushed;

  // the late pop only selects, so the count is formed without it
  assign flushed   = abort ? (tail - head) : '0;
  assign owed_base = owed + (PTR+2)'(s0_valid && !accept) + (PTR+2)'(flushed);

  // The link layer holds no credit after reset, so the whole queue is owed
  // and returned one credit a cycle once the reset ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed           <= (PTR+2)'(DEPTH);
      link_rx_credit <= 1'b0;
    end else begin
      owed           <= pop ? owed_base : owed_base - (PTR+2)'(owed_base != '0);
      link_rx_credit <= pop || (owed_base != '0);
    end
  end

endmodule
