// ============================================================================
// are_mbist_tb.sv  Unit testbench of the buffer and its memory BIST
// ============================================================================

`timescale 1ns / 1ps

module are_mbist_tb;

  // start pulse to done, and operations of one run
  localparam int BIST_CYCLES = 2562;
  localparam int BIST_READS  = 1280;
  localparam int BIST_WRITES = 1280;
  localparam int WATCHDOG    = 4000;

  logic         clk;
  logic         rst_n = 1'b0;

  logic         read_enable = 1'b0;
  logic [6:0]   read_slot = 7'd0;
  logic [255:0] read_data;
  logic         write_enable = 1'b0;
  logic [6:0]   write_slot = 7'd0;
  logic [255:0] write_data = '0;

  logic         start = 1'b0;
  logic         active;
  logic         done;
  logic [3:0]   fail;
  logic         mbist_read_enable;
  logic [6:0]   mbist_read_address;
  logic         mbist_write_enable;
  logic [6:0]   mbist_write_address;
  logic [63:0]  mbist_write_data;

  initial begin
    clk = 1'b0;
    forever #0.5555 clk = ~clk;
  end

  are_psum_buffer u_buffer (
    .clk                 (clk),
    .read_enable         (read_enable),
    .read_slot           (read_slot),
    .read_data           (read_data),
    .write_enable        (write_enable),
    .write_slot          (write_slot),
    .write_data          (write_data),
    .mbist_active        (active),
    .mbist_read_enable   (mbist_read_enable),
    .mbist_read_address  (mbist_read_address),
    .mbist_write_enable  (mbist_write_enable),
    .mbist_write_address (mbist_write_address),
    .mbist_write_data    (mbist_write_data)
  );

  are_mbist u_mbist (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .active        (active),
    .done          (done),
    .fail          (fail),
    .read_enable   (mbist_read_enable),
    .read_address  (mbist_read_address),
    .write_enable  (mbist_write_enable),
    .write_address (mbist_write_address),
    .write_data    (mbist_write_data),
    .read_data     (read_data)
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

  // BIST requests seen at the macros, counted while active
  int unsigned bist_reads = 0;
  int unsigned bist_writes = 0;

  always @(posedge clk) begin
    if (rst_n && active) begin
      if (mbist_read_enable && mbist_write_enable) begin
        error("BIST read and write in one cycle");
      end
      bist_reads  = bist_reads + int'(mbist_read_enable);
      bist_writes = bist_writes + int'(mbist_write_enable);
    end
  end

  // functional contents, as the bench wrote them
  logic [255:0] model [128];
  logic [255:0] expect_data;
  logic         expect_valid = 1'b0;

  // One cycle of functional traffic: the read data of the last cycle is
  // compared, then the next requests are driven.
  task automatic access(input logic do_read, input logic [6:0] rslot, input logic do_write,
                        input logic [6:0] wslot, input logic [255:0] wdata);
    @(negedge clk);
    if (expect_valid && read_data !== expect_data) begin
      error($sformatf("slot read returned %064h, expected %064h", read_data, expect_data));
    end
    expect_valid = do_read;
    expect_data  = model[rslot];
    if (do_write) begin
      model[wslot] = wdata;
    end
    read_enable  = do_read;
    read_slot    = rslot;
    write_enable = do_write;
    write_slot   = wslot;
    write_data   = wdata;
  endtask

  function automatic logic [255:0] random_flit();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // One start pulse, then wait for done. Returns the cycles from the start
  // cycle to the first cycle with done, and checks active on the way.
  task automatic run_bist(output int cycles, input logic traffic);
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start       = 1'b0;
    bist_reads  = 0;
    bist_writes = 0;
    cycles      = 1;
    if (done !== 1'b0 || fail !== 4'd0 || active !== 1'b1) begin
      error("start did not clear done and fail, or set active");
    end
    while (done !== 1'b1 && cycles < WATCHDOG) begin
      if (active !== 1'b1) begin
        error("active low before done");
      end
      read_enable  = traffic & ($urandom_range(0, 1) == 1);
      read_slot    = 7'($urandom);
      write_enable = traffic & ($urandom_range(0, 1) == 1);
      write_slot   = 7'($urandom);
      write_data   = random_flit();
      @(negedge clk);
      cycles = cycles + 1;
    end
    read_enable  = 1'b0;
    write_enable = 1'b0;
    if (active !== 1'b0) begin
      error("active still high with done");
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  int          cycles;
  logic [6:0]  slot;
  int          stuck_macro;
  logic [3:0]  expect_fail;
  logic [63:0] pattern;

  initial begin
    expect_fail = 4'd0;
    if ($value$plusargs("stuck_macro=%d", stuck_macro)) begin
      expect_fail = 4'(1 << stuck_macro);
    end

    // reset, with a start that must be ignored
    repeat (3) @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (active !== 1'b0 || done !== 1'b0 || fail !== 4'd0) begin
      error("status not clear after reset");
    end
    if (mbist_read_enable !== 1'b0 || mbist_write_enable !== 1'b0) begin
      error("BIST request after reset");
    end

    if (expect_fail == 4'd0) begin
      // functional writes, then reads, of every slot
      for (int index = 0; index < 128; index++) begin
        access(1'b0, 7'd0, 1'b1, 7'(index), random_flit());
      end
      for (int index = 0; index < 128; index++) begin
        access(1'b1, 7'(index), 1'b0, 7'd0, '0);
      end

      // read and write of one slot in one cycle return the old word
      for (int n = 0; n < 2000; n++) begin
        slot = 7'($urandom);
        access(1'b1, slot, $urandom_range(0, 3) != 0, ($urandom_range(0, 1) == 1) ? slot : 7'($urandom), random_flit());
      end
      access(1'b0, 7'd0, 1'b0, 7'd0, '0);
      access(1'b0, 7'd0, 1'b0, 7'd0, '0);
    end

    // full run, functional requests must be ignored
    run_bist(cycles, 1'b1);
    $display("BIST run: %0d cycles, %0d reads, %0d writes, fail %04b", cycles, bist_reads, bist_writes, fail);
    if (cycles != BIST_CYCLES) begin
      error($sformatf("BIST took %0d cycles, expected %0d", cycles, BIST_CYCLES));
    end
    if (bist_reads != BIST_READS || bist_writes != BIST_WRITES) begin
      error("wrong number of BIST operations");
    end
    if (fail !== expect_fail) begin
      error($sformatf("fail %04b, expected %04b", fail, expect_fail));
    end

    // done and fail hold until the next start
    repeat (20) @(negedge clk);
    if (done !== 1'b1 || fail !== expect_fail || active !== 1'b0) begin
      error("status did not hold after the run");
    end

    if (expect_fail == 4'd0) begin
      // every macro holds the final checkerboard word
      for (int index = 0; index < 128; index++) begin
        pattern      = (index % 2 == 0) ? 64'h5555_5555_5555_5555 : 64'hAAAA_AAAA_AAAA_AAAA;
        model[index] = {4{pattern}};
        access(1'b1, 7'(index), 1'b0, 7'd0, '0);
      end
      access(1'b0, 7'd0, 1'b0, 7'd0, '0);
    end

    // a start while active restarts the test
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (1000) begin
      @(negedge clk);
      if (done !== 1'b0) begin
        error("done during a run");
      end
    end
    run_bist(cycles, 1'b0);
    $display("restarted run: %0d cycles, fail %04b", cycles, fail);
    if (cycles != BIST_CYCLES || fail !== expect_fail) begin
      error("restarted run wrong");
    end

    // a reset in the middle of a run stops it
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (700) @(negedge clk);
    rst_n = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    if (active !== 1'b0 || done !== 1'b0 || fail !== 4'd0) begin
      error("status not clear after a reset in a run");
    end
    repeat (50) @(negedge clk);
    if (active !== 1'b0 || done !== 1'b0) begin
      error("BIST resumed after reset");
    end
    run_bist(cycles, 1'b0);
    $display("run after reset: %0d cycles, fail %04b", cycles, fail);
    if (cycles != BIST_CYCLES || fail !== expect_fail) begin
      error("run after reset wrong");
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
