// ============================================================================
// port_tb.sv  Partition bench, one port with one step
// ============================================================================

`timescale 1ns/1ps

module port_tb;
  import are_pkg::*;

  // --------------------------------------------------------------------------
  // Clock, reset and DUT
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic                    link_rx_valid = 1'b0;
  logic [FLIT_BITS-1:0]    link_rx_flit = '0;
  logic [META_BITS-1:0]    link_rx_meta = '0;
  logic                    link_rx_credit;
  logic                    link_tx_valid;
  logic [FLIT_BITS-1:0]    link_tx_flit;
  logic [META_BITS-1:0]    link_tx_meta;
  logic                    link_tx_credit = 1'b0;
  logic                    xbar_in_valid = 1'b0;
  logic [FLIT_BITS-1:0]    xbar_in_flit = '0;
  logic [TAG_BITS-1:0]     xbar_in_tag = '0;
  logic                    xbar_in_credit;
  logic                    xbar_out_valid;
  logic [FLIT_BITS-1:0]    xbar_out_flit;
  logic [TAG_BITS-1:0]     xbar_out_tag;
  logic [DEST_BITS-1:0]    xbar_out_dest;
  logic                    xbar_out_credit = 1'b0;
  logic [ID_BITS-1:0]      cfg_id = '0;
  logic                    cfg_bf16 = 1'b0;
  logic [INDEX_BITS-1:0]   cfg_length = '0;
  logic [2:0]              cfg_nsteps = '0;
  logic [15:0]             cfg_steps = '0;
  logic [11:0]             cfg_next = '0;
  logic                    ctl_start = 1'b0;
  logic                    ctl_abort = 1'b0;
  logic                    ctl_done;
  logic                    ctl_error;
  logic                    ctl_resv_valid;
  logic [STEP_BITS-1:0]    ctl_resv_step;
  logic [LINK_PORTS-1:0]   ctl_grant_valid = '0;
  logic [4*LINK_PORTS-1:0] ctl_grant_step = '0;
  logic                    mbist_start = 1'b0;
  logic                    mbist_done;
  logic [3:0]              mbist_fail;
  logic [7:0]              scan_out;

  are_port dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .link_rx_valid   (link_rx_valid),
    .link_rx_flit    (link_rx_flit),
    .link_rx_meta    (link_rx_meta),
    .link_rx_credit  (link_rx_credit),
    .link_tx_valid   (link_tx_valid),
    .link_tx_flit    (link_tx_flit),
    .link_tx_meta    (link_tx_meta),
    .link_tx_credit  (link_tx_credit),
    .xbar_in_valid   (xbar_in_valid),
    .xbar_in_flit    (xbar_in_flit),
    .xbar_in_tag     (xbar_in_tag),
    .xbar_in_credit  (xbar_in_credit),
    .xbar_out_valid  (xbar_out_valid),
    .xbar_out_flit   (xbar_out_flit),
    .xbar_out_tag    (xbar_out_tag),
    .xbar_out_dest   (xbar_out_dest),
    .xbar_out_credit (xbar_out_credit),
    .cfg_id          (cfg_id),
    .cfg_bf16        (cfg_bf16),
    .cfg_length      (cfg_length),
    .cfg_nsteps      (cfg_nsteps),
    .cfg_steps       (cfg_steps),
    .cfg_next        (cfg_next),
    .ctl_start       (ctl_start),
    .ctl_abort       (ctl_abort),
    .ctl_done        (ctl_done),
    .ctl_error       (ctl_error),
    .ctl_resv_valid  (ctl_resv_valid),
    .ctl_resv_step   (ctl_resv_step),
    .ctl_grant_valid (ctl_grant_valid),
    .ctl_grant_step  (ctl_grant_step),
    .mbist_start     (mbist_start),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  // --------------------------------------------------------------------------
  // FP32 reference
  // --------------------------------------------------------------------------

  function automatic real to_real(input logic [31:0] x);
    logic [63:0] bits;
    if (x[30:23] == 8'd0) begin
      bits = {x[31], 63'd0};
    end else begin
      bits = {x[31], 11'(int'(x[30:23]) - 127 + 1023), x[22:0], 29'd0};
    end
    return $bitstoreal(bits);
  endfunction

  // round to nearest even; 53 >= 2*24+2, so the double sum rounds correctly
  function automatic logic [31:0] to_fp32(input real value);
    logic [63:0] bits;
    int          exponent;
    logic [52:0] mantissa;
    logic [24:0] kept;
    logic        guard;
    logic        sticky;
    bits = $realtobits(value);
    if (bits[62:52] == 11'd0) begin
      return {bits[63], 31'd0};
    end
    exponent = int'(bits[62:52]) - 1023 + 127;
    mantissa = {1'b1, bits[51:0]};
    kept     = {1'b0, mantissa[52:29]};
    guard    = mantissa[28];
    sticky   = |mantissa[27:0];
    if (guard && (sticky || kept[0])) begin
      kept = kept + 1'b1;
    end
    if (kept[24]) begin
      kept     = kept >> 1;
      exponent = exponent + 1;
    end
    if (exponent >= 255) begin
      return {bits[63], 8'hFF, 23'd0};
    end
    if (exponent <= 0) begin
      return {bits[63], 31'd0};
    end
    return {bits[63], 8'(exponent), kept[22:0]};
  endfunction

  function automatic logic [31:0] fp32_add(input logic [31:0] a, input logic [31:0] b);
    logic a_nan;
    logic b_nan;
    logic a_inf;
    logic b_inf;
    a_nan = (a[30:23] == 8'hFF) && (a[22:0] != 0);
    b_nan = (b[30:23] == 8'hFF) && (b[22:0] != 0);
    a_inf = (a[30:23] == 8'hFF) && (a[22:0] == 0);
    b_inf = (b[30:23] == 8'hFF) && (b[22:0] == 0);
    if (a_nan || b_nan || (a_inf && b_inf && (a[31] != b[31]))) begin
      return FP32_QNAN;
    end
    if (a_inf) begin
      return a;
    end
    if (b_inf) begin
      return b;
    end
    return to_fp32(to_real(a) + to_real(b));
  endfunction

  // --------------------------------------------------------------------------
  // Test data
  // --------------------------------------------------------------------------

  localparam int MAX_FLITS = 512;
  localparam int ENTRIES   = 4;

  logic [FLIT_BITS-1:0] own_flit     [ENTRIES][MAX_FLITS];
  logic [FLIT_BITS-1:0] partner_flit [ENTRIES][MAX_FLITS];

  function automatic logic [31:0] random_fp32();
    logic [31:0] x;
    x = $urandom;
    x[30:23] = 8'(110 + ($urandom % 30));
    return x;
  endfunction

  function automatic logic [15:0] random_bf16();
    logic [15:0] x;
    x = 16'($urandom);
    x[14:7] = 8'(110 + ($urandom % 30));
    return x;
  endfunction

  // widened FP32 view of flit f, also in BF16
  function automatic logic [FLIT_BITS-1:0] fp32_view(input logic [FLIT_BITS-1:0] packed_flit,
                                                      input int f, input bit is_bf16);
    logic [FLIT_BITS-1:0] wide;
    if (!is_bf16) begin
      return packed_flit;
    end
    for (int e = 0; e < 8; e++) begin
      wide[32*e +: 32] = {packed_flit[128*(f & 1) + 16*e +: 16], 16'd0};
    end
    return wide;
  endfunction

  // --------------------------------------------------------------------------
  // Scenario settings
  // --------------------------------------------------------------------------

  int  length;
  int  nsteps;
  bit  bf16;
  int  step      [ENTRIES];
  int  next_port [ENTRIES];
  int  order_mode;      // 0 free, 1 link first, 2 crossbar first, 3 same cycle (one step)
  int  gap_link;        // random gap before a link flit, 0 to gap_link cycles
  int  gap_xbar;
  int  dest_hold;       // cycles before the destinations grant
  int  dest_gap;        // random gap between destination crossbar grants
  int  credit_delay;    // crossbar source buffer credit delay, random up to this
  int  tx_credit_delay;
  int  grant_gap;       // random gap between partner reservations
  int  abort_at;        // cycle of an abort after start, 0 for none
  int  stall_after;     // sums out before crossbar credits are withheld, -1 for none
  int  stall_cycles;
  bit  running;
  int  cycle;

  int  errors;

  task automatic fail(input string text);
    errors++;
    $display("BENCH ERROR t=%0d %s", cycle, text);
  endtask

  function automatic bit entry_bf16(input int r);
    return bf16 && (step[r] == 0);
  endfunction

  function automatic int entry_of(input int s);
    for (int r = 0; r < nsteps; r++) begin
      if (step[r] == s) begin
        return r;
      end
    end
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Bench state, updated at the falling edge
  // --------------------------------------------------------------------------

  int rx_credits;
  int xbar_credits;
  int xbar_granted    [ENTRIES];   // crossbar grants of this port
  int port_granted    [ENTRIES];   // grants that the port sent to the partner
  int partner_resv    [ENTRIES];   // reservations of the partner
  int partner_granted [ENTRIES];   // partner grants sent to the port
  int link_sent       [ENTRIES];   // partner data flits sent (FP32 flit count)
  int xbar_sent       [ENTRIES];
  int dest_granted    [ENTRIES];   // crossbar grants of the destinations
  int sums_seen       [ENTRIES];
  int partials_seen   [ENTRIES];
  int link_time       [ENTRIES][MAX_FLITS];
  int xbar_time       [ENTRIES][MAX_FLITS];
  int first_sum_time;
  int last_sum_time;
  int sum_time        [MAX_FLITS];
  int stall_end;
  int link_wait;
  int xbar_wait;
  int dest_wait;
  int grant_wait;
  int partner_next_entry;
  int partner_next_index;
  int xbar_out_outstanding;
  int tx_outstanding;
  int total_sums;

  // Reservation n takes slot n mod 128, which is free again only once the
  // sum of reservation n - 128 has left, so at most 128 reservations run
  // ahead of the first whose sum is still in the port.
  bit sum_left [ENTRIES*MAX_FLITS];
  int reservations_freed;

  function automatic int reservation_limit();
    return SLOTS + reservations_freed;
  endfunction

  int credit_return_time [$];
  int tx_credit_return_time [$];

  // link pins to crossbar pins for a flit that arrives second on the link
  int latency_max;
  int tx_latency_min;

  always @(negedge clk) begin
    cycle++;

    // default inputs
    link_rx_valid   <= 1'b0;
    xbar_in_valid   <= 1'b0;
    ctl_grant_valid <= '0;
    xbar_out_credit <= 1'b0;
    link_tx_credit  <= 1'b0;

    if (rst_n) begin
      if (link_rx_credit) begin
        rx_credits++;
      end
      if (xbar_in_credit) begin
        xbar_credits++;
      end
      if (rx_credits > LINK_CREDITS || xbar_credits > XBAR_QUEUE_DEPTH) begin
        fail("credit overflow");
      end
      if (xbar_out_valid) begin
        check_sum();
      end
      if (link_tx_valid) begin
        check_tx();
      end
      if (ctl_resv_valid) begin
        check_xbar_grant();
      end
      if (ctl_error) begin
        fail("ctl_error set");
      end

      // crossbar stall
      if (stall_after >= 0 && total_sums >= stall_after && stall_end < 0) begin
        stall_end = cycle + stall_cycles;
      end

      // credit returns
      if (credit_return_time.size() > 0 && credit_return_time[0] <= cycle && !(stall_end >= cycle)) begin
        void'(credit_return_time.pop_front());
        xbar_out_credit <= 1'b1;
        xbar_out_outstanding--;
      end
      if (tx_credit_return_time.size() > 0 && tx_credit_return_time[0] <= cycle) begin
        void'(tx_credit_return_time.pop_front());
        link_tx_credit <= 1'b1;
        tx_outstanding--;
      end

      if (running) begin
        drive_inputs();
      end
    end
  end

  task automatic check_tx();
    int kind;
    int index;
    int gstep;
    int gcount;
    int r;
    int g;
    kind   = int'(link_tx_meta[META_KIND_LSB +: 2]);
    index  = int'(link_tx_meta[META_INDEX_LSB +: INDEX_BITS]);
    gstep  = int'(link_tx_meta[META_GSTEP_LSB +: STEP_BITS]);
    gcount = int'(link_tx_meta[META_GCOUNT_LSB +: 4]);
    r      = entry_of(int'(link_tx_meta[META_STEP_LSB +: STEP_BITS]));
    g      = entry_of(gstep);
    tx_outstanding++;
    if (tx_outstanding > LINK_CREDITS) begin
      fail("link transmit credit overrun");
    end
    tx_credit_return_time.push_back(cycle + 1 + (tx_credit_delay > 0 ? int'($urandom % tx_credit_delay) : 0));
    if (link_tx_meta[META_ID_LSB +: ID_BITS] != cfg_id) begin
      fail("link flit with wrong id");
    end
    if (g < 0 || (kind != 0 && g != r)) begin
      fail($sformatf("grant for step %0d", gstep));
      return;
    end
    port_granted[g] += gcount;
    if ((port_granted[g] - 1) * nsteps + g >= reservation_limit()) begin
      fail($sformatf("step %0d: %0d grants sent to the partner, slots free for %0d reservations",
                     gstep, port_granted[g], reservation_limit()));
    end
    if (kind == 0) begin
      if (gcount == 0) begin
        fail("grant-only flit without grants");
      end
      return;
    end
    if (kind != (entry_bf16(r) ? 2 : 1)) begin
      fail($sformatf("data flit of kind %0d", kind));
    end
    if (index != partials_seen[r]) begin
      fail($sformatf("own partial %0d sent, %0d expected", index, partials_seen[r]));
    end
    if (partner_granted[r] <= index + (entry_bf16(r) ? 1 : 0)) begin
      fail($sformatf("own partial %0d sent with %0d grants", index, partner_granted[r]));
    end
    if (link_tx_flit !== own_flit[r][index]) begin
      fail($sformatf("own partial %0d data", index));
    end
    if (tx_latency_min < 0 || cycle - xbar_time[r][index] < tx_latency_min) begin
      tx_latency_min = cycle - xbar_time[r][index];
    end
    partials_seen[r] += entry_bf16(r) ? 2 : 1;
  endtask

  // slot k of an entry is granted to the crossbar only once it is reserved
  // and the partner's granted total for its step exceeds k
  task automatic check_xbar_grant();
    int r;
    int k;
    int needed;
    r = entry_of(int'(ctl_resv_step));
    if (r < 0) begin
      fail($sformatf("crossbar grant of step %0d", ctl_resv_step));
      return;
    end
    k = xbar_granted[r];

    // the local endpoint, not the port, waits for both slots of a BF16 flit
    needed = k + 1;
    if (k >= length) begin
      fail($sformatf("step %0d: crossbar grant %0d of %0d flits", step[r], k, length));
    end
    if (k * nsteps + r >= reservation_limit()) begin
      fail($sformatf("step %0d: slot of flit %0d granted to the crossbar before it is free (%0d reservations possible)",
                     step[r], k, reservation_limit()));
    end
    if (partner_granted[r] < needed) begin
      fail($sformatf("step %0d: slot of flit %0d granted to the crossbar with %0d link grants, %0d needed",
                     step[r], k, partner_granted[r], needed));
    end
    xbar_granted[r]++;
  endtask

  task automatic check_sum();
    int                   index;
    int                   r;
    logic [FLIT_BITS-1:0] expected;
    logic [FLIT_BITS-1:0] own_view;
    logic [FLIT_BITS-1:0] partner_view;
    index = int'(xbar_out_tag[TAG_INDEX_LSB +: INDEX_BITS]);
    r     = entry_of(int'(xbar_out_tag[TAG_STEP_LSB +: STEP_BITS]) - 1);
    xbar_out_outstanding++;
    if (xbar_out_outstanding > XBAR_SOURCE_DEPTH) begin
      fail("crossbar source credit overrun");
    end
    credit_return_time.push_back(cycle + 1 + (credit_delay > 0 ? int'($urandom % credit_delay) : 0));
    if (r < 0 || xbar_out_tag[TAG_BF16_BIT]) begin
      fail("sum tag");
      return;
    end
    if (index != sums_seen[r]) begin
      fail($sformatf("sum %0d of step %0d sent, %0d expected", index, step[r], sums_seen[r]));
    end
    if (int'(xbar_out_dest) != next_port[r]) begin
      fail("sum destination");
    end
    if (next_port[r] != LOCAL_PORT && dest_granted[r] <= index) begin
      fail($sformatf("sum %0d sent with %0d destination crossbar grants", index, dest_granted[r]));
    end
    own_view     = fp32_view(own_flit[r][index & ~(entry_bf16(r) ? 1 : 0)], index, entry_bf16(r));
    partner_view = fp32_view(partner_flit[r][index & ~(entry_bf16(r) ? 1 : 0)], index, entry_bf16(r));
    for (int e = 0; e < 8; e++) begin
      expected[32*e +: 32] = fp32_add(own_view[32*e +: 32], partner_view[32*e +: 32]);
    end
    if (xbar_out_flit !== expected) begin
      fail($sformatf("sum %0d: got %h expected %h", index, xbar_out_flit[31:0], expected[31:0]));
    end
    if (link_time[r][index] >= xbar_time[r][index] && cycle - link_time[r][index] > latency_max) begin
      latency_max = cycle - link_time[r][index];
    end
    if (total_sums == 0) begin
      first_sum_time = cycle;
    end
    last_sum_time = cycle;
    sum_left[index * nsteps + r] = 1'b1;
    while (reservations_freed < length * nsteps && sum_left[reservations_freed]) begin
      reservations_freed++;
    end
    if (nsteps == 1) begin
      sum_time[index] = cycle;
    end
    total_sums++;
    sums_seen[r]++;
  endtask

  // --------------------------------------------------------------------------
  // Partner, crossbar source and destination models
  // --------------------------------------------------------------------------

  function automatic int random_gap(input int limit);
    return (limit > 0) ? int'($urandom % (limit + 1)) : 0;
  endfunction

  task automatic drive_inputs();
    int  link_entry;
    int  xbar_entry;
    int  pending;
    int  count;
    int  grant_entry;
    int  first;
    int  width;

    // partner reservations in the shared order
    if (partner_next_index < length) begin
      if (grant_wait > 0) begin
        grant_wait--;
      end else begin
        partner_resv[partner_next_entry]++;
        grant_wait = random_gap(grant_gap);
        if (partner_next_entry == nsteps - 1) begin
          partner_next_entry = 0;
          partner_next_index++;
        end else begin
          partner_next_entry++;
        end
      end
    end

    // destination crossbar grants
    if (dest_hold > 0) begin
      dest_hold--;
    end else if (dest_wait > 0) begin
      dest_wait--;
    end else begin
      for (int r = 0; r < nsteps; r++) begin
        if (dest_granted[r] < length) begin
          ctl_grant_valid[next_port[r] % LINK_PORTS]          <= (next_port[r] != LOCAL_PORT);
          ctl_grant_step[4*(next_port[r] % LINK_PORTS) +: 4] <= 4'(step[r] + 1);
          dest_granted[r]++;
        end
      end
      dest_wait = random_gap(dest_gap);
    end

    if (link_wait > 0) begin
      link_wait--;
    end
    if (xbar_wait > 0) begin
      xbar_wait--;
    end

    // pick one entry for each input, from a random start
    link_entry = -1;
    xbar_entry = -1;
    first      = int'($urandom % nsteps);
    for (int k = 0; k < nsteps; k++) begin
      int r;
      bit link_ok;
      bit xbar_ok;
      r     = (first + k) % nsteps;
      width = entry_bf16(r) ? 2 : 1;
      link_ok = (link_sent[r] < length) && (port_granted[r] >= link_sent[r] + width)
             && (rx_credits > 0) && (link_wait == 0);
      xbar_ok = (xbar_sent[r] < length) && (xbar_granted[r] >= xbar_sent[r] + width)
             && (xbar_credits > 0) && (xbar_wait == 0);
      case (order_mode)
        1: xbar_ok = xbar_ok && (link_sent[r] > xbar_sent[r]) && (cycle - link_time[r][xbar_sent[r]] > 10);
        2: link_ok = link_ok && (xbar_sent[r] > link_sent[r]) && (cycle - xbar_time[r][link_sent[r]] > 10);
        3: begin
          // both inputs take two cycles from the pins to S1
          xbar_ok = xbar_ok && link_ok && (xbar_sent[r] == link_sent[r]);
          link_ok = xbar_ok;
        end
        default: ;
      endcase
      if (link_ok && link_entry < 0) begin
        link_entry = r;
      end
      if (xbar_ok && xbar_entry < 0) begin
        xbar_entry = r;
      end
    end

    if (link_entry >= 0) begin
      pending = partner_resv[link_entry] - partner_granted[link_entry];
      count   = (pending > 15) ? 15 : pending;
      width   = entry_bf16(link_entry) ? 2 : 1;
      link_rx_valid <= 1'b1;
      link_rx_flit  <= partner_flit[link_entry][link_sent[link_entry]];
      link_rx_meta  <= {4'(count), 4'(step[link_entry]), cfg_id, 16'(link_sent[link_entry]),
                        4'(step[link_entry]), entry_bf16(link_entry) ? KIND_BF16 : KIND_FP32};
      partner_granted[link_entry] += count;
      rx_credits--;
      for (int w = 0; w < width; w++) begin
        link_time[link_entry][link_sent[link_entry] + w] = cycle;
      end
      link_sent[link_entry] += width;
      link_wait = random_gap(gap_link);
    end else if (rx_credits > 0 && ($urandom % 2 == 0)) begin
      grant_entry = -1;
      for (int r = nsteps - 1; r >= 0; r--) begin
        if (partner_resv[r] > partner_granted[r]) begin
          grant_entry = r;
        end
      end
      if (grant_entry >= 0) begin
        pending = partner_resv[grant_entry] - partner_granted[grant_entry];
        count   = (pending > 15) ? 15 : pending;
        link_rx_valid <= 1'b1;
        link_rx_flit  <= '0;
        link_rx_meta  <= {4'(count), 4'(step[grant_entry]), cfg_id, 16'd0, 4'(step[grant_entry]), KIND_GRANT};
        partner_granted[grant_entry] += count;
        rx_credits--;
      end
    end

    if (xbar_entry >= 0) begin
      width = entry_bf16(xbar_entry) ? 2 : 1;
      xbar_in_valid <= 1'b1;
      xbar_in_flit  <= own_flit[xbar_entry][xbar_sent[xbar_entry]];
      xbar_in_tag   <= {entry_bf16(xbar_entry), 4'(step[xbar_entry]), 16'(xbar_sent[xbar_entry])};
      xbar_credits--;
      for (int w = 0; w < width; w++) begin
        xbar_time[xbar_entry][xbar_sent[xbar_entry] + w] = cycle;
      end
      xbar_sent[xbar_entry] += width;
      xbar_wait = random_gap(gap_xbar);
    end
  endtask

  // --------------------------------------------------------------------------
  // Cases reached inside the slot table
  // --------------------------------------------------------------------------

  int seen_pair;
  int seen_bypass;
  int seen_writeback;
  int seen_send_read;
  int seen_write_blocked;
  int seen_two_first;
  int seen_two_second;

  // the DONE flags of the send choice must follow the slot states
  always @(negedge clk) begin
    if (rst_n) begin
      for (int r = 0; r < ENTRIES; r++) begin
        if (dut.u_slot_table.send_done[r]
            !== (dut.u_slot_table.state[dut.u_slot_table.send_slot[r]] == 3'd4)) begin
          fail($sformatf("send DONE flag of entry %0d differs from the slot state", r));
        end
      end
    end
  end

  always @(posedge clk) begin
    if (dut.u_slot_table.pair) seen_pair++;
    if ((dut.u_slot_table.link_add && dut.u_slot_table.link_bypass)
        || (dut.u_slot_table.xbar_add && dut.u_slot_table.xbar_bypass)) seen_bypass++;
    if (dut.u_slot_table.result_writeback) seen_writeback++;
    if (dut.u_slot_table.send_go) seen_send_read++;
    if (dut.u_slot_table.write_valid && dut.u_slot_table.result_writeback) seen_write_blocked++;
    if (dut.u_slot_table.link_first && dut.u_slot_table.xbar_first) seen_two_first++;
    if (dut.u_slot_table.link_second && dut.u_slot_table.xbar_second) seen_two_second++;
  end

  // --------------------------------------------------------------------------
  // One collective
  // --------------------------------------------------------------------------

  task automatic run_collective(input string name, input int timeout);
    int start_cycle;
    int elapsed;
    for (int r = 0; r < ENTRIES; r++) begin
      for (int f = 0; f < MAX_FLITS; f++) begin
        for (int e = 0; e < 8; e++) begin
          own_flit[r][f][32*e +: 32]     = random_fp32();
          partner_flit[r][f][32*e +: 32] = random_fp32();
        end
        if (entry_bf16(r)) begin
          for (int e = 0; e < 16; e++) begin
            own_flit[r][f][16*e +: 16]     = random_bf16();
            partner_flit[r][f][16*e +: 16] = random_bf16();
          end
        end
        link_time[r][f] = 0;
        xbar_time[r][f] = 0;
      end
      // cancellation and signed zeros in flit 0
      if (!entry_bf16(r)) begin
        partner_flit[r][0][31:0]  = own_flit[r][0][31:0] ^ 32'h8000_0000;
        own_flit[r][0][63:32]     = 32'h8000_0000;
        partner_flit[r][0][63:32] = 32'h0000_0000;
      end
      xbar_granted[r]    = 0;
      port_granted[r]    = 0;
      partner_resv[r]    = 0;
      partner_granted[r] = 0;
      link_sent[r]       = 0;
      xbar_sent[r]       = 0;
      dest_granted[r]    = 0;
      sums_seen[r]       = 0;
      partials_seen[r]   = 0;
    end
    for (int n = 0; n < ENTRIES * MAX_FLITS; n++) begin
      sum_left[n] = 1'b0;
    end
    reservations_freed = 0;
    link_wait          = 0;
    xbar_wait          = 0;
    dest_wait          = 0;
    grant_wait         = 0;
    partner_next_entry = 0;
    partner_next_index = 0;
    latency_max        = 0;
    tx_latency_min     = -1;
    total_sums         = 0;
    stall_end          = -1;

    @(negedge clk);
    cfg_id     <= cfg_id + 1'b1;
    cfg_bf16   <= bf16;
    cfg_length <= 16'(length);
    cfg_nsteps <= 3'(nsteps);
    for (int r = 0; r < ENTRIES; r++) begin
      cfg_steps[4*r +: 4] <= 4'(step[r]);
      cfg_next[3*r +: 3]  <= 3'(next_port[r]);
    end
    ctl_start  <= 1'b1;
    @(negedge clk);
    ctl_start  <= 1'b0;
    running    = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    @(negedge clk);
    while (!ctl_done && cycle - start_cycle < timeout) begin
      if (abort_at > 0 && cycle - start_cycle == abort_at) begin
        ctl_abort <= 1'b1;
        running = 1'b0;
        @(negedge clk);
        ctl_abort <= 1'b0;
        repeat (40) @(negedge clk);
        if (!ctl_done || rx_credits != LINK_CREDITS || xbar_credits != XBAR_QUEUE_DEPTH) begin
          fail($sformatf("%s: after abort done %0d, credits %0d and %0d", name, ctl_done, rx_credits,
                         xbar_credits));
        end
        $display("%-14s aborted at %0d with %0d sums out, credits back", name, abort_at, total_sums);
        credit_return_time.delete();
        tx_credit_return_time.delete();
        xbar_out_outstanding = 0;
        tx_outstanding       = 0;
        return;
      end
      @(negedge clk);
    end
    running = 1'b0;
    elapsed = cycle - start_cycle;
    if (!ctl_done) begin
      fail($sformatf("%s: timeout", name));
    end
    for (int r = 0; r < nsteps; r++) begin
      if (sums_seen[r] != length || partials_seen[r] != length || port_granted[r] != length
          || xbar_granted[r] != length) begin
        fail($sformatf("%s step %0d: %0d sums, %0d partials, %0d link and %0d crossbar grants of %0d", name,
                       step[r], sums_seen[r], partials_seen[r], port_granted[r], xbar_granted[r], length));
      end
    end
    $display("%-14s steps %0d length %3d  cycles %5d  sum span %5d  latency %3d  tx latency %0d  errors %0d",
             name, nsteps, length, elapsed, last_sum_time - first_sum_time + 1, latency_max,
             tx_latency_min, errors);
    // let credits drain
    repeat (40) @(negedge clk);
  endtask

  // the last sums of a one-step run leave at one flit a cycle per 8 lanes
  task automatic check_rate(input string name, input int count);
    int span;
    int allowed;
    span    = sum_time[length - 1] - sum_time[length - 1 - count];
    allowed = count * 8 / ADDER_LANES + 4;
    $display("%-14s last %0d sums took %0d cycles, %0d allowed", name, count, span, allowed);
    if (span > allowed) begin
      fail($sformatf("%s: %0d sums took %0d cycles, more than %0d", name, count, span, allowed));
    end
  endtask

  task automatic defaults();
    length          = 24;
    nsteps          = 1;
    bf16            = 1'b0;
    step            = '{1, 3, 6, 9};
    next_port       = '{2, 6, 4, 6};
    order_mode      = 0;
    gap_link        = 0;
    gap_xbar        = 0;
    dest_hold       = 0;
    dest_gap        = 0;
    credit_delay    = 0;
    tx_credit_delay = 0;
    grant_gap       = 0;
    abort_at        = 0;
    stall_after     = -1;
    stall_cycles    = 0;
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  initial begin
    errors       = 0;
    cycle        = 0;
    running      = 1'b0;
    rx_credits   = 0;
    xbar_credits = XBAR_QUEUE_DEPTH;
    xbar_out_outstanding = 0;
    tx_outstanding       = 0;
    repeat (2) @(negedge clk);
    repeat (18) begin
      @(negedge clk);
      if (link_rx_credit || xbar_in_credit || link_tx_valid || xbar_out_valid) begin
        fail("outputs active during reset");
      end
    end
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    if ($isunknown({link_rx_credit, xbar_in_credit, link_tx_valid, link_tx_meta, xbar_out_valid,
                    xbar_out_tag, xbar_out_dest, ctl_done, ctl_error, ctl_resv_valid, ctl_resv_step,
                    mbist_done, mbist_fail, scan_out})) begin
      fail("control output unknown after reset");
    end
    if (xbar_in_credit || link_tx_valid || xbar_out_valid || ctl_done) begin
      fail("outputs active after reset");
    end

    // link credits start at 0 and come back one a cycle after reset
    repeat (8) @(negedge clk);
    if (rx_credits != LINK_CREDITS) begin
      fail($sformatf("%0d link credits returned after reset, %0d expected", rx_credits, LINK_CREDITS));
    end
    $display("link credits after reset: %0d", rx_credits);

    defaults();
    order_mode = 1;
    run_collective("link first", 2000);

    defaults();
    order_mode = 2;
    run_collective("xbar first", 2000);

    defaults();
    order_mode = 3;
    run_collective("same cycle", 2000);

    defaults();
    length       = 200;
    next_port[0] = LOCAL_PORT;
    run_collective("back to back", 4000);

    // after a crossbar stall the sums return to the lanes' rate; the short
    // credit delay lets adds slip in between the reads that drain the stall
    defaults();
    length       = 200;
    next_port[0] = LOCAL_PORT;
    stall_after  = 40;
    stall_cycles = 20;
    credit_delay = 2;
    run_collective("stall", 4000);
    check_rate("stall", 64);

    defaults();
    length       = 40;
    dest_hold    = 80;
    credit_delay = 6;
    run_collective("write-back", 4000);

    defaults();
    length       = 32;
    bf16         = 1'b1;
    step[0]      = 0;
    next_port[0] = 1;
    run_collective("bf16", 4000);

    defaults();
    length     = 16;
    bf16       = 1'b1;
    step[0]    = 0;
    order_mode = 3;
    run_collective("bf16 same", 4000);

    defaults();
    length          = 300;
    gap_link        = 3;
    gap_xbar        = 3;
    dest_gap        = 4;
    dest_hold       = 30;
    credit_delay    = 8;
    tx_credit_delay = 6;
    grant_gap       = 2;
    run_collective("random", 20000);

    defaults();
    length = 100;
    nsteps = 2;
    run_collective("two steps", 4000);

    defaults();
    length    = 90;
    nsteps    = 3;
    bf16      = 1'b1;
    step      = '{0, 2, 3, 9};
    next_port = '{1, 5, 6, 6};
    dest_hold = 40;
    dest_gap  = 2;
    gap_link  = 1;
    run_collective("three steps", 8000);

    defaults();
    length       = 150;
    nsteps       = 4;
    gap_link     = 2;
    gap_xbar     = 2;
    dest_gap     = 5;
    credit_delay = 5;
    grant_gap    = 1;
    run_collective("four steps", 20000);

    defaults();
    length   = 200;
    nsteps   = 2;
    gap_link = 1;
    abort_at = 150;
    run_collective("abort", 4000);

    defaults();
    length = 30;
    nsteps = 2;
    run_collective("after abort", 4000);

    // memory BIST with the port idle
    @(negedge clk);
    mbist_start <= 1'b1;
    @(negedge clk);
    mbist_start <= 1'b0;
    repeat (3200) @(negedge clk);
    if (mbist_done !== 1'b1 || mbist_fail !== 4'd0) begin
      fail($sformatf("memory BIST done %b fail %b", mbist_done, mbist_fail));
    end else begin
      $display("memory BIST passed");
    end

    defaults();
    length = 30;
    run_collective("after BIST", 4000);

    $display("cases: pair %0d  bypass %0d  write-back %0d  send read %0d  write blocked %0d  two first %0d  two second %0d",
             seen_pair, seen_bypass, seen_writeback, seen_send_read, seen_write_blocked, seen_two_first,
             seen_two_second);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #1000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
