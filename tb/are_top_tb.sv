// ============================================================================
// are_top_tb.sv  Self-checking testbench of the allreduce engine
// ============================================================================

module are_top_tb;

  import are_ref_pkg::*;

  // ==========================================================================
  // Registers, codes and limits
  // ==========================================================================

  localparam logic [11:0] REG_ID      = 12'h000;
  localparam logic [11:0] REG_CTRL    = 12'h004;
  localparam logic [11:0] REG_STATUS  = 12'h008;
  localparam logic [11:0] REG_COORD   = 12'h00C;
  localparam logic [11:0] REG_RING    = 12'h010;
  localparam logic [11:0] REG_FORMAT  = 12'h014;
  localparam logic [11:0] REG_LENGTH  = 12'h018;
  localparam logic [11:0] REG_COLL_ID = 12'h01C;

  localparam logic [31:0] BLOCK_ID = 32'h4152_4501;
  localparam logic [31:0] IDCODE   = 32'h1ABE_0001;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b0010;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;

  localparam int STATUS_BUSY    = 0;
  localparam int STATUS_DONE    = 1;
  localparam int STATUS_ERROR   = 2;
  localparam int STATUS_REFUSED = 3;

  // minimum reset lengths, in cycles of each clock
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES  = 4;
  localparam int TAP_RESET_CYCLES  = 4;

  localparam int     WATCHDOG_CYCLES = 4000;
  localparam int     LATENCY_LIMIT   = 14;
  localparam longint RUN_LIMIT_NS    = 600_000;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    period_ns;
  logic   clk;
  logic   pclk;
  logic   tck;
  logic   rst_n;
  longint cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // APB and TAP clocks at 100 MHz, with phases unrelated to the core clock
  initial begin
    pclk = 1'b0;
    #3.37;
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  initial begin
    tck = 1'b0;
    #7.71;
    forever begin
      #5.0;
      tck = ~tck;
    end
  end

  initial cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    now_cycle = cycle;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         rx_valid  [PORTS];
  logic [255:0] rx_flit   [PORTS];
  logic [33:0]  rx_meta   [PORTS];
  logic         rx_credit [PORTS];
  logic         tx_valid  [PORTS];
  logic [255:0] tx_flit   [PORTS];
  logic [33:0]  tx_meta   [PORTS];
  logic         tx_credit [PORTS];

  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [255:0] s_axis_tdata;
  logic         s_axis_tlast;
  logic [3:0]   s_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tlast;
  logic [3:0]   m_axis_tuser;

  logic         presetn;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         trst_n;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic [51:0]  scan_out;

  are_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .link_xp_rx_valid  (rx_valid[0]),
    .link_xp_rx_flit   (rx_flit[0]),
    .link_xp_rx_meta   (rx_meta[0]),
    .link_xp_rx_credit (rx_credit[0]),
    .link_xp_tx_valid  (tx_valid[0]),
    .link_xp_tx_flit   (tx_flit[0]),
    .link_xp_tx_meta   (tx_meta[0]),
    .link_xp_tx_credit (tx_credit[0]),
    .link_xn_rx_valid  (rx_valid[1]),
    .link_xn_rx_flit   (rx_flit[1]),
    .link_xn_rx_meta   (rx_meta[1]),
    .link_xn_rx_credit (rx_credit[1]),
    .link_xn_tx_valid  (tx_valid[1]),
    .link_xn_tx_flit   (tx_flit[1]),
    .link_xn_tx_meta   (tx_meta[1]),
    .link_xn_tx_credit (tx_credit[1]),
    .link_yp_rx_valid  (rx_valid[2]),
    .link_yp_rx_flit   (rx_flit[2]),
    .link_yp_rx_meta   (rx_meta[2]),
    .link_yp_rx_credit (rx_credit[2]),
    .link_yp_tx_valid  (tx_valid[2]),
    .link_yp_tx_flit   (tx_flit[2]),
    .link_yp_tx_meta   (tx_meta[2]),
    .link_yp_tx_credit (tx_credit[2]),
    .link_yn_rx_valid  (rx_valid[3]),
    .link_yn_rx_flit   (rx_flit[3]),
    .link_yn_rx_meta   (rx_meta[3]),
    .link_yn_rx_credit (rx_credit[3]),
    .link_yn_tx_valid  (tx_valid[3]),
    .link_yn_tx_flit   (tx_flit[3]),
    .link_yn_tx_meta   (tx_meta[3]),
    .link_yn_tx_credit (tx_credit[3]),
    .link_zp_rx_valid  (rx_valid[4]),
    .link_zp_rx_flit   (rx_flit[4]),
    .link_zp_rx_meta   (rx_meta[4]),
    .link_zp_rx_credit (rx_credit[4]),
    .link_zp_tx_valid  (tx_valid[4]),
    .link_zp_tx_flit   (tx_flit[4]),
    .link_zp_tx_meta   (tx_meta[4]),
    .link_zp_tx_credit (tx_credit[4]),
    .link_zn_rx_valid  (rx_valid[5]),
    .link_zn_rx_flit   (rx_flit[5]),
    .link_zn_rx_meta   (rx_meta[5]),
    .link_zn_rx_credit (rx_credit[5]),
    .link_zn_tx_valid  (tx_valid[5]),
    .link_zn_tx_flit   (tx_flit[5]),
    .link_zn_tx_meta   (tx_meta[5]),
    .link_zn_tx_credit (tx_credit[5]),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tuser      (s_axis_tuser),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tuser      (m_axis_tuser),
    .pclk              (pclk),
    .presetn           (presetn),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (52'd0),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Link layers and partners, APB and TAP hosts
  // ==========================================================================

  bit was_in_reset;
  bit quiet;

  // outputs are judged from the second edge of a core reset on
  always @(posedge clk) was_in_reset <= !rst_n;
  assign quiet = judged && was_in_reset && !rst_n;

  for (genvar port = 0; port < PORTS; port++) begin : g_link
    are_link_peer u_peer (
      .clk       (clk),
      .rst_n     (rst_n),
      .port      (3'(port)),
      .cycle     (cycle),
      .quiet     (quiet),
      .rx_valid  (rx_valid[port]),
      .rx_flit   (rx_flit[port]),
      .rx_meta   (rx_meta[port]),
      .rx_credit (rx_credit[port]),
      .tx_valid  (tx_valid[port]),
      .tx_flit   (tx_flit[port]),
      .tx_meta   (tx_meta[port]),
      .tx_credit (tx_credit[port])
    );
  end

  are_apb_host u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .paddr   (apb_paddr),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  are_jtag_host u_jtag (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  // pready must stay low from the second edge of an APB reset
  bit apb_was_in_reset;

  always @(posedge pclk) begin
    if (judged && apb_was_in_reset && !presetn && apb_pready) fail("apb_pready is 1 in reset");
    apb_was_in_reset <= !presetn;
  end

  // ==========================================================================
  // Local host: own vector in, results out
  // ==========================================================================

  bit          engine_idle;
  bit          host_on;
  int          host_next;
  int          host_total;
  int          host_gap_percent;
  int          host_stray_at;
  int          host_stray_count;
  bit          host_stray_done;
  bit          host_stray_now;
  int          host_early_last_at;
  int          host_handshakes;
  longint      host_done_at;
  longint      host_at [];
  longint      host_taken [];
  logic [31:0] host_noise;
  logic [31:0] ready_noise;

  bit          results_open;
  int          results_taken;
  longint      result_cycle [];
  int          ready_drop_percent;
  int          ready_drop_from;
  int          ready_period;
  int          ready_low_cycles;
  longint      ready_phase;
  int          stall_after;
  int          stall_cycles;
  longint      stall_until;
  longint      stall_release;
  bit          held;
  logic [255:0] held_data;
  logic         held_last;
  logic [3:0]   held_user;

  function automatic int unsigned host_roll(input int unsigned range);
    host_noise = mix32(host_noise + 32'h7F4A_7C15);
    return (range == 0) ? 0 : host_noise % range;
  endfunction

  function automatic int unsigned ready_roll(input int unsigned range);
    ready_noise = mix32(ready_noise + 32'h2545_F491);
    return (range == 0) ? 0 : ready_noise % range;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      s_axis_tvalid <= 1'b0;
      host_stray_now = 0;
      if (quiet && s_axis_tready) fail("s_axis_tready is 1 in reset");
    end else if (judged) begin
      bit free;
      free = !s_axis_tvalid;
      if (s_axis_tvalid && s_axis_tready) begin
        free = 1;
        host_handshakes++;
        if (host_stray_now) begin
          host_stray_now = 0;
        end else begin
          host_taken[host_next] = cycle;
          own_entered[host_next] = cycle;
          host_next++;
          if (host_next == host_total) host_done_at = cycle;
        end
        progress();
      end
      if (engine_idle && s_axis_tready) fail("s_axis_tready is 1 while the engine is idle");
      // ready was registered with the last beat, so no transfer is assumed after it
      if (host_on && host_next == host_total && cycle > host_done_at && s_axis_tready) begin
        fail("s_axis_tready is 1 after the whole vector was taken");
      end

      if (free) begin
        s_axis_tvalid <= 1'b0;
        if (host_on && host_next < host_total && cycle >= host_at[host_next]
            && host_roll(100) >= host_gap_percent) begin
          s_axis_tvalid <= 1'b1;
          if (host_next == host_stray_at && !host_stray_done) begin
            host_stray_count--;
            host_stray_done = host_stray_count <= 0;
            host_stray_now = 1;
            s_axis_tdata <= {8{host_noise}};
            s_axis_tlast <= 1'b0;
            s_axis_tuser <= cfg_id ^ 4'h5;
          end else begin
            s_axis_tdata <= own_link[at(0, host_next)];
            s_axis_tlast <= (host_next == host_total - 1) || (host_next == host_early_last_at);
            s_axis_tuser <= cfg_id;
          end
        end
      end
    end
  end

  function automatic void take_result();
    int position;
    position = results_taken;
    if (!results_open) begin
      if (!tolerate_stale) fail("m_axis sent a flit while no collective runs");
      return;
    end
    if (position >= int'(cfg_length)) begin
      fail($sformatf("m_axis sent flit %0d of a %0d-flit vector", position, cfg_length));
      return;
    end
    if (m_axis_tdata != result[position]) begin
      for (int element = 0; element < 8; element++) begin
        if (m_axis_tdata[32 * element +: 32] != result[position][32 * element +: 32]) begin
          fail($sformatf("m_axis flit %0d element %0d is %08h, expected %08h", position, element,
                         m_axis_tdata[32 * element +: 32], result[position][32 * element +: 32]));
          break;
        end
      end
    end
    if (m_axis_tlast != (position == int'(cfg_length) - 1)) begin
      fail($sformatf("m_axis flit %0d has tlast %0b", position, m_axis_tlast));
    end
    if (m_axis_tuser != cfg_id) begin
      fail($sformatf("m_axis flit %0d has tuser %0d, expected %0d", position, m_axis_tuser, cfg_id));
    end
    result_cycle[position] = cycle;
    results_taken++;
    progress();
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tready <= 1'b1;
      held = 0;
      if (quiet && m_axis_tvalid) fail("m_axis_tvalid is 1 in reset");
    end else if (judged) begin

      // a flit offered stays until it is taken
      if (held) begin
        if (!m_axis_tvalid) fail("m_axis_tvalid fell before the flit was taken");
        else if (m_axis_tdata != held_data || m_axis_tlast != held_last || m_axis_tuser != held_user) begin
          fail("m_axis flit changed before it was taken");
        end
      end
      held = m_axis_tvalid && !m_axis_tready;
      held_data = m_axis_tdata;
      held_last = m_axis_tlast;
      held_user = m_axis_tuser;

      if (m_axis_tvalid && m_axis_tready) take_result();

      // ready for the next cycle
      if (stall_after >= 0 && results_taken >= stall_after && stall_until < 0) begin
        stall_until = cycle + 1 + stall_cycles;
      end
      if (stall_until >= 0 && cycle + 1 < stall_until) begin
        m_axis_tready <= 1'b0;
      end else if (ready_period > 0 && cycle + 1 >= ready_phase
                   && (cycle + 1 - ready_phase) % ready_period < ready_low_cycles) begin
        m_axis_tready <= 1'b0;
      end else begin
        if (stall_until >= 0 && stall_release < 0) stall_release = cycle + 1;
        m_axis_tready <= !(results_taken >= ready_drop_from && ready_roll(100) < ready_drop_percent);
      end
    end
  end

  // ==========================================================================
  // Register and TAP access
  // ==========================================================================

  bit allow_waits;

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output bit error);
    u_apb.req_write = write;
    u_apb.req_address = address;
    u_apb.req_data = data;
    u_apb.req_pending = 1;
    wait (!u_apb.req_pending);
    read_data = u_apb.read_data;
    error = u_apb.error;
    if (u_apb.cut) fail($sformatf("APB access to %03h met an APB reset", address));
    else if (u_apb.timed_out) fail($sformatf("APB access to %03h got no pready", address));
    else if (u_apb.waits != 0 && !allow_waits) begin
      fail($sformatf("APB access to %03h took %0d wait states", address, u_apb.waits));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit          error;
    apb(1'b1, address, data, ignored, error);
    if (error) fail($sformatf("APB write of %08h to %03h gave pslverr", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb(1'b0, address, 32'd0, data, error);
    if (error) fail($sformatf("APB read of %03h gave pslverr", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) fail($sformatf("register %03h reads %08h, expected %08h", address, data, expected));
  endtask

  task automatic apb_refused(input bit write, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit          error;
    apb(write, address, data, ignored, error);
    if (!error) fail($sformatf("APB %s of %03h gave no pslverr", write ? "write" : "read", address));
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(REG_STATUS, status);
  endtask

  task automatic tap_scan(input bit instruction, input int length, input logic [63:0] data_in,
                          output logic [63:0] data_out, input int pause_after = 0);
    u_jtag.req_instruction = instruction;
    u_jtag.req_length = length;
    u_jtag.req_pause_after = pause_after;
    u_jtag.req_data = data_in;
    u_jtag.req_pending = 1;
    wait (!u_jtag.req_pending);
    data_out = u_jtag.data_out;
  endtask

  task automatic tap_ir(input logic [3:0] instruction);
    logic [63:0] out;
    tap_scan(1'b1, 4, 64'(instruction), out);
    if (out[1:0] != 2'b01) fail($sformatf("IR capture is %04b, its two low bits must be 01", out[3:0]));
  endtask

  task automatic tap_dr(input logic [3:0] instruction, input int length, input logic [63:0] data_in,
                        output logic [63:0] data_out);
    tap_ir(instruction);
    tap_scan(1'b0, length, data_in, data_out);
  endtask

  task automatic check_idcode(input string when);
    logic [63:0] out;
    tap_scan(1'b0, 32, 64'd0, out);
    if (out[31:0] != IDCODE) fail($sformatf("IDCODE %s reads %08h, expected %08h", when, out[31:0], IDCODE));
  endtask

  task automatic mbist_request();
    logic [63:0] out;
    tap_dr(IR_MBIST_CTRL, 1, 64'd1, out);
  endtask

  task automatic mbist_status(output logic [25:0] status);
    logic [63:0] out;
    tap_dr(IR_MBIST_STATUS, 26, 64'd0, out);
    status = out[25:0];
  endtask

  // ==========================================================================
  // Collectives
  // ==========================================================================

  int unsigned seed;
  string       test;

  // The reference is built by one process, so that its code is elaborated once.
  bit reference_wanted;

  initial begin
    reference_wanted = 0;
    forever begin
      wait (reference_wanted);
      build_reference();
      reference_wanted = 0;
    end
  end

  task automatic refresh_reference();
    reference_wanted = 1;
    wait (!reference_wanted);
  endtask

  task automatic setup(input int unsigned kx, input int unsigned ky, input int unsigned kz,
                       input int unsigned x, input int unsigned y, input int unsigned z,
                       input bit bf16, input int unsigned length, input logic [3:0] id);
    configure(kx, ky, kz, x, y, z, bf16, length, id, hash4(seed, 32'(id), length, 32'(nsteps)));
    refresh_reference();
  endtask

  task automatic program_registers();
    apb_write(REG_COORD, {20'd0, 4'(cfg_coord[2]), 4'(cfg_coord[1]), 4'(cfg_coord[0])});
    apb_write(REG_RING, {21'd0, 3'(cfg_ring_log[2]), 1'b0, 3'(cfg_ring_log[1]), 1'b0, 3'(cfg_ring_log[0])});
    apb_write(REG_FORMAT, {31'd0, cfg_bf16});
    apb_write(REG_LENGTH, {16'd0, 16'(cfg_length)});
    apb_write(REG_COLL_ID, {28'd0, cfg_id});
  endtask

  // peers, host and result checker for the configured collective
  task automatic prepare();
    new_epoch();
    host_total = link_flits(0);
    host_next = 0;
    host_stray_at = -1;
    host_stray_count = 1;
    host_stray_done = 0;
    host_early_last_at = -1;
    host_handshakes = 0;
    host_done_at = -1;
    host_at = new[host_total];
    host_taken = new[host_total];
    foreach (host_at[index]) host_at[index] = 0;
    host_noise = hash4(cfg_seed, 32'hC0FF_EE00, 0, 0);
    ready_noise = hash4(cfg_seed, 32'hBADC_0DE5, 0, 0);
    host_on = 1;
    results_taken = 0;
    result_cycle = new[cfg_length];
    stall_after = -1;
    stall_until = -1;
    stall_release = -1;
    ready_drop_percent = 0;
    ready_drop_from = 0;
    ready_period = 0;
    tolerate_stale = 0;
  endtask

  // partners may answer as soon as START is written
  task automatic write_start(output logic [31:0] status);
    engine_idle = 0;
    apb_write(REG_CTRL, 32'd1);
    partners_go = 1;
    read_status(status);
  endtask

  // START, checked to be taken at once
  task automatic launch();
    logic [31:0] status;
    results_open = 1;
    write_start(status);
    if (status !== 32'h0000_0001) fail($sformatf("STATUS after START is %08h, expected busy alone", status));
  endtask

  // START, repeated while the engine refuses it (a BIST may still run)
  task automatic launch_when_free();
    logic [31:0] status;
    results_open = 1;
    for (int attempt = 0; attempt < 16; attempt++) begin
      write_start(status);
      repeat (6) @(posedge pclk);
      read_status(status);
      if (!status[STATUS_REFUSED]) break;
      repeat (60) @(posedge pclk);
    end
    if (status[STATUS_REFUSED]) fail("START refused for 16 attempts in a row");
  endtask

  task automatic wait_status(input bit want_error, input bit want_refused, input bit any_error, input int want_dropped);
    logic [31:0] status;
    for (int poll = 0; poll < 64; poll++) begin
      read_status(status);
      if (status[STATUS_DONE] && !status[STATUS_BUSY]) break;
      repeat (4) @(posedge pclk);
    end
    if (!status[STATUS_DONE] || status[STATUS_BUSY]) begin
      fail($sformatf("STATUS is %08h; done never rose after the collective", status));
    end
    if (status[STATUS_ERROR] != want_error && !any_error) begin
      fail($sformatf("STATUS.error is %0b after the collective, expected %0b", status[STATUS_ERROR], want_error));
    end
    if (status[15:8] != want_dropped) begin
      fail($sformatf("STATUS.dropped is %0d after the collective, expected %0d", status[15:8], want_dropped));
    end
    if (status[STATUS_REFUSED] != want_refused) begin
      fail($sformatf("STATUS.refused is %0b after the collective, expected %0b",
                     status[STATUS_REFUSED], want_refused));
    end
  endtask

  function automatic bit partners_finished();
    for (int port = 0; port < PORTS; port++) begin
      if (!peer_done[port]) return 0;
    end
    return 1;
  endfunction

  function automatic string where_stuck();
    string text;
    text = $sformatf("results %0d of %0d, host %0d of %0d, ports done", results_taken, cfg_length,
                     host_next, host_total);
    for (int port = 0; port < PORTS; port++) text = {text, $sformatf(" %0b", peer_done[port])};
    return text;
  endfunction

  // first and last cycle of each stream, for diagnosis
  task automatic print_timeline();
    longint first;
    longint last;
    int     count;
    for (int unsigned step = 0; step < nsteps; step++) begin
      first = -1;
      last = -1;
      count = 0;
      for (int unsigned flit = 0; flit < link_flits(step); flit++) begin
        if (own_seen[at(step, flit)] >= 0) begin
          count++;
          if (first < 0) first = own_seen[at(step, flit)];
          last = own_seen[at(step, flit)];
        end
      end
      $display("step %0d port %0d: %0d own partials sent, cycles %0d to %0d", step, step_port[step], count,
               first, last);
      first = -1;
      last = -1;
      count = 0;
      for (int unsigned flit = 0; flit < link_flits(step); flit++) begin
        if (partner_shown[at(step, flit)] >= 0) begin
          count++;
          if (first < 0) first = partner_shown[at(step, flit)];
          last = partner_shown[at(step, flit)];
        end
      end
      $display("step %0d port %0d: %0d partner partials shown, cycles %0d to %0d", step, step_port[step], count,
               first, last);
    end
    if (host_next > 0) begin
      $display("s_axis: %0d flits taken, cycles %0d to %0d", host_next, host_taken[0], host_taken[host_next - 1]);
    end
    if (results_taken > 0) begin
      $display("m_axis: %0d results, cycles %0d to %0d", results_taken, result_cycle[0],
               result_cycle[results_taken - 1]);
    end
  endtask

  task automatic await_results();
    last_progress = cycle;
    while (!(results_taken == int'(cfg_length) && partners_finished()) && errors == 0) begin
      @(posedge clk);
      if (cycle - last_progress > WATCHDOG_CYCLES) begin
        print_timeline();
        fail($sformatf("no progress for %0d cycles: %s", WATCHDOG_CYCLES, where_stuck()));
        break;
      end
    end
  endtask

  task automatic settle();
    repeat (24) @(posedge clk);
    for (int port = 0; port < PORTS; port++) begin
      if (peer_credits[port] != 8) begin
        fail($sformatf("port %0d holds %0d of its 8 receive credits after the collective", port,
                       8 - peer_credits[port]));
      end
      if (peer_backlog[port] != 0) fail($sformatf("link layer of port %0d still holds flits", port));
    end
  endtask

  task automatic finish(input bit want_error = 0, input bit want_refused = 0, input bit any_error = 0,
                        input int want_dropped = 0);
    await_results();
    wait_status(want_error, want_refused, any_error, want_dropped);
    engine_idle = 1;
    results_open = 0;
    host_on = 0;
    partners_go = 0;
    settle();
  endtask

  task automatic collective(input int unsigned kx, input int unsigned ky, input int unsigned kz,
                            input int unsigned x, input int unsigned y, input int unsigned z,
                            input bit bf16, input int unsigned length, input logic [3:0] id);
    setup(kx, ky, kz, x, y, z, bf16, length, id);
    program_registers();
    prepare();
    launch();
    finish();
  endtask

  task automatic await_result_count(input int count);
    last_progress = cycle;
    while (results_taken < count && errors == 0) begin
      @(posedge clk);
      if (cycle - last_progress > WATCHDOG_CYCLES) begin
        fail($sformatf("no progress for %0d cycles: %s", WATCHDOG_CYCLES, where_stuck()));
        break;
      end
    end
  endtask

  task automatic abort_running(input string what);
    logic [31:0] status;
    apb_write(REG_CTRL, 32'd2);
    for (int poll = 0; poll < 16; poll++) begin
      read_status(status);
      if (status[STATUS_DONE]) break;
    end
    if (!status[STATUS_DONE] || !status[STATUS_ERROR] || status[STATUS_BUSY]) begin
      fail($sformatf("%s: STATUS %08h after ABORT, expected done and error", what, status));
    end
  endtask

  // ==========================================================================
  // Grants of an earlier collective
  // ==========================================================================

  // a grant-only flit that the link layer presents next, whatever runs
  function automatic void plant_grant(input int port, input int unsigned step, input logic [3:0] id,
                                      input int unsigned count);
    planted_meta[port] = {4'(count), 4'(step), id, 16'd0, 4'(step), 2'd0};
    planted[port] = 1;
  endfunction

  task automatic await_planted(input int port);
    for (int wait_cycles = 0; wait_cycles < 400 && (planted[port] || peer_backlog[port] != 0); wait_cycles++) begin
      @(posedge clk);
    end
    if (planted[port] || peer_backlog[port] != 0) fail($sformatf("port %0d: the planted flit was never presented", port));
  endtask

  // Node 0 of a ring of 2 starts the collective, and its partner starts
  // 300 cycles later and grants one flit at a time. Port xp must send no
  // data flit before the partner's grant of its slot.
  localparam int LATE_START_CYCLES = 300;

  task automatic late_partner_collective(input logic [3:0] id);
    setup(1, 0, 0, 0, 0, 0, 0, 20, id);
    program_registers();
    prepare();
    grant_window = 1;
    step_start_at[0] = 64'h7FFF_FFFF_FFFF;
    launch();
    step_start_at[0] = cycle + LATE_START_CYCLES;
    finish();
    grant_window = 128;
    step_start_at[0] = 0;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic reset_all(input int core_cycles, input int apb_cycles, input int tap_cycles);
    fork
      core_reset(core_cycles);
      u_apb.reset(apb_cycles);
      u_jtag.reset(tap_cycles);
    join
  endtask

  // the engine has forgotten the collective: peers and host start over
  task automatic forget_collective();
    tolerate_stale = 1;
    partners_go = 0;
    results_open = 0;
    host_on = 0;
    engine_idle = 1;
  endtask

  task automatic await_idle();
    logic [31:0] status;
    for (int poll = 0; poll < 32; poll++) begin
      read_status(status);
      if (!status[STATUS_BUSY]) break;
      repeat (4) @(posedge pclk);
    end
    if (status[STATUS_BUSY]) fail($sformatf("STATUS is %08h; busy stays 1 after the reset", status));
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    longint first;
    longint last;
    longint sums;
    real    rate;
    real    lane_rate;
    int     length;

    length = 1024;
    lane_rate = are_pkg::ADDER_LANES / 8.0;
    setup(2, 2, 2, 1, 1, 1, 0, length, 4'd3);
    program_registers();
    prepare();
    launch();
    finish();

    print_timeline();

    // steady state: from the first result to the last sum of step 0
    first = result_cycle[0];
    last = own_seen[at(1, cfg_length - 1)];
    if (last - first < 256) fail($sformatf("steady window of %0d cycles is too short", last - first));
    sums = 0;
    for (int unsigned step = 1; step < nsteps; step++) begin
      for (int unsigned flit = 0; flit < cfg_length; flit++) begin
        if (own_seen[at(step, flit)] >= first && own_seen[at(step, flit)] <= last) sums++;
      end
    end
    for (int unsigned flit = 0; flit < cfg_length; flit++) begin
      if (result_cycle[flit] >= first && result_cycle[flit] <= last) sums++;
    end
    rate = 8.0 * sums / (last - first + 1);
    $display("steady window cycles %0d to %0d, %0d sums of 8 elements", first, last, sums);

    $display("FIGURE adds_per_cycle %0.3f", rate);
    $display("FIGURE adder_lanes %0d", are_pkg::ADDER_LANES);
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE steady_start_ns %0.1f", first * period_ns);
    $display("FIGURE steady_end_ns %0.1f", last * period_ns);

    // each port sends an own partial in every cycle of the window
    for (int unsigned step = 0; step < nsteps; step++) begin
      longint busy;
      real    share;
      busy = 0;
      for (int unsigned flit = 0; flit < cfg_length; flit++) begin
        if (own_seen[at(step, flit)] >= first && own_seen[at(step, flit)] <= last) busy++;
      end
      share = 1.0 * busy / (last - first + 1);
      $display("port %0d, step %0d: data in %0.3f of the window", step_port[step], step, share);
      if (share < 0.95 * lane_rate) begin
        fail($sformatf("port %0d sends data in only %0.3f of the steady window, below 95%% of %0.2f",
                       step_port[step], share, lane_rate));
      end
    end
    if (rate / are_pkg::ADDER_LANES < 5.7) begin
      fail($sformatf("%0.3f adds a cycle over %0d lanes is below 5.7 a lane", rate, are_pkg::ADDER_LANES));
    end
  endtask

  // Steps 0 and 2 share one port. The step 2 partner answers at once and
  // the step 0 partner slowly, so step 2 operands take their slots long
  // before the step 0 operands of the same flits arrive.
  localparam int RING8_HELD_MIN = 48;

  task automatic run_ring8(input int unsigned x);
    int held;
    int most_held;
    int stalled;

    setup(3, 0, 0, x, 0, 0, 0, 256, 4'd9);
    grant_window = 40;
    delay_percent = 30;
    delay_max = 12;
    rx_gap_percent = 5;
    tx_gap_percent = 5;
    step_lag[0] = 3;
    step_prompt[2] = 1;
    program_registers();
    prepare();
    host_gap_percent = 10;
    launch();
    finish();

    // step 2 operands in reserved slots whose step 0 operand has not arrived
    most_held = 0;
    stalled = 0;
    for (int unsigned flit = 0; flit < cfg_length; flit++) begin
      held = 0;
      for (int unsigned later = flit; later < cfg_length; later++) begin
        if (partner_shown[at(2, later)] >= 0 && partner_shown[at(2, later)] < partner_shown[at(0, flit)]) held++;
      end
      if (held > most_held) most_held = held;
      if (held >= RING8_HELD_MIN) stalled++;
    end
    $display("ring of 8 at x = %0d: up to %0d step 2 operands held ahead of a step 0 operand (%0d flits at %0d or more)",
             x, most_held, stalled, RING8_HELD_MIN);
    if (most_held < RING8_HELD_MIN) begin
      fail($sformatf("step 2 operands held at most %0d slots ahead of step 0, fewer than %0d", most_held,
                     RING8_HELD_MIN));
    end
    step_lag[0] = 0;
    step_prompt[2] = 0;
  endtask

  // Ring of 8 at x = 2: xp serves steps 0 and 2, xn step 1. The partner of
  // one step grants and sends flits 0 to 45 only, as one that waits on the
  // rest of the torus. Every sum that both operands of flits 0 to 45 allow
  // must still reach m_axis, and the whole vector once the partner goes on.
  localparam int HOLD_LENGTH = 99;
  localparam int HOLD_FLITS  = 46;

  task automatic held_step_partner(input int unsigned step, input int cycles, input logic [3:0] id);
    $display("ring of 8 at x = 2: the step %0d partner stops at flit %0d for %0d cycles", step, HOLD_FLITS - 1,
             cycles);
    setup(3, 0, 0, 2, 0, 0, 0, HOLD_LENGTH, id);
    grant_window = 128;
    delay_percent = 50;
    delay_max = 2;
    rx_gap_percent = 0;
    tx_gap_percent = 0;
    program_registers();
    prepare();
    host_gap_percent = 0;
    step_limit[step] = HOLD_FLITS;
    launch();
    repeat (cycles) @(posedge clk);
    $display("%0d results on m_axis after %0d cycles", results_taken, cycles);
    if (results_taken != HOLD_FLITS) begin
      print_timeline();
      fail($sformatf("%0d results left m_axis while the step %0d partner held at flit %0d, expected %0d",
                     results_taken, step, HOLD_FLITS - 1, HOLD_FLITS));
    end
    step_limit[step] = -1;
    finish();
  endtask

  task automatic run_ring8_x2();
    run_ring8(2);
    held_step_partner(1, 6000, 4'd10);
    held_step_partner(0, 1000, 4'd11);
  endtask

  task automatic load_pairs(input bit bf16);
    logic [31:0] sum;
    foreach (pair_words[index]) pair_words[index] = '0;
    if (bf16) $readmemh("tests/cases/bf16_add.hex", pair_words);
    else $readmemh("tests/cases/fp32_add.hex", pair_words);
    pair_count = pair_words[0];
    if (pair_count == 0 || pair_count > CASE_PAIRS) begin
      fail($sformatf("case file holds %0d pairs", pair_count));
      pair_count = 0;
    end

    // the reference against the generated sums
    for (int pair = 0; pair < int'(pair_count); pair++) begin
      pair_a[pair] = pair_words[1 + 3 * pair];
      pair_b[pair] = pair_words[2 + 3 * pair];
      if (bf16) sum = fp32_add(bf16_widen(pair_a[pair][15:0]), bf16_widen(pair_b[pair][15:0]));
      else sum = fp32_add(pair_a[pair], pair_b[pair]);
      if (sum !== pair_words[3 + 3 * pair]) begin
        fail($sformatf("reference gives %08h + %08h = %08h, the case file %08h", pair_a[pair], pair_b[pair],
                       sum, pair_words[3 + 3 * pair]));
      end
    end
    use_pairs = 1;
  endtask

  // the reference allreduce against a generated 2 x 2 x 2 torus
  localparam int TORUS_NODES = 8;
  localparam int TORUS_WORDS = 32;

  logic [31:0] pair_words [1 + 3 * CASE_PAIRS];
  logic [31:0] torus_file [1 + (TORUS_NODES + 1) * TORUS_WORDS];

  task automatic check_torus_case();
    logic [31:0] wanted;
    foreach (torus_file[index]) torus_file[index] = '0;
    $readmemh("tests/cases/fp32_torus.hex", torus_file);
    if (torus_file[0] != TORUS_WORDS / 8) fail($sformatf("torus case file holds %0d flits", torus_file[0]));
    torus_words = new[TORUS_NODES * TORUS_WORDS];
    foreach (torus_words[index]) torus_words[index] = torus_file[1 + index];
    for (int node = 0; node < TORUS_NODES; node++) begin
      configure(1, 1, 1, node % 2, (node / 2) % 2, node / 4, 0, TORUS_WORDS / 8, 4'd0, 0);
      refresh_reference();
      for (int word = 0; word < TORUS_WORDS; word++) begin
        wanted = torus_file[1 + TORUS_NODES * TORUS_WORDS + word];
        if (result[word / 8][32 * (word % 8) +: 32] !== wanted) begin
          fail($sformatf("reference allreduce at node %0d, word %0d: %08h, the case file %08h", node, word,
                         result[word / 8][32 * (word % 8) +: 32], wanted));
          break;
        end
      end
    end
    torus_words = new[0];
  endtask

  task automatic run_fp32_special();
    localparam int SWEEP = 33;
    longint base;

    check_torus_case();
    load_pairs(0);
    special_percent = 5;
    setup(1, 1, 0, 1, 0, 0, 0, 88, 4'd5);
    program_registers();
    prepare();

    // flit f of the sweep meets its partner operand f - 16 cycles apart
    base = cycle + 400;
    for (int flit = 0; flit < SWEEP; flit++) begin
      int distance;
      distance = flit - SWEEP / 2;
      host_at[flit] = base + 48 * flit + ((distance < 0) ? -distance : 0);
      release_at[flit] = base + 48 * flit + ((distance > 0) ? distance : 0);
    end
    launch();
    finish();

    // distances met at the pins, partner operand after own operand
    begin
      longint lowest;
      longint highest;
      lowest = 1000;
      highest = -1000;
      for (int flit = 0; flit < SWEEP; flit++) begin
        if (partner_shown[at(0, flit)] - host_taken[flit] < lowest) lowest = partner_shown[at(0, flit)] - host_taken[flit];
        if (partner_shown[at(0, flit)] - host_taken[flit] > highest) highest = partner_shown[at(0, flit)] - host_taken[flit];
      end
      $display("operand distances at the pins: %0d to %0d cycles", lowest, highest);
      if (lowest > -12 || highest < 12) fail("the operand sweep did not cover 12 cycles each way");
    end
    use_pairs = 0;
    special_percent = 0;
  endtask

  task automatic run_bf16();
    load_pairs(1);
    special_percent = 3;
    setup(1, 2, 1, 1, 2, 1, 1, 128, 4'd6);
    delay_percent = 20;
    delay_max = 4;
    program_registers();
    prepare();
    launch();
    finish();
    use_pairs = 0;
    special_percent = 0;

    // Short vectors go in back to back, so s_axis_tready must fall with
    // the last beat and not one beat later.
    delay_percent = 0;
    for (int unsigned length = 2; length <= 12; length += 2) begin
      collective(1, 0, 0, 0, 0, 0, 1, length, 4'(6 + length / 2));
    end
  endtask

  localparam int SAME_PORT_EARLY_MIN = 32;

  task automatic run_ring4_same_port();
    int early;

    grant_window = 48;
    delay_percent = 20;
    delay_max = 6;
    step_lag[0] = 3;
    step_prompt[1] = 1;
    collective(2, 0, 0, 0, 0, 0, 0, 200, 4'd11);
    step_lag[0] = 0;
    step_prompt[1] = 0;

    // step 1 operands that reached +X before the step 0 operand of their flit
    early = 0;
    for (int unsigned flit = 0; flit < cfg_length; flit++) begin
      if (partner_shown[at(1, flit)] >= 0 && partner_shown[at(1, flit)] < partner_shown[at(0, flit)]) early++;
    end
    $display("ring of 4: %0d step 1 operands ahead of their step 0 operand, %0d step changes on the +X link",
             early, step_switches[0]);
    if (early < SAME_PORT_EARLY_MIN || step_switches[0] < SAME_PORT_EARLY_MIN) begin
      fail($sformatf("same-port case not reached: %0d early step 1 operands, %0d step changes", early,
                     step_switches[0]));
    end

    // every step of a ring of 16 on +X, of a ring of 8 on -X
    collective(4, 0, 0, 0, 0, 0, 0, 96, 4'd12);
    collective(0, 0, 3, 0, 0, 7, 0, 96, 4'd13);

    // every port serving 2, 3 and 4 steps, behind a step of another dimension
    begin
      logic [3:0]  id;
      int unsigned ring [3];
      int unsigned place [3];
      id = 4'd13;
      for (int dim = 0; dim < 3; dim++) begin
        for (int minus = 0; minus < 2; minus++) begin
          for (int unsigned k = 2; k <= 4; k++) begin
            ring = '{0, 0, 0};
            place = '{0, 0, 0};
            ring[dim] = k;
            place[dim] = minus ? (1 << k) - 1 : 0;
            ring[(dim == 0) ? 1 : 0] = 1;
            place[(dim == 0) ? 1 : 0] = k % 2;
            id = (id == 4'd15) ? 4'd1 : id + 4'd1;
            collective(ring[0], ring[1], ring[2], place[0], place[1], place[2], 0, 80, id);
          end
        end
      end
    end
  endtask

  // a 20-cycle stall of the local output, then the lanes' rate again
  task automatic stall_and_rate(input int unsigned kx, input int unsigned ky, input int unsigned kz,
                                input int unsigned x, input int unsigned y, input int unsigned z,
                                input logic [3:0] id);
    localparam int RATE_FLITS = 32;
    int first_after;

    setup(kx, ky, kz, x, y, z, 0, 192, id);
    program_registers();
    prepare();
    stall_after = 64;
    stall_cycles = 20;
    launch();
    finish();
    // the sums of the last step leave at the lanes' rate again
    first_after = -1;
    for (int flit = 0; flit < int'(cfg_length); flit++) begin
      if (first_after < 0 && result_cycle[flit] >= stall_release) first_after = flit;
    end
    if (first_after < 0 || first_after + RATE_FLITS >= int'(cfg_length)) begin
      fail("too few results after the stall to judge the rate");
    end else begin
      longint span;
      longint allowed;
      int     shared;

      // the lanes of the last step's port also serve its other steps
      shared = 0;
      for (int unsigned step = 0; step < nsteps; step++) begin
        if (step_port[step] == step_port[nsteps - 1]) shared++;
      end
      span = result_cycle[first_after + RATE_FLITS] - result_cycle[first_after];
      allowed = shared * RATE_FLITS * 8 / are_pkg::ADDER_LANES + 4;
      $display("stall released in cycle %0d; flit %0d left %0d cycles later and %0d more took %0d cycles",
               stall_release, first_after, result_cycle[first_after] - stall_release, RATE_FLITS, span);
      $display("last step on port %0d; steps on that port: %0d", step_port[nsteps - 1], shared);
      if (result_cycle[first_after] - stall_release > 16 || span > allowed) begin
        fail($sformatf("m_axis took %0d cycles for %0d flits after the stall, more than %0d", span, RATE_FLITS,
                       allowed));
      end
    end
  endtask

  task automatic run_backpressure();
    stall_and_rate(1, 1, 1, 1, 0, 1, 4'd12);
    stall_and_rate(1, 1, 0, 0, 1, 0, 4'd14);
    stall_and_rate(1, 2, 0, 1, 3, 0, 4'd15);

    // credit gaps both ways, withheld grants, ready dropping near the end
    setup(1, 1, 1, 1, 0, 1, 0, 192, 4'd13);
    grant_window = 16;
    rx_gap_percent = 15;
    tx_gap_percent = 15;
    grant_hold_percent = 3;
    delay_percent = 10;
    delay_max = 8;
    program_registers();
    prepare();
    ready_drop_from = cfg_length - 24;
    ready_drop_percent = 40;
    tx_hold_until = cycle + 300;
    launch();
    finish();
    begin
      int total;
      total = 0;
      for (int port = 0; port < PORTS; port++) total += grants_while_waiting[port];
      $display("grant-only flits sent while own data waited for a grant: %0d", total);
    end
  endtask

  // Flits from HELD on are released one at a time, each once the sum before
  // it has left, so each completing flit meets no other traffic.
  task automatic measure_latency(input int unsigned kx, input int unsigned ky, input int unsigned kz,
                                 input int unsigned x, input int unsigned y, input int unsigned z,
                                 input logic [3:0] id, inout longint worst);
    localparam int HELD = 4;
    longint latency;

    setup(kx, ky, kz, x, y, z, 0, 16, id);
    program_registers();
    prepare();
    for (int flit = HELD; flit < int'(cfg_length); flit++) release_at[flit] = 64'h7FFF_FFFF_FFFF;
    launch();

    // the own operand of every held flit must sit in its slot first
    last_progress = cycle;
    while (!(host_next == host_total && own_seen[at(1, HELD - 1)] >= 0 && own_seen[at(0, host_total - 1)] >= 0)
           && errors == 0) begin
      @(posedge clk);
      if (cycle - last_progress > WATCHDOG_CYCLES) begin
        fail($sformatf("latency setup stalled: %s", where_stuck()));
        break;
      end
    end

    for (int flit = HELD; flit < int'(cfg_length) && errors == 0; flit++) begin
      repeat (24) @(posedge clk);
      release_at[flit] = cycle + 1;
      for (int wait_cycles = 0; wait_cycles < 200 && own_seen[at(1, flit)] < 0; wait_cycles++) @(posedge clk);
      latency = own_seen[at(1, flit)] - partner_shown[at(0, flit)] - 1;
      $display("completing flit %0d: %0d cycles, port %0d to port %0d", flit, latency, step_port[0], step_port[1]);
      if (own_seen[at(1, flit)] < 0 || latency > LATENCY_LIMIT) begin
        fail($sformatf("completing flit %0d took %0d cycles, over %0d", flit, latency, LATENCY_LIMIT));
      end
      if (latency > worst) worst = latency;
    end
    finish();
  endtask

  task automatic run_latency();
    longint worst;
    worst = 0;
    measure_latency(1, 1, 0, 0, 0, 0, 4'd1, worst);
    measure_latency(1, 0, 1, 1, 0, 1, 4'd2, worst);
    $display("FIGURE completing_latency_cycles %0d", worst);
  endtask

  // --------------------------------------------------------------------------
  // slot protocol: grants at the start of a step, held first-operand writes
  // --------------------------------------------------------------------------

  // The partner grants nothing until the port has granted it a full window,
  // and the port's first grant-only flits are held in the link layer while
  // its own partials reach the transmitter. The port must then send its
  // remaining grants as grant-only flits while its data waits.
  task automatic grants_before_data(input int unsigned kx, input int unsigned x, input int unsigned length,
                                    input int window, input int gaps, input logic [3:0] id);
    int total;
    setup(kx, 0, 0, x, 0, 0, 0, length, id);
    program_registers();
    prepare();
    partners_wait_for_dut = 1;
    grant_wait_count = window;
    tx_hold_until = cycle + 300;
    rx_gap_percent = gaps;
    tx_gap_percent = gaps;
    launch();
    finish();
    total = 0;
    for (int port = 0; port < PORTS; port++) total += grants_while_waiting[port];
    $display("ring of %0d at x = %0d: %0d grant-only flits sent while own data waited for a grant", 1 << kx, x,
             total);
    if (total == 0) fail("no grant-only flit left while own data waited for a grant");
    partners_wait_for_dut = 0;
    grant_wait_count = 0;
    tx_hold_until = 0;
    rx_gap_percent = 0;
    tx_gap_percent = 0;
  endtask

  // Each block of 48 flits meets a long m_axis stall, so that once the
  // local path is full every sum is written back while operands of later
  // flits keep arriving. The two operands of a flit reach the port at a
  // distance set for each block, and the gaps between flits vary from 2 to
  // 5 cycles so that write-backs fall in every phase of the adds.
  task automatic held_first_writes(input logic [3:0] id);
    localparam int BLOCK   = 48;
    localparam int SPACING = 340;
    localparam int BLOCKS  = 10;
    int     distances [BLOCKS];
    longint base;
    longint start;
    int     block;
    int     distance;

    distances = '{4, 6, 5, 3, 7, 4, 6, 2, 8, 5};
    setup(1, 0, 0, 0, 0, 0, 0, BLOCK * BLOCKS, id);
    program_registers();
    prepare();
    base = cycle + 400;
    start = base;
    for (int flit = 0; flit < int'(cfg_length); flit++) begin
      block = flit / BLOCK;
      if (flit % BLOCK == 0) start = base + SPACING * block;
      else start += 2 + mix32(cfg_seed ^ 32'(flit)) % 4;
      distance = distances[block];
      host_at[flit] = start + ((distance < 0) ? -distance : 0);
      release_at[flit] = start + ((distance > 0) ? distance : 0);
    end
    ready_period = SPACING;
    ready_low_cycles = 200;
    ready_phase = base - 8;
    launch();
    finish();
  endtask

  // Collective P is aborted 100 cycles after START and C runs to its end.
  // A grant-only flit of P that was still in the network then reaches the
  // idle port, and N starts with a partner that grants late.
  task automatic grants_after_abort(input logic [3:0] aborted, input logic [3:0] between, input logic [3:0] next);
    $display("grant-only flit of aborted collective %0d after collective %0d, then collective %0d", aborted,
             between, next);
    setup(1, 0, 0, 0, 0, 0, 0, 300, aborted);
    program_registers();
    prepare();
    launch();
    repeat (100) @(posedge clk);

    // the vector stops at a whole flit, so none of P is offered to C
    host_on = 0;
    for (int wait_cycles = 0; wait_cycles < 200 && s_axis_tvalid; wait_cycles++) @(posedge clk);
    if (s_axis_tvalid) fail("s_axis flit of the collective to abort was never taken");
    abort_running("collective to abort");
    forget_collective();
    repeat (40) @(posedge clk);
    tolerate_stale = 0;

    collective(1, 0, 0, 0, 0, 0, 0, 1, between);
    plant_grant(0, 0, aborted, 15);
    await_planted(0);
    late_partner_collective(next);
  endtask

  // The partners of every step start 300 cycles before the port. While it
  // is idle, each sends a grant-only flit of 15 slots with the identifier
  // of an older collective and then its first grants as flits of 5, 9 and
  // 15 slots. They grant nothing more until the port has sent the 29 data
  // flits of each step that the kept grants allow.
  localparam int EARLY_START_CYCLES = 300;

  task automatic early_partner_collective(input int unsigned kx, input int unsigned ky, input int unsigned kz,
                                          input int unsigned x, input int unsigned y, input int unsigned z,
                                          input logic [3:0] older, input logic [3:0] id);
    setup(kx, ky, kz, x, y, z, 0, 40, id);
    program_registers();
    prepare();
    for (int unsigned step = 0; step < nsteps; step++) early_grants[step] = '{5, 9, 15};
    early_older_id = older;
    partners_go = 1;
    repeat (EARLY_START_CYCLES) @(posedge clk);
    for (int port = 0; port < PORTS; port++) begin
      if (peer_backlog[port] != 0) fail($sformatf("port %0d: grants sent before START are still queued", port));
    end

    early_start_at = cycle;
    launch();
    finish();
    for (int unsigned step = 0; step < nsteps; step++) early_grants[step].delete();
    early_start_at = -1;
  endtask

  task automatic run_slot_protocol();
    grants_before_data(1, 0, 256, 128, 0, 4'd1);
    grants_before_data(2, 0, 128, 64, 10, 4'd2);
    grants_before_data(2, 1, 128, 64, 10, 4'd3);
    held_first_writes(4'd4);
    grants_after_abort(4'd5, 4'd6, 4'd7);

    // every step that each port can serve, four steps a port
    early_partner_collective(4, 4, 4, 0, 0, 0, 4'd6, 4'd8);
    early_partner_collective(4, 4, 4, 15, 15, 15, 4'd7, 4'd9);
    early_partner_collective(0, 4, 4, 0, 0, 0, 4'd8, 4'd10);
    early_partner_collective(0, 4, 4, 0, 15, 15, 4'd9, 4'd11);
    early_partner_collective(0, 0, 4, 0, 0, 0, 4'd10, 4'd12);
    early_partner_collective(0, 0, 4, 0, 0, 15, 4'd11, 4'd13);
  endtask

  // --------------------------------------------------------------------------
  // resets
  // --------------------------------------------------------------------------

  logic [3:0] next_id;

  function automatic logic [3:0] fresh_id();
    next_id = next_id + 4'd1;
    if (next_id == 4'd0) next_id = 4'd1;
    return next_id;
  endfunction

  task automatic small_collective_setup(input int unsigned length);
    setup(1, 1, 0, 0, 1, 0, 0, length, fresh_id());
  endtask

  // the first access after each reset, then a new collective
  task automatic reset_core_mid_traffic();
    small_collective_setup(48);
    program_registers();
    prepare();
    launch();
    await_result_count(12);
    #(period_ns * 0.37);
    forget_collective();
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        // the next vector waits at s_axis from the first cycle after the reset
        small_collective_setup(48);
        prepare();
        tolerate_stale = 1;
      end
    join
    tolerate_stale = 0;
    await_idle();
    apb_write(REG_COLL_ID, {28'd0, cfg_id});
    launch();
    finish();
  endtask

  // Partners of a collective that a core reset aborted still send flits of
  // its id, while the port is idle and after the next collective starts.
  // With at_once set, the first of them reaches every link input as soon
  // as the port has returned its first credits after the reset. The next
  // collective's partners grant one flit at a time, so a port that counted
  // the stale grants would send into slots not yet granted.
  task automatic reset_core_stale_flits(input bit at_once);
    logic [3:0] aborted_id;
    $display("core reset with flits of the aborted collective %s", at_once ? "at once" : "after the reset");
    small_collective_setup(48);
    program_registers();
    prepare();
    launch();
    await_result_count(12);
    aborted_id = cfg_id;
    forget_collective();
    stale_id = aborted_id;
    fork
      core_reset(CORE_RESET_CYCLES);
      if (at_once) begin
        for (int port = 0; port < PORTS; port++) stale_flits[port] = 4;
      end
    join
    await_idle();
    tolerate_stale = 0;
    if (!at_once) begin
      for (int port = 0; port < PORTS; port++) stale_flits[port] = 4;
    end
    small_collective_setup(48);
    program_registers();
    prepare();
    grant_window = 1;
    launch();
    for (int port = 0; port < PORTS; port++) stale_flits[port] = 6;
    finish();
    grant_window = 128;
    for (int port = 0; port < PORTS; port++) begin
      if (stale_flits[port] != 0) fail($sformatf("port %0d: %0d stale flits were never sent", port, stale_flits[port]));
    end
  endtask

  task automatic reset_apb_mid_traffic();
    logic [31:0] data;
    bit          error;
    small_collective_setup(48);
    program_registers();
    prepare();
    launch();
    await_result_count(8);
    u_apb.reset(APB_RESET_CYCLES);
    allow_waits = 1;
    apb(1'b1, REG_COORD, 32'h0000_0321, data, error);
    allow_waits = 0;
    if (error) fail("APB write in the first cycle after the APB reset gave pslverr");
    apb_expect(REG_COORD, 32'h0000_0321);
    apb_expect(REG_ID, BLOCK_ID);
    apb_expect(REG_LENGTH, 32'd0);
    finish();
    small_collective_setup(40);
    program_registers();
    prepare();
    launch();
    finish();
  endtask

  task automatic reset_tap_mid_traffic();
    small_collective_setup(48);
    program_registers();
    prepare();
    launch();
    await_result_count(4);
    u_jtag.reset(TAP_RESET_CYCLES);
    check_idcode("in the first cycle after the TAP reset");
    finish();
    small_collective_setup(40);
    program_registers();
    prepare();
    launch();
    finish();
  endtask

  task automatic reset_all_mid_traffic();
    small_collective_setup(64);
    program_registers();
    prepare();
    launch();
    await_result_count(10);
    forget_collective();
    reset_all(CORE_RESET_CYCLES, APB_RESET_CYCLES, TAP_RESET_CYCLES);
    tolerate_stale = 0;
    check_idcode("after all three resets");
    apb_expect(REG_COORD, 32'd0);
    small_collective_setup(40);
    program_registers();
    prepare();
    launch();
    finish();
  endtask

  // START crosses from pclk to clk; a core reset lands in each clk cycle of it
  task automatic reset_core_during_start(input int offset);
    small_collective_setup(4);
    program_registers();
    prepare();
    partners_wait_for_dut = 1;
    results_open = 1;
    partners_go = 1;
    engine_idle = 0;
    apb_write(REG_CTRL, 32'd1);
    repeat (offset) @(posedge clk);
    forget_collective();
    core_reset(CORE_RESET_CYCLES);
    await_idle();
    tolerate_stale = 0;
    small_collective_setup(4);
    apb_write(REG_COLL_ID, {28'd0, cfg_id});
    prepare();
    launch();
    finish();
  endtask

  // an APB reset in each pclk cycle of the START handshake: START lost or taken
  task automatic reset_apb_during_start(input int offset);
    logic [31:0] status;
    small_collective_setup(4);
    program_registers();
    prepare();
    partners_wait_for_dut = 1;
    results_open = 1;
    partners_go = 1;
    engine_idle = 0;
    apb_write(REG_CTRL, 32'd1);
    repeat (offset) @(posedge pclk);
    #1.3;
    u_apb.reset(APB_RESET_CYCLES);
    repeat (8) @(posedge pclk);
    read_status(status);
    if (!status[STATUS_BUSY] && !status[STATUS_DONE]) begin
      // START was withdrawn before the core took it
      program_registers();
      launch();
    end
    finish();
  endtask

  // a core, TAP or APB reset in each cycle after the MBIST request leaves the TAP
  task automatic reset_during_mbist(input int which, input int offset);
    small_collective_setup(4);
    program_registers();
    prepare();
    partners_wait_for_dut = 1;
    tap_ir(IR_MBIST_CTRL);
    fork
      begin
        logic [63:0] out;
        tap_scan(1'b0, 1, 64'd1, out);
      end
      begin
        @(u_jtag.updated);
        case (which)
          0: begin
            repeat (offset) @(posedge clk);
            core_reset(CORE_RESET_CYCLES);
          end
          1: begin
            repeat (offset) @(posedge tck);
            #2.1;
            u_jtag.reset(TAP_RESET_CYCLES);
          end
          default: begin
            repeat (offset) @(posedge pclk);
            u_apb.reset(APB_RESET_CYCLES);
            program_registers();
          end
        endcase
      end
    join
    launch_when_free();
    finish();
  endtask

  // A core reset 150 cycles after START of P. The partner, not yet aborted,
  // delivers a grant-only flit of P in the cycle after the port's first
  // credit. ABORT then finds the core idle, and N starts.
  task automatic grants_after_core_reset();
    logic [3:0] aborted;
    aborted = fresh_id();
    $display("grant-only flit of collective %0d in the first cycle after a core reset", aborted);
    setup(1, 0, 0, 0, 0, 0, 0, 200, aborted);
    program_registers();
    prepare();
    launch();
    repeat (150) @(posedge clk);
    #(period_ns * 0.37);
    forget_collective();
    plant_grant(0, 0, aborted, 15);
    core_reset(CORE_RESET_CYCLES);
    await_planted(0);
    await_idle();
    apb_write(REG_CTRL, 32'd2);
    repeat (40) @(posedge clk);
    tolerate_stale = 0;
    late_partner_collective(fresh_id());
  endtask

  task automatic run_resets();
    next_id = 4'd0;
    reset_core_mid_traffic();
    reset_apb_mid_traffic();
    reset_tap_mid_traffic();
    reset_all_mid_traffic();
    for (int offset = 0; offset < 72; offset++) reset_core_during_start(offset);
    for (int offset = 0; offset < 8; offset++) reset_apb_during_start(offset);
    for (int offset = 0; offset < 60; offset++) reset_during_mbist(0, offset);
    for (int offset = 0; offset < 7; offset++) reset_during_mbist(1, offset);
    for (int offset = 0; offset < 2; offset++) reset_during_mbist(2, offset);
    reset_core_stale_flits(0);
    reset_core_stale_flits(1);
    grants_after_core_reset();
  endtask

  // --------------------------------------------------------------------------
  // memory BIST
  // --------------------------------------------------------------------------

  task automatic await_mbist(output logic [25:0] status);
    for (int poll = 0; poll < 40; poll++) begin
      mbist_status(status);
      if (status[0]) break;
    end
    if (!status[0]) fail("MBIST done never rose");
  endtask

  // March C- with two backgrounds: 10 operations a word, 128 words, twice.
  // The specification gives about 2,700 cycles in all. The upper bound adds
  // the done synchronizer and one 6-cycle TAP poll (60 ns) to that figure.
  localparam int MBIST_OPERATION_CYCLES = 10 * 128 * 2;
  localparam int MBIST_CYCLES_MAX       = 2700 + 80;

  task automatic timed_mbist();
    logic [63:0] out;
    longint      requested;
    longint      seen;
    longint      cycles;
    int          polls;

    tap_ir(IR_MBIST_CTRL);
    fork
      tap_scan(1'b0, 1, 64'd1, out);
      begin
        @(u_jtag.updated);
        requested = cycle;
      end
    join

    // one-bit scans of MBIST_STATUS read done alone
    tap_ir(IR_MBIST_STATUS);
    seen = -1;
    for (polls = 0; polls < 200 && seen < 0; polls++) begin
      tap_scan(1'b0, 1, 64'd0, out);
      if (out[0]) seen = cycle;
    end
    cycles = seen - requested;
    $display("MBIST done seen %0d core cycles after the request (%0d polls), bounds %0d to %0d", cycles, polls,
             MBIST_OPERATION_CYCLES, MBIST_CYCLES_MAX);
    $display("FIGURE mbist_cycles %0d", cycles);
    if (seen < 0) fail("MBIST done never rose in a timed run");
    else if (cycles < MBIST_OPERATION_CYCLES || cycles > MBIST_CYCLES_MAX) begin
      fail($sformatf("MBIST took %0d core cycles, outside %0d to %0d", cycles, MBIST_OPERATION_CYCLES,
                     MBIST_CYCLES_MAX));
    end
    tap_dr(IR_MBIST_STATUS, 26, 64'd0, out);
    if (out[25:2] != 0) fail($sformatf("MBIST fail flags %06h", out[25:2]));
  endtask

  task automatic run_mbist();
    logic [63:0] out;
    logic [25:0] status;
    logic [31:0] apb_status;

    // IDCODE after reset, by trst_n and by TMS
    check_idcode("after the TAP reset");
    u_jtag.reset_by_tms();
    check_idcode("after five TMS ones");

    // a scan that pauses halfway, in both registers
    tap_scan(1'b1, 4, 64'(IR_IDCODE), out, 2);
    if (out[1:0] != 2'b01) fail($sformatf("IR capture through Pause-IR is %04b", out[3:0]));
    tap_scan(1'b0, 32, 64'd0, out, 13);
    if (out[31:0] != IDCODE) fail($sformatf("IDCODE through Pause-DR reads %08h", out[31:0]));

    // BYPASS, and an unused code that selects it
    for (int code = 0; code < 2; code++) begin
      tap_dr(code == 0 ? IR_BYPASS : 4'b0101, 17, 64'h0_B38D, out);
      if (out[16:0] != {16'hB38D, 1'b0}) fail($sformatf("BYPASS shifted out %05h", out[16:0]));
    end

    timed_mbist();

    // a full march test passes on all 24 macros; a second request while it runs is ignored
    mbist_request();
    repeat (400) @(posedge clk);
    mbist_request();
    await_mbist(status);
    if (status[25:2] != 0) fail($sformatf("MBIST fail flags %06h", status[25:2]));

    // START while the BIST runs is refused
    setup(1, 0, 0, 1, 0, 0, 0, 8, 4'd7);
    program_registers();
    mbist_request();
    engine_idle = 0;
    apb_write(REG_CTRL, 32'd1);
    repeat (8) @(posedge pclk);
    read_status(apb_status);
    if (!apb_status[STATUS_REFUSED]) fail($sformatf("START during MBIST: STATUS %08h, refused not set", apb_status));
    engine_idle = 1;
    await_mbist(status);
    if (status[25:2] != 0) fail($sformatf("MBIST fail flags %06h", status[25:2]));

    // an MBIST request while a collective runs is refused, and the collective completes
    setup(1, 1, 1, 0, 1, 1, 0, 64, 4'd8);
    program_registers();
    prepare();
    grant_window = 0;
    launch();
    repeat (200) @(posedge clk);
    mbist_request();
    mbist_status(status);
    if (!status[1]) fail("MBIST request during a collective was not refused");
    grant_window = 128;
    finish();
  endtask

  // --------------------------------------------------------------------------
  // registers
  // --------------------------------------------------------------------------

  task automatic config_error(input logic [31:0] coord, input logic [31:0] ring, input logic [31:0] format,
                              input logic [31:0] length, input string what);
    logic [31:0] status;
    apb_write(REG_COORD, coord);
    apb_write(REG_RING, ring);
    apb_write(REG_FORMAT, format);
    apb_write(REG_LENGTH, length);
    engine_idle = 0;
    apb_write(REG_CTRL, 32'd1);
    engine_idle = 1;
    for (int poll = 0; poll < 16; poll++) begin
      read_status(status);
      if (status[STATUS_DONE]) break;
    end
    if (!status[STATUS_DONE] || !status[STATUS_ERROR] || status[STATUS_BUSY]) begin
      fail($sformatf("%s: STATUS %08h, expected done and error", what, status));
    end
    repeat (40) @(posedge clk);
  endtask

  // START written in one of the cycles in which a collective ends. It is
  // refused while STATUS still reads busy, and a refused START must never
  // run, even when the core has already gone idle behind the synchronizer.
  task automatic start_as_collective_ends(input int delay, input logic [3:0] id, inout int refused);
    logic [31:0] status;
    setup(1, 0, 0, 1, 0, 0, 0, 8, id);
    program_registers();
    prepare();
    launch();
    while (host_next < host_total && errors == 0) @(posedge clk);
    repeat (delay) @(posedge clk);

    // the partner has all it needs long before a second START could act
    fork
      apb_write(REG_CTRL, 32'd1);
      begin
        while (!partners_finished() && errors == 0) @(posedge clk);
        partners_go = 0;
        host_on = 0;
        tolerate_stale = 1;
      end
    join
    read_status(status);
    await_result_count(cfg_length);
    if (status[STATUS_REFUSED]) begin
      refused++;
      engine_idle = 1;
      wait_status(0, 1, 0, 0);
    end else begin
      // taken as a new collective with the same configuration, so stop it
      apb_write(REG_CTRL, 32'd2);
      wait_status(1, 0, 0, 0);
      engine_idle = 1;
    end
    results_open = 0;
    repeat (40) @(posedge pclk);
    read_status(status);
    if (status[STATUS_BUSY]) fail($sformatf("STATUS %08h after a START at the end of a collective", status));
    settle();
    tolerate_stale = 0;
  endtask

  // s_axis offers a foreign tuser in every cycle, and ABORT is written
  // while the engine takes them. Every flit taken must be counted.
  task automatic dropped_at_abort();
    logic [31:0] status;
    $display("ABORT while s_axis offers a foreign tuser in every cycle");
    setup(1, 0, 0, 0, 0, 0, 0, 200, 4'd3);
    program_registers();
    prepare();
    host_stray_at = 0;
    host_stray_count = 1 << 30;
    launch();
    repeat (80) @(posedge clk);
    abort_running("ABORT with foreign flits on s_axis");
    forget_collective();
    repeat (8) @(posedge pclk);
    read_status(status);
    $display("s_axis took %0d flits of a foreign tuser, STATUS.dropped is %0d", host_handshakes, status[15:8]);
    if (host_handshakes == 0 || host_handshakes >= 255) begin
      fail($sformatf("%0d foreign flits taken cannot be judged against a count that saturates at 255",
                     host_handshakes));
    end else if (status[15:8] != host_handshakes) begin
      fail($sformatf("STATUS.dropped is %0d after ABORT, but s_axis took %0d flits of a foreign tuser",
                     status[15:8], host_handshakes));
    end
  endtask

  task automatic run_apb();
    logic [31:0] status;

    // reset values
    apb_expect(REG_ID, BLOCK_ID);
    apb_expect(REG_STATUS, 32'd0);
    apb_expect(REG_COORD, 32'd0);
    apb_expect(REG_RING, 32'd0);
    apb_expect(REG_FORMAT, 32'd0);
    apb_expect(REG_LENGTH, 32'd0);
    apb_expect(REG_COLL_ID, 32'd0);
    apb_expect(REG_CTRL, 32'd0);

    // read and write back, fields only
    apb_write(REG_COORD, 32'hFFFF_FFFF);
    apb_expect(REG_COORD, 32'h0000_0FFF);
    apb_write(REG_RING, 32'hFFFF_FFFF);
    apb_expect(REG_RING, 32'h0000_0777);
    apb_write(REG_FORMAT, 32'hFFFF_FFFF);
    apb_expect(REG_FORMAT, 32'h0000_0001);
    apb_write(REG_LENGTH, 32'hFFFF_FFFF);
    apb_expect(REG_LENGTH, 32'h0000_FFFF);
    apb_write(REG_COLL_ID, 32'hFFFF_FFFF);
    apb_expect(REG_COLL_ID, 32'h0000_000F);
    apb_write(REG_COORD, 32'h0000_0A5C);
    apb_expect(REG_COORD, 32'h0000_0A5C);
    apb_write(REG_RING, 32'h0000_0123);
    apb_expect(REG_RING, 32'h0000_0123);
    apb_write(REG_LENGTH, 32'h0000_5AA5);
    apb_expect(REG_LENGTH, 32'h0000_5AA5);

    // read-only registers and unlisted addresses
    apb_refused(1'b1, REG_ID, 32'h0);
    apb_expect(REG_ID, BLOCK_ID);
    apb_refused(1'b1, REG_STATUS, 32'hFFFF_FFFF);
    apb_expect(REG_STATUS, 32'd0);
    apb_refused(1'b0, 12'h020, 32'h0);
    apb_refused(1'b1, 12'h020, 32'h1);
    apb_refused(1'b0, 12'hFFC, 32'h0);
    apb_refused(1'b1, 12'h80C, 32'h0000_0FFF);
    apb_refused(1'b1, 12'h00E, 32'hFFFF_FFFF);
    apb_expect(REG_COORD, 32'h0000_0A5C);
    apb_expect(REG_STATUS, 32'd0);

    // each configuration error
    apb_write(REG_COLL_ID, 32'd2);
    config_error(32'h000, 32'h000, 32'd0, 32'd8, "no step");
    config_error(32'h000, 32'h005, 32'd0, 32'd8, "ring exponent 5 in X");
    config_error(32'h000, 32'h700, 32'd0, 32'd8, "ring exponent 7 in Z");
    config_error(32'h002, 32'h001, 32'd0, 32'd8, "x outside a ring of 2");
    config_error(32'h400, 32'h201, 32'd0, 32'd8, "z outside a ring of 4");
    config_error(32'h000, 32'h001, 32'd0, 32'd0, "zero length");
    config_error(32'h000, 32'h001, 32'd1, 32'd7, "odd length in BF16");

    // the first collective after reset uses id 0; START clears done and error
    setup(1, 1, 0, 1, 1, 0, 0, 24, 4'd0);
    program_registers();
    prepare();
    launch();
    finish();

    // writes and START while busy are refused, and the collective is unharmed
    setup(2, 1, 0, 2, 1, 0, 0, 32, 4'd4);
    program_registers();
    prepare();
    grant_window = 0;
    launch();
    repeat (100) @(posedge clk);
    apb_refused(1'b1, REG_COORD, 32'h0000_0001);
    apb_refused(1'b1, REG_RING, 32'h0000_0001);
    apb_refused(1'b1, REG_FORMAT, 32'h0000_0001);
    apb_refused(1'b1, REG_LENGTH, 32'h0000_0003);
    apb_refused(1'b1, REG_COLL_ID, 32'h0000_0009);
    apb_expect(REG_COORD, 32'h0000_0012);
    apb_expect(REG_RING, 32'h0000_0012);
    apb_expect(REG_FORMAT, 32'd0);
    apb_expect(REG_LENGTH, 32'd32);
    apb_expect(REG_COLL_ID, 32'd4);
    apb_write(REG_CTRL, 32'd1);
    read_status(status);
    if (!status[STATUS_BUSY] || !status[STATUS_REFUSED]) fail($sformatf("START while busy: STATUS %08h", status));
    grant_window = 128;
    finish(0, 1);

    // START every third cycle around the end of a collective
    begin
      int refused;
      refused = 0;
      for (int delay = 0; delay < 72; delay += 3) begin
        start_as_collective_ends(delay, (delay % 2 == 0) ? 4'd6 : 4'd9, refused);
      end
      $display("START at the end of a collective: %0d of 24 refused", refused);
      if (refused == 0 || refused == 24) fail("START sweep did not cross the end of busy");
    end

    // ABORT stops a collective; the next one runs clean
    // Own partials enter only granted slots, so the step 0 partner grants
    // the whole vector while the later steps' partners stay silent.
    setup(1, 1, 1, 1, 1, 1, 0, 16, 4'd10);
    program_registers();
    prepare();
    grant_window = 128;
    step_limit[1] = 0;
    step_limit[2] = 0;
    launch();
    repeat (150) @(posedge clk);
    if (host_next != host_total) fail("s_axis did not take the vector into reserved slots");
    if (results_taken != 0) fail("a result left m_axis while the later steps' partners were silent");
    forget_collective();
    apb_write(REG_CTRL, 32'd2);
    for (int poll = 0; poll < 16; poll++) begin
      read_status(status);
      if (status[STATUS_DONE]) break;
    end
    if (!status[STATUS_DONE] || !status[STATUS_ERROR] || status[STATUS_BUSY]) begin
      fail($sformatf("ABORT: STATUS %08h, expected done and error", status));
    end
    repeat (40) @(posedge clk);
    tolerate_stale = 0;
    grant_window = 128;
    step_limit[1] = -1;
    step_limit[2] = -1;
    setup(1, 1, 1, 1, 1, 1, 0, 16, 4'd11);
    program_registers();
    prepare();
    launch();
    finish();

    // a foreign tuser is dropped and counted
    setup(1, 1, 0, 0, 0, 0, 0, 24, 4'd12);
    program_registers();
    prepare();
    host_stray_at = 5;
    host_stray_count = 260;
    launch();
    finish(0, 0, 1, 255);

    // link flits that no slot expects are dropped with an error
    for (int kind = 1; kind <= 3; kind++) begin
      setup(1, 1, 0, 0, 0, 0, 0, 24, 4'(kind));
      program_registers();
      prepare();
      inject_kind[(kind == 2) ? 2 : 0] = kind;
      launch();
      finish(1, 0);
      inject_kind[(kind == 2) ? 2 : 0] = 0;
    end
    for (int kind = 3; kind <= 4; kind++) begin
      setup(1, 1, 0, 0, 0, 0, 1, 24, 4'(kind + 4));
      program_registers();
      prepare();
      inject_kind[0] = kind;
      launch();
      finish(1, 0);
      inject_kind[0] = 0;
    end

    // an early tlast is an error, and the engine still takes the whole vector
    setup(1, 1, 0, 0, 0, 0, 0, 24, 4'd13);
    program_registers();
    prepare();
    host_early_last_at = 9;
    launch();
    finish(1, 0);

    // ABORT while idle changes nothing
    apb_write(REG_CTRL, 32'd2);
    repeat (8) @(posedge pclk);
    read_status(status);
    if (status[3:0] != 4'b0110) fail($sformatf("ABORT while idle: STATUS %08h, expected done and error kept", status));

    // ABORT right behind START acts once the handshake has closed
    setup(1, 1, 0, 0, 0, 0, 0, 24, 4'd14);
    program_registers();
    prepare();
    launch();
    apb_write(REG_CTRL, 32'd2);
    forget_collective();
    for (int poll = 0; poll < 16; poll++) begin
      read_status(status);
      if (status[STATUS_DONE] && !status[STATUS_BUSY]) break;
    end
    if (status[3:0] != 4'b0110) fail($sformatf("ABORT after START: STATUS %08h, expected done and error", status));
    repeat (40) @(posedge clk);
    tolerate_stale = 0;
    setup(1, 1, 0, 0, 0, 0, 0, 24, 4'd15);
    program_registers();
    prepare();
    launch();
    finish();

    dropped_at_abort();
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    #(RUN_LIMIT_NS * 1.0);
    fail($sformatf("run time limit of %0d ns reached", RUN_LIMIT_NS));
    $finish;
  end

  initial begin
    rst_n = 1'b0;
    judged = 0;
    errors = 0;
    epoch = 0;
    engine_idle = 1;
    host_on = 0;
    host_gap_percent = 0;
    results_open = 0;
    allow_waits = 0;
    stall_after = -1;
    stall_until = -1;
    ready_drop_percent = 0;
    ready_drop_from = 0;
    ready_period = 0;
    special_percent = 0;
    exp_low = 118;
    exp_high = 136;
    use_pairs = 0;
    clear_controls();
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = '0;
    m_axis_tready = 1'b1;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test)) test = "workload";
    configure(1, 0, 0, 0, 0, 0, 0, 1, 4'd0, seed);
    refresh_reference();
    new_epoch();

    // all three resets together from the start, at their minimum length in the reset run
    if (test == "resets") reset_all(CORE_RESET_CYCLES, APB_RESET_CYCLES, TAP_RESET_CYCLES);
    else reset_all(32, 8, 8);
    repeat (8) @(posedge clk);
    judged = 1;

    case (test)
      "workload":         run_workload();
      "ring8_x5":         run_ring8(5);
      "ring8_x2":         run_ring8_x2();
      "bf16":             run_bf16();
      "fp32_special":     run_fp32_special();
      "ring4_same_port":  run_ring4_same_port();
      "slot_protocol":    run_slot_protocol();
      "backpressure":     run_backpressure();
      "latency":          run_latency();
      "resets":           run_resets();
      "mbist":            run_mbist();
      "apb":              run_apb();
      default:            fail($sformatf("unknown test %s", test));
    endcase

    repeat (16) @(posedge clk);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
