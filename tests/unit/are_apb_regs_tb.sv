// ============================================================================
// are_apb_regs_tb.sv  Unit testbench of STATUS across the crossing
// ============================================================================

`timescale 1ns / 1ps

module are_apb_regs_tb;

  localparam real PCLK_PERIOD = 10.0;
  localparam real CLK_PERIOD  = 1.111;
  localparam real SKEW        = 0.15;
  localparam int  OFFSETS     = 4;
  localparam int  DONE_READS  = 6;
  localparam int  READ_LIMIT  = 200;
  localparam real DRIVE_DELAY = 1.0;
  localparam real TIME_LIMIT  = 100000.0;

  localparam logic [11:0] ADDR_CTRL   = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;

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
  logic        core_busy = 1'b0;
  logic        core_done = 1'b0;
  logic        core_error = 1'b0;
  logic        core_refused = 1'b0;
  logic [7:0]  core_dropped_gray = '0;

  initial begin
    pclk = 1'b0;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  initial begin
    clk = 1'b0;
    #0.37;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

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
    .core_busy         (core_busy),
    .core_done         (core_done),
    .core_error        (core_error),
    .core_refused      (core_refused),
    .core_dropped_gray (core_dropped_gray)
  );

  // ==========================================================================
  // Checking
  // ==========================================================================

  int unsigned errors = 0;

  task automatic error(input string what);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("BENCH ERROR at %0t: %s", $time, what);
    end
  endtask

  // ==========================================================================
  // Core side
  // ==========================================================================

  // The core's status flags change on one clk edge and reach the block's
  // inputs at the given delays after the call, as through paths of
  // different length to each synchronizer.
  task automatic core_status(input logic busy, input logic done, input logic error_flag,
                             input real busy_delay, input real done_delay, input real error_delay);
    fork
      begin
        #(busy_delay);
        core_busy = busy;
      end
      begin
        #(done_delay);
        core_done = done;
      end
      begin
        #(error_delay);
        core_error = error_flag;
      end
    join
  endtask

  // requests through two clk flops, acknowledged as seen
  logic [1:0] start_seen = 2'b00;
  logic [1:0] abort_seen = 2'b00;

  always @(posedge clk) begin
    start_seen        <= {start_seen[0], start_request};
    abort_seen        <= {abort_seen[0], abort_request};
    start_acknowledge <= start_seen[1];
    abort_acknowledge <= abort_seen[1];
  end

  // ==========================================================================
  // APB side
  // ==========================================================================

  // Called and returning DRIVE_DELAY after a pclk edge, so that the pins
  // never change on an edge. Transfers follow each other with no idle
  // cycle, so STATUS is sampled on every second pclk edge.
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
  bit          ended;

  // every read after START shows busy, or done with the true error
  task automatic judge(input logic [31:0] status, input logic true_error, input string what);
    if (status[0]) begin
      busy_reads++;
    end else if (status[1] && status[2] == true_error) begin
      done_reads++;
    end else begin
      error($sformatf("%s: STATUS reads busy %0b, done %0b, error %0b; the core had done with error %0b", what,
                      status[0], status[1], status[2], true_error));
    end
  endtask

  // One collective: START, then the end (ABORT or normal) that reaches
  // the inputs about offset pclk cycles after the core acts, with done
  // and error (ABORT) or busy and done (normal end) skewed around one
  // pclk edge.
  task automatic collective(input bit abort, input int offset);
    string       what;
    logic [31:0] status;
    int          reads;

    if (abort) what = $sformatf("ABORT, offset %0d", offset);
    else what = $sformatf("normal end, offset %0d", offset);
    busy_reads = 0;
    done_reads = 0;
    ended = 0;

    apb_access(1'b1, ADDR_CTRL, 32'd1, status);
    fork
      begin
        wait (start_seen[1]);
        @(posedge clk);
        core_status(1'b1, 1'b0, 1'b0, 0.0, 0.0, 0.0);
        if (abort) begin
          wait (abort_seen[1]);
        end else begin
          repeat (200) @(posedge clk);
        end
        repeat (offset) @(posedge pclk);
        @(posedge pclk);
        #(PCLK_PERIOD - SKEW);
        if (abort) core_status(1'b0, 1'b1, 1'b1, 0.0, 0.0, 2.0 * SKEW);
        else core_status(1'b0, 1'b1, 1'b0, 0.0, 2.0 * SKEW, 2.0 * SKEW);
        ended = 1;
      end
      begin
        reads = 0;
        while (done_reads < DONE_READS && reads < READ_LIMIT) begin
          if (abort && reads == 10) apb_access(1'b1, ADDR_CTRL, 32'd2, status);
          apb_access(1'b0, ADDR_STATUS, 32'd0, status);
          judge(status, abort, what);
          reads++;
        end
      end
    join
    apb_idle();

    $display("%s: %0d reads busy, %0d reads done", what, busy_reads, done_reads);
    if (!ended || busy_reads == 0 || done_reads < DONE_READS) begin
      error($sformatf("%s: STATUS never showed busy and then done", what));
    end

    // the acknowledges fall before the next START
    wait (!start_acknowledge && !abort_acknowledge);
    repeat (8) @(posedge pclk);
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

  initial begin
    repeat (4) @(posedge pclk);
    #(DRIVE_DELAY);
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    #(DRIVE_DELAY);

    for (int offset = 0; offset < OFFSETS; offset++) begin
      collective(1'b1, offset);
      collective(1'b0, offset);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
