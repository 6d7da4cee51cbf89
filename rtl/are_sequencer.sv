// ============================================================================
// are_sequencer.sv  Collective and memory BIST sequencer
// ============================================================================

module are_sequencer
  import are_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // configuration from the APB domain, qualified by the START handshake
  input  logic [3:0]  apb_coord_x,
  input  logic [3:0]  apb_coord_y,
  input  logic [3:0]  apb_coord_z,
  input  logic [2:0]  apb_ring_x,
  input  logic [2:0]  apb_ring_y,
  input  logic [2:0]  apb_ring_z,
  input  logic        apb_format_bf16,
  input  logic [15:0] apb_length,
  input  logic [3:0]  apb_coll_id,

  // commands and status to the APB domain
  input  logic       start_request,
  output logic       start_acknowledge,
  input  logic       abort_request,
  output logic       abort_acknowledge,
  output logic [2:0] status_code,
  output logic       status_refused,
  output logic [7:0] status_dropped_gray,

  // memory BIST to the TAP domain
  input  logic        bist_request,
  output logic        bist_acknowledge,
  output logic        bist_done,
  output logic        bist_refused,
  output logic [23:0] bist_fail,

  // partition configuration and control
  output logic [3:0]           cfg_id,
  output logic                 cfg_bf16,
  output logic [15:0]          cfg_length,
  output logic [5:0][2:0]      cfg_nsteps,
  output logic [5:0][3:0][3:0] cfg_steps,
  output logic [5:0][3:0][2:0] cfg_next,
  output logic [2:0]           first_port,
  output logic                 ctl_start,
  output logic                 ctl_abort,
  input  logic [5:0]           ctl_done,
  input  logic [5:0]           ctl_error,
  output logic                 mbist_start,
  input  logic [5:0]           mbist_done,
  input  logic [5:0][3:0]      mbist_fail,

  // local endpoint
  input  logic local_results_done,
  input  logic local_error,
  input  logic local_drop
);

  // ==========================================================================
  // Command receivers
  // ==========================================================================

  logic start_act;
  logic abort_act;
  logic bist_act;

  are_request_receive u_start (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (start_request),
    .act         (start_act),
    .acknowledge (start_acknowledge)
  );

  are_request_receive u_abort (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (abort_request),
    .act         (abort_act),
    .acknowledge (abort_acknowledge)
  );

  are_request_receive u_bist (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (bist_request),
    .act         (bist_act),
    .acknowledge (bist_acknowledge)
  );

  // ==========================================================================
  // Partition status capture
  // ==========================================================================

  logic [5:0]      ctl_done_q;
  logic [5:0]      ctl_error_q;
  logic [5:0]      mbist_done_q;
  logic [5:0][3:0] mbist_fail_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_done_q   <= 6'h0;
      ctl_error_q  <= 6'h0;
      mbist_done_q <= 6'h0;
    end else begin
      ctl_done_q   <= ctl_done;
      ctl_error_q  <= ctl_error;
      mbist_done_q <= mbist_done;
    end
  end

  always_ff @(posedge clk) begin
    mbist_fail_q <= mbist_fail;
  end

  // ==========================================================================
  // Collective state
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    PLAN,
    LAUNCH,
    RUN
  } state_t;

  state_t     state;
  logic       status_busy;
  logic       status_done;
  logic       status_error;
  logic [3:0] coord [3];
  logic [2:0] ring  [3];
  logic [1:0] plan_dim;
  logic [2:0] plan_bit;
  logic [3:0] plan_step;
  logic [2:0] previous_port;
  logic       previous_valid;
  logic [2:0] holdoff;
  logic       bist_running;
  logic [7:0] dropped;

  logic       start_accept;
  logic       bist_accept;
  logic       config_valid;
  logic       dimension_end;
  logic [2:0] plan_port;
  logic       append;
  logic       holdoff_expired;
  logic [5:0] port_finished;
  logic       collective_finished;
  logic [7:0] dropped_next;

  assign start_accept = start_act & (state == IDLE) & ~bist_running;
  assign bist_accept  = bist_act & ~bist_running & (state == IDLE) & ~start_accept;

  // configuration check
  always_comb begin
    config_valid = (cfg_length != 16'h0) & ~(cfg_bf16 & cfg_length[0]);
    config_valid = config_valid & ((ring[0] != 3'd0) | (ring[1] != 3'd0) | (ring[2] != 3'd0));
    for (int d = 0; d < 3; d++) begin
      config_valid = config_valid & (ring[d] <= 3'd4);
      config_valid = config_valid & ((coord[d] >> ring[d]) == 4'h0);
    end
  end

  // schedule walk, one step per cycle: X, then Y, then Z
  assign dimension_end = (plan_bit == ring[plan_dim]);
  assign plan_port     = {plan_dim, coord[plan_dim][plan_bit[1:0]]};
  assign append        = (state == PLAN) & ~dimension_end;

  assign holdoff_expired = (holdoff == 3'd7);

  // a port with no step has nothing to report
  always_comb begin
    for (int p = 0; p < 6; p++) begin
      port_finished[p] = ctl_done_q[p] | (cfg_nsteps[p] == 3'd0);
    end
  end

  assign collective_finished = (state == RUN) & holdoff_expired & (&port_finished) & local_results_done;

  assign dropped_next = (dropped == 8'hFF) ? dropped : dropped + 8'h01;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state               <= IDLE;
      status_busy         <= 1'b0;
      status_done         <= 1'b0;
      status_error        <= 1'b0;
      status_refused      <= 1'b0;
      dropped             <= 8'h0;
      ctl_start           <= 1'b0;
      ctl_abort           <= 1'b0;
      plan_dim            <= 2'd0;
      plan_bit            <= 3'd0;
      plan_step           <= 4'd0;
      previous_port       <= 3'd0;
      previous_valid      <= 1'b0;
      first_port          <= 3'd0;
    end else begin
      ctl_start <= 1'b0;
      ctl_abort <= 1'b0;

      case (state)
        IDLE: begin
          if (start_accept) begin
            state          <= CHECK;
            status_busy    <= 1'b1;
            status_done    <= 1'b0;
            status_error   <= 1'b0;
            status_refused <= 1'b0;
          end else if (start_act) begin
            status_refused <= 1'b1;
          end
        end

        CHECK: begin
          plan_dim       <= 2'd0;
          plan_bit       <= 3'd0;
          plan_step      <= 4'd0;
          previous_valid <= 1'b0;
          if (config_valid) begin
            state <= PLAN;
          end else begin
            state        <= IDLE;
            status_busy  <= 1'b0;
            status_done  <= 1'b1;
            status_error <= 1'b1;
          end
        end

        PLAN: begin
          if (dimension_end) begin
            plan_bit <= 3'd0;
            if (plan_dim == 2'd2) begin
              state <= LAUNCH;
            end else begin
              plan_dim <= plan_dim + 2'd1;
            end
          end else begin
            plan_bit       <= plan_bit + 3'd1;
            plan_step      <= plan_step + 4'd1;
            previous_port  <= plan_port;
            previous_valid <= 1'b1;
            if (plan_step == 4'd0) begin
              first_port <= plan_port;
            end
          end
        end

        LAUNCH: begin
          ctl_start <= 1'b1;
          state     <= RUN;
        end

        RUN: begin
          if (collective_finished) begin
            state       <= IDLE;
            status_busy <= 1'b0;
            status_done <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // errors of the running collective
      if (state == RUN) begin
        if ((holdoff_expired && (ctl_error_q != 6'h0)) || local_error) begin
          status_error <= 1'b1;
        end
      end

      // drops of the collective, also those still in flight at an ABORT
      if (start_accept) begin
        dropped <= 8'h0;
      end else if (local_drop) begin
        dropped <= dropped_next;
      end

      // ABORT stops whatever runs and reports done with error
      // A START still in LAUNCH is withdrawn, since no partition has seen it.
      if (abort_act && state != IDLE) begin
        state        <= IDLE;
        ctl_start    <= 1'b0;
        ctl_abort    <= (state == RUN);
        status_busy  <= 1'b0;
        status_done  <= 1'b1;
        status_error <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Status code
  // ==========================================================================

  // The code and the Gray count each change at most one bit on a clock
  // edge, and the count is held while the code shows done, so a read in the
  // pclk domain takes every bit old or new and never mixes two states.

  localparam logic [2:0] DRAIN_CYCLES = 3'd4;

  logic [2:0] drain;
  logic       drained;
  logic [7:0] dropped_gray;
  logic       count_settled;
  logic       show_busy;
  logic       code_done;
  logic [2:0] code_target;
  logic [2:0] code_step;

  // Drops of the flits that the local endpoint takes up to the cycle after
  // an ABORT reach the count up to three cycles after busy falls, so the
  // code goes on showing busy for four cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= DRAIN_CYCLES;
    end else if (status_busy) begin
      drain <= 3'd0;
    end else if (!drained) begin
      drain <= drain + 3'd1;
    end
  end

  assign drained       = (drain == DRAIN_CYCLES);
  assign dropped_gray  = dropped ^ (dropped >> 1);
  assign count_settled = (status_dropped_gray == dropped_gray);
  assign show_busy     = status_busy | ~drained | ~count_settled;
  assign code_done     = (status_code == STATUS_DONE) | (status_code == STATUS_DONE_ERROR);

  always_comb begin
    if (show_busy) begin
      code_target = status_error ? STATUS_BUSY_ERROR : STATUS_BUSY;
    end else if (status_done) begin
      code_target = status_error ? STATUS_DONE_ERROR : STATUS_DONE;
    end else begin
      code_target = STATUS_IDLE;
    end
  end

  // one step along IDLE, BUSY, DONE or BUSY, BUSY_ERROR, DONE_ERROR
  // Unused codes, which only a power-up can give, go straight to IDLE.
  always_comb begin
    case (status_code)
      STATUS_IDLE: begin
        code_step = (code_target == STATUS_IDLE) ? STATUS_IDLE : STATUS_BUSY;
      end
      STATUS_BUSY: begin
        code_step = (code_target == STATUS_DONE_ERROR) ? STATUS_BUSY_ERROR : code_target;
      end
      STATUS_DONE: begin
        code_step = (code_target == STATUS_DONE) ? STATUS_DONE : STATUS_BUSY;
      end
      STATUS_BUSY_ERROR: begin
        code_step = (code_target == STATUS_IDLE || code_target == STATUS_DONE) ? STATUS_BUSY : code_target;
      end
      STATUS_DONE_ERROR: begin
        code_step = (code_target == STATUS_DONE_ERROR) ? STATUS_DONE_ERROR : STATUS_BUSY_ERROR;
      end
      default: begin
        code_step = STATUS_IDLE;
      end
    endcase
  end

  // Neither register is reset. A core reset clears the flags and the count,
  // and the code then steps to IDLE like any other change, so no read shows
  // an outcome that the core did not have.
  always_ff @(posedge clk) begin
    status_code <= code_step;
    if (!code_done) begin
      status_dropped_gray <= dropped_gray;
    end
  end

  // ==========================================================================
  // Step lists of each port
  // ==========================================================================

  // entries past the last step keep destination 6
  for (genvar p = 0; p < 6; p++) begin : g_port
    logic append_here;
    logic link_here;

    assign append_here = append & (plan_port == 3'(p));
    assign link_here   = append & previous_valid & (previous_port == 3'(p));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cfg_nsteps[p] <= 3'd0;
      end else if (state == CHECK) begin
        cfg_nsteps[p] <= 3'd0;
      end else if (append_here) begin
        cfg_nsteps[p] <= cfg_nsteps[p] + 3'd1;
      end
    end

    for (genvar e = 0; e < 4; e++) begin : g_entry
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          cfg_steps[p][e] <= 4'd0;
          cfg_next[p][e]  <= 3'd6;
        end else if (state == CHECK) begin
          cfg_steps[p][e] <= 4'd0;
          cfg_next[p][e]  <= 3'd6;
        end else begin
          if (append_here && cfg_nsteps[p] == 3'(e)) begin
            cfg_steps[p][e] <= plan_step;
          end
          if (link_here && cfg_nsteps[p] == 3'(e + 1)) begin
            cfg_next[p][e] <= plan_port;
          end
        end
      end
    end
  end

  // configuration capture from the APB domain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_id     <= 4'h0;
      cfg_bf16   <= 1'b0;
      cfg_length <= 16'h0;
      for (int d = 0; d < 3; d++) begin
        coord[d] <= 4'h0;
        ring[d]  <= 3'h0;
      end
    end else if (start_accept) begin
      cfg_id     <= apb_coll_id;
      cfg_bf16   <= apb_format_bf16;
      cfg_length <= apb_length;
      coord[0]   <= apb_coord_x;
      coord[1]   <= apb_coord_y;
      coord[2]   <= apb_coord_z;
      ring[0]    <= apb_ring_x;
      ring[1]    <= apb_ring_y;
      ring[2]    <= apb_ring_z;
    end
  end

  // ==========================================================================
  // Done holdoff
  // ==========================================================================

  // Partition done and error levels of the previous run can still be high
  // for a few cycles after a start, so they are ignored for seven cycles
  // from the edge that raises the start pulse.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff <= 3'd0;
    end else if (state == LAUNCH || bist_accept) begin
      holdoff <= 3'd0;
    end else if (!holdoff_expired) begin
      holdoff <= holdoff + 3'd1;
    end
  end

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  // START wins over an MBIST request of the same cycle, which is refused
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_running <= 1'b0;
      bist_done    <= 1'b0;
      bist_refused <= 1'b0;
      mbist_start  <= 1'b0;
    end else begin
      mbist_start <= 1'b0;
      if (bist_accept) begin
        bist_done    <= 1'b0;
        bist_refused <= 1'b0;
        bist_running <= 1'b1;
        mbist_start  <= 1'b1;
      end else if (bist_act && !bist_running) begin
        bist_done    <= 1'b0;
        bist_refused <= 1'b1;
      end else if (bist_running && holdoff_expired && (&mbist_done_q)) begin
        bist_running <= 1'b0;
        bist_done    <= 1'b1;
      end
    end
  end

  // fail flags change only while done is low, so the TAP samples them held
  always_ff @(posedge clk) begin
    if (bist_running && holdoff_expired && (&mbist_done_q)) begin
      bist_fail <= mbist_fail_q;
    end
  end

endmodule
