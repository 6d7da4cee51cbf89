// ============================================================================
// are_top.sv  Allreduce engine top level
// ============================================================================

module are_top (
  // core clock and reset
  input  logic clk,
  input  logic rst_n,

  // link xp
  input  logic         link_xp_rx_valid,
  input  logic [255:0] link_xp_rx_flit,
  input  logic [33:0]  link_xp_rx_meta,
  output logic         link_xp_rx_credit,
  output logic         link_xp_tx_valid,
  output logic [255:0] link_xp_tx_flit,
  output logic [33:0]  link_xp_tx_meta,
  input  logic         link_xp_tx_credit,

  // link xn
  input  logic         link_xn_rx_valid,
  input  logic [255:0] link_xn_rx_flit,
  input  logic [33:0]  link_xn_rx_meta,
  output logic         link_xn_rx_credit,
  output logic         link_xn_tx_valid,
  output logic [255:0] link_xn_tx_flit,
  output logic [33:0]  link_xn_tx_meta,
  input  logic         link_xn_tx_credit,

  // link yp
  input  logic         link_yp_rx_valid,
  input  logic [255:0] link_yp_rx_flit,
  input  logic [33:0]  link_yp_rx_meta,
  output logic         link_yp_rx_credit,
  output logic         link_yp_tx_valid,
  output logic [255:0] link_yp_tx_flit,
  output logic [33:0]  link_yp_tx_meta,
  input  logic         link_yp_tx_credit,

  // link yn
  input  logic         link_yn_rx_valid,
  input  logic [255:0] link_yn_rx_flit,
  input  logic [33:0]  link_yn_rx_meta,
  output logic         link_yn_rx_credit,
  output logic         link_yn_tx_valid,
  output logic [255:0] link_yn_tx_flit,
  output logic [33:0]  link_yn_tx_meta,
  input  logic         link_yn_tx_credit,

  // link zp
  input  logic         link_zp_rx_valid,
  input  logic [255:0] link_zp_rx_flit,
  input  logic [33:0]  link_zp_rx_meta,
  output logic         link_zp_rx_credit,
  output logic         link_zp_tx_valid,
  output logic [255:0] link_zp_tx_flit,
  output logic [33:0]  link_zp_tx_meta,
  input  logic         link_zp_tx_credit,

  // link zn
  input  logic         link_zn_rx_valid,
  input  logic [255:0] link_zn_rx_flit,
  input  logic [33:0]  link_zn_rx_meta,
  output logic         link_zn_rx_credit,
  output logic         link_zn_tx_valid,
  output logic [255:0] link_zn_tx_flit,
  output logic [33:0]  link_zn_tx_meta,
  input  logic         link_zn_tx_credit,

  // local stream in
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tlast,
  input  logic [3:0]   s_axis_tuser,

  // local stream out
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tlast,
  output logic [3:0]   m_axis_tuser,

  // APB3
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // TAP
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,

  // scan
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [51:0] scan_in,
  output logic [51:0] scan_out
);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic core_clk;
  logic apb_clk;

  are_clock_mux u_core_clock_mux (
    .func_clk  (clk),
    .test_clk  (tck),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  are_clock_mux u_apb_clock_mux (
    .func_clk  (pclk),
    .test_clk  (tck),
    .test_mode (test_mode),
    .clk_out   (apb_clk)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset_sync_n;
  logic core_rst_n;
  logic apb_rst_n;
  logic tap_rst_n;

  are_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_sync_n)
  );

  // one pipeline stage, so the tree to the six partitions starts at a flop
  always_ff @(posedge core_clk) begin
    core_rst_n <= core_reset_sync_n;
  end

  are_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  are_reset_sync u_tap_reset_sync (
    .clk       (tck),
    .rst_in_n  (trst_n),
    .test_mode (test_mode),
    .rst_out_n (tap_rst_n)
  );

  // ==========================================================================
  // Internal nets
  // ==========================================================================

  // crossbar, index 6 is the local endpoint
  logic [6:0]        source_valid;
  logic [6:0][255:0] source_flit;
  logic [6:0][20:0]  source_tag;
  logic [5:0][20:0]  port_sum_tag;
  logic [6:0][2:0]   source_dest;
  logic [6:0]        source_credit;
  logic [6:0]        dest_valid;
  logic [6:0][255:0] dest_flit;
  logic [6:0][20:0]  dest_tag;
  logic [6:0]        dest_credit;

  // a partition's sums are FP32, so its tag's BF16 bit is not carried
  for (genvar p = 0; p < 6; p++) begin : g_sum_tag
    assign source_tag[p] = {1'b0, port_sum_tag[p][19:0]};
  end

  // partition control
  logic [3:0]           cfg_id;
  logic                 cfg_bf16;
  logic [15:0]          cfg_length;
  logic [5:0][2:0]      cfg_nsteps;
  logic [5:0][3:0][3:0] cfg_steps;
  logic [5:0][3:0][2:0] cfg_next;
  logic [2:0]           first_port;
  logic                 ctl_start;
  logic                 ctl_abort;
  logic [5:0]           ctl_done;
  logic [5:0]           ctl_error;
  logic [5:0]           resv_valid;
  logic [5:0][3:0]      resv_step;
  logic [5:0]           grant_valid;
  logic [5:0][3:0]      grant_step;
  logic                 mbist_start;
  logic [5:0]           mbist_done;
  logic [5:0][3:0]      mbist_fail;

  // APB to core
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
  logic        start_acknowledge;
  logic        abort_request;
  logic        abort_acknowledge;
  logic [2:0]  status_code;
  logic        status_refused;
  logic [7:0]  status_dropped_gray;

  // TAP to core
  logic        bist_request;
  logic        bist_acknowledge;
  logic        bist_done;
  logic        bist_refused;
  logic [23:0] bist_fail;

  // handshake outputs before the reset gate
  logic [5:0] port_rx_credit;
  logic [5:0] port_tx_valid;
  logic       local_tready;
  logic       local_tvalid;

  // local endpoint to sequencer
  logic local_results_done;
  logic local_error;
  logic local_drop;

  // ==========================================================================
  // Port partitions
  // ==========================================================================

  are_port u_port_xp (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .link_rx_valid   (link_xp_rx_valid),
    .link_rx_flit    (link_xp_rx_flit),
    .link_rx_meta    (link_xp_rx_meta),
    .link_rx_credit  (port_rx_credit[0]),
    .link_tx_valid   (port_tx_valid[0]),
    .link_tx_flit    (link_xp_tx_flit),
    .link_tx_meta    (link_xp_tx_meta),
    .link_tx_credit  (link_xp_tx_credit),
    .xbar_in_valid   (dest_valid[0]),
    .xbar_in_flit    (dest_flit[0]),
    .xbar_in_tag     (dest_tag[0]),
    .xbar_in_credit  (dest_credit[0]),
    .xbar_out_valid  (source_valid[0]),
    .xbar_out_flit   (source_flit[0]),
    .xbar_out_tag    (port_sum_tag[0]),
    .xbar_out_dest   (source_dest[0]),
    .xbar_out_credit (source_credit[0]),
    .cfg_id          (cfg_id),
    .cfg_bf16        (cfg_bf16),
    .cfg_length      (cfg_length),
    .cfg_nsteps      (cfg_nsteps[0]),
    .cfg_steps       (cfg_steps[0]),
    .cfg_next        (cfg_next[0]),
    .ctl_start       (ctl_start),
    .ctl_abort       (ctl_abort),
    .ctl_done        (ctl_done[0]),
    .ctl_error       (ctl_error[0]),
    .ctl_resv_valid  (resv_valid[0]),
    .ctl_resv_step   (resv_step[0]),
    .ctl_grant_valid (grant_valid),
    .ctl_grant_step  (grant_step),
    .mbist_start     (mbist_start),
    .mbist_done      (mbist_done[0]),
    .mbist_fail      (mbist_fail[0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:0]),
    .scan_out        (scan_out[7:0])
  );

  are_port u_port_xn (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .link_rx_valid   (link_xn_rx_valid),
    .link_rx_flit    (link_xn_rx_flit),
    .link_rx_meta    (link_xn_rx_meta),
    .link_rx_credit  (port_rx_credit[1]),
    .link_tx_valid   (port_tx_valid[1]),
    .link_tx_flit    (link_xn_tx_flit),
    .link_tx_meta    (link_xn_tx_meta),
    .link_tx_credit  (link_xn_tx_credit),
    .xbar_in_valid   (dest_valid[1]),
    .xbar_in_flit    (dest_flit[1]),
    .xbar_in_tag     (dest_tag[1]),
    .xbar_in_credit  (dest_credit[1]),
    .xbar_out_valid  (source_valid[1]),
    .xbar_out_flit   (source_flit[1]),
    .xbar_out_tag    (port_sum_tag[1]),
    .xbar_out_dest   (source_dest[1]),
    .xbar_out_credit (source_credit[1]),
    .cfg_id          (cfg_id),
    .cfg_bf16        (cfg_bf16),
    .cfg_length      (cfg_length),
    .cfg_nsteps      (cfg_nsteps[1]),
    .cfg_steps       (cfg_steps[1]),
    .cfg_next        (cfg_next[1]),
    .ctl_start       (ctl_start),
    .ctl_abort       (ctl_abort),
    .ctl_done        (ctl_done[1]),
    .ctl_error       (ctl_error[1]),
    .ctl_resv_valid  (resv_valid[1]),
    .ctl_resv_step   (resv_step[1]),
    .ctl_grant_valid (grant_valid),
    .ctl_grant_step  (grant_step),
    .mbist_start     (mbist_start),
    .mbist_done      (mbist_done[1]),
    .mbist_fail      (mbist_fail[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:8]),
    .scan_out        (scan_out[15:8])
  );

  are_port u_port_yp (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .link_rx_valid   (link_yp_rx_valid),
    .link_rx_flit    (link_yp_rx_flit),
    .link_rx_meta    (link_yp_rx_meta),
    .link_rx_credit  (port_rx_credit[2]),
    .link_tx_valid   (port_tx_valid[2]),
    .link_tx_flit    (link_yp_tx_flit),
    .link_tx_meta    (link_yp_tx_meta),
    .link_tx_credit  (link_yp_tx_credit),
    .xbar_in_valid   (dest_valid[2]),
    .xbar_in_flit    (dest_flit[2]),
    .xbar_in_tag     (dest_tag[2]),
    .xbar_in_credit  (dest_credit[2]),
    .xbar_out_valid  (source_valid[2]),
    .xbar_out_flit   (source_flit[2]),
    .xbar_out_tag    (port_sum_tag[2]),
    .xbar_out_dest   (source_dest[2]),
    .xbar_out_credit (source_credit[2]),
    .cfg_id          (cfg_id),
    .cfg_bf16        (cfg_bf16),
    .cfg_length      (cfg_length),
    .cfg_nsteps      (cfg_nsteps[2]),
    .cfg_steps       (cfg_steps[2]),
    .cfg_next        (cfg_next[2]),
    .ctl_start       (ctl_start),
    .ctl_abort       (ctl_abort),
    .ctl_done        (ctl_done[2]),
    .ctl_error       (ctl_error[2]),
    .ctl_resv_valid  (resv_valid[2]),
    .ctl_resv_step   (resv_step[2]),
    .ctl_grant_valid (grant_valid),
    .ctl_grant_step  (grant_step),
    .mbist_start     (mbist_start),
    .mbist_done      (mbist_done[2]),
    .mbist_fail      (mbist_fail[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:16]),
    .scan_out        (scan_out[23:16])
  );

  are_port u_port_yn (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .link_rx_valid   (link_yn_rx_valid),
    .link_rx_flit    (link_yn_rx_flit),
    .link_rx_meta    (link_yn_rx_meta),
    .link_rx_credit  (port_rx_credit[3]),
    .link_tx_valid   (port_tx_valid[3]),
    .link_tx_flit    (link_yn_tx_flit),
    .link_tx_meta    (link_yn_tx_meta),
    .link_tx_credit  (link_yn_tx_credit),
    .xbar_in_valid   (dest_valid[3]),
    .xbar_in_flit    (dest_flit[3]),
    .xbar_in_tag     (dest_tag[3]),
    .xbar_in_credit  (dest_credit[3]),
    .xbar_out_valid  (source_valid[3]),
    .xbar_out_flit   (source_flit[3]),
    .xbar_out_tag    (port_sum_tag[3]),
    .xbar_out_dest   (source_dest[3]),
    .xbar_out_credit (source_credit[3]),
    .cfg_id          (cfg_id),
    .cfg_bf16        (cfg_bf16),
    .cfg_length      (cfg_length),
    .cfg_nsteps      (cfg_nsteps[3]),
    .cfg_steps       (cfg_steps[3]),
    .cfg_next        (cfg_next[3]),
    .ctl_start       (ctl_start),
    .ctl_abort       (ctl_abort),
    .ctl_done        (ctl_done[3]),
    .ctl_error       (ctl_error[3]),
    .ctl_resv_valid  (resv_valid[3]),
    .ctl_resv_step   (resv_step[3]),
    .ctl_grant_valid (grant_valid),
    .ctl_grant_step  (grant_step),
    .mbist_start     (mbist_start),
    .mbist_done      (mbist_done[3]),
    .mbist_fail      (mbist_fail[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:24]),
    .scan_out        (scan_out[31:24])
  );

  are_port u_port_zp (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .link_rx_valid   (link_zp_rx_valid),
    .link_rx_flit    (link_zp_rx_flit),
    .link_rx_meta    (link_zp_rx_meta),
    .link_rx_credit  (port_rx_credit[4]),
    .link_tx_valid   (port_tx_valid[4]),
    .link_tx_flit    (link_zp_tx_flit),
    .link_tx_meta    (link_zp_tx_meta),
    .link_tx_credit  (link_zp_tx_credit),
    .xbar_in_valid   (dest_valid[4]),
    .xbar_in_flit    (dest_flit[4]),
    .xbar_in_tag     (dest_tag[4]),
    .xbar_in_credit  (dest_credit[4]),
    .xbar_out_valid  (source_valid[4]),
    .xbar_out_flit   (source_flit[4]),
    .xbar_out_tag    (port_sum_tag[4]),
    .xbar_out_dest   (source_dest[4]),
    .xbar_out_credit (source_credit[4]),
    .cfg_id          (cfg_id),
    .cfg_bf16        (cfg_bf16),
    .cfg_length      (cfg_length),
    .cfg_nsteps      (cfg_nsteps[4]),
    .cfg_steps       (cfg_steps[4]),
    .cfg_next        (cfg_next[4]),
    .ctl_start       (ctl_start),
    .ctl_abort       (ctl_abort),
    .ctl_done        (ctl_done[4]),
    .ctl_error       (ctl_error[4]),
    .ctl_resv_valid  (resv_valid[4]),
    .ctl_resv_step   (resv_step[4]),
    .ctl_grant_valid (grant_valid),
    .ctl_grant_step  (grant_step),
    .mbist_start     (mbist_start),
    .mbist_done      (mbist_done[4]),
    .mbist_fail      (mbist_fail[4]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[39:32]),
    .scan_out        (scan_out[39:32])
  );

  are_port u_port_zn (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .link_rx_valid   (link_zn_rx_valid),
    .link_rx_flit    (link_zn_rx_flit),
    .link_rx_meta    (link_zn_rx_meta),
    .link_rx_credit  (port_rx_credit[5]),
    .link_tx_valid   (port_tx_valid[5]),
    .link_tx_flit    (link_zn_tx_flit),
    .link_tx_meta    (link_zn_tx_meta),
    .link_tx_credit  (link_zn_tx_credit),
    .xbar_in_valid   (dest_valid[5]),
    .xbar_in_flit    (dest_flit[5]),
    .xbar_in_tag     (dest_tag[5]),
    .xbar_in_credit  (dest_credit[5]),
    .xbar_out_valid  (source_valid[5]),
    .xbar_out_flit   (source_flit[5]),
    .xbar_out_tag    (port_sum_tag[5]),
    .xbar_out_dest   (source_dest[5]),
    .xbar_out_credit (source_credit[5]),
    .cfg_id          (cfg_id),
    .cfg_bf16        (cfg_bf16),
    .cfg_length      (cfg_length),
    .cfg_nsteps      (cfg_nsteps[5]),
    .cfg_steps       (cfg_steps[5]),
    .cfg_next        (cfg_next[5]),
    .ctl_start       (ctl_start),
    .ctl_abort       (ctl_abort),
    .ctl_done        (ctl_done[5]),
    .ctl_error       (ctl_error[5]),
    .ctl_resv_valid  (resv_valid[5]),
    .ctl_resv_step   (resv_step[5]),
    .ctl_grant_valid (grant_valid),
    .ctl_grant_step  (grant_step),
    .mbist_start     (mbist_start),
    .mbist_done      (mbist_done[5]),
    .mbist_fail      (mbist_fail[5]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[47:40]),
    .scan_out        (scan_out[47:40])
  );

  // top chains are stitched after placement
  assign scan_out[51:48] = 4'h0;

  // ==========================================================================
  // Handshake outputs in reset
  // ==========================================================================

  // The partitions and the local endpoint see rst_n only through the reset
  // pipeline, two or three cycles late. Their handshake outputs are gated
  // with the synchronizer output, which falls as soon as rst_n does.
  assign link_xp_rx_credit = port_rx_credit[0] & core_reset_sync_n;
  assign link_xn_rx_credit = port_rx_credit[1] & core_reset_sync_n;
  assign link_yp_rx_credit = port_rx_credit[2] & core_reset_sync_n;
  assign link_yn_rx_credit = port_rx_credit[3] & core_reset_sync_n;
  assign link_zp_rx_credit = port_rx_credit[4] & core_reset_sync_n;
  assign link_zn_rx_credit = port_rx_credit[5] & core_reset_sync_n;

  assign link_xp_tx_valid = port_tx_valid[0] & core_reset_sync_n;
  assign link_xn_tx_valid = port_tx_valid[1] & core_reset_sync_n;
  assign link_yp_tx_valid = port_tx_valid[2] & core_reset_sync_n;
  assign link_yn_tx_valid = port_tx_valid[3] & core_reset_sync_n;
  assign link_zp_tx_valid = port_tx_valid[4] & core_reset_sync_n;
  assign link_zn_tx_valid = port_tx_valid[5] & core_reset_sync_n;

  assign s_axis_tready = local_tready & core_reset_sync_n;
  assign m_axis_tvalid = local_tvalid & core_reset_sync_n;

  // ==========================================================================
  // Reservation broadcast
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      grant_valid <= 6'h0;
    end else begin
      grant_valid <= resv_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    grant_step <= resv_step;
  end

  // ==========================================================================
  // Crossbar
  // ==========================================================================

  are_xbar u_xbar (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .source_valid  (source_valid),
    .source_flit   (source_flit),
    .source_tag    (source_tag),
    .source_dest   (source_dest),
    .source_credit (source_credit),
    .dest_valid    (dest_valid),
    .dest_flit     (dest_flit),
    .dest_tag      (dest_tag),
    .dest_credit   (dest_credit)
  );

  // ==========================================================================
  // Local endpoint
  // ==========================================================================

  are_local_port u_local_port (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (local_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tvalid (local_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .cfg_id        (cfg_id),
    .cfg_bf16      (cfg_bf16),
    .cfg_length    (cfg_length),
    .first_port    (first_port),
    .ctl_start     (ctl_start),
    .ctl_abort     (ctl_abort),
    .grant_valid   (grant_valid),
    .grant_step    (grant_step),
    .source_valid  (source_valid[6]),
    .source_flit   (source_flit[6]),
    .source_tag    (source_tag[6]),
    .source_dest   (source_dest[6]),
    .source_credit (source_credit[6]),
    .dest_valid    (dest_valid[6]),
    .dest_flit     (dest_flit[6]),
    .dest_index    (dest_tag[6][15:0]),
    .dest_credit   (dest_credit[6]),
    .results_done  (local_results_done),
    .error         (local_error),
    .drop          (local_drop)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  are_sequencer u_sequencer (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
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
    .bist_request        (bist_request),
    .bist_acknowledge    (bist_acknowledge),
    .bist_done           (bist_done),
    .bist_refused        (bist_refused),
    .bist_fail           (bist_fail),
    .cfg_id              (cfg_id),
    .cfg_bf16            (cfg_bf16),
    .cfg_length          (cfg_length),
    .cfg_nsteps          (cfg_nsteps),
    .cfg_steps           (cfg_steps),
    .cfg_next            (cfg_next),
    .first_port          (first_port),
    .ctl_start           (ctl_start),
    .ctl_abort           (ctl_abort),
    .ctl_done            (ctl_done),
    .ctl_error           (ctl_error),
    .mbist_start         (mbist_start),
    .mbist_done          (mbist_done),
    .mbist_fail          (mbist_fail),
    .local_results_done  (local_results_done),
    .local_error         (local_error),
    .local_drop          (local_drop)
  );

  // ==========================================================================
  // APB registers
  // ==========================================================================

  are_apb_regs u_apb_regs (
    .clk               (apb_clk),
    .rst_n             (apb_rst_n),
    .paddr             (apb_paddr),
    .psel              (apb_psel),
    .penable           (apb_penable),
    .pwrite            (apb_pwrite),
    .pwdata            (apb_pwdata),
    .prdata            (apb_prdata),
    .pready            (apb_pready),
    .pslverr           (apb_pslverr),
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
    .start_acknowledge (start_acknowledge),
    .abort_request     (abort_request),
    .abort_acknowledge (abort_acknowledge),
    .core_status_code  (status_code),
    .core_refused      (status_refused),
    .core_dropped_gray (status_dropped_gray)
  );

  // ==========================================================================
  // TAP
  // ==========================================================================

  are_tap u_tap (
    .tck              (tck),
    .rst_n            (tap_rst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .bist_request     (bist_request),
    .bist_acknowledge (bist_acknowledge),
    .bist_done        (bist_done),
    .bist_refused     (bist_refused),
    .bist_fail        (bist_fail)
  );

endmodule
