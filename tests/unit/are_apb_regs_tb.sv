// ============================================================================
// are_apb_regs_tb.sv  Unit testbench of STATUS across the crossing
// ============================================================================

`timescale 1ns / 1ps

module are_apb_regs_tb;

  localparam real PCLK_PERIOD = 10.0;
  localparam real CLK_PERIOD  = 1.111;
  localparam real DRIVE_DELAY = 1.0;
  localparam int  DONE_READS  = 6;
  localparam int  READ_LIMIT  = 400;
  localparam int  OFFSETS     = 14;
  localparam real OFFSET_STEP = 0.25;
  localparam real TIME_LIMIT  = 2000000.0;

  localparam logic [11:0] ADDR_CTRL   = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;

  // status codes of the Specification, section Clock domain crossings
  localparam logic [2:0] CODE_IDLE       = 3'b000;
  localparam logic [2:0] CODE_BUSY       = 3'b001;
  localparam logic [2:0] CODE_DONE       = 3'b011;
  localparam logic [2:0] CODE_BUSY_ERROR = 3'b101;
  localparam logic [2:0] CODE_DONE_ERROR = 3'b100;

  localparam int END_NORMAL = 0;
  localparam int END_ERROR  = 1;
  localparam int END_ABORT  = 2;

  logic        pclk;
  logic        clk;
  logic        presetn = 1'b0;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic        start_request;
  logic        start_acknowledge = 1'b0;
  logic        abort_request;
  logic        abort_acknowledge = 1'b0;
  logic [2:0]  code_pins = CODE_IDLE;
  logic        refused_pin = 1'b0;
  logic [7:0]  gray_pins = '0;

  are_apb_regs dut (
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
    .coord_x           (),
    .coord_y           (),
    .coord_z           (),
    .ring_x            (),
    .ring_y            (),
    .ring_z            (),
    .format_bf16       (),
    .length            (),
    .coll_id           (),
    .start_request     (start_request),
    .start_acknowledge (start_acknowledge),
    .abort_request     (abort_request),
    .abort_acknowledge (abort_acknowledge),
    .core_status_code  (code_pins),
    .core_refused      (refused_pin),
    .core_dropped_gray (gray_pins)
  );

  // ==========================================================================
  // Options and checking
  // ==========================================================================

  int unsigned seed = 1;
  int unsigned collectives = 400;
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

  initial begin
    pclk = 1'b0;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // A low phase is stretched to place the next rising edge at rise_at, or
  // at random while jitter is set. A longer core cycle is still within
  // the rule of one step an edge, and it moves the core edges against pclk.
  real rise_at = 0.0;
  bit  jitter = 0;

  initial begin
    clk = 1'b0;
    #0.37;
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = 1'b1;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
      if (rise_at >= $realtime + CLK_PERIOD / 2.0 && rise_at < $realtime + 1.5 * CLK_PERIOD) begin
        #(rise_at - $realtime - CLK_PERIOD / 2.0);
      end else if (jitter && roll(8) == 0) begin
        #(roll(1112) / 1000.0);
      end
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  // Each bit reaches its synchronizer at its own delay after its core edge,
  // set per change from delay_max or from the directed pattern.
  logic [2:0] code = CODE_IDLE;
  logic [7:0] gray = '0;
  real        code_delay [3];
  real        gray_delay [8];

  for (genvar i = 0; i < 3; i++) begin : g_code_wire
    always @(code[i]) code_pins[i] <= #(code_delay[i]) code[i];
  end

  for (genvar i = 0; i < 8; i++) begin : g_gray_wire
    always @(gray[i]) gray_pins[i] <= #(gray_delay[i]) gray[i];
  end

  function automatic bit shows_done(input logic [2:0] value);
    return (value == CODE_DONE) || (value == CODE_DONE_ERROR);
  endfunction

  // one step along idle, busy, done or busy, busy with error, done with error
  function automatic logic [2:0] step(input logic [2:0] from, input logic [2:0] to);
    case (from)
      CODE_IDLE: return (to == CODE_IDLE) ? CODE_IDLE : CODE_BUSY;
      CODE_BUSY: return (to == CODE_DONE_ERROR) ? CODE_BUSY_ERROR : to;
      CODE_DONE: return (to == CODE_DONE) ? CODE_DONE : CODE_BUSY;
      CODE_BUSY_ERROR: return (to == CODE_IDLE || to == CODE_DONE) ? CODE_BUSY : to;
      default: return (to == CODE_DONE_ERROR) ? CODE_DONE_ERROR : CODE_BUSY_ERROR;
    endcase
  endfunction

  // the code that shows busy while the count is not yet settled
  function automatic logic [2:0] busy_of(input logic [2:0] value);
    if (value == CODE_DONE) return CODE_BUSY;
    if (value == CODE_DONE_ERROR) return CODE_BUSY_ERROR;
    return value;
  endfunction

  logic [2:0] target = CODE_IDLE;
  logic [7:0] count = '0;
  bit         clear_count = 0;
  bit         drops_on = 0;
  int unsigned drop_percent = 0;
  bit         drop_once = 0;
  bit         directed = 0;
  int         pattern = 0;
  int         end_edge = -1;
  logic [1:0] start_seen = 2'b00;
  logic [1:0] abort_seen = 2'b00;
  bit         start_taken = 0;
  bit         abort_taken = 0;

  // Delay of a change. In the three edges of a directed end, patterns 0 and
  // 2 delay the error bit and the count by delay_max and send busy and done
  // at once, and patterns 1 and 3 do the opposite.
  function automatic real arrival(input bit error_or_count);
    real late;
    late = delay_max / 1000.0;
    if (!directed || end_edge < 0 || end_edge > 2) return roll(delay_max + 1) / 1000.0;
    return (error_or_count ^ pattern[0]) ? late : 0.0;
  endfunction

  task automatic core_edge();
    logic [2:0] code_next;
    logic [7:0] gray_next;
    logic [7:0] count_next;
    logic [2:0] goal;
    bit         increment;

    // requests through two flops, acknowledged as seen
    start_seen = {start_seen[0], start_request};
    abort_seen = {abort_seen[0], abort_request};
    start_acknowledge <= start_seen[1];
    abort_acknowledge <= abort_seen[1];
    if (start_seen[1]) start_taken = 1;
    if (abort_seen[1]) abort_taken = 1;

    // drops while busy, none in the edge that clears the count
    increment = !clear_count && count != 8'hFF && !shows_done(code) && code != CODE_IDLE &&
                ((drops_on && roll(100) < drop_percent) || drop_once);
    drop_once = 0;
    count_next = clear_count ? 8'h00 : count + 8'(increment);
    clear_count = 0;

    // steps to done only once the count register has settled
    goal = target;
    if (increment || gray != (count ^ (count >> 1))) goal = busy_of(target);
    code_next = step(code, goal);
    gray_next = shows_done(code) ? gray : (count ^ (count >> 1));

    for (int i = 0; i < 3; i++) begin
      if (code_next[i] != code[i]) code_delay[i] = arrival(i == 2);
    end
    for (int i = 0; i < 8; i++) begin
      if (gray_next[i] != gray[i]) gray_delay[i] = arrival(1'b1);
    end
    if (end_edge >= 0) end_edge++;
    code = code_next;
    gray = gray_next;
    count = count_next;
  endtask

  always @(posedge clk) core_edge();

  // ==========================================================================
  // APB side
  // ==========================================================================

  // Called and returning DRIVE_DELAY after a pclk edge. Back-to-back
  // transfers sample STATUS on every second pclk edge. A read called after
  // edge E returns what the synchronizers' first stage took at E - 1.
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

  task automatic apb_idle();
    psel    = 1'b0;
    penable = 1'b0;
    @(posedge pclk);
    #(DRIVE_DELAY);
  endtask

  // ==========================================================================
  // Collectives
  // ==========================================================================

  int unsigned busy_reads;
  int unsigned done_reads;
  int unsigned total_busy_reads = 0;
  int unsigned total_done_reads = 0;
  bit          core_done;
  logic [7:0]  final_count;
  real         anchor;

  // every read after START shows busy, or done with the true error and count
  task automatic judge(input logic [31:0] status, input bit true_error, input string what);
    logic [7:0] dropped;
    dropped = status[15:8];
    if (status[3]) error($sformatf("%s: STATUS %08h shows refused", what, status));
    if (status[0] && !status[1] && (true_error || !status[2]) && dropped <= count) begin
      busy_reads++;
    end else if (!status[0] && status[1] && core_done && status[2] == true_error && dropped == final_count) begin
      done_reads++;
    end else if (!status[0] && status[1] && !core_done) begin
      error($sformatf("%s: STATUS %08h shows done before the core", what, status));
    end else begin
      error($sformatf("%s: STATUS %08h reads busy %0b, done %0b, error %0b, dropped %0d; the core had done with error %0b, dropped %0d",
                      what, status, status[0], status[1], status[2], dropped, true_error, final_count));
    end
  endtask

  // The end of a directed collective is placed so that its first edge comes
  // offset ns before the pclk edge whose first-stage sample a read returns.
  task automatic core_end(input int kind, input real offset);
    logic [2:0] finish;
    real        edge_time;
    int         reads_ahead;

    finish = (kind == END_NORMAL) ? CODE_DONE : CODE_DONE_ERROR;
    drops_on = 0;
    if (directed) begin
      wait (anchor > 0.0);
      reads_ahead = 1;
      while (anchor + 2.0 * PCLK_PERIOD * reads_ahead - offset < $realtime + 3.0 * CLK_PERIOD) reads_ahead++;
      edge_time = anchor + 2.0 * PCLK_PERIOD * reads_ahead - offset;
      rise_at = edge_time;
      #(edge_time - CLK_PERIOD / 4.0 - $realtime);
      drop_once = (pattern < 2);
      target = finish;
      end_edge = 0;
      @(posedge clk);
      rise_at = 0.0;
    end else begin
      drop_once = (roll(2) == 0);
      target = finish;
    end
    wait (code == finish);
    final_count = count;
    core_done = 1;
    end_edge = -1;
  endtask

  task automatic collective(input int kind, input real offset);
    string       what;
    logic [31:0] status;
    int          reads;
    int          busy_edges;
    bit          true_error;

    what = (kind == END_NORMAL) ? "normal end" : ((kind == END_ERROR) ? "end with error" : "ABORT");
    if (directed) what = $sformatf("%s, pattern %0d, offset %0.2f ns", what, pattern, offset);
    true_error = (kind != END_NORMAL);
    busy_reads = 0;
    done_reads = 0;
    core_done = 0;
    anchor = 0.0;
    start_taken = 0;
    abort_taken = 0;
    busy_edges = directed ? 60 : 20 + roll(300);
    drop_percent = directed ? 40 : ((roll(4) == 0) ? 100 : roll(60));

    apb_access(1'b1, ADDR_CTRL, 32'd1, status);
    fork
      begin
        wait (start_taken);
        target = CODE_BUSY;
        clear_count = 1;
        drops_on = 1;
        @(posedge clk);
        repeat (busy_edges) @(posedge clk);
        if (kind == END_ERROR) begin
          target = CODE_BUSY_ERROR;
          repeat (1 + roll(100)) @(posedge clk);
        end
        if (kind == END_ABORT) wait (abort_taken);
        core_end(kind, offset);
      end
      begin
        reads = 0;
        while ((done_reads < DONE_READS || !core_done) && reads < READ_LIMIT) begin
          if (kind == END_ABORT && reads == 3) apb_access(1'b1, ADDR_CTRL, 32'd2, status);
          if (reads == 3 && directed) anchor = $realtime - DRIVE_DELAY - PCLK_PERIOD;
          if (!directed && roll(8) == 0) apb_idle();
          apb_access(1'b0, ADDR_STATUS, 32'd0, status);
          judge(status, true_error, what);
          reads++;
        end
      end
    join
    apb_idle();

    total_busy_reads += busy_reads;
    total_done_reads += done_reads;
    if (busy_reads == 0 || done_reads < DONE_READS) begin
      error($sformatf("%s: STATUS showed busy %0d times and done %0d times", what, busy_reads, done_reads));
    end

    // the acknowledges fall before the next START
    wait (!start_acknowledge && !abort_acknowledge);
    repeat (2 + roll(6)) @(posedge pclk);
    #(DRIVE_DELAY);
  endtask

  // Patterns 0 and 1 end with a last drop, so the count changes one edge
  // before the step to done. Patterns 2 and 3 end without it, so an ABORT
  // steps to busy with error and to done with error on successive edges.
  task automatic directed_ends(input int kind);
    for (int shape = 0; shape < 4; shape++) begin
      pattern = shape;
      for (int offset = 0; offset < OFFSETS; offset++) begin
        collective(kind, OFFSET_STEP * (offset - 1));
      end
    end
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

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("collectives=%d", collectives));
    void'($value$plusargs("delay_max=%d", delay_max));
    noise = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (noise == 0) noise = 1;
    for (int i = 0; i < 3; i++) code_delay[i] = 0.0;
    for (int i = 0; i < 8; i++) gray_delay[i] = 0.0;
    $display("seed %0d, %0d random collectives, delays 0 to %0d ps", seed, collectives, delay_max);

    repeat (4) @(posedge pclk);
    #(DRIVE_DELAY);
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    #(DRIVE_DELAY);

    // directed ends around one pclk edge
    directed = 1;
    directed_ends(END_NORMAL);
    directed_ends(END_ABORT);
    $display("directed: %0d reads busy, %0d reads done", total_busy_reads, total_done_reads);

    // random delays, core edges and ends
    directed = 0;
    jitter = 1;
    total_busy_reads = 0;
    total_done_reads = 0;
    for (int n = 0; n < int'(collectives); n++) begin
      collective(roll(3), 0.0);
    end
    $display("random: %0d reads busy, %0d reads done", total_busy_reads, total_done_reads);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
