// ============================================================================
// are_slot_table.sv  Slot states, reservation, S1 control and send order
// ============================================================================

module are_slot_table
  import are_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // control inputs, registered at the pins
  input  logic                      start,
  input  logic                      abort,
  input  logic [ID_BITS-1:0]        cfg_id,
  input  logic [INDEX_BITS-1:0]     cfg_length,
  input  logic [2:0]                cfg_nsteps,
  input  logic [15:0]               cfg_steps,
  input  logic [11:0]               cfg_next,
  input  logic [LINK_PORTS-1:0]     grant_valid,
  input  logic [4*LINK_PORTS-1:0]   grant_step,

  // control outputs
  output logic                      ctl_done,
  output logic                      ctl_error,
  output logic                      ctl_resv_valid,
  output logic [STEP_BITS-1:0]      ctl_resv_step,

  // collective state
  output logic                      running,
  output logic                      last_id_valid,
  output logic [ID_BITS-1:0]        last_id,
  output logic                      clear_granted,
  input  logic [PORT_STEPS-1:0][INDEX_BITS:0] link_granted,
  input  logic                      rx_error,
  input  logic                      xbar_error,
  input  logic                      partial_empty,

  // reservations for the transmitter
  output logic                      resv_valid,
  output logic [1:0]                resv_entry,

  // link operand
  input  logic                      link_valid,
  input  logic [1:0]                link_entry,
  input  logic [INDEX_BITS-1:0]     link_index,
  input  logic [SLOT_BITS-1:0]      link_slot,
  output logic                      link_take,

  // crossbar operand
  input  logic                      xbar_valid,
  input  logic [1:0]                xbar_entry,
  input  logic [INDEX_BITS-1:0]     xbar_index,
  input  logic [SLOT_BITS-1:0]      xbar_slot,
  output logic                      xbar_take,

  // datapath
  output logic                      write_load,
  output logic                      write_from_link,
  output logic                      issue,
  output logic [1:0]                select_a,
  output logic [1:0]                select_b,

  // partial-sum buffer
  output logic                      read_enable,
  output logic [SLOT_BITS-1:0]      read_slot,
  output logic                      write_enable,
  output logic [SLOT_BITS-1:0]      write_slot,
  output logic                      write_result,

  // sums to the crossbar
  output logic                      send_valid,
  output logic [TAG_BITS-1:0]       send_tag,
  output logic [DEST_BITS-1:0]      send_dest,
  input  logic                      send_credit
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam logic [2:0] FREE     = 3'd0;
  localparam logic [2:0] RESERVED = 3'd1;
  localparam logic [2:0] FULL     = 3'd2;
  localparam logic [2:0] BUSY     = 3'd3;
  localparam logic [2:0] DONE     = 3'd4;

  localparam logic [1:0] A_READ   = 2'd0;
  localparam logic [1:0] A_WRITE  = 2'd1;
  localparam logic [1:0] A_LINK   = 2'd2;
  localparam logic [1:0] B_LINK   = 2'd0;
  localparam logic [1:0] B_XBAR   = 2'd1;
  localparam logic [1:0] B_ZERO   = 2'd2;

  // issue to result register: S2 to S4 with 8 lanes, one more with 4
  localparam int RESULT_STAGE = (ADDER_LANES == 4) ? 4 : 3;
  localparam int CREDIT_BITS  = $clog2(XBAR_SOURCE_DEPTH + 1);

  // --------------------------------------------------------------------------
  // Configuration by entry
  // --------------------------------------------------------------------------

  logic [PORT_STEPS-1:0] active;
  logic [PORT_STEPS-1:0] local_dest;
  logic [STEP_BITS-1:0]  entry_step [PORT_STEPS];
  logic [DEST_BITS-1:0]  entry_next [PORT_STEPS];
  logic [1:0]            last_entry;

  always_comb begin
    for (int r = 0; r < PORT_STEPS; r++) begin
      active[r]     = (3'(r) < cfg_nsteps);
      entry_step[r] = cfg_steps[4*r +: 4];
      entry_next[r] = cfg_next[3*r +: 3];
      local_dest[r] = (entry_next[r] == DEST_BITS'(LOCAL_PORT));
    end
  end

  assign last_entry = 2'(cfg_nsteps - 3'd1);

  // --------------------------------------------------------------------------
  // Collective state
  // --------------------------------------------------------------------------

  logic start_go;
  logic finish;
  logic all_sent;
  logic operand_error;

  assign start_go      = start && !running && !abort;
  assign clear_granted = finish || abort;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running       <= 1'b0;
      ctl_done      <= 1'b0;
      ctl_error     <= 1'b0;
      last_id_valid <= 1'b0;
      last_id       <= '0;
    end else begin
      if (start_go) begin
        running   <= 1'b1;
        ctl_done  <= 1'b0;
        ctl_error <= 1'b0;
      end else begin
        if (finish || abort) begin
          running       <= 1'b0;
          ctl_done      <= 1'b1;
          last_id_valid <= 1'b1;
          last_id       <= cfg_id;
        end
        if (rx_error || xbar_error || operand_error) begin
          ctl_error <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot states
  // --------------------------------------------------------------------------

  logic [2:0] state [SLOTS];

  logic                 mark_reserved;
  logic [SLOT_BITS-1:0] reserve_slot;
  logic [SLOTS-1:0]     full_hit;
  logic [SLOTS-1:0]     busy_hit;
  logic                 mark_result;
  logic [SLOT_BITS-1:0] result_slot;
  logic                 result_done;

  // the four updates of a cycle always address different slots
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (!rst_n || abort) begin
        state[i] <= FREE;
      end else if (mark_reserved && (reserve_slot == SLOT_BITS'(i))) begin
        state[i] <= RESERVED;
      end else if (full_hit[i]) begin
        state[i] <= FULL;
      end else if (busy_hit[i]) begin
        state[i] <= BUSY;
      end else if (mark_result && (result_slot == SLOT_BITS'(i))) begin
        state[i] <= result_done ? DONE : FREE;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reservation in the shared order
  // --------------------------------------------------------------------------

  logic [INDEX_BITS-1:0] resv_index;
  logic [1:0]            resv_next_entry;

  assign resv_valid = running && !abort && (cfg_nsteps != '0) && (resv_index < cfg_length)
                   && (state[reserve_slot] == FREE);
  assign resv_entry    = resv_next_entry;
  assign mark_reserved = resv_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || start_go) begin
      resv_index      <= '0;
      resv_next_entry <= '0;
      reserve_slot    <= '0;
    end else if (resv_valid) begin
      reserve_slot <= reserve_slot + 1'b1;
      if (resv_next_entry == last_entry) begin
        resv_next_entry <= '0;
        resv_index      <= resv_index + 1'b1;
      end else begin
        resv_next_entry <= resv_next_entry + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Crossbar grants
  // --------------------------------------------------------------------------

  // A slot is granted to the crossbar only once it is reserved and the link
  // partner has granted the own partial of its flit. Every own partial in
  // the crossbar input queue can then leave, so the queue never holds back
  // the sums that wait behind it in a source buffer.
  logic [SLOT_BITS:0]    resv_held    [PORT_STEPS];
  logic [INDEX_BITS-1:0] xbar_granted [PORT_STEPS];
  logic [PORT_STEPS-1:0] link_ahead;
  logic [PORT_STEPS-1:0] xbar_ready;
  logic [1:0]            xbar_entry_pick;
  logic [1:0]            xbar_turn;
  logic                  xbar_grant;

  for (genvar r = 0; r < PORT_STEPS; r++) begin : g_link_ahead
    are_greater #(.WIDTH(INDEX_BITS + 1)) u_compare (
      .a       (link_granted[r]),
      .b       ({1'b0, xbar_granted[r]}),
      .greater (link_ahead[r]),
      .equal   ()
    );
  end

  always_comb begin
    for (int r = 0; r < PORT_STEPS; r++) begin
      xbar_ready[r] = active[r] && (resv_held[r] != '0) && link_ahead[r];
    end
  end

  // round robin over the entries
  always_comb begin
    xbar_entry_pick = xbar_turn;
    for (int k = PORT_STEPS - 1; k >= 0; k--) begin
      if (xbar_ready[2'(xbar_turn + 2'(k))]) begin
        xbar_entry_pick = 2'(xbar_turn + 2'(k));
      end
    end
  end

  assign xbar_grant = running && !abort && (|xbar_ready);

  always_ff @(posedge clk) begin
    for (int r = 0; r < PORT_STEPS; r++) begin
      if (!rst_n || start_go) begin
        resv_held[r]    <= '0;
        xbar_granted[r] <= '0;
      end else begin
        resv_held[r] <= resv_held[r] + (SLOT_BITS+1)'(resv_valid && (resv_entry == 2'(r)))
                      - (SLOT_BITS+1)'(xbar_grant && (xbar_entry_pick == 2'(r)));
        if (xbar_grant && (xbar_entry_pick == 2'(r))) begin
          xbar_granted[r] <= xbar_granted[r] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_resv_valid <= 1'b0;
      ctl_resv_step  <= '0;
      xbar_turn      <= '0;
    end else begin
      ctl_resv_valid <= xbar_grant;
      if (xbar_grant) begin
        ctl_resv_step <= entry_step[xbar_entry_pick];
        xbar_turn     <= xbar_entry_pick + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Destination reservations
  // --------------------------------------------------------------------------

  logic [INDEX_BITS-1:0] dest_count [PORT_STEPS];
  logic [PORT_STEPS-1:0] dest_grant;

  always_comb begin
    for (int r = 0; r < PORT_STEPS; r++) begin
      dest_grant[r] = 1'b0;
      for (int q = 0; q < LINK_PORTS; q++) begin
        if ((entry_next[r] == DEST_BITS'(q)) && grant_valid[q]
            && (grant_step[4*q +: 4] == entry_step[r] + 1'b1)) begin
          dest_grant[r] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < PORT_STEPS; r++) begin
      if (!rst_n || start_go) begin
        dest_count[r] <= '0;
      end else if (dest_grant[r]) begin
        dest_count[r] <= dest_count[r] + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result pipeline S2 to S5
  // --------------------------------------------------------------------------

  logic                  stage_valid [RESULT_STAGE+1];
  logic                  stage_pass  [RESULT_STAGE+1];
  logic [1:0]            stage_entry [RESULT_STAGE+1];
  logic [INDEX_BITS-1:0] stage_index [RESULT_STAGE+1];
  logic [SLOT_BITS-1:0]  stage_slot  [RESULT_STAGE+1];

  logic                  issue_pass;
  logic [1:0]            issue_entry;
  logic [INDEX_BITS-1:0] issue_index;
  logic [SLOT_BITS-1:0]  issue_slot;

  always_ff @(posedge clk) begin
    for (int k = 0; k <= RESULT_STAGE; k++) begin
      if (!rst_n || abort) begin
        stage_valid[k] <= 1'b0;
      end else if (k == 0) begin
        stage_valid[k] <= issue;
      end else begin
        stage_valid[k] <= stage_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_pass[0]  <= issue_pass;
    stage_entry[0] <= issue_entry;
    stage_index[0] <= issue_index;
    stage_slot[0]  <= issue_slot;
    for (int k = 1; k <= RESULT_STAGE; k++) begin
      stage_pass[k]  <= stage_pass[k-1];
      stage_entry[k] <= stage_entry[k-1];
      stage_index[k] <= stage_index[k-1];
      stage_slot[k]  <= stage_slot[k-1];
    end
  end

  // --------------------------------------------------------------------------
  // S4 send decision, S5 write-back
  // --------------------------------------------------------------------------

  // The decision is taken one stage ahead of the result register, which
  // then drives the crossbar pins directly. This returns the cycle that the
  // receive queue adds in front of S1.
  localparam int DECIDE_STAGE = RESULT_STAGE - 1;

  logic                   decide_valid;
  logic                   decide_pass;
  logic [1:0]             decide_entry;
  logic [INDEX_BITS-1:0]  decide_index;
  logic                   decide_reserved;
  logic                   decide_direct;
  logic                   resend_decide;
  logic                   resend_result;
  logic                   result_valid;
  logic                   result_writeback;
  logic [INDEX_BITS-1:0]  send_out  [PORT_STEPS];
  logic [INDEX_BITS-1:0]  send_next [PORT_STEPS];
  logic [SLOT_BITS-1:0]   send_slot [PORT_STEPS];
  logic [CREDIT_BITS-1:0] credits;

  assign decide_valid = stage_valid[DECIDE_STAGE];
  assign decide_pass  = stage_pass[DECIDE_STAGE];
  assign decide_entry = stage_entry[DECIDE_STAGE];
  assign decide_index = stage_index[DECIDE_STAGE];

  // a sum leaves at once only when it is next in order, its slot at the
  // destination is reserved and the crossbar source buffer has room
  assign decide_reserved = local_dest[decide_entry] || (dest_count[decide_entry] > decide_index);
  assign decide_direct   = decide_valid && !decide_pass
                        && (decide_index == send_out[decide_entry])
                        && decide_reserved
                        && (credits != '0);

  // A sum written back only because the read of an earlier sum is still
  // behind it in the lanes is the next one to send. Adds wait while it is in
  // S4 and S5, so that its own read enters the lanes ahead of later sums.
  // Without the wait every later sum is written back in turn, and the port
  // never returns to direct sends after a stall.
  assign resend_decide = decide_valid && !decide_pass
                      && (decide_index == send_next[decide_entry])
                      && (decide_index != send_out[decide_entry])
                      && decide_reserved
                      && (credits != '0);

  assign send_valid = decide_valid && (decide_pass || decide_direct);
  assign send_dest  = entry_next[decide_entry];

  always_comb begin
    send_tag                               = '0;
    send_tag[TAG_STEP_LSB +: STEP_BITS]   = entry_step[decide_entry] + 1'b1;
    send_tag[TAG_INDEX_LSB +: INDEX_BITS] = decide_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      result_writeback <= 1'b0;
      resend_result    <= 1'b0;
    end else begin
      result_writeback <= decide_valid && !decide_pass && !decide_direct;
      resend_result    <= resend_decide;
    end
  end

  assign result_valid = stage_valid[RESULT_STAGE];
  assign result_slot  = stage_slot[RESULT_STAGE];
  assign mark_result  = result_valid;
  assign result_done  = result_writeback;

  // --------------------------------------------------------------------------
  // Written-back sums, sent in order by a buffer read
  // --------------------------------------------------------------------------

  logic [PORT_STEPS-1:0] send_ready;
  logic                  lane_free;
  logic                  lane_busy;
  logic                  credit_free;
  logic                  send_go;
  logic [1:0]            send_entry;
  logic [1:0]            send_turn;

  // The DONE flag of each entry's next slot is kept in a register beside the
  // slot states, so that the send choice does not wait for four lookups.
  // A DONE slot changes only when it is sent, so only the send of this cycle
  // and the write-back at S5 need to be followed.
  logic [SLOTS-1:0]      done_slots;
  logic [SLOT_BITS-1:0]  send_slot_after [PORT_STEPS];
  logic [PORT_STEPS-1:0] send_done;
  logic [PORT_STEPS-1:0] send_advance;
  logic [PORT_STEPS-1:0] stay_done;
  logic [PORT_STEPS-1:0] after_done;
  logic [PORT_STEPS-1:0] stay_taken;
  logic [PORT_STEPS-1:0] after_taken;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      done_slots[i] = (state[i] == DONE);
    end
  end

  always_comb begin
    for (int r = 0; r < PORT_STEPS; r++) begin
      send_slot_after[r] = send_slot[r] + SLOT_BITS'(cfg_nsteps);
      send_advance[r]    = (send_go && (send_entry == 2'(r))) || (decide_direct && (decide_entry == 2'(r)));
      stay_done[r]       = send_done[r] || (result_done && mark_result && (result_slot == send_slot[r]));
      after_done[r]      = done_slots[send_slot_after[r]]
                        || (result_done && mark_result && (result_slot == send_slot_after[r]));
      stay_taken[r]      = 1'b0;
      after_taken[r]     = 1'b0;
      for (int k = 0; k < PORT_STEPS; k++) begin
        if (send_go && (send_entry == 2'(k))) begin
          stay_taken[r]  = stay_taken[r] || (send_slot[k] == send_slot[r]);
          after_taken[r] = after_taken[r] || (send_slot[k] == send_slot_after[r]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < PORT_STEPS; r++) begin
      if (!rst_n || abort || start_go) begin
        send_done[r] <= 1'b0;
      end else if (send_advance[r]) begin
        send_done[r] <= after_done[r] && !after_taken[r];
      end else begin
        send_done[r] <= stay_done[r] && !stay_taken[r];
      end
    end
  end

  always_comb begin
    for (int r = 0; r < PORT_STEPS; r++) begin
      send_ready[r] = active[r]
                   && ((send_next[r] < resv_index)
                       || ((send_next[r] == resv_index) && (2'(r) < resv_next_entry)))
                   && send_done[r]
                   && (local_dest[r] || (dest_count[r] > send_next[r]));
    end
  end

  // round robin over the entries
  always_comb begin
    send_entry = send_turn;
    for (int k = PORT_STEPS - 1; k >= 0; k--) begin
      if (send_ready[2'(send_turn + 2'(k))]) begin
        send_entry = 2'(send_turn + 2'(k));
      end
    end
  end

  // a credit is held back for the sum now in S4
  assign credit_free = (credits > CREDIT_BITS'(decide_valid && !decide_pass));
  assign lane_free   = !lane_busy;
  assign send_go     = running && !abort && lane_free && credit_free && (|send_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(XBAR_SOURCE_DEPTH);
    end else begin
      credits <= credits + CREDIT_BITS'(send_credit) - CREDIT_BITS'(send_go) - CREDIT_BITS'(decide_direct);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_turn <= '0;
    end else if (send_go) begin
      send_turn <= send_entry + 1'b1;
    end
  end

  // send_next is the next flit to issue, send_out the next to leave
  always_ff @(posedge clk) begin
    for (int r = 0; r < PORT_STEPS; r++) begin
      if (!rst_n || start_go) begin
        send_next[r] <= '0;
        send_out[r]  <= '0;
        send_slot[r] <= SLOT_BITS'(r);
      end else begin
        if ((send_go && (send_entry == 2'(r))) || (decide_direct && (decide_entry == 2'(r)))) begin
          send_next[r] <= send_next[r] + 1'b1;
          send_slot[r] <= send_slot[r] + SLOT_BITS'(cfg_nsteps);
        end
        if (send_valid && (decide_entry == 2'(r))) begin
          send_out[r] <= send_out[r] + 1'b1;
        end
      end
    end
  end

  always_comb begin
    all_sent = 1'b1;
    for (int r = 0; r < PORT_STEPS; r++) begin
      if (active[r] && (send_out[r] != cfg_length)) begin
        all_sent = 1'b0;
      end
    end
  end

  assign finish = running && !abort && all_sent && partial_empty;

  // --------------------------------------------------------------------------
  // S1 operand control
  // --------------------------------------------------------------------------

  logic                 write_valid;
  logic [SLOT_BITS-1:0] write_pending_slot;
  logic                 write_free;
  logic [2:0]           link_state;
  logic [2:0]           xbar_state;
  logic                 same_slot;
  logic                 link_first;
  logic                 link_second;
  logic                 xbar_first;
  logic                 xbar_second;
  logic                 lane_ok;
  logic                 pair;
  logic                 link_write;
  logic                 link_add;
  logic                 xbar_write;
  logic                 xbar_add;
  logic                 link_bypass;
  logic                 xbar_bypass;
  logic                 link_bad;
  logic                 xbar_bad;
  logic                 accept_ops;

  assign accept_ops  = running && !abort;
  assign link_state  = state[link_slot];
  assign xbar_state  = state[xbar_slot];
  assign same_slot   = link_valid && xbar_valid && (link_slot == xbar_slot) && (link_state == RESERVED);

  assign link_first  = accept_ops && link_valid && (link_state == RESERVED);
  assign link_second = accept_ops && link_valid && (link_state == FULL);
  assign link_bad    = accept_ops && link_valid && (link_state != RESERVED) && (link_state != FULL);
  assign xbar_first  = accept_ops && xbar_valid && (xbar_state == RESERVED) && !same_slot;
  assign xbar_second = accept_ops && xbar_valid && (xbar_state == FULL);
  assign xbar_bad    = accept_ops && xbar_valid && (xbar_state != RESERVED) && (xbar_state != FULL);

  // write-back wins the write port over a first operand
  assign write_free = !write_valid || !result_writeback;
  // a read to send wins the read port and the lanes over an add
  assign lane_ok    = lane_free && !send_go && !resend_decide && !resend_result;

  assign pair        = same_slot && link_first && lane_ok;
  assign link_write  = link_first && !pair && write_free;
  assign link_add    = link_second && lane_ok;
  assign xbar_write  = xbar_first && write_free && !link_first;
  assign xbar_add    = xbar_second && lane_ok && !link_add;

  assign link_bypass = write_valid && (write_pending_slot == link_slot);
  assign xbar_bypass = write_valid && (write_pending_slot == xbar_slot);

  assign link_take     = pair || link_write || link_add || link_bad;
  assign xbar_take     = pair || xbar_write || xbar_add || xbar_bad;
  assign operand_error = link_bad || xbar_bad;

  // first-operand write, one cycle after S1
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      write_valid <= 1'b0;
    end else if (link_write || xbar_write) begin
      write_valid        <= 1'b1;
      write_pending_slot <= link_write ? link_slot : xbar_slot;
    end else if (write_valid && result_writeback
                 && !(link_add && link_bypass) && !(xbar_add && xbar_bypass)) begin
      write_valid <= 1'b1;
    end else begin
      write_valid <= 1'b0;
    end
  end

  assign write_load      = write_free;
  assign write_from_link = link_write;

  // Slot decodes run beside the state lookup, and the late take decisions
  // only gate them.
  logic [SLOTS-1:0] link_hit;
  logic [SLOTS-1:0] xbar_hit;
  logic [SLOTS-1:0] send_hit;
  logic             link_issue;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      link_hit[i] = (link_slot == SLOT_BITS'(i));
      xbar_hit[i] = (xbar_slot == SLOT_BITS'(i));
      send_hit[i] = (send_slot[send_entry] == SLOT_BITS'(i));
    end
  end

  assign link_issue = pair || link_add;
  assign full_hit   = ({SLOTS{link_write}} & link_hit) | ({SLOTS{xbar_write}} & xbar_hit);
  assign busy_hit   = ({SLOTS{link_issue}} & link_hit) | ({SLOTS{xbar_add}} & xbar_hit) | ({SLOTS{send_go}} & send_hit);

  // lane operation
  assign issue     = send_go || pair || link_add || xbar_add;

  always_comb begin
    if (send_go) begin
      issue_pass  = 1'b1;
      issue_entry = send_entry;
      issue_index = send_next[send_entry];
      issue_slot  = send_slot[send_entry];
      select_a    = A_READ;
      select_b    = B_ZERO;
    end else if (pair) begin
      issue_pass  = 1'b0;
      issue_entry = link_entry;
      issue_index = link_index;
      issue_slot  = link_slot;
      select_a    = A_LINK;
      select_b    = B_XBAR;
    end else if (link_add) begin
      issue_pass  = 1'b0;
      issue_entry = link_entry;
      issue_index = link_index;
      issue_slot  = link_slot;
      select_a    = link_bypass ? A_WRITE : A_READ;
      select_b    = B_LINK;
    end else begin
      issue_pass  = 1'b0;
      issue_entry = xbar_entry;
      issue_index = xbar_index;
      issue_slot  = xbar_slot;
      select_a    = xbar_bypass ? A_WRITE : A_READ;
      select_b    = B_XBAR;
    end
  end


  // with 4 lanes a flit holds the lanes for two cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_busy <= 1'b0;
    end else begin
      lane_busy <= (ADDER_LANES == 4) && issue;
    end
  end

  // --------------------------------------------------------------------------
  // Buffer ports
  // --------------------------------------------------------------------------

  assign read_enable  = send_go || (link_add && !link_bypass) || (xbar_add && !xbar_bypass);
  assign read_slot    = send_go ? send_slot[send_entry] : (link_valid && (link_state == FULL)) ? link_slot : xbar_slot;
  assign write_enable = result_writeback || write_valid;
  assign write_slot   = result_writeback ? result_slot : write_pending_slot;
  assign write_result = result_writeback;

endmodule
