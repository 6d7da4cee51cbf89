// ============================================================================
// are_local_port.sv  Local stream endpoint of the crossbar
// ============================================================================

module are_local_port
  import are_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // input vector
  input  logic                 s_axis_tvalid,
  output logic                 s_axis_tready,
  input  logic [FLIT_BITS-1:0] s_axis_tdata,
  input  logic                 s_axis_tlast,
  input  logic [3:0]           s_axis_tuser,

  // reduced vector
  output logic                 m_axis_tvalid,
  input  logic                 m_axis_tready,
  output logic [FLIT_BITS-1:0] m_axis_tdata,
  output logic                 m_axis_tlast,
  output logic [3:0]           m_axis_tuser,

  // configuration and control
  input  logic [3:0]           cfg_id,
  input  logic                 cfg_bf16,
  input  logic [15:0]          cfg_length,
  input  logic [DEST_BITS-1:0] first_port,
  input  logic                 ctl_start,
  input  logic                 ctl_abort,
  input  logic [5:0]           grant_valid,
  input  logic [5:0][3:0]      grant_step,

  // crossbar source 6
  output logic                 source_valid,
  output logic [FLIT_BITS-1:0] source_flit,
  output logic [TAG_BITS-1:0]  source_tag,
  output logic [DEST_BITS-1:0] source_dest,
  input  logic                 source_credit,

  // crossbar destination 6
  input  logic                 dest_valid,
  input  logic [FLIT_BITS-1:0] dest_flit,
  input  logic [15:0]          dest_index,
  output logic                 dest_credit,

  // to the sequencer
  output logic results_done,
  output logic error,
  output logic drop
);

  localparam int INPUT_DEPTH = 4;

  logic [16:0] increment;

  assign increment = cfg_bf16 ? 17'd2 : 17'd1;

  // ==========================================================================
  // Input register at the pins
  // ==========================================================================

  logic                 pin_valid;
  logic [FLIT_BITS-1:0] pin_data;
  logic                 pin_last;
  logic [3:0]           pin_user;

  // Taken every cycle and used only with pin_valid. A clock gate here would
  // let a bench that drives the pins on the clock edge race the gated edge.
  always_ff @(posedge clk) begin
    pin_data <= s_axis_tdata;
    pin_last <= s_axis_tlast;
    pin_user <= s_axis_tuser;
  end

  // ==========================================================================
  // Input acceptance
  // ==========================================================================

  logic        input_run;
  logic [16:0] remaining;
  logic        take;
  logic        last_data;
  logic [2:0]  input_count;
  logic        input_pop;
  logic [16:0] ready_need;
  logic        length_room;
  logic        queue_room;

  assign take      = pin_valid & input_run & (pin_user == cfg_id);
  assign last_data = (remaining == increment);

  // Ready is registered, so a transfer in this cycle is assumed whenever
  // ready is up. The last flits of a vector may therefore see a bubble.
  always_comb begin
    ready_need = increment;
    if (take) begin
      ready_need = ready_need + increment;
    end
    if (s_axis_tready) begin
      ready_need = ready_need + increment;
    end
  end

  assign length_room = (remaining >= ready_need);
  assign queue_room  = (3'(input_count) + 3'(pin_valid) + 3'(s_axis_tready)) <= (3'(INPUT_DEPTH - 1) + 3'(input_pop));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_run     <= 1'b0;
      remaining     <= 17'h0;
      pin_valid     <= 1'b0;
      s_axis_tready <= 1'b0;
      error         <= 1'b0;
      drop          <= 1'b0;
    end else begin
      pin_valid     <= s_axis_tvalid & s_axis_tready;
      s_axis_tready <= input_run & ~ctl_start & ~ctl_abort & length_room & queue_room;
      error         <= take & pin_last & ~last_data;
      drop          <= pin_valid & (pin_user != cfg_id);

      if (ctl_start) begin
        input_run <= 1'b1;
        remaining <= {1'b0, cfg_length};
      end else if (ctl_abort) begin
        input_run <= 1'b0;
      end else if (take) begin
        remaining <= remaining - increment;
      end
    end
  end

  // ==========================================================================
  // Input queue
  // ==========================================================================

  logic [INPUT_DEPTH-1:0][FLIT_BITS-1:0] input_data;
  logic [1:0]                            input_read;
  logic [1:0]                            input_write;

  for (genvar i = 0; i < INPUT_DEPTH; i++) begin : g_input
    logic                 entry_clk;
    logic [FLIT_BITS-1:0] entry_data;

    are_clock_gate u_gate (
      .clk         (clk),
      .enable      (take && input_write == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= pin_data;
    end

    assign input_data[i] = entry_data;
  end

  // ==========================================================================
  // Send to step 0
  // ==========================================================================

  logic [16:0] available;
  logic [2:0]  credits;
  logic [15:0] send_index;
  logic        grant_here;
  logic        send;
  logic        source_clk;

  // reservations of step 0 at the port of step 0
  assign grant_here = grant_valid[first_port] & (grant_step[first_port] == 4'd0);

  assign send      = input_run & (input_count != 3'd0) & (credits != 3'd0) & (available >= increment);
  assign input_pop = send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_count  <= 3'd0;
      input_read   <= 2'd0;
      input_write  <= 2'd0;
      available    <= 17'h0;
      credits      <= 3'(XBAR_SOURCE_DEPTH);
      send_index   <= 16'h0;
      source_valid <= 1'b0;
    end else begin
      source_valid <= send;
      credits      <= credits + 3'(source_credit) - 3'(send);

      if (ctl_start || ctl_abort) begin
        input_count <= 3'd0;
        input_read  <= 2'd0;
        input_write <= 2'd0;
      end else begin
        input_count <= input_count + 3'(take) - 3'(send);
        if (take) begin
          input_write <= input_write + 2'd1;
        end
        if (send) begin
          input_read <= input_read + 2'd1;
        end
      end

      if (ctl_start) begin
        available  <= 17'h0;
        send_index <= 16'h0;
      end else begin
        available <= available + 17'(grant_here) - (send ? increment : 17'h0);
        if (send) begin
          send_index <= send_index + increment[15:0];
        end
      end
    end
  end

  are_clock_gate u_gate_source (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (source_clk)
  );

  always_ff @(posedge source_clk) begin
    source_flit <= input_data[input_read];
    source_tag  <= {cfg_bf16, 4'd0, send_index};
    source_dest <= first_port;
  end

  // ==========================================================================
  // Output queue
  // ==========================================================================

  logic [LOCAL_QUEUE_DEPTH-1:0][FLIT_BITS-1:0] output_data;
  logic [LOCAL_QUEUE_DEPTH-1:0]                output_last;
  logic [2:0]                                  output_read;
  logic [2:0]                                  output_write;
  logic [3:0]                                  output_count;
  logic                                        output_run;
  logic                                        load;
  logic                                        discard;
  logic                                        output_clk;

  for (genvar i = 0; i < LOCAL_QUEUE_DEPTH; i++) begin : g_output
    logic                 entry_clk;
    logic [FLIT_BITS-1:0] entry_data;
    logic                 entry_last;

    are_clock_gate u_gate (
      .clk         (clk),
      .enable      (dest_valid && output_write == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= dest_flit;
      entry_last <= (dest_index == cfg_length - 16'd1);
    end

    assign output_data[i] = entry_data;
    assign output_last[i] = entry_last;
  end

  // results that arrive outside a run are discarded with their credit
  assign load    = output_run & (output_count != 4'd0) & (~m_axis_tvalid | m_axis_tready);
  assign discard = ~output_run & (output_count != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_read   <= 3'd0;
      output_write  <= 3'd0;
      output_count  <= 4'd0;
      output_run    <= 1'b0;
      dest_credit   <= 1'b0;
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      m_axis_tuser  <= 4'h0;
      results_done  <= 1'b0;
    end else begin
      dest_credit  <= load | discard;
      output_count <= output_count + 4'(dest_valid) - 4'(load | discard);
      if (dest_valid) begin
        output_write <= output_write + 3'd1;
      end
      if (load || discard) begin
        output_read <= output_read + 3'd1;
      end

      if (ctl_start) begin
        output_run <= 1'b1;
      end else if (ctl_abort || (load && output_last[output_read])) begin
        output_run <= 1'b0;
      end

      if (load) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tlast  <= output_last[output_read];
        m_axis_tuser  <= cfg_id;
      end else if (m_axis_tready) begin
        m_axis_tvalid <= 1'b0;
      end

      if (ctl_start) begin
        results_done <= 1'b0;
      end else if (m_axis_tvalid && m_axis_tready && m_axis_tlast) begin
        results_done <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  are_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    m_axis_tdata <= output_data[output_read];
  end

endmodule
