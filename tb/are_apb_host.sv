// ============================================================================
// are_apb_host.sv  APB3 requester and APB reset
// ============================================================================

module are_apb_host (
  input  logic        pclk,
  output logic        presetn,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int MAX_WAIT = 16;

  int waits;
  bit timed_out;
  bit cut;

  initial begin
    presetn = 1'b0;
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
    waits = 0;
    timed_out = 0;
    cut = 0;
  end

  // one transfer at a time, requested by the bench through req_pending
  bit          req_pending;
  bit          req_write;
  logic [11:0] req_address;
  logic [31:0] req_data;
  logic [31:0] read_data;
  bit          error;

  // The setup phase is driven at the next rising edge, so a request made just
  // after a falling edge starts its transfer in the cycle that follows. A
  // transfer that meets the APB reset is abandoned and marked cut.
  initial begin
    req_pending = 0;
    forever begin
      wait (req_pending);
      waits = 0;
      timed_out = 0;
      cut = 0;
      read_data = '0;
      error = 1'b0;

      @(posedge pclk);
      psel <= 1'b1;
      penable <= 1'b0;
      pwrite <= req_write;
      paddr <= req_address;
      pwdata <= req_write ? req_data : 32'hDEAD_BEEF;

      @(posedge pclk);
      cut = !presetn;
      penable <= 1'b1;

      @(posedge pclk);
      cut = cut || !presetn;
      while (!cut && !pready && waits < MAX_WAIT) begin
        waits++;
        @(posedge pclk);
        cut = !presetn;
      end
      timed_out = !cut && !pready;
      read_data = prdata;
      error = pslverr;
      psel <= 1'b0;
      penable <= 1'b0;
      req_pending = 0;
    end
  end

  // Asserted at once and released just after a falling edge. Returns after
  // the first of the two synchronizer edges, so a transfer requested then has
  // its setup phase in the first cycle after the reset ends.
  task automatic reset(input int cycles);
    presetn = 1'b0;
    repeat (cycles) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    @(posedge pclk);
  endtask

endmodule
