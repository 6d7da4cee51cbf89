// ============================================================================
// are_add_path.sv  Operand registers, adder lanes and result assembly
// ============================================================================

module are_add_path
  import are_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // S1 operands and control
  input  logic [FLIT_BITS-1:0] link_data,
  input  logic [FLIT_BITS-1:0] xbar_data,
  input  logic                 write_load,
  input  logic                 write_from_link,
  input  logic                 issue,
  input  logic [1:0]           select_a,
  input  logic [1:0]           select_b,

  // partial-sum buffer
  input  logic [FLIT_BITS-1:0] read_data,
  input  logic                 write_result,
  output logic [FLIT_BITS-1:0] write_data,

  // S5 sum
  output logic [FLIT_BITS-1:0] result
);

  localparam logic [1:0] A_READ  = 2'd0;
  localparam logic [1:0] A_WRITE = 2'd1;
  localparam logic [1:0] B_LINK  = 2'd0;
  localparam logic [1:0] B_XBAR  = 2'd1;

  // adding -0 returns every stored sum unchanged
  localparam logic [31:0] NEG_ZERO = 32'h8000_0000;

  // --------------------------------------------------------------------------
  // S1 to S2 registers
  // --------------------------------------------------------------------------

  logic                 s2_valid;
  logic [FLIT_BITS-1:0] link_operand;
  logic [FLIT_BITS-1:0] xbar_operand;
  logic [FLIT_BITS-1:0] write_hold;
  logic [FLIT_BITS-1:0] write_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    link_operand <= link_data;
    xbar_operand <= xbar_data;
    write_last   <= write_hold;
    if (write_load) begin
      write_hold <= write_from_link ? link_data : xbar_data;
    end
  end

  // --------------------------------------------------------------------------
  // S2 operand select
  // --------------------------------------------------------------------------

  logic [FLIT_BITS-1:0] operand_a;
  logic [FLIT_BITS-1:0] operand_b;

  // One copy of the selects for each element. The copies are kept apart
  // because a single register drove all 512 multiplexers through a long
  // buffer chain.
  for (genvar e = 0; e < 8; e++) begin : g_select
    (* fsm_encoding = "none" *) logic [1:0]  select_a_copy;
    (* fsm_encoding = "none" *) logic [1:0]  select_b_copy;
    logic [31:0] element_a;
    logic [31:0] element_b;

    (* keep *)
    always_ff @(posedge clk) begin
      select_a_copy <= select_a;
      select_b_copy <= select_b;
    end

    always_comb begin
      case (select_a_copy)
        A_READ:  element_a = read_data[32*e +: 32];
        A_WRITE: element_a = write_last[32*e +: 32];
        default: element_a = link_operand[32*e +: 32];
      endcase
    end

    always_comb begin
      case (select_b_copy)
        B_LINK:  element_b = link_operand[32*e +: 32];
        B_XBAR:  element_b = xbar_operand[32*e +: 32];
        default: element_b = NEG_ZERO;
      endcase
    end

    assign operand_a[32*e +: 32] = element_a;
    assign operand_b[32*e +: 32] = element_b;
  end

  // --------------------------------------------------------------------------
  // Adder lanes
  // --------------------------------------------------------------------------

  if (ADDER_LANES == 8) begin : g_lanes8

    for (genvar j = 0; j < 8; j++) begin : g_lane
      are_fp32_add u_add (
        .clk       (clk),
        .rst_n     (rst_n),
        .valid     (s2_valid),
        .operand_a (operand_a[32*j +: 32]),
        .operand_b (operand_b[32*j +: 32]),
        .sum       (result[32*j +: 32])
      );
    end

  end else if (ADDER_LANES == 4) begin : g_lanes4

    // lane k takes element 2k, then element 2k+1 in the next cycle
    logic       second;
    logic [2:0] first_delay;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        second      <= 1'b0;
        first_delay <= '0;
      end else begin
        second      <= s2_valid;
        first_delay <= {first_delay[1:0], s2_valid};
      end
    end

    for (genvar k = 0; k < 4; k++) begin : g_lane
      logic [31:0] hold_a;
      logic [31:0] hold_b;
      logic [31:0] sum;
      logic [31:0] even_sum;

      always_ff @(posedge clk) begin
        if (s2_valid) begin
          hold_a <= operand_a[64*k + 32 +: 32];
          hold_b <= operand_b[64*k + 32 +: 32];
        end
        if (first_delay[2]) begin
          even_sum <= sum;
        end
      end

      are_fp32_add u_add (
        .clk       (clk),
        .rst_n     (rst_n),
        .valid     (s2_valid || second),
        .operand_a (second ? hold_a : operand_a[64*k +: 32]),
        .operand_b (second ? hold_b : operand_b[64*k +: 32]),
        .sum       (sum)
      );

      assign result[64*k +: 64] = {sum, even_sum};
    end

  end else begin : g_lanes_invalid

    // no such module: any other lane count stops elaboration
    are_adder_lanes_must_be_4_or_8 u_invalid ();

  end

  // --------------------------------------------------------------------------
  // Buffer write data
  // --------------------------------------------------------------------------

  assign write_data = write_result ? result : write_hold;

endmodule
