// ============================================================================
// are_ref_pkg.sv  Bit-exact reference and shared testbench state
// ============================================================================

package are_ref_pkg;

  localparam logic [31:0] QNAN       = 32'h7FC0_0000;
  localparam int          MAX_STEPS  = 12;
  localparam int          PORTS      = 6;
  localparam int          CASE_PAIRS = 640;

  // ==========================================================================
  // Number format
  // ==========================================================================

  function automatic logic [31:0] fp32_add(input logic [31:0] a, input logic [31:0] b);
    logic        a_nan;
    logic        b_nan;
    logic        a_inf;
    logic        b_inf;
    logic [31:0] larger;
    logic [31:0] smaller;
    logic [55:0] wide_larger;
    logic [55:0] wide_smaller;
    logic [55:0] lost;
    logic [55:0] total;
    logic [55:0] kept;
    logic [55:0] rest;
    logic [55:0] half;
    int          distance;
    int          lead;
    int          biased;

    a_nan = (a[30:23] == 8'hFF) && (a[22:0] != 0);
    b_nan = (b[30:23] == 8'hFF) && (b[22:0] != 0);
    a_inf = (a[30:23] == 8'hFF) && (a[22:0] == 0);
    b_inf = (b[30:23] == 8'hFF) && (b[22:0] == 0);

    // special operands
    if (a_nan || b_nan) return QNAN;
    if (a_inf && b_inf) return (a[31] == b[31]) ? a : QNAN;
    if (a_inf) return a;
    if (b_inf) return b;

    // subnormal inputs are zeros with their sign
    if (a[30:23] == 0 && b[30:23] == 0) return {a[31] & b[31], 31'd0};
    if (a[30:23] == 0) return b;
    if (b[30:23] == 0) return a;

    // align the smaller operand, with a sticky bit
    if (a[30:0] >= b[30:0]) begin
      larger   = a;
      smaller = b;
    end else begin
      larger   = b;
      smaller = a;
    end
    distance = int'(larger[30:23]) - int'(smaller[30:23]);
    wide_larger = 56'({1'b1, larger[22:0]}) << 31;
    wide_smaller = 56'({1'b1, smaller[22:0]}) << 31;
    if (distance > 55) begin
      wide_smaller = 56'd1;
    end else begin
      lost = wide_smaller & ((56'd1 << distance) - 56'd1);
      wide_smaller = wide_smaller >> distance;
      if (lost != 0) wide_smaller[0] = 1'b1;
    end

    // add or subtract magnitudes
    if (larger[31] == smaller[31]) total = wide_larger + wide_smaller;
    else total = wide_larger - wide_smaller;
    if (total == 0) return 32'd0;

    // normalize
    lead = 55;
    while (!total[lead]) lead--;
    biased = int'(larger[30:23]) + lead - 54;
    if (biased <= 0) return {larger[31], 31'd0};

    // round to nearest even on 24 bits
    kept = total >> (lead - 23);
    rest = total & ((56'd1 << (lead - 23)) - 56'd1);
    half = 56'd1 << (lead - 24);
    if (rest > half || (rest == half && kept[0])) begin
      kept = kept + 56'd1;
      if (kept[24]) begin
        kept = kept >> 1;
        biased++;
      end
    end
    if (biased >= 255) return {larger[31], 8'hFF, 23'd0};
    return {larger[31], 8'(biased), kept[22:0]};
  endfunction

  function automatic logic [31:0] bf16_widen(input logic [15:0] half);
    return {half, 16'd0};
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] hash4(input logic [31:0] a, input logic [31:0] b,
                                        input logic [31:0] c, input logic [31:0] d);
    return mix32(mix32(mix32(mix32(a) ^ b) ^ c) ^ d);
  endfunction

  // ==========================================================================
  // Run configuration
  // ==========================================================================

  int unsigned cfg_ring_log [3];
  int unsigned cfg_coord [3];
  bit          cfg_bf16;
  int unsigned cfg_length;
  logic [3:0]  cfg_id;
  int unsigned cfg_seed;

  // schedule of the node under test
  int unsigned nsteps;
  int unsigned step_port [MAX_STEPS];
  logic [11:0] step_mask [MAX_STEPS];
  logic [11:0] dut_node;

  // data source: random normals, with a share of special values
  int unsigned special_percent;
  int unsigned exp_low;
  int unsigned exp_high;

  // operand pairs that meet at step 0 of the node under test
  bit          use_pairs;
  int unsigned pair_count;
  logic [31:0] pair_a [CASE_PAIRS];
  logic [31:0] pair_b [CASE_PAIRS];

  // every node's inputs, node by node, from a generated torus case
  logic [31:0] torus_words [];

  // expected flits: own partials sent and partner partials received, by step
  logic [255:0] own_link [];
  logic [255:0] partner_link [];
  logic [255:0] result [];

  function automatic int unsigned link_flits(input int unsigned step);
    return (cfg_bf16 && step == 0) ? cfg_length / 2 : cfg_length;
  endfunction

  function automatic int unsigned slot_of(input int unsigned step, input int unsigned position);
    return (cfg_bf16 && step == 0) ? 2 * position : position;
  endfunction

  function automatic int unsigned at(input int unsigned step, input int unsigned position);
    return step * cfg_length + position;
  endfunction

  function automatic void configure(input int unsigned kx, input int unsigned ky, input int unsigned kz,
                                    input int unsigned x, input int unsigned y, input int unsigned z,
                                    input bit bf16, input int unsigned length, input logic [3:0] id,
                                    input int unsigned seed);
    cfg_ring_log[0] = kx;
    cfg_ring_log[1] = ky;
    cfg_ring_log[2] = kz;
    cfg_coord[0] = x;
    cfg_coord[1] = y;
    cfg_coord[2] = z;
    cfg_bf16 = bf16;
    cfg_length = length;
    cfg_id = id;
    cfg_seed = seed;
    dut_node = {z[3:0], y[3:0], x[3:0]};

    // X, then Y, then Z; the + port while the coordinate bit is 0
    nsteps = 0;
    for (int dim = 0; dim < 3; dim++) begin
      for (int bit_index = 0; bit_index < int'(cfg_ring_log[dim]); bit_index++) begin
        step_port[nsteps] = 2 * dim + ((cfg_coord[dim] >> bit_index) & 1);
        step_mask[nsteps] = 12'(1 << (4 * dim + bit_index));
        nsteps++;
      end
    end
  endfunction

  // ==========================================================================
  // Node inputs
  // ==========================================================================

  function automatic logic [31:0] special_word(input logic [31:0] pick);
    case (pick % 12)
      0:  return 32'h0000_0000;
      1:  return 32'h8000_0000;
      2:  return 32'h7F80_0000;
      3:  return 32'hFF80_0000;
      4:  return 32'h7FC1_2345;
      5:  return 32'hFF80_0001;
      6:  return 32'h0000_0001;
      7:  return 32'h807F_FFFF;
      8:  return 32'h7F7F_FFFF;
      9:  return 32'hFF7F_FFFF;
      10: return 32'h0080_0000;
      default: return 32'h3380_0000;
    endcase
  endfunction

  // input word of a node, FP32 or BF16 (low half), for FP32 flit and element
  function automatic logic [31:0] node_word(input logic [11:0] node, input int unsigned flit,
                                            input int unsigned element);
    logic [31:0] noise;
    logic [31:0] word;
    int unsigned pair;
    int unsigned span;

    pair = flit * 8 + element;
    if (torus_words.size() != 0) begin
      span = node[3:0] + (node[7:4] << cfg_ring_log[0]) + (node[11:8] << (cfg_ring_log[0] + cfg_ring_log[1]));
      return torus_words[span * cfg_length * 8 + pair];
    end
    if (use_pairs && pair < pair_count) begin
      if (node == dut_node) return pair_a[pair];
      if (node == (dut_node ^ step_mask[0])) return pair_b[pair];
    end

    noise = hash4(cfg_seed, 32'(node), flit, element);
    span = exp_high - exp_low + 1;
    if ((mix32(noise) % 100) < special_percent) begin
      word = special_word(mix32(noise ^ 32'h5bd1_e995));
    end else begin
      word = {noise[31], 8'(exp_low + (mix32(noise ^ 32'h68e3_1da4) % span)), noise[22:0]};
    end
    return cfg_bf16 ? {16'd0, word[31:16]} : word;
  endfunction

  function automatic logic [31:0] node_value(input logic [11:0] node, input int unsigned flit,
                                             input int unsigned element);
    logic [31:0] word;
    word = node_word(node, flit, element);
    return cfg_bf16 ? bf16_widen(word[15:0]) : word;
  endfunction

  // ==========================================================================
  // Recursive doubling
  // ==========================================================================

  // Step s joins groups of 2^s nodes, pairing by step 0 first, so the partner's
  // partial of step s is the same tree over its own group.
  function automatic logic [31:0] group_sum(input logic [11:0] base, input int unsigned steps,
                                            input int unsigned flit, input int unsigned element);
    logic [31:0] tree [];
    logic [11:0] node;
    int unsigned size;

    size = 1 << steps;
    tree = new[size];
    for (int unsigned member = 0; member < size; member++) begin
      node = base;
      for (int unsigned step = 0; step < steps; step++) begin
        if (member[step]) node = node ^ step_mask[step];
      end
      tree[member] = node_value(node, flit, element);
    end
    for (int unsigned step = 0; step < steps; step++) begin
      for (int unsigned member = 0; member < size; member += (2 << step)) begin
        tree[member] = fp32_add(tree[member], tree[member + (1 << step)]);
      end
    end
    return tree[0];
  endfunction

  function automatic void build_reference();
    logic [31:0]  own;
    logic [31:0]  other;
    logic [31:0]  raw;
    int unsigned  half_flit;
    int unsigned  lane;

    own_link = new[(nsteps + 1) * cfg_length];
    partner_link = new[(nsteps + 1) * cfg_length];
    result = new[cfg_length];
    for (int unsigned index = 0; index < own_link.size(); index++) begin
      own_link[index] = '0;
      partner_link[index] = '0;
    end

    for (int unsigned flit = 0; flit < cfg_length; flit++) begin
      for (int unsigned element = 0; element < 8; element++) begin
        own = node_value(dut_node, flit, element);
        for (int unsigned step = 0; step < nsteps; step++) begin
          other = group_sum(dut_node ^ step_mask[step], step, flit, element);
          if (cfg_bf16 && step == 0) begin
            // BF16 flit f/2 carries FP32 flits f and f+1 as elements 0-7 and 8-15
            half_flit = flit / 2;
            lane = (flit % 2) * 8 + element;
            raw = node_word(dut_node, flit, element);
            own_link[at(0, half_flit)][16 * lane +: 16] = raw[15:0];
            raw = node_word(dut_node ^ step_mask[0], flit, element);
            partner_link[at(0, half_flit)][16 * lane +: 16] = raw[15:0];
          end else begin
            own_link[at(step, flit)][32 * element +: 32] = own;
            partner_link[at(step, flit)][32 * element +: 32] = other;
          end
          own = fp32_add(own, other);
        end
        result[flit][32 * element +: 32] = own;
      end
    end
  endfunction

  // ==========================================================================
  // Verdicts and progress
  // ==========================================================================

  int     errors;
  bit     judged;
  longint last_progress;
  longint now_cycle;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", now_cycle, message);
    $error("%s", message);
  endfunction

  function automatic void progress();
    last_progress = now_cycle;
  endfunction

  // ==========================================================================
  // Partner and link layer controls, by port
  // ==========================================================================

  int     epoch;
  bit     partners_go;
  bit     partners_wait_for_dut;
  bit     tolerate_stale;
  int     grant_window;
  int     delay_percent;
  int     delay_max;
  int     rx_gap_percent;
  int     tx_gap_percent;
  int     grant_hold_percent;
  int     grant_wait_count;
  longint tx_hold_until;
  int     step_lag [MAX_STEPS];
  bit     step_prompt [MAX_STEPS];
  longint step_start_at [MAX_STEPS];
  int     step_limit [MAX_STEPS];
  int     stale_flits [PORTS];
  logic [3:0] stale_id;
  bit     planted [PORTS];
  logic [33:0] planted_meta [PORTS];
  longint release_at [];
  int     inject_kind [PORTS];
  bit     peer_done [PORTS];
  int     grants_while_waiting [PORTS];
  int     step_switches [PORTS];
  int     peer_credits [PORTS];
  int     peer_backlog [PORTS];

  // grant-only flits that a partner sends before the port's START, by step,
  // after one of 15 slots with the identifier of an older collective
  int         early_grants [MAX_STEPS][$];
  logic [3:0] early_older_id;
  longint     early_start_at;

  // cycles at the pins, by step and position
  longint own_seen [];
  longint partner_shown [];
  longint own_entered [];

  function automatic void clear_controls();
    partners_go = 0;
    partners_wait_for_dut = 0;
    tolerate_stale = 0;
    grant_window = 128;
    delay_percent = 0;
    delay_max = 0;
    rx_gap_percent = 0;
    tx_gap_percent = 0;
    grant_hold_percent = 0;
    grant_wait_count = 0;
    tx_hold_until = 0;
    stale_id = 4'd0;
    for (int step = 0; step < MAX_STEPS; step++) begin
      step_lag[step] = 0;
      step_prompt[step] = 0;
      step_start_at[step] = 0;
      step_limit[step] = -1;
      early_grants[step].delete();
    end
    early_older_id = 4'd0;
    early_start_at = -1;
    for (int port = 0; port < PORTS; port++) begin
      inject_kind[port] = 0;
      stale_flits[port] = 0;
      planted[port] = 0;
    end
  endfunction

  function automatic void new_epoch();
    epoch++;
    own_seen = new[(nsteps + 1) * cfg_length];
    partner_shown = new[(nsteps + 1) * cfg_length];
    release_at = new[cfg_length];
    own_entered = new[cfg_length];
    for (int unsigned index = 0; index < own_seen.size(); index++) begin
      own_seen[index] = -1;
      partner_shown[index] = -1;
    end
    for (int unsigned index = 0; index < cfg_length; index++) begin
      release_at[index] = 0;
      own_entered[index] = -1;
    end
    for (int port = 0; port < PORTS; port++) begin
      peer_done[port] = 0;
      grants_while_waiting[port] = 0;
      step_switches[port] = 0;
    end
  endfunction

  function automatic bit serves(input int port, input int unsigned step);
    return step < nsteps && step_port[step] == port;
  endfunction

  // First cycle in which the own partial of a step can be at its port: the
  // s_axis beat for step 0, else the later of the two operands of the step
  // before it. Returns -1 while it cannot exist yet.
  function automatic longint own_available(input int unsigned step, input int unsigned position);
    longint own;
    longint other;
    int unsigned earlier;
    if (step == 0) return own_entered[position];
    earlier = (cfg_bf16 && step == 1) ? position / 2 : position;
    own = own_seen[at(step - 1, earlier)];
    other = partner_shown[at(step - 1, earlier)];
    if (own < 0 || other < 0) return -1;
    return (own > other) ? own : other;
  endfunction

endpackage
