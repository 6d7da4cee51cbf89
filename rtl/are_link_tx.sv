// ============================================================================
// are_link_tx.sv  Link transmitter, grants and credits
// ============================================================================

module are_link_tx
  import are_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // link pins
  output logic                  link_tx_valid,
  output logic [FLIT_BITS-1:0]  link_tx_flit,
  output logic [META_BITS-1:0]  link_tx_meta,
  input  logic                  link_tx_credit,

  // collective state
  input  logic                  start,
  input  logic                  abort,
  input  logic                  clear_granted,
  input  logic [ID_BITS-1:0]    cfg_id,
  input  logic [15:0]           cfg_steps,

  // grants from the partner
  input  logic                  grant_valid,
  input  logic [STEP_BITS-1:0]  grant_step,
  input  logic [3:0]            grant_count,
  input  logic [ID_BITS-1:0]    grant_id,

  // own reservations
  input  logic                  resv_valid,
  input  logic [1:0]            resv_entry,

  // own partials
  input  logic                  partial_valid,
  input  logic [1:0]            partial_entry,
  input  logic [STEP_BITS-1:0]  partial_step,
  input  logic [INDEX_BITS-1:0] partial_index,
  input  logic                  partial_bf16,
  input  logic [FLIT_BITS-1:0]  partial_data,
  output logic                  partial_take,

  // granted totals of the running collective, by entry
  output logic [PORT_STEPS-1:0][INDEX_BITS:0] granted_total
);

  localparam int STEPS         = 12;
  localparam int TOTAL_BITS    = INDEX_BITS + 1;
  localparam int KEPT_BITS     = SLOT_BITS + 1;
  localparam int PENDING_BITS  = SLOT_BITS + 1;
  localparam int CREDIT_BITS   = $clog2(LINK_CREDITS + 1);

  // --------------------------------------------------------------------------
  // Link credits
  // --------------------------------------------------------------------------

  logic                   credit_return;
  logic [CREDIT_BITS-1:0] credits;
  logic                   send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credits       <= CREDIT_BITS'(LINK_CREDITS);
    end else begin
      credit_return <= link_tx_credit;
      credits       <= credits + CREDIT_BITS'(credit_return) - CREDIT_BITS'(send);
    end
  end

  // --------------------------------------------------------------------------
  // Kept totals by step
  // --------------------------------------------------------------------------

  // Each step keeps the grants of the last identifier that reached it. A
  // grant of another identifier starts the total again, so that a late flit
  // of an older collective adds nothing to the next one. Only a start reads
  // the totals, and before it the partner can reserve at most its 128 slots,
  // so 8 bits are enough even though a running collective wraps them.
  logic [KEPT_BITS-1:0] granted    [STEPS];
  logic [ID_BITS-1:0]   granted_id [STEPS];
  logic [STEPS-1:0]     step_grant;
  logic [STEPS-1:0]     same_id;
  logic [STEPS-1:0]     current_id;

  always_comb begin
    for (int s = 0; s < STEPS; s++) begin
      step_grant[s] = grant_valid && (grant_step == STEP_BITS'(s));
      same_id[s]    = (grant_id == granted_id[s]);
      current_id[s] = (granted_id[s] == cfg_id);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STEPS; s++) begin
      if (!rst_n || clear_granted) begin
        granted[s] <= '0;
      end else if (step_grant[s] && same_id[s]) begin
        granted[s] <= granted[s] + KEPT_BITS'(grant_count);
      end else if (step_grant[s]) begin
        granted[s] <= KEPT_BITS'(grant_count);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STEPS; s++) begin
      if (!rst_n) begin
        granted_id[s] <= '0;
      end else if (step_grant[s]) begin
        granted_id[s] <= grant_id;
      end
    end
  end

  // Per-entry copies of the totals, loaded at start, keep the step
  // multiplexer off the send decision. A total of another identifier
  // loads as zero.
  logic [TOTAL_BITS-1:0] entry_granted [PORT_STEPS];
  logic [TOTAL_BITS-1:0] entry_start   [PORT_STEPS];
  logic [STEP_BITS-1:0]  entry_step    [PORT_STEPS];
  logic [PORT_STEPS-1:0] entry_grant;
  logic                  grant_current;

  assign grant_current = (grant_id == cfg_id);

  always_comb begin
    for (int r = 0; r < PORT_STEPS; r++) begin
      entry_step[r]  = cfg_steps[4*r +: 4];
      entry_grant[r] = grant_valid && (grant_step == entry_step[r]);
      entry_start[r] = '0;
      for (int s = 0; s < STEPS; s++) begin
        if ((entry_step[r] == STEP_BITS'(s)) && current_id[s]) begin
          entry_start[r] = TOTAL_BITS'(granted[s]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < PORT_STEPS; r++) begin
      if (!rst_n || clear_granted) begin
        entry_granted[r] <= '0;
      end else if (start) begin
        entry_granted[r] <= entry_start[r] + ((entry_grant[r] && grant_current) ? TOTAL_BITS'(grant_count) : '0);
      end else if (entry_grant[r]) begin
        entry_granted[r] <= entry_granted[r] + TOTAL_BITS'(grant_count);
      end
    end
  end

  always_comb begin
    for (int r = 0; r < PORT_STEPS; r++) begin
      granted_total[r] = entry_granted[r];
    end
  end

  // a BF16 flit has an even index and covers index + 1 as well
  logic [TOTAL_BITS-1:0] needed;
  logic [PORT_STEPS-1:0] entry_ready;
  logic                  data_ready;

  assign needed = {1'b0, partial_index[INDEX_BITS-1:1], partial_index[0] | partial_bf16};

  for (genvar r = 0; r < PORT_STEPS; r++) begin : g_ready
    are_greater #(.WIDTH(TOTAL_BITS)) u_compare (
      .a       (entry_granted[r]),
      .b       (needed),
      .greater (entry_ready[r]),
      .equal   ()
    );
  end

  assign data_ready = partial_valid && (credits != '0) && entry_ready[partial_entry];

  // --------------------------------------------------------------------------
  // Pending grants by entry
  // --------------------------------------------------------------------------

  logic [PENDING_BITS-1:0] pending [PORT_STEPS];
  logic [3:0]              capped  [PORT_STEPS];
  logic [PENDING_BITS-1:0] drained [PORT_STEPS];
  logic [PORT_STEPS-1:0]   has_pending;
  logic [PORT_STEPS-1:0]   urgent;
  logic                    send_data;
  logic                    send_grant;
  logic [1:0]              grant_entry;
  logic [1:0]              carried_entry;
  logic [3:0]              carried;

  // counts after a send are prepared from the registers, off the send decision
  always_comb begin
    for (int r = 0; r < PORT_STEPS; r++) begin
      has_pending[r] = (pending[r] != '0);
      capped[r]      = (pending[r] > PENDING_BITS'(15)) ? 4'd15 : pending[r][3:0];
      drained[r]     = pending[r] - PENDING_BITS'(capped[r]);
      urgent[r]      = (pending[r] >= PENDING_BITS'(8)) && (partial_entry != 2'(r));
    end
  end

  assign send_data  = data_ready && !(|urgent);
  assign send_grant = (credits != '0) && !send_data && ((|urgent) || (!data_ready && (|has_pending)));
  assign send       = send_data || send_grant;

  assign partial_take = send_data;

  // lowest step first
  always_comb begin
    grant_entry = 2'd0;
    for (int r = PORT_STEPS - 1; r >= 0; r--) begin
      if (data_ready ? urgent[r] : has_pending[r]) begin
        grant_entry = 2'(r);
      end
    end
  end

  assign carried_entry = send_data ? partial_entry : grant_entry;
  assign carried       = capped[carried_entry];

  always_ff @(posedge clk) begin
    for (int r = 0; r < PORT_STEPS; r++) begin
      if (!rst_n || start || abort) begin
        pending[r] <= '0;
      end else if (send && (carried_entry == 2'(r))) begin
        pending[r] <= drained[r] + PENDING_BITS'(resv_valid && (resv_entry == 2'(r)));
      end else begin
        pending[r] <= pending[r] + PENDING_BITS'(resv_valid && (resv_entry == 2'(r)));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic [STEP_BITS-1:0]  carried_step;
  logic [META_BITS-1:0]  meta;

  assign carried_step = cfg_steps[4*carried_entry +: 4];

  always_comb begin
    meta = '0;
    meta[META_KIND_LSB +: 2]          = send_data ? (partial_bf16 ? KIND_BF16 : KIND_FP32) : KIND_GRANT;
    meta[META_STEP_LSB +: STEP_BITS]  = send_data ? partial_step : carried_step;
    meta[META_INDEX_LSB +: INDEX_BITS] = send_data ? partial_index : '0;
    meta[META_ID_LSB +: ID_BITS]      = cfg_id;
    meta[META_GSTEP_LSB +: STEP_BITS] = carried_step;
    meta[META_GCOUNT_LSB +: 4]        = carried;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_tx_valid <= 1'b0;
      link_tx_meta  <= '0;
    end else begin
      link_tx_valid <= send;
      if (send) begin
        link_tx_meta <= meta;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_data) begin
      link_tx_flit <= partial_data;
    end
  end

endmodule
