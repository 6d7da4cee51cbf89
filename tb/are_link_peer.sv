// ============================================================================
// are_link_peer.sv  Link layer and partner nodes of one port
// ============================================================================

module are_link_peer
  import are_ref_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   port,
  input  longint       cycle,
  input  bit           quiet,
  output logic         rx_valid,
  output logic [255:0] rx_flit,
  output logic [33:0]  rx_meta,
  input  logic         rx_credit,
  input  logic         tx_valid,
  input  logic [255:0] tx_flit,
  input  logic [33:0]  tx_meta,
  output logic         tx_credit
);

  localparam int LINK_QUEUE   = 8;
  localparam int CREDIT_LIMIT = 64;
  localparam int EARLY_QUIET  = 64;
  localparam int EARLY_LIMIT  = 2000;

  // ==========================================================================
  // State
  // ==========================================================================

  // link layer: queue toward the port and queue from it
  logic [255:0] down_flit [$];
  logic [33:0]  down_meta [$];
  logic [255:0] up_flit [$];
  logic [33:0]  up_meta [$];
  int           down_credits;
  longint       down_gap_until;
  longint       up_gap_until;
  longint       reset_end;
  int           presented;
  bit           credits_judged;

  // partner nodes, by step
  int           epoch_seen;
  bit           heard;
  bit           injected;
  int           dut_granted [MAX_STEPS];
  int           grants_given [MAX_STEPS];
  int           sent [MAX_STEPS];
  int           received [MAX_STEPS];
  int           captured [MAX_STEPS];
  longint       ready_at [MAX_STEPS];
  int           early_sent [MAX_STEPS];
  longint       early_met_at [MAX_STEPS];
  bit           early_judged [MAX_STEPS];
  int           last_step;
  longint       grant_hold_until;
  int           turn;
  logic [31:0]  noise;

  function automatic int unsigned roll(input int unsigned range);
    noise = mix32(noise + 32'h9E37_79B9);
    return (range == 0) ? 0 : noise % range;
  endfunction

  function automatic string port_name();
    case (port)
      0: return "xp";
      1: return "xn";
      2: return "yp";
      3: return "yn";
      4: return "zp";
      default: return "zn";
    endcase
  endfunction

  function automatic void clear_partners();
    for (int step = 0; step < MAX_STEPS; step++) begin
      dut_granted[step] = 0;
      grants_given[step] = 0;
      sent[step] = 0;
      received[step] = 0;
      captured[step] = 0;
      ready_at[step] = 0;
      early_sent[step] = 0;
      early_met_at[step] = -1;
      early_judged[step] = 0;
    end
    last_step = -1;
    heard = 0;
    injected = 0;
    grant_hold_until = 0;
    turn = 0;
    noise = hash4(cfg_seed, 32'(port), 32'(epoch), 32'h1ead);
  endfunction

  // ==========================================================================
  // Partner rules
  // ==========================================================================

  function automatic bit running();
    return partners_go && epoch_seen == epoch;
  endfunction

  function automatic bit granting();
    return running() && (heard || !partners_wait_for_dut);
  endfunction

  // a partner that starts late or has stopped neither grants nor sends
  function automatic bit step_active(input int unsigned step);
    return granting() && cycle >= step_start_at[step];
  endfunction

  function automatic int early_total(input int unsigned step);
    int total;
    total = 0;
    for (int flit = 0; flit < early_grants[step].size(); flit++) total += early_grants[step][flit];
    return total;
  endfunction

  // A partner that starts before the port sends its listed grant-only flits
  // and then grants nothing more until the port has sent every data flit
  // that they allow and EARLY_QUIET cycles have passed, so that a data flit
  // beyond the kept grants meets the check of ungranted slots.
  function automatic bit early_hold(input int unsigned step);
    if (early_grants[step].size() == 0) return 0;
    return early_met_at[step] < 0 || cycle < early_met_at[step] + EARLY_QUIET;
  endfunction

  // a partner grants a window of slots ahead of the partials it has taken
  function automatic int pending_grants(input int unsigned step);
    int target;
    if (!step_active(step) || cycle < grant_hold_until || early_hold(step)) return 0;
    if (grant_wait_count > 0 && dut_granted[step] < ((grant_wait_count < int'(cfg_length)) ? grant_wait_count : int'(cfg_length))) begin
      return 0;
    end
    target = int'(slot_of(step, received[step])) + grant_window;
    if (target > int'(cfg_length)) target = cfg_length;
    if (step_limit[step] >= 0 && target > step_limit[step]) target = step_limit[step];
    return (target > grants_given[step]) ? target - grants_given[step] : 0;
  endfunction

  function automatic bit data_ready(input int unsigned step);
    int unsigned position;
    int unsigned need;
    position = sent[step];
    if (!step_active(step) || position >= link_flits(step)) return 0;
    if (step_limit[step] >= 0 && int'(slot_of(step, position)) >= step_limit[step]) return 0;
    need = slot_of(step, position) + ((cfg_bf16 && step == 0) ? 1 : 0);
    if (dut_granted[step] <= int'(need)) return 0;
    if (cycle < ready_at[step]) return 0;
    if (step == 0 && cycle < release_at[position]) return 0;
    return 1;
  endfunction

  function automatic void push_down(input logic [255:0] flit, input logic [33:0] meta);
    down_flit.push_back(flit);
    down_meta.push_back(meta);
  endfunction

  function automatic void send_data(input int unsigned step);
    int unsigned position;
    int          count;
    logic [1:0]  kind;
    position = sent[step];
    count = pending_grants(step);
    if (count > 15) count = 15;
    kind = (cfg_bf16 && step == 0) ? 2'd2 : 2'd1;
    push_down(partner_link[at(step, position)],
              {4'(count), 4'(step), cfg_id, 16'(slot_of(step, position)), 4'(step), kind});
    grants_given[step] += count;
    sent[step]++;
    ready_at[step] = cycle + 1 + step_lag[step];
    if (!step_prompt[step] && roll(100) < delay_percent) ready_at[step] += roll(delay_max + 1);
  endfunction

  function automatic void send_grant(input int unsigned step);
    int count;
    count = pending_grants(step);
    if (count > 15) count = 15;
    push_down({8{noise}}, {4'(count), 4'(step), cfg_id, 16'd0, 4'(step), 2'd0});
    grants_given[step] += count;
  endfunction

  // the older collective's flit must lose its grants to the first of the list
  function automatic void send_early_grant(input int unsigned step);
    int count;
    if (early_sent[step] == 0) begin
      push_down({8{noise}}, {4'd15, 4'(step), early_older_id, 16'd0, 4'(step), 2'd0});
    end else begin
      count = early_grants[step][early_sent[step] - 1];
      push_down({8{noise}}, {4'(count), 4'(step), cfg_id, 16'd0, 4'(step), 2'd0});
      grants_given[step] += count;
    end
    early_sent[step]++;
  endfunction

  // One flit that the port must drop: 1 a step it does not serve, 2 an index
  // past the vector, 3 the wrong format for its step, 4 an odd BF16 index.
  function automatic void send_unexpected();
    int unsigned step;
    logic [15:0] index;
    logic [1:0]  kind;
    step = MAX_STEPS;
    for (int unsigned candidate = 0; candidate < nsteps; candidate++) begin
      if (step == MAX_STEPS && serves(port, candidate)) step = candidate;
    end
    index = 16'd0;
    kind = (cfg_bf16 && step == 0) ? 2'd2 : 2'd1;
    case (inject_kind[port])
      1: begin
        step = MAX_STEPS - 1;
        for (int unsigned candidate = MAX_STEPS; candidate > 0; candidate--) begin
          if (!serves(port, candidate - 1)) step = candidate - 1;
        end
      end
      2: index = 16'(cfg_length);
      3: kind = (kind == 2'd2) ? 2'd1 : 2'd2;
      default: index = 16'd1;
    endcase
    push_down({8{noise}}, {4'd0, 4'(step), cfg_id, index, 4'(step), kind});
    injected = 1;
  endfunction

  // A flit of an aborted collective, still on its way after a core reset.
  // While the port is idle it carries 15 grants, as a late flit of the
  // aborted collective would, and the port keeps them with their
  // identifier, so the next collective must not send on them.
  function automatic void send_stale();
    int unsigned step;
    logic [1:0]  kind;
    logic [3:0]  count;
    step = 0;
    for (int unsigned candidate = nsteps; candidate > 0; candidate--) begin
      if (serves(port, candidate - 1)) step = candidate - 1;
    end
    kind = (roll(3) == 0) ? 2'd0 : ((cfg_bf16 && step == 0) ? 2'd2 : 2'd1);
    count = running() ? 4'(1 + roll(15)) : 4'd15;
    push_down({8{noise}}, {count, 4'(step), stale_id, (kind == 0) ? 16'd0 : 16'(roll(cfg_length) & ~32'd1),
                          4'(step), kind});
    stale_flits[port]--;
  endfunction

  function automatic int taken();
    int total;
    total = 0;
    for (int step = 0; step < MAX_STEPS; step++) total += received[step];
    return total;
  endfunction

  function automatic void produce();
    int unsigned step;
    int          data_step;
    int          grant_step;
    int          urgent_step;

    if (down_flit.size() >= LINK_QUEUE) return;
    if (planted[port]) begin
      push_down({8{noise}}, planted_meta[port]);
      planted[port] = 0;
      return;
    end
    if (stale_flits[port] > 0) begin
      send_stale();
      return;
    end
    if (!running() || nsteps == 0) return;

    for (int unsigned candidate = 0; candidate < nsteps; candidate++) begin
      if (serves(port, candidate) && early_grants[candidate].size() != 0
          && early_sent[candidate] <= early_grants[candidate].size()) begin
        send_early_grant(candidate);
        return;
      end
    end

    if (inject_kind[port] != 0 && !injected && taken() > 2) begin
      send_unexpected();
      return;
    end

    data_step = -1;
    for (int unsigned offset = 0; offset < nsteps; offset++) begin
      step = (turn + offset) % nsteps;
      if (data_step < 0 && serves(port, step) && data_ready(step)) data_step = step;
    end
    turn++;

    grant_step = -1;
    urgent_step = -1;
    for (int unsigned candidate = 0; candidate < nsteps; candidate++) begin
      if (serves(port, candidate) && pending_grants(candidate) > 0) begin
        if (grant_step < 0) grant_step = candidate;
        if (urgent_step < 0 && int'(candidate) != data_step && pending_grants(candidate) >= 8) begin
          urgent_step = candidate;
        end
      end
    end

    if (data_step >= 0 && urgent_step < 0) send_data(data_step);
    else if (urgent_step >= 0) send_grant(urgent_step);
    else if (grant_step >= 0) send_grant(grant_step);
  endfunction

  // ==========================================================================
  // Checks of what the port sends
  // ==========================================================================

  function automatic string first_difference(input logic [255:0] seen, input logic [255:0] wanted);
    for (int element = 0; element < 8; element++) begin
      if (seen[32 * element +: 32] != wanted[32 * element +: 32]) begin
        return $sformatf("element %0d is %08h, expected %08h", element,
                         seen[32 * element +: 32], wanted[32 * element +: 32]);
      end
    end
    return "";
  endfunction

  // at the pins: the slot must have been granted before the flit was sent
  function automatic void capture(input logic [33:0] meta);
    int unsigned kind;
    int unsigned step;
    int unsigned index;
    int unsigned position;
    kind = meta[1:0];
    step = meta[5:2];
    index = meta[21:6];
    if (!running() || meta[25:22] != cfg_id) return;
    if ((kind == 1 || kind == 2) && serves(port, step)) begin
      position = (cfg_bf16 && step == 0) ? index / 2 : index;
      if (int'(index + ((kind == 2) ? 1 : 0)) >= grants_given[step]) begin
        fail($sformatf("port %s sent step %0d index %0d into a slot that was not granted (%0d granted)",
                       port_name(), step, index, grants_given[step]));
      end
      if (position < link_flits(step) && own_seen[at(step, position)] < 0) begin
        own_seen[at(step, position)] = cycle;
      end
      captured[step]++;
    end
    if (kind == 0) note_grant_while_waiting();
  endfunction

  // A grant-only flit sent while the oldest own partial of one of the
  // port's steps has waited at the port for a grant that it does not have.
  function automatic void note_grant_while_waiting();
    longint available;
    int     position;
    for (int unsigned step = 0; step < nsteps; step++) begin
      position = captured[step];
      if (serves(port, step) && position < int'(link_flits(step))) begin
        available = own_available(step, position);
        if (available >= 0 && cycle - available > 32
            && grants_given[step] <= int'(slot_of(step, position) + ((cfg_bf16 && step == 0) ? 1 : 0))) begin
          grants_while_waiting[port]++;
          return;
        end
      end
    end
  endfunction

  // at the partner, after the link layer
  function automatic void deliver(input logic [255:0] flit, input logic [33:0] meta);
    int unsigned kind;
    int unsigned step;
    int unsigned index;
    int unsigned gstep;
    int unsigned gcount;
    int unsigned position;
    logic [1:0]  wanted_kind;

    kind = meta[1:0];
    step = meta[5:2];
    index = meta[21:6];
    gstep = meta[29:26];
    gcount = meta[33:30];

    if (!running() || meta[25:22] != cfg_id) begin
      if (!tolerate_stale) begin
        fail($sformatf("port %s sent a flit (kind %0d, id %0d) while no collective with that id runs",
                       port_name(), kind, meta[25:22]));
      end
      return;
    end
    heard = 1;
    progress();

    if (kind == 0) begin
      if (!serves(port, gstep)) begin
        fail($sformatf("port %s granted step %0d, which it does not serve", port_name(), gstep));
        return;
      end
      if (gcount == 0) fail($sformatf("port %s sent a grant-only flit with no grant", port_name()));
      if (step != gstep || index != 0) begin
        fail($sformatf("port %s grant-only flit has step %0d and index %0d, expected %0d and 0", port_name(),
                       step, index, gstep));
      end
    end else if (kind == 1 || kind == 2) begin
      wanted_kind = (cfg_bf16 && step == 0) ? 2'd2 : 2'd1;
      if (!serves(port, step)) begin
        fail($sformatf("port %s sent data of step %0d, which it does not serve", port_name(), step));
        return;
      end
      position = received[step];
      if (position >= link_flits(step)) begin
        fail($sformatf("port %s sent a flit of step %0d past the end of the vector", port_name(), step));
        return;
      end
      if (kind != wanted_kind) begin
        fail($sformatf("port %s step %0d index %0d has kind %0d, expected %0d",
                       port_name(), step, index, kind, wanted_kind));
      end
      if (index != slot_of(step, position)) begin
        fail($sformatf("port %s step %0d sent index %0d, expected %0d (flit order)",
                       port_name(), step, index, slot_of(step, position)));
      end
      if (flit != own_link[at(step, position)]) begin
        fail($sformatf("port %s own partial of step %0d index %0d: %s", port_name(), step, index,
                       first_difference(flit, own_link[at(step, position)])));
      end
      received[step]++;
      if (gcount != 0 && gstep != step) begin
        fail($sformatf("port %s data of step %0d carries grants of step %0d", port_name(), step, gstep));
        return;
      end
    end else begin
      fail($sformatf("port %s sent a flit of the reserved kind 3", port_name()));
      return;
    end

    dut_granted[gstep] += gcount;
    if (gcount != 0 && dut_granted[gstep] > int'(cfg_length)) begin
      fail($sformatf("port %s granted %0d slots of step %0d, more than the %0d flits of the vector",
                     port_name(), dut_granted[gstep], gstep, cfg_length));
    end
  endfunction

  // every data flit that the kept grants allow must leave soon after START
  function automatic void judge_early();
    int total;
    for (int unsigned step = 0; step < nsteps; step++) begin
      if (serves(port, step) && early_grants[step].size() != 0) begin
        total = early_total(step);
        if (early_met_at[step] < 0 && early_start_at >= 0 && captured[step] >= total) begin
          early_met_at[step] = cycle;
          $display("port %s step %0d: %0d data flits sent on %0d kept grants, the last %0d cycles after START",
                   port_name(), step, captured[step], total, cycle - early_start_at);
        end
        if (!early_judged[step] && early_start_at >= 0 && cycle >= early_start_at + EARLY_LIMIT) begin
          early_judged[step] = 1;
          if (captured[step] < total) begin
            fail($sformatf("port %s sent %0d of the %0d step %0d data flits that kept grants allow in %0d cycles",
                           port_name(), captured[step], total, step, EARLY_LIMIT));
          end
        end
      end
    end
  endfunction

  function automatic bit finished();
    for (int unsigned step = 0; step < nsteps; step++) begin
      if (serves(port, step)) begin
        if (sent[step] != int'(link_flits(step))) return 0;
        if (received[step] != int'(link_flits(step))) return 0;
        if (grants_given[step] != int'(cfg_length)) return 0;
      end
    end
    return 1;
  endfunction

  // ==========================================================================
  // Cycle
  // ==========================================================================

  initial begin
    down_credits = 0;
    reset_end = -1;
    presented = 0;
    credits_judged = 0;
    down_gap_until = 0;
    up_gap_until = 0;
    epoch_seen = -1;
    rx_valid = 1'b0;
    rx_flit = '0;
    rx_meta = '0;
    tx_credit = 1'b0;
    clear_partners();
  end

  always @(posedge clk) begin
    if (epoch_seen != epoch) begin
      epoch_seen = epoch;
      clear_partners();
    end

    // The link layer holds no credit after reset and counts the port's
    // returned credits from the first cycle after it, judged or not.
    if (!rst_n) begin
      down_credits = 0;
      reset_end = -1;
      presented = 0;
      credits_judged = 0;
    end else begin
      if (reset_end < 0) reset_end = cycle;
      if (rx_credit) begin
        down_credits++;
        if (down_credits > LINK_QUEUE) begin
          fail($sformatf("port %s returned more than %0d credits", port_name(), LINK_QUEUE));
        end
      end
    end

    // all credits back well after the reset pipeline, unless flits went in
    if (judged && rst_n && !credits_judged && cycle >= reset_end + CREDIT_LIMIT) begin
      credits_judged = 1;
      if (presented == 0 && down_credits != LINK_QUEUE) begin
        fail($sformatf("port %s returned %0d of its %0d credits in the %0d cycles after reset", port_name(),
                       down_credits, LINK_QUEUE, CREDIT_LIMIT));
      end
    end

    if (!rst_n || !judged) begin
      down_flit.delete();
      down_meta.delete();
      up_flit.delete();
      up_meta.delete();
      rx_valid <= 1'b0;
      tx_credit <= 1'b0;
      if (quiet && tx_valid) fail($sformatf("port %s tx_valid is 1 in reset", port_name()));
      if (quiet && rx_credit) fail($sformatf("port %s rx_credit is 1 in reset", port_name()));
    end else begin

      // flits from the port
      if (tx_valid) begin
        if (up_flit.size() >= LINK_QUEUE) begin
          fail($sformatf("port %s sent a flit without a link credit", port_name()));
        end else begin
          up_flit.push_back(tx_flit);
          up_meta.push_back(tx_meta);
        end
        capture(tx_meta);
      end

      // link layer forwards one flit a cycle and returns its credit
      tx_credit <= 1'b0;
      if (cycle >= up_gap_until && roll(100) < tx_gap_percent) up_gap_until = cycle + 1 + roll(6);
      if (up_flit.size() > 0 && cycle >= up_gap_until && cycle >= tx_hold_until) begin
        deliver(up_flit.pop_front(), up_meta.pop_front());
        tx_credit <= 1'b1;
      end

      // partners
      if (running()) judge_early();
      produce();

      // link layer presents one flit a cycle while it holds a credit
      rx_valid <= 1'b0;
      if (cycle >= down_gap_until && roll(100) < rx_gap_percent) down_gap_until = cycle + 1 + roll(6);
      if (cycle >= grant_hold_until && roll(100) < grant_hold_percent) grant_hold_until = cycle + 1 + roll(24);
      if (down_flit.size() > 0 && down_credits > 0 && cycle >= down_gap_until) begin
        logic [33:0] meta;
        meta = down_meta.pop_front();
        rx_valid <= 1'b1;
        rx_flit <= down_flit.pop_front();
        rx_meta <= meta;
        down_credits--;
        presented++;
        if (meta[1:0] != 0 && meta[25:22] == cfg_id && serves(port, meta[5:2]) && meta[21:6] < cfg_length) begin
          partner_shown[at(meta[5:2], (cfg_bf16 && meta[5:2] == 0) ? meta[21:6] / 2 : meta[21:6])] = cycle;
          if (last_step >= 0 && last_step != int'(meta[5:2])) step_switches[port]++;
          last_step = meta[5:2];
        end
      end
    end

    peer_done[port] = running() && finished();
    peer_credits[port] = down_credits;
    peer_backlog[port] = down_flit.size() + up_flit.size();
  end

endmodule
