// ============================================================================
// are_port.sv  Port partition of the allreduce engine
// ============================================================================

module are_port
  import are_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // torus link
  input  logic                    link_rx_valid,
  input  logic [FLIT_BITS-1:0]    link_rx_flit,
  input  logic [META_BITS-1:0]    link_rx_meta,
  output logic                    link_rx_credit,
  output logic                    link_tx_valid,
  output logic [FLIT_BITS-1:0]    link_tx_flit,
  output logic [META_BITS-1:0]    link_tx_meta,
  input  logic                    link_tx_credit,

  // crossbar
  input  logic                    xbar_in_valid,
  input  logic [FLIT_BITS-1:0]    xbar_in_flit,
  input  logic [TAG_BITS-1:0]     xbar_in_tag,
  output logic                    xbar_in_credit,
  output logic                    xbar_out_valid,
  output logic [FLIT_BITS-1:0]    xbar_out_flit,
  output logic [TAG_BITS-1:0]     xbar_out_tag,
  output logic [DEST_BITS-1:0]    xbar_out_dest,
  input  logic                    xbar_out_credit,

  // configuration
  input  logic [ID_BITS-1:0]      cfg_id,
  input  logic                    cfg_bf16,
  input  logic [INDEX_BITS-1:0]   cfg_length,
  input  logic [2:0]              cfg_nsteps,
  input  logic [15:0]             cfg_steps,
  input  logic [11:0]             cfg_next,

  // collective control
  input  logic                    ctl_start,
  input  logic                    ctl_abort,
  output logic                    ctl_done,
  output logic                    ctl_error,
  output logic                    ctl_resv_valid,
  output logic [STEP_BITS-1:0]    ctl_resv_step,
  input  logic [LINK_PORTS-1:0]   ctl_grant_valid,
  input  logic [4*LINK_PORTS-1:0] ctl_grant_step,

  // memory BIST
  input  logic                    mbist_start,
  output logic                    mbist_done,
  output logic [3:0]              mbist_fail,

  // scan
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [7:0]              scan_in,
  output logic [7:0]              scan_out
);

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  logic                    reset_n;
  logic [ID_BITS-1:0]      id;
  logic                    bf16;
  logic [INDEX_BITS-1:0]   length;
  logic [2:0]              nsteps;
  logic [15:0]             steps;
  logic [11:0]             next;
  logic                    start;
  logic                    abort;
  logic [LINK_PORTS-1:0]   grant_valid;
  logic [4*LINK_PORTS-1:0] grant_step;
  logic                    bist_start;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      id          <= '0;
      bf16        <= 1'b0;
      length      <= '0;
      nsteps      <= '0;
      steps       <= '0;
      next        <= '0;
      start       <= 1'b0;
      abort       <= 1'b0;
      grant_valid <= '0;
      grant_step  <= '0;
      bist_start  <= 1'b0;
    end else begin
      id          <= cfg_id;
      bf16        <= cfg_bf16;
      length      <= cfg_length;
      nsteps      <= cfg_nsteps;
      steps       <= cfg_steps;
      next        <= cfg_next;
      start       <= ctl_start;
      abort       <= ctl_abort;
      grant_valid <= ctl_grant_valid;
      grant_step  <= ctl_grant_step;
      bist_start  <= mbist_start;
    end
  end

  // chains are stitched after placement
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  logic                  running;
  logic                  last_id_valid;
  logic [ID_BITS-1:0]    last_id;
  logic                  clear_granted;
  logic [PORT_STEPS-1:0][INDEX_BITS:0] link_granted;
  logic                  rx_error;
  logic                  xbar_error;

  logic                  grant_in_valid;
  logic [STEP_BITS-1:0]  grant_in_step;
  logic [3:0]            grant_in_count;
  logic [ID_BITS-1:0]    grant_in_id;
  logic                  resv_valid;
  logic [1:0]            resv_entry;

  logic                  link_valid;
  logic [1:0]            link_entry;
  logic [INDEX_BITS-1:0] link_index;
  logic [SLOT_BITS-1:0]  link_slot;
  logic [FLIT_BITS-1:0]  link_data;
  logic                  link_take;

  logic                  xbar_valid;
  logic [1:0]            xbar_entry;
  logic [INDEX_BITS-1:0] xbar_index;
  logic [SLOT_BITS-1:0]  xbar_slot;
  logic [FLIT_BITS-1:0]  xbar_data;
  logic                  xbar_take;

  logic                  partial_valid;
  logic [1:0]            partial_entry;
  logic [STEP_BITS-1:0]  partial_step;
  logic [INDEX_BITS-1:0] partial_index;
  logic                  partial_bf16;
  logic [FLIT_BITS-1:0]  partial_data;
  logic                  partial_take;
  logic                  partial_empty;

  logic                  write_load;
  logic                  write_from_link;
  logic                  issue;
  logic [1:0]            select_a;
  logic [1:0]            select_b;
  logic                  read_enable;
  logic [SLOT_BITS-1:0]  read_slot;
  logic [FLIT_BITS-1:0]  read_data;
  logic                  write_enable;
  logic [SLOT_BITS-1:0]  write_slot;
  logic                  write_result;
  logic [FLIT_BITS-1:0]  write_data;
  logic [FLIT_BITS-1:0]  result;

  logic                  send_valid;
  logic [TAG_BITS-1:0]   send_tag;
  logic [DEST_BITS-1:0]  send_dest;
  logic                  send_credit;

  are_link_rx u_link_rx (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .link_rx_valid  (link_rx_valid),
    .link_rx_flit   (link_rx_flit),
    .link_rx_meta   (link_rx_meta),
    .link_rx_credit (link_rx_credit),
    .running        (running),
    .abort          (abort),
    .cfg_id         (id),
    .cfg_bf16       (bf16),
    .cfg_length     (length),
    .cfg_nsteps     (nsteps),
    .cfg_steps      (steps),
    .last_id_valid  (last_id_valid),
    .last_id        (last_id),
    .grant_valid    (grant_in_valid),
    .grant_step     (grant_in_step),
    .grant_count    (grant_in_count),
    .grant_id       (grant_in_id),
    .error          (rx_error),
    .operand_valid  (link_valid),
    .operand_entry  (link_entry),
    .operand_index  (link_index),
    .operand_slot   (link_slot),
    .operand_data   (link_data),
    .operand_take   (link_take)
  );

  are_xbar_port u_xbar_port (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .xbar_in_valid   (xbar_in_valid),
    .xbar_in_flit    (xbar_in_flit),
    .xbar_in_tag     (xbar_in_tag),
    .xbar_in_credit  (xbar_in_credit),
    .xbar_out_valid  (xbar_out_valid),
    .xbar_out_flit   (xbar_out_flit),
    .xbar_out_tag    (xbar_out_tag),
    .xbar_out_dest   (xbar_out_dest),
    .xbar_out_credit (xbar_out_credit),
    .running         (running),
    .abort           (abort),
    .cfg_bf16        (bf16),
    .cfg_length      (length),
    .cfg_nsteps      (nsteps),
    .cfg_steps       (steps),
    .error           (xbar_error),
    .operand_valid   (xbar_valid),
    .operand_entry   (xbar_entry),
    .operand_index   (xbar_index),
    .operand_slot    (xbar_slot),
    .operand_data    (xbar_data),
    .operand_take    (xbar_take),
    .partial_valid   (partial_valid),
    .partial_entry   (partial_entry),
    .partial_step    (partial_step),
    .partial_index   (partial_index),
    .partial_bf16    (partial_bf16),
    .partial_data    (partial_data),
    .partial_take    (partial_take),
    .partial_empty   (partial_empty),
    .send_valid      (send_valid),
    .send_data       (result),
    .send_tag        (send_tag),
    .send_dest       (send_dest),
    .send_credit     (send_credit)
  );

  are_slot_table u_slot_table (
    .clk             (clk),
    .rst_n           (reset_n),
    .start           (start),
    .abort           (abort),
    .cfg_id          (id),
    .cfg_length      (length),
    .cfg_nsteps      (nsteps),
    .cfg_steps       (steps),
    .cfg_next        (next),
    .grant_valid     (grant_valid),
    .grant_step      (grant_step),
    .ctl_done        (ctl_done),
    .ctl_error       (ctl_error),
    .ctl_resv_valid  (ctl_resv_valid),
    .ctl_resv_step   (ctl_resv_step),
    .running         (running),
    .last_id_valid   (last_id_valid),
    .last_id         (last_id),
    .clear_granted   (clear_granted),
    .link_granted    (link_granted),
    .rx_error        (rx_error),
    .xbar_error      (xbar_error),
    .partial_empty   (partial_empty),
    .resv_valid      (resv_valid),
    .resv_entry      (resv_entry),
    .link_valid      (link_valid),
    .link_entry      (link_entry),
    .link_index      (link_index),
    .link_slot       (link_slot),
    .link_take       (link_take),
    .xbar_valid      (xbar_valid),
    .xbar_entry      (xbar_entry),
    .xbar_index      (xbar_index),
    .xbar_slot       (xbar_slot),
    .xbar_take       (xbar_take),
    .write_load      (write_load),
    .write_from_link (write_from_link),
    .issue           (issue),
    .select_a        (select_a),
    .select_b        (select_b),
    .read_enable     (read_enable),
    .read_slot       (read_slot),
    .write_enable    (write_enable),
    .write_slot      (write_slot),
    .write_result    (write_result),
    .send_valid      (send_valid),
    .send_tag        (send_tag),
    .send_dest       (send_dest),
    .send_credit     (send_credit)
  );

  are_add_path u_add_path (
    .clk             (clk),
    .rst_n           (reset_n),
    .link_data       (link_data),
    .xbar_data       (xbar_data),
    .write_load      (write_load),
    .write_from_link (write_from_link),
    .issue           (issue),
    .select_a        (select_a),
    .select_b        (select_b),
    .read_data       (read_data),
    .write_result    (write_result),
    .write_data      (write_data),
    .result          (result)
  );

  are_link_tx u_link_tx (
    .clk            (clk),
    .rst_n          (reset_n),
    .link_tx_valid  (link_tx_valid),
    .link_tx_flit   (link_tx_flit),
    .link_tx_meta   (link_tx_meta),
    .link_tx_credit (link_tx_credit),
    .start          (start),
    .abort          (abort),
    .clear_granted  (clear_granted),
    .cfg_id         (id),
    .cfg_steps      (steps),
    .grant_valid    (grant_in_valid),
    .grant_step     (grant_in_step),
    .grant_count    (grant_in_count),
    .grant_id       (grant_in_id),
    .resv_valid     (resv_valid),
    .resv_entry     (resv_entry),
    .partial_valid  (partial_valid),
    .partial_entry  (partial_entry),
    .partial_step   (partial_step),
    .partial_index  (partial_index),
    .partial_bf16   (partial_bf16),
    .partial_data   (partial_data),
    .partial_take   (partial_take),
    .granted_total  (link_granted)
  );

  // --------------------------------------------------------------------------
  // Partial-sum buffer and memory BIST
  // --------------------------------------------------------------------------

  logic         bist_active;
  logic         bist_done;
  logic [3:0]   bist_fail;
  logic         bist_read_enable;
  logic [6:0]   bist_read_address;
  logic         bist_write_enable;
  logic [6:0]   bist_write_address;
  logic [63:0]  bist_write_data;

  are_psum_buffer u_psum_buffer (
    .clk                 (clk),
    .read_enable         (read_enable),
    .read_slot           (read_slot),
    .read_data           (read_data),
    .write_enable        (write_enable),
    .write_slot          (write_slot),
    .write_data          (write_data),
    .mbist_active        (bist_active),
    .mbist_read_enable   (bist_read_enable),
    .mbist_read_address  (bist_read_address),
    .mbist_write_enable  (bist_write_enable),
    .mbist_write_address (bist_write_address),
    .mbist_write_data    (bist_write_data)
  );

  are_mbist u_mbist (
    .clk           (clk),
    .rst_n         (reset_n),
    .start         (bist_start),
    .active        (bist_active),
    .done          (bist_done),
    .fail          (bist_fail),
    .read_enable   (bist_read_enable),
    .read_address  (bist_read_address),
    .write_enable  (bist_write_enable),
    .write_address (bist_write_address),
    .write_data    (bist_write_data),
    .read_data     (read_data)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= '0;
    end else begin
      mbist_done <= bist_done;
      mbist_fail <= bist_fail;
    end
  end

endmodule
