// ============================================================================
// are_status_tb.sv  Unit testbench of sequencer STATUS through the crossing
// ============================================================================

`timescale 1ns / 1ps

module are_status_tb;

  localparam real PCLK_PERIOD   = 10.0;
  localparam real CLK_PERIOD    = 1.111;
  localparam real DRIVE_DELAY   = 1.0;
  localparam int  DONE_READS    = 4;
  localparam int  READ_LIMIT    = 300;
  localparam int  RESET_CYCLES  = 16;
  localparam int  HELD          = 1 << 30;
  localparam real TIME_LIMIT    = 5000000.0;

  localparam logic [11:0] ADDR_CTRL    = 12'h004;
  localparam logic [11:0] ADDR_STATUS  = 12'h008;
  localparam logic [11:0] ADDR_COORD   = 12'h00C;
  localparam logic [11:0] ADDR_RING    = 12'h010;
  localparam logic [11:0] ADDR_FORMAT  = 12'h014;
  localparam logic [11:0] ADDR_LENGTH  = 12'h018;
  localparam logic [11:0] ADDR_COLL_ID = 12'h01C;

  // kinds of collective
  localparam int NORMAL        = 0;
  localparam int PORT_ERROR    = 1;
  localparam int LOCAL_ERROR   = 2;
  localparam int REJECTED      = 3;
  localparam int ABORT_RUNNING = 4;
  localparam int ABORT_EARLY   = 5;
  localparam int ABORT_IDLE    = 6;
  localparam int RESET_RUNNING = 7;
  localparam int RESET_DONE    = 8;
  localparam int KINDS         = 9;

  logic pclk;
  logic clk;
  logic presetn = 1'b0;
  logic rst_n = 1'b0;

  // ==========================================================================
  // Options and checking
  // ==========================================================================

  int unsigned seed = 1;
  int unsigned collectives = 300;
  int unsigned delay_max = 555;
  int unsigned noise;
  int unsigned errors = 0;

  function automatic int unsigned roll(input int unsigned range);
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 17);
    noise = noise ^ (noise << 5);
    return (range == 0) ? 0 : noise % range;
  endfunction

  task automatic error(input string what);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("BENCH ERROR at %0t: %s", $time, what);
    end
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real clk_phase = 0.37;

  initial begin
    pclk = 1'b0;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // The phase is drawn from the seed at time 0, so it is read just after.
  initial begin
    clk = 1'b0;
    #0.001;
    #(clk_phase);
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Sequencer and register file
  // ==========================================================================

  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic [3:0]  apb_coord_x;
  logic [3:0]  apb_coord_y;
  logic [3:0]  apb_coord_z;
  logic [2:0]  apb_ring_x;
  logic [2:0]  apb_ring_y;
  logic [2:0]  apb_ring_z;
  logic        apb_format_bf16;
  logic [15:0] apb_length;
  logic [3:0]  apb_coll_id;
  logic        start_request;
  logic        abort_request;

  // clk domain side of the crossing, and the same bits at the synchronizers
  logic        start_acknowledge;
  logic        abort_acknowledge;
  logic [2:0]  status_code;
  logic        status_refused;
  logic [7:0]  status_dropped_gray;
  logic [13:0] crossing;
  logic [13:0] arrived;

  logic [5:0][2:0]      cfg_nsteps;
  logic [2:0]           first_port;
  logic                 ctl_start;
  logic                 ctl_abort;
  logic [5:0]           ctl_done;
  logic [5:0]           ctl_error;
  logic                 local_results_done;
  logic                 local_error;
  logic                 local_drop;

  are_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .apb_coord_x         (apb_coord_x),
    .apb_coord_y         (apb_coord_y),
    .apb_coord_z         (apb_coord_z),
    .apb_ring_x          (apb_ring_x),
    .apb_ring_y          (apb_ring_y),
    .apb_ring_z          (apb_ring_z),
    .apb_format_bf16     (apb_format_bf16),
    .apb_length          (apb_length),
    .apb_coll_id         (apb_coll_id),
    .start_request       (start_request),
    .start_acknowledge   (start_acknowledge),
    .abort_request       (abort_request),
    .abort_acknowledge   (abort_acknowledge),
    .status_code         (status_code),
    .status_refused      (status_refused),
    .status_dropped_gray (status_dropped_gray),
    .bist_request        (1'b0),
    .bist_acknowledge    (),
    .bist_done           (),
    .bist_refused        (),
    .bist_fail           (),
    .cfg_id              (),
    .cfg_bf16            (),
    .cfg_length          (),
    .cfg_nsteps          (cfg_nsteps),
    .cfg_steps           (),
    .cfg_next            (),
    .first_port          (first_port),
    .ctl_start           (ctl_start),
    .ctl_abort           (ctl_abort),
    .ctl_done            (ctl_done),
    .ctl_error           (ctl_error),
    .mbist_start         (),
    .mbist_done          (6'h00),
    .mbist_fail          ('0),
    .local_results_done  (local_results_done),
    .local_error         (local_error),
    .local_drop          (local_drop)
  );

  // Every clk to pclk wire takes its own delay of 0 to delay_max ps,
  // drawn again for each change.
  assign crossing = {abort_acknowledge, start_acknowledge, status_refused, status_dropped_gray, status_code};

  for (genvar i = 0; i < 14; i++) begin : g_wire
    real wire_delay;
    always @(crossing[i]) begin
      wire_delay = roll(delay_max + 1) / 1000.0;
      arrived[i] <= #(wire_delay) crossing[i];
    end
  end

  are_apb_regs u_apb_regs (
    .clk               (pclk),
    .rst_n             (presetn),
    .paddr             (paddr),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .coord_x           (apb_coord_x),
    .coord_y           (apb_coord_y),
    .coord_z           (apb_coord_z),
    .ring_x            (apb_ring_x),
    .ring_y            (apb_ring_y),
    .ring_z            (apb_ring_z),
    .format_bf16       (apb_format_bf16),
    .length            (apb_length),
    .coll_id           (apb_coll_id),
    .start_request     (start_request),
    .start_acknowledge (arrived[12]),
    .abort_request     (abort_request),
    .abort_acknowledge (arrived[13]),
    .core_status_code  (arrived[2:0]),
    .core_refused      (arrived[11]),
    .core_dropped_gray (arrived[10:3])
  );

  // ==========================================================================
  // Partitions and local endpoint
  // ==========================================================================

  // plan of the next collective, taken at ctl_start
  int  finish_at [6];
  int  error_at [6];
  int  results_at;
  int  input_flits;
  int  valid_percent;
  int  wrong_percent;
  bit  local_error_wanted;

  // Each partition registers ctl_start and ctl_abort and reports done and
  // error as levels.
  logic [5:0] start_in;
  logic [5:0] abort_in;
  logic [5:0] port_running;
  int         port_cycles [6];

  always @(posedge clk) begin
    for (int p = 0; p < 6; p++) begin
      if (!rst_n) begin
        start_in[p]     <= 1'b0;
        abort_in[p]     <= 1'b0;
        port_running[p] <= 1'b0;
        ctl_done[p]     <= 1'b0;
        ctl_error[p]    <= 1'b0;
      end else begin
        start_in[p] <= ctl_start;
        abort_in[p] <= ctl_abort;
        if (abort_in[p]) begin
          port_running[p] <= 1'b0;
          ctl_done[p]     <= 1'b1;
        end else if (start_in[p] && !port_running[p]) begin
          port_running[p] <= 1'b1;
          ctl_done[p]     <= 1'b0;
          ctl_error[p]    <= 1'b0;
          port_cycles[p]  = 0;
        end else if (port_running[p]) begin
          port_cycles[p] = port_cycles[p] + 1;
          if (port_cycles[p] == error_at[p]) ctl_error[p] <= 1'b1;
          if (port_cycles[p] == finish_at[p]) begin
            port_running[p] <= 1'b0;
            ctl_done[p]     <= 1'b1;
          end
        end
      end
    end
  end

  // The local endpoint takes flits while tready, which it registers, and
  // reports a flit of a foreign tuser two cycles after it was taken, so a
  // flit taken in the cycle after ctl_abort still counts.
  logic input_run;
  logic tready;
  logic offered;
  logic foreign;
  logic pin_valid;
  logic pin_foreign;
  int   taken;
  int   local_cycles;
  int   quiet_cycles;
  bit   error_sent;

  always @(posedge clk) begin
    offered = (roll(100) < valid_percent);
    foreign = (roll(100) < wrong_percent);
    if (!rst_n) begin
      input_run          <= 1'b0;
      tready             <= 1'b0;
      pin_valid          <= 1'b0;
      pin_foreign        <= 1'b0;
      local_drop         <= 1'b0;
      local_error        <= 1'b0;
      local_results_done <= 1'b0;
    end else begin
      tready      <= input_run & ~ctl_start & ~ctl_abort;
      pin_valid   <= offered & tready;
      pin_foreign <= foreign;
      local_drop  <= pin_valid & pin_foreign;
      local_error <= 1'b0;
      local_cycles = local_cycles + 1;
      quiet_cycles = input_run ? 0 : quiet_cycles + 1;

      if (ctl_start) begin
        input_run          <= 1'b1;
        local_results_done <= 1'b0;
        taken        = 0;
        local_cycles = 0;
        error_sent   = 0;
      end else begin
        if (ctl_abort) begin
          input_run <= 1'b0;
        end else if (offered && tready && !foreign) begin
          taken = taken + 1;
          if (taken >= input_flits) input_run <= 1'b0;
          if (local_error_wanted && !error_sent) begin
            local_error <= 1'b1;
            error_sent = 1;
          end
        end

        // the last result leaves a few cycles after the last flit came in
        if (!input_run && quiet_cycles > 4 && local_cycles >= results_at) local_results_done <= 1'b1;
      end
    end
  end

  // the count that STATUS.dropped must show, from the START that clears it
  logic [7:0] drops = '0;
  bit         clear_drops = 0;

  always @(posedge clk) begin
    if (clear_drops) begin
      drops <= '0;
      clear_drops = 0;
    end else if (rst_n && local_drop && drops != 8'hFF) begin
      drops <= drops + 8'h01;
    end
  end

  // ==========================================================================
  // APB side
  // ==========================================================================

  // called and returning DRIVE_DELAY after a pclk edge
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(posedge pclk);
    #(DRIVE_DELAY);
    penable = 1'b1;
    @(posedge pclk);
    #(DRIVE_DELAY);
    while (!pready) begin
      @(posedge pclk);
      #(DRIVE_DELAY);
    end
    read_data = prdata;
    if (pslverr) error($sformatf("access to %03h gave pslverr", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    apb_access(1'b1, address, data, ignored);
  endtask

  task automatic apb_idle();
    psel    = 1'b0;
    penable = 1'b0;
    @(posedge pclk);
    #(DRIVE_DELAY);
  endtask

  // ==========================================================================
  // Reads
  // ==========================================================================

  bit          true_error;
  bit          reset_seen;
  bit          done_shown;
  bit          abort_wanted;
  bit          events_over;
  int unsigned done_reads;
  int unsigned idle_reads;
  int unsigned busy_reads;
  int unsigned total_reads = 0;
  string       what;

  // Every read shows busy, done with the collective's error and its count,
  // or, once a core reset has acted, idle with nothing to report. Busy
  // does not come back after done unless a core reset acted. A core
  // reset clears the count in one step while the code shows busy, so a
  // busy read after it may show any count.
  task automatic judge(input logic [31:0] status);
    logic [7:0] dropped;
    string      note;
    dropped = status[15:8];
    note = reset_seen ? ", core reset" : "";
    total_reads++;
    if (status[3]) error($sformatf("%s: STATUS %08h shows refused", what, status));
    if (status[0] && !status[1] && (true_error || !status[2]) && (reset_seen || (dropped <= drops && !done_shown))) begin
      busy_reads++;
      idle_reads = 0;
      done_reads = 0;
    end else if (!status[0] && status[1] && status[2] == true_error && dropped == drops) begin
      done_reads++;
      idle_reads = 0;
      done_shown = 1;
    end else if (!status[0] && !status[1] && !status[2] && dropped == 8'h00 && reset_seen) begin
      idle_reads++;
      done_reads = 0;
    end else begin
      error($sformatf("%s: STATUS %08h reads busy %0b, done %0b, error %0b, dropped %0d; the collective has error %0b, dropped %0d%s",
                      what, status, status[0], status[1], status[2], dropped, true_error, drops, note));
      done_reads = 0;
      idle_reads = 0;
    end
  endtask

  // back-to-back reads with a random gap now and then, and the ABORT when
  // the events ask for it, until the outcome has held for DONE_READS reads
  task automatic read_until_settled(input bit idle_end);
    logic [31:0] status;
    int          reads;
    bit          settled;
    reads = 0;
    settled = 0;
    done_reads = 0;
    idle_reads = 0;
    busy_reads = 0;
    while (!settled && reads < READ_LIMIT) begin
      if (abort_wanted) begin
        apb_write(ADDR_CTRL, 32'd2);
        abort_wanted = 0;
      end
      if (roll(6) == 0) begin
        repeat (1 + roll(3)) apb_idle();
      end
      apb_access(1'b0, ADDR_STATUS, 32'd0, status);
      judge(status);
      reads++;
      settled = events_over && !abort_wanted && (idle_end ? idle_reads : done_reads) >= DONE_READS;
    end
    if (!settled) error($sformatf("%s: STATUS did not settle in %0d reads", what, READ_LIMIT));
    apb_idle();
  endtask

  // ==========================================================================
  // Collectives
  // ==========================================================================

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    reset_seen = 1;
    repeat (RESET_CYCLES + roll(4)) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic configure(input int kind);
    int exponent [3];
    int length;
    for (int d = 0; d < 3; d++) exponent[d] = 0;
    exponent[roll(3)] = 1 + roll(3);
    if (roll(2) == 0) exponent[roll(3)] = 1 + roll(2);
    length = 1 + roll(64);
    if (kind == REJECTED) begin
      case (roll(3))
        0: length = 0;
        1: exponent = '{0, 0, 0};
        default: exponent[0] = 5;
      endcase
    end
    apb_write(ADDR_RING, {21'd0, 3'(exponent[2]), 1'b0, 3'(exponent[1]), 1'b0, 3'(exponent[0])});
    apb_write(ADDR_COORD, {20'd0, 4'(roll(1 << exponent[2])), 4'(roll(1 << exponent[1])), 4'(roll(1 << exponent[0]))});
    apb_write(ADDR_LENGTH, {16'd0, 16'(length)});
    apb_write(ADDR_COLL_ID, {28'd0, 4'(roll(16))});
  endtask

  task automatic plan(input int kind);
    bit held;
    held = (kind == ABORT_RUNNING || kind == ABORT_EARLY || kind == RESET_RUNNING);
    for (int p = 0; p < 6; p++) begin
      finish_at[p] = held ? HELD : 12 + roll(120);
      error_at[p] = HELD;
    end
    results_at = held ? HELD : roll(100);
    input_flits = held ? HELD : 1 + roll(24);
    valid_percent = 30 + roll(71);
    wrong_percent = (roll(3) == 0) ? (held ? 100 : 60) : roll(40);
    local_error_wanted = (kind == LOCAL_ERROR);
  endtask

  task automatic collective(input int kind);
    true_error = (kind == PORT_ERROR || kind == LOCAL_ERROR || kind == REJECTED ||
                  kind == ABORT_RUNNING || kind == ABORT_EARLY);
    case (kind)
      NORMAL:        what = "normal end";
      PORT_ERROR:    what = "partition error";
      LOCAL_ERROR:   what = "local error";
      REJECTED:      what = "rejected configuration";
      ABORT_RUNNING: what = "ABORT while running";
      ABORT_EARLY:   what = "ABORT written with START";
      ABORT_IDLE:    what = "ABORT after the end";
      RESET_RUNNING: what = "core reset while running";
      default:       what = "core reset after the end";
    endcase

    configure(kind);
    plan(kind);
    reset_seen = 0;
    done_shown = 0;
    abort_wanted = 0;
    events_over = 0;
    clear_drops = 1;
    apb_write(ADDR_CTRL, 32'd1);
    if (kind == ABORT_EARLY) apb_write(ADDR_CTRL, 32'd2);

    fork
      begin
        if (kind != REJECTED && kind != ABORT_EARLY) begin
          wait (ctl_start);
          if (kind == PORT_ERROR) begin
            error_at[first_port] = 10 + roll(20);
            finish_at[first_port] = error_at[first_port] + 3 + roll(40);
          end
          repeat (roll(200)) @(posedge clk);
          if (kind == ABORT_RUNNING) begin
            if (roll(20) == 0) repeat (400) @(posedge clk);
            abort_wanted = 1;
          end
          if (kind == RESET_RUNNING) core_reset();
        end
        events_over = 1;
      end
      read_until_settled(kind == RESET_RUNNING);
    join

    if (kind == ABORT_IDLE) begin
      abort_wanted = 1;
      read_until_settled(1'b0);
    end
    if (kind == RESET_DONE) begin
      core_reset();
      read_until_settled(1'b1);
    end
    if (kind == RESET_RUNNING && roll(2) == 0) begin
      abort_wanted = 1;
      read_until_settled(1'b1);
    end

    // the handshakes have closed before the next START
    wait (!start_acknowledge && !abort_acknowledge && !start_request && !abort_request);
    repeat (2 + roll(4)) @(posedge pclk);
    #(DRIVE_DELAY);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    #(TIME_LIMIT);
    error("time limit reached");
    $display("BENCH FAIL");
    $finish;
  end

  int unsigned kind_count [KINDS];

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("collectives=%d", collectives));
    void'($value$plusargs("delay_max=%d", delay_max));
    noise = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (noise == 0) noise = 1;
    clk_phase = roll(1111) / 1000.0;
    $display("seed %0d, %0d collectives, wire delays 0 to %0d ps", seed, collectives, delay_max);
    for (int kind = 0; kind < KINDS; kind++) kind_count[kind] = 0;
    plan(NORMAL);

    // both resets, then STATUS reads idle
    repeat (RESET_CYCLES + 4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge pclk);
    #(DRIVE_DELAY);
    presetn = 1'b1;
    repeat (2) @(posedge pclk);
    #(DRIVE_DELAY);
    what = "after reset";
    reset_seen = 1;
    true_error = 0;
    events_over = 1;
    read_until_settled(1'b1);

    for (int n = 0; n < int'(collectives); n++) begin
      int kind;
      kind = roll(KINDS);
      kind_count[kind]++;
      collective(kind);
    end

    $display("%0d reads checked; collectives of each kind: %0d %0d %0d %0d %0d %0d %0d %0d %0d", total_reads,
             kind_count[0], kind_count[1], kind_count[2], kind_count[3], kind_count[4], kind_count[5],
             kind_count[6], kind_count[7], kind_count[8]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
