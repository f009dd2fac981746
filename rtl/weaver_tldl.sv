// Weaver-TLDL: OpenCAPI 3.0 transaction- and data-link-layer endpoint for one x8 host link.
module weaver_tldl #(
  parameter int SLOTS_PER_FLIT = 4
) (
  input  logic         core_clk,
  input  logic         phy_rx_clk,
  input  logic         phy_tx_clk,
  input  logic         afu_clk,
  input  logic         reg_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         phy_rx_rst_n,
  input  logic         phy_tx_rst_n,
  input  logic         afu_rst_n,
  input  logic         reg_rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic [255:0] phy_rx_lane_data,
  input  logic [15:0]  phy_rx_lane_header,
  input  logic [7:0]   phy_rx_lane_valid,
  output logic [255:0] phy_tx_lane_data,
  output logic [15:0]  phy_tx_lane_header,

  output logic         afu_rx_link_up,
  output logic         afu_rx_cmd_valid,
  input  logic         afu_rx_cmd_ready,
  output logic [91:0]  afu_rx_cmd_payload,
  output logic         afu_rx_rsp_valid,
  input  logic         afu_rx_rsp_ready,
  output logic [45:0]  afu_rx_rsp_payload,
  output logic         afu_rx_data_valid,
  input  logic         afu_rx_data_ready,
  output logic         afu_rx_data_owner,
  output logic [255:0] afu_rx_data_payload,

  input  logic         afu_tx_cmd_valid,
  output logic         afu_tx_cmd_ready,
  input  logic [91:0]  afu_tx_cmd_payload,
  input  logic         afu_tx_rsp_valid,
  output logic         afu_tx_rsp_ready,
  input  logic [45:0]  afu_tx_rsp_payload,
  input  logic         afu_tx_data_valid,
  input  logic         afu_tx_data_owner,
  output logic [1:0]   afu_tx_data_ready,
  input  logic [255:0] afu_tx_data_payload,

  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata
);

  localparam int S = SLOTS_PER_FLIT;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Clock roots
  logic core_clk_root;
  logic phy_rx_clk_root;
  logic phy_tx_clk_root;
  logic afu_clk_root;
  logic reg_clk_root;

  clock_mux u_core_clk_mux (.clk_func(core_clk), .clk_scan(scan_clk), .select_scan(scan_mode), .clk_out(core_clk_root));
  clock_mux u_phy_rx_clk_mux (.clk_func(phy_rx_clk), .clk_scan(scan_clk), .select_scan(scan_mode), .clk_out(phy_rx_clk_root));
  clock_mux u_phy_tx_clk_mux (.clk_func(phy_tx_clk), .clk_scan(scan_clk), .select_scan(scan_mode), .clk_out(phy_tx_clk_root));
  clock_mux u_afu_clk_mux (.clk_func(afu_clk), .clk_scan(scan_clk), .select_scan(scan_mode), .clk_out(afu_clk_root));
  clock_mux u_reg_clk_mux (.clk_func(reg_clk), .clk_scan(scan_clk), .select_scan(scan_mode), .clk_out(reg_clk_root));

  // Resets: each domain's own, and the resets of the domains behind each port
  logic core_reset_n;
  logic phy_rx_reset_n;
  logic phy_tx_reset_n;
  logic afu_reset_n;
  logic reg_reset_n;
  logic core_peers_reset_n;
  logic afu_port_reset_n;
  logic reg_port_reset_n;

  reset_sync u_core_reset (.clk(core_clk_root), .arst_n(core_rst_n), .scan_mode(scan_mode), .rst_n(core_reset_n));
  reset_sync u_phy_rx_reset (.clk(phy_rx_clk_root), .arst_n(phy_rx_rst_n), .scan_mode(scan_mode), .rst_n(phy_rx_reset_n));
  reset_sync u_phy_tx_reset (.clk(phy_tx_clk_root), .arst_n(phy_tx_rst_n), .scan_mode(scan_mode), .rst_n(phy_tx_reset_n));
  reset_sync u_afu_reset (.clk(afu_clk_root), .arst_n(afu_rst_n), .scan_mode(scan_mode), .rst_n(afu_reset_n));
  reset_sync u_reg_reset (.clk(reg_clk_root), .arst_n(reg_rst_n), .scan_mode(scan_mode), .rst_n(reg_reset_n));

  // The design's assertions start only once both the reset pin and its synchronized copy are
  // released, so that random start values before the first clock edge cannot fire them
  logic core_check_rst_n;
  logic phy_tx_check_rst_n;

  assign core_check_rst_n = core_rst_n & core_reset_n;
  assign phy_tx_check_rst_n = phy_tx_rst_n & phy_tx_reset_n;

  // A reset of any link domain takes the link down from the core
  logic link_peers_arst_n;
  assign link_peers_arst_n = phy_rx_rst_n & phy_tx_rst_n & afu_rst_n;
  reset_sync u_core_peers_reset (.clk(core_clk_root), .arst_n(link_peers_arst_n), .scan_mode(scan_mode), .rst_n(core_peers_reset_n));

  // AFU ports are blocked at once by a reset of the AFU or the core
  logic afu_port_arst_n;
  assign afu_port_arst_n = afu_rst_n & core_rst_n;
  reset_sync u_afu_port_reset (.clk(afu_clk_root), .arst_n(afu_port_arst_n), .scan_mode(scan_mode), .rst_n(afu_port_reset_n));

  logic reg_port_arst_n;
  assign reg_port_arst_n = reg_rst_n & core_rst_n;
  reset_sync u_reg_port_reset (.clk(reg_clk_root), .arst_n(reg_port_arst_n), .scan_mode(scan_mode), .rst_n(reg_port_reset_n));

  // Settings from the registers, static while the link is down or up as stated
  logic         cfg_link_enable;
  logic         cfg_scramble_enable;
  logic [7:0]   cfg_lane_enable;
  logic [15:0]  cfg_replay_timeout;
  logic [7:0]   cfg_replay_limit;
  logic [31:0]  cfg_rx_credits;
  logic [31:0]  cfg_tx_credits;

  // Link state, from the link training machine in the replay buffer
  logic [1:0]   link_state;
  logic         link_down;
  logic         link_up;
  logic         link_restart;

  // Link flush: held in each domain while the link is down, and seen back in the core
  logic         afu_flush;
  logic         phy_rx_flush;
  logic         phy_tx_flush;
  logic         flush_seen_afu;
  logic         flush_seen_phy_rx;
  logic         flush_seen_phy_tx;

  // The link state crosses from flops of its own. link_down and link_up are
  // decoded from the training state, and a decode can glitch into a
  // synchronizer as the state changes.
  logic         link_down_crossing;
  logic         link_up_crossing;

  always_ff @(posedge core_clk_root) begin
    if (!core_reset_n) begin
      link_down_crossing <= 1'b1;
      link_up_crossing <= 1'b0;
    end else begin
      link_down_crossing <= link_down;
      link_up_crossing <= link_up;
    end
  end

  sync_2ff #(.WIDTH(1)) u_afu_flush_sync (.clk(afu_clk_root), .rst_n(afu_reset_n), .d(link_down_crossing), .q(afu_flush));
  sync_2ff #(.WIDTH(1)) u_phy_rx_flush_sync (.clk(phy_rx_clk_root), .rst_n(phy_rx_reset_n), .d(link_down_crossing), .q(phy_rx_flush));
  sync_2ff #(.WIDTH(1)) u_phy_tx_flush_sync (.clk(phy_tx_clk_root), .rst_n(phy_tx_reset_n), .d(link_down_crossing), .q(phy_tx_flush));

  // The AFU ports open only once the link is up, as seen in afu_clk
  logic         afu_link_up_sync;

  sync_2ff #(.WIDTH(1)) u_afu_link_up_sync (.clk(afu_clk_root), .rst_n(afu_reset_n), .d(link_up_crossing), .q(afu_link_up_sync));

  sync_2ff #(.WIDTH(1)) u_afu_flush_back (.clk(core_clk_root), .rst_n(core_reset_n), .d(afu_flush), .q(flush_seen_afu));
  sync_2ff #(.WIDTH(1)) u_phy_rx_flush_back (.clk(core_clk_root), .rst_n(core_reset_n), .d(phy_rx_flush), .q(flush_seen_phy_rx));
  sync_2ff #(.WIDTH(1)) u_phy_tx_flush_back (.clk(core_clk_root), .rst_n(core_reset_n), .d(phy_tx_flush), .q(flush_seen_phy_tx));

  // ------------------------------------------------------------------
  // Receive lanes and elastic FIFO
  // ------------------------------------------------------------------
  logic [31:0]  lane_word [8];
  logic [7:0]   lane_word_valid;
  logic [7:0]   lane_word_first;
  logic [7:0]   lane_locked;

  for (genvar lane = 0; lane < 8; lane++) begin : g_rx_lane
    rx_lane u_rx_lane (
      .clk            (phy_rx_clk_root),
      .rst_n          (phy_rx_reset_n),
      .flush          (phy_rx_flush),
      .lane_enable    (cfg_lane_enable[lane]),
      .scramble_enable(cfg_scramble_enable),
      .phy_data       (phy_rx_lane_data[32*lane+:32]),
      .phy_header     (phy_rx_lane_header[2*lane+:2]),
      .phy_valid      (phy_rx_lane_valid[lane]),
      .locked         (lane_locked[lane]),
      .word           (lane_word[lane]),
      .word_valid     (lane_word_valid[lane]),
      .word_first     (lane_word_first[lane])
    );
  end

  logic         rxf_beat_valid;
  logic [255:0] rxf_beat;
  logic         rxf_beat_pop;
  logic         rxf_two_beats;
  logic [7:0]   rxf_lane_locked_core;
  logic         rxf_aligned_core;
  logic         rxf_overflow_core;

  rx_elastic_fifo u_rx_elastic_fifo (
    .phy_clk          (phy_rx_clk_root),
    .phy_rst_n        (phy_rx_reset_n),
    .phy_flush        (phy_rx_flush),
    .lane_word        (lane_word),
    .lane_word_valid  (lane_word_valid),
    .lane_word_first  (lane_word_first),
    .lane_locked      (lane_locked),
    .core_clk         (core_clk_root),
    .core_rst_n       (core_reset_n),
    .core_flush       (link_down),
    .beat_valid       (rxf_beat_valid),
    .beat             (rxf_beat),
    .beat_pop         (rxf_beat_pop),
    .two_beats        (rxf_two_beats),
    .lane_locked_core (rxf_lane_locked_core),
    .aligned_core     (rxf_aligned_core),
    .overflow_core    (rxf_overflow_core),
    .scan_en          (scan_en)
  );

  // ------------------------------------------------------------------
  // Receive framer, decoder and data steer
  // ------------------------------------------------------------------
  logic         fr_ctrl_valid;
  logic [447:0] fr_ctrl_slots;
  logic [3:0]   fr_ctrl_run;
  logic         fr_ctrl_drop;
  logic         fr_span_done;
  logic         fr_span_good;
  logic         fr_span_flush;
  logic         fr_data_valid;
  logic [255:0] fr_data_beat;
  logic         fr_data_last;
  logic         fr_data_drop;
  logic         dec_stall;

  logic         rx_good_init;
  logic         rx_good_idle;
  logic         rx_good_control;
  logic         rx_ack_valid;
  logic [7:0]   rx_ack_seq;
  logic         rx_replay_req_valid;
  logic [7:0]   rx_replay_req_seq;
  logic [7:0]   rx_expected_seq;
  logic         rx_discard;
  logic         rx_send_replay_req;
  logic         rx_replay_failed;
  logic         rx_crc_error;
  logic         rx_reserved_kind;

  rx_framer u_rx_framer (
    .clk               (core_clk_root),
    .rst_n             (core_reset_n),
    .check_rst_n       (core_check_rst_n),
    .scan_en           (scan_en),
    .link_state        (link_state),
    .replay_timeout    (cfg_replay_timeout),
    .replay_limit      (cfg_replay_limit),
    .beat_valid        (rxf_beat_valid),
    .beat              (rxf_beat),
    .beat_pop          (rxf_beat_pop),
    .two_beats         (rxf_two_beats),
    .decoder_stall     (dec_stall),
    .ctrl_valid        (fr_ctrl_valid),
    .ctrl_slots        (fr_ctrl_slots),
    .ctrl_run          (fr_ctrl_run),
    .ctrl_drop         (fr_ctrl_drop),
    .span_done         (fr_span_done),
    .span_good         (fr_span_good),
    .span_flush        (fr_span_flush),
    .data_valid        (fr_data_valid),
    .data_beat         (fr_data_beat),
    .data_last         (fr_data_last),
    .data_drop         (fr_data_drop),
    .good_init         (rx_good_init),
    .good_idle         (rx_good_idle),
    .good_control      (rx_good_control),
    .ack_valid         (rx_ack_valid),
    .ack_seq           (rx_ack_seq),
    .replay_req_valid  (rx_replay_req_valid),
    .replay_req_seq    (rx_replay_req_seq),
    .expected_seq      (rx_expected_seq),
    .discard           (rx_discard),
    .send_replay_req   (rx_send_replay_req),
    .replay_failed     (rx_replay_failed),
    .crc_error         (rx_crc_error),
    .reserved_kind     (rx_reserved_kind)
  );

  // Receive queue write ports, speculative behind their committed pointers
  logic         rxq_cmd_write;
  logic [91:0]  rxq_cmd_wdata;
  logic         rxq_rsp_write;
  logic [45:0]  rxq_rsp_wdata;
  logic         rxq_data_write;
  logic         rxq_data_owner;
  logic [255:0] rxq_data_wdata;
  logic         rxq_commit;
  logic         rxq_rollback;
  logic         rxq_rsp_uncommitted;
  logic [5:0]   rxq_rsp_used;
  logic [5:0]   rxq_rsp_host_used;
  logic         rxq_flush_done;
  logic         rxq_overflow;
  logic         dec_rsp_port_busy;

  // Receive credits freed by the AFU
  logic [1:0]   rxq_freed_cmd;
  logic [1:0]   rxq_freed_rsp;
  logic [1:0]   rxq_freed_cmd_data;
  logic [1:0]   rxq_freed_rsp_data;

  // Tag events and credit returns from flits with a good CRC
  logic [S-1:0]   dec_event_valid;
  logic [4*S-1:0] dec_event_code;
  logic [6*S-1:0] dec_event_tag;
  logic           dec_credit_valid;
  logic [31:0]    dec_credit_return;
  logic [2:0]     dec_rsp_credit_now;
  logic [2:0]     dec_cmd_credit_now;
  logic [3:0]     dec_rsp_data_credit_now;
  logic [3:0]     dec_cmd_data_credit_now;
  logic           dec_host_error;

  // Owners of the data flits of each control flit's run, in order
  logic         dec_owner_valid;
  logic [3:0]   dec_owner_count;
  logic [7:0]   dec_owner_bits;
  logic [7:0]   dec_owner_drop;
  logic         steer_host_error;

  rx_template_decoder #(.SLOTS_PER_FLIT(S)) u_rx_template_decoder (
    .clk               (core_clk_root),
    .rst_n             (core_reset_n),
    .check_rst_n       (core_check_rst_n),
    .scan_en           (scan_en),
    .link_up           (link_up),
    .ctrl_valid        (fr_ctrl_valid),
    .ctrl_slots        (fr_ctrl_slots),
    .ctrl_run          (fr_ctrl_run),
    .ctrl_drop         (fr_ctrl_drop),
    .span_done         (fr_span_done),
    .span_good         (fr_span_good),
    .span_flush        (fr_span_flush),
    .stall             (dec_stall),
    .cmd_write         (rxq_cmd_write),
    .cmd_wdata         (rxq_cmd_wdata),
    .rsp_write         (rxq_rsp_write),
    .rsp_wdata         (rxq_rsp_wdata),
    .rsp_port_busy     (dec_rsp_port_busy),
    .commit            (rxq_commit),
    .rollback          (rxq_rollback),
    .event_valid       (dec_event_valid),
    .event_code        (dec_event_code),
    .event_tag         (dec_event_tag),
    .credit_valid      (dec_credit_valid),
    .credit_return     (dec_credit_return),
    .rsp_credit_now    (dec_rsp_credit_now),
    .cmd_credit_now    (dec_cmd_credit_now),
    .rsp_data_credit_now (dec_rsp_data_credit_now),
    .cmd_data_credit_now (dec_cmd_data_credit_now),
    .host_error        (dec_host_error),
    .owner_valid       (dec_owner_valid),
    .owner_count       (dec_owner_count),
    .owner_bits        (dec_owner_bits),
    .owner_drop        (dec_owner_drop)
  );

  rx_data_steer u_rx_data_steer (
    .clk               (core_clk_root),
    .rst_n             (core_reset_n),
    .check_rst_n       (core_check_rst_n),
    .link_up           (link_up),
    .owner_valid       (dec_owner_valid),
    .owner_count       (dec_owner_count),
    .owner_bits        (dec_owner_bits),
    .owner_drop        (dec_owner_drop),
    .data_valid        (fr_data_valid),
    .data_beat         (fr_data_beat),
    .data_last         (fr_data_last),
    .data_drop         (fr_data_drop),
    .span_flush        (fr_span_flush),
    .write             (rxq_data_write),
    .owner             (rxq_data_owner),
    .wdata             (rxq_data_wdata),
    .host_error        (steer_host_error)
  );

  // ------------------------------------------------------------------
  // Receive queues: core to AFU
  // ------------------------------------------------------------------
  logic         tt_reissue_write;
  logic [45:0]  tt_reissue_wdata;

  rx_queues u_rx_queues (
    .scan_en           (scan_en),
    .core_clk          (core_clk_root),
    .core_rst_n        (core_reset_n),
    .core_check_rst_n  (core_check_rst_n),
    .core_flush        (link_down),
    .afu_flush_seen    (flush_seen_afu),
    .flush_done        (rxq_flush_done),
    .cmd_write         (rxq_cmd_write),
    .cmd_wdata         (rxq_cmd_wdata),
    .rsp_write         (rxq_rsp_write),
    .rsp_wdata         (rxq_rsp_wdata),
    .reissue_write     (tt_reissue_write),
    .reissue_wdata     (tt_reissue_wdata),
    .data_write        (rxq_data_write),
    .data_owner        (rxq_data_owner),
    .data_wdata        (rxq_data_wdata),
    .commit            (rxq_commit),
    .rollback          (rxq_rollback),
    .rsp_uncommitted   (rxq_rsp_uncommitted),
    .rsp_used          (rxq_rsp_used),
    .rsp_host_used     (rxq_rsp_host_used),
    .overflow          (rxq_overflow),
    .freed_cmd         (rxq_freed_cmd),
    .freed_rsp         (rxq_freed_rsp),
    .freed_cmd_data    (rxq_freed_cmd_data),
    .freed_rsp_data    (rxq_freed_rsp_data),
    .afu_clk           (afu_clk_root),
    .afu_rst_n         (afu_reset_n),
    .afu_port_rst_n    (afu_port_reset_n),
    .afu_flush         (afu_flush),
    .afu_link_up_sync  (afu_link_up_sync),
    .afu_link_up       (afu_rx_link_up),
    .afu_cmd_valid     (afu_rx_cmd_valid),
    .afu_cmd_ready     (afu_rx_cmd_ready),
    .afu_cmd_payload   (afu_rx_cmd_payload),
    .afu_rsp_valid     (afu_rx_rsp_valid),
    .afu_rsp_ready     (afu_rx_rsp_ready),
    .afu_rsp_payload   (afu_rx_rsp_payload),
    .afu_data_valid    (afu_rx_data_valid),
    .afu_data_ready    (afu_rx_data_ready),
    .afu_data_owner    (afu_rx_data_owner),
    .afu_data_payload  (afu_rx_data_payload)
  );

  // ------------------------------------------------------------------
  // Transmit queues: AFU to core
  // ------------------------------------------------------------------
  logic         txq_cmd_valid;
  logic [91:0]  txq_cmd_head;
  logic         txq_cmd_pop;
  logic         txq_rsp_valid;
  logic [45:0]  txq_rsp_head;
  logic         txq_rsp_pop;
  logic [6:0]   txq_cmd_data_beats;
  logic [6:0]   txq_rsp_data_beats;
  logic         txq_data_read;
  logic         txq_data_read_owner;
  logic         txq_data_read_valid;
  logic [255:0] txq_data_read_beat;
  logic         txq_flush_done;

  tx_queues u_tx_queues (
    .scan_en           (scan_en),
    .afu_clk           (afu_clk_root),
    .afu_rst_n         (afu_reset_n),
    .afu_port_rst_n    (afu_port_reset_n),
    .afu_flush         (afu_flush),
    .afu_link_up_sync  (afu_link_up_sync),
    .afu_cmd_valid     (afu_tx_cmd_valid),
    .afu_cmd_ready     (afu_tx_cmd_ready),
    .afu_cmd_payload   (afu_tx_cmd_payload),
    .afu_rsp_valid     (afu_tx_rsp_valid),
    .afu_rsp_ready     (afu_tx_rsp_ready),
    .afu_rsp_payload   (afu_tx_rsp_payload),
    .afu_data_valid    (afu_tx_data_valid),
    .afu_data_owner    (afu_tx_data_owner),
    .afu_data_ready    (afu_tx_data_ready),
    .afu_data_payload  (afu_tx_data_payload),
    .core_clk          (core_clk_root),
    .core_rst_n        (core_reset_n),
    .core_check_rst_n  (core_check_rst_n),
    .core_flush        (link_down),
    .afu_flush_seen    (flush_seen_afu),
    .flush_done        (txq_flush_done),
    .cmd_valid         (txq_cmd_valid),
    .cmd_head          (txq_cmd_head),
    .cmd_pop           (txq_cmd_pop),
    .rsp_valid         (txq_rsp_valid),
    .rsp_head          (txq_rsp_head),
    .rsp_pop           (txq_rsp_pop),
    .cmd_data_beats    (txq_cmd_data_beats),
    .rsp_data_beats    (txq_rsp_data_beats),
    .data_read         (txq_data_read),
    .data_read_owner   (txq_data_read_owner),
    .data_read_valid   (txq_data_read_valid),
    .data_read_beat    (txq_data_read_beat)
  );

  // ------------------------------------------------------------------
  // Tag tracker and credits
  // ------------------------------------------------------------------
  logic         pk_tag_check;
  logic [5:0]   pk_tag;
  logic         pk_tag_bad_length;
  logic         tt_tag_accept;
  logic         tt_tag_refuse;
  logic [2:0]   tt_xlate_credit;
  logic         tt_afu_error;
  logic [2:0]   tt_host_errors;
  logic [5:0]   cm_rsp_owed;

  tag_tracker #(.SLOTS_PER_FLIT(S)) u_tag_tracker (
    .clk               (core_clk_root),
    .rst_n             (core_reset_n),
    .check_rst_n       (core_check_rst_n),
    .link_up           (link_up),
    .event_valid       (dec_event_valid),
    .event_code        (dec_event_code),
    .event_tag         (dec_event_tag),
    .cmd_check         (pk_tag_check),
    .cmd_tag           (pk_tag),
    .cmd_bad_length    (pk_tag_bad_length),
    .cmd_accept        (tt_tag_accept),
    .cmd_refuse        (tt_tag_refuse),
    .rsp_port_busy     (dec_rsp_port_busy),
    .rsp_uncommitted   (rxq_rsp_uncommitted),
    .rsp_used          (rxq_rsp_used),
    .rsp_owed          (cm_rsp_owed),
    .reissue_write     (tt_reissue_write),
    .reissue_wdata     (tt_reissue_wdata),
    .xlate_credit      (tt_xlate_credit),
    .afu_error         (tt_afu_error),
    .host_errors       (tt_host_errors)
  );

  logic [7:0]   cm_tx_cmd_credits;
  logic [7:0]   cm_tx_rsp_credits;
  logic [7:0]   cm_tx_cmd_data_credits;
  logic [7:0]   cm_tx_rsp_data_credits;
  logic         cm_return_pending;
  logic [31:0]  cm_return;
  logic         pk_return_taken;
  logic         pk_used_cmd;
  logic         pk_used_rsp;
  logic [1:0]   pk_used_cmd_data;
  logic [1:0]   pk_used_rsp_data;

  credit_manager u_credit_manager (
    .clk               (core_clk_root),
    .rst_n             (core_reset_n),
    .link_restart      (link_restart),
    .link_up           (link_up),
    .rx_credits        (cfg_rx_credits),
    .tx_credits        (cfg_tx_credits),
    .credit_valid      (dec_credit_valid),
    .credit_return     (dec_credit_return),
    .xlate_credit      (tt_xlate_credit),
    .rsp_credit_now    (dec_rsp_credit_now),
    .cmd_credit_now    (dec_cmd_credit_now),
    .rsp_data_credit_now (dec_rsp_data_credit_now),
    .cmd_data_credit_now (dec_cmd_data_credit_now),
    .freed_cmd         (rxq_freed_cmd),
    .freed_rsp         (rxq_freed_rsp),
    .freed_cmd_data    (rxq_freed_cmd_data),
    .freed_rsp_data    (rxq_freed_rsp_data),
    .rsp_host_used     (rxq_rsp_host_used),
    .used_cmd          (pk_used_cmd),
    .used_rsp          (pk_used_rsp),
    .used_cmd_data     (pk_used_cmd_data),
    .used_rsp_data     (pk_used_rsp_data),
    .return_taken      (pk_return_taken),
    .tx_cmd_credits    (cm_tx_cmd_credits),
    .tx_rsp_credits    (cm_tx_rsp_credits),
    .tx_cmd_data_credits(cm_tx_cmd_data_credits),
    .tx_rsp_data_credits(cm_tx_rsp_data_credits),
    .return_pending    (cm_return_pending),
    .return_counts     (cm_return),
    .rsp_owed          (cm_rsp_owed)
  );

  // ------------------------------------------------------------------
  // Transmit packer, replay buffer and link training
  // ------------------------------------------------------------------
  logic         pk_flit_valid;
  logic [511:0] pk_flit;
  logic         pk_flit_data;
  logic [3:0]   pk_flit_due;
  logic         pk_flit_ready;
  logic [7:0]   rb_free_flits;
  logic         rb_replaying;
  logic         pk_afu_error;

  tx_template_packer #(.SLOTS_PER_FLIT(S)) u_tx_template_packer (
    .clk               (core_clk_root),
    .rst_n             (core_reset_n),
    .check_rst_n       (core_check_rst_n),
    .scan_en           (scan_en),
    .link_up           (link_up),
    .cmd_valid         (txq_cmd_valid),
    .cmd_head          (txq_cmd_head),
    .cmd_pop           (txq_cmd_pop),
    .rsp_valid         (txq_rsp_valid),
    .rsp_head          (txq_rsp_head),
    .rsp_pop           (txq_rsp_pop),
    .cmd_data_beats    (txq_cmd_data_beats),
    .rsp_data_beats    (txq_rsp_data_beats),
    .data_read         (txq_data_read),
    .data_read_owner   (txq_data_read_owner),
    .data_read_valid   (txq_data_read_valid),
    .data_read_beat    (txq_data_read_beat),
    .tag_check         (pk_tag_check),
    .tag               (pk_tag),
    .tag_bad_length    (pk_tag_bad_length),
    .tag_accept        (tt_tag_accept),
    .tag_refuse        (tt_tag_refuse),
    .tx_cmd_credits    (cm_tx_cmd_credits),
    .tx_rsp_credits    (cm_tx_rsp_credits),
    .tx_cmd_data_credits(cm_tx_cmd_data_credits),
    .tx_rsp_data_credits(cm_tx_rsp_data_credits),
    .return_pending    (cm_return_pending),
    .return_counts     (cm_return),
    .return_taken      (pk_return_taken),
    .used_cmd          (pk_used_cmd),
    .used_rsp          (pk_used_rsp),
    .used_cmd_data     (pk_used_cmd_data),
    .used_rsp_data     (pk_used_rsp_data),
    .replay_free_flits (rb_free_flits),
    .replaying         (rb_replaying),
    .flit_valid        (pk_flit_valid),
    .flit              (pk_flit),
    .flit_data         (pk_flit_data),
    .flit_due          (pk_flit_due),
    .flit_ready        (pk_flit_ready),
    .afu_error         (pk_afu_error)
  );

  // The AFU side counts as flushed once both queue crossings are back at zero
  logic         afu_queues_flushed;

  assign afu_queues_flushed = flush_seen_afu & rxq_flush_done & txq_flush_done;

  logic         rb_beat_write;
  logic [255:0] rb_beat;
  logic [6:0]   txf_flits_used;
  logic         rb_replay_started;
  logic         rb_replay_request_sent;
  logic         rb_link_down_event;

  replay_buffer u_replay_buffer (
    .clk               (core_clk_root),
    .rst_n             (core_reset_n),
    .check_rst_n       (core_check_rst_n),
    .peers_rst_n       (core_peers_reset_n),
    .link_enable       (cfg_link_enable),
    .lane_enable       (cfg_lane_enable),
    .lane_locked       (rxf_lane_locked_core),
    .lanes_aligned     (rxf_aligned_core),
    .rx_overflow       (rxf_overflow_core),
    .flush_seen_afu    (afu_queues_flushed),
    .flush_seen_phy_rx (flush_seen_phy_rx),
    .flush_seen_phy_tx (flush_seen_phy_tx),
    .good_init         (rx_good_init),
    .good_idle         (rx_good_idle),
    .good_control      (rx_good_control),
    .ack_valid         (rx_ack_valid),
    .ack_seq           (rx_ack_seq),
    .replay_req_valid  (rx_replay_req_valid),
    .replay_req_seq    (rx_replay_req_seq),
    .expected_seq      (rx_expected_seq),
    .send_replay_req   (rx_send_replay_req),
    .replay_failed     (rx_replay_failed),
    .discard           (rx_discard),
    .link_state        (link_state),
    .link_down         (link_down),
    .link_up           (link_up),
    .link_restart      (link_restart),
    .flit_valid        (pk_flit_valid),
    .flit              (pk_flit),
    .flit_data         (pk_flit_data),
    .flit_due          (pk_flit_due),
    .flit_ready        (pk_flit_ready),
    .free_flits        (rb_free_flits),
    .replaying         (rb_replaying),
    .fifo_flits_used   (txf_flits_used),
    .beat_write        (rb_beat_write),
    .beat              (rb_beat),
    .replay_started    (rb_replay_started),
    .replay_request_sent(rb_replay_request_sent),
    .link_down_event   (rb_link_down_event)
  );

  logic [255:0] txf_beat;
  logic         txf_flit_ready;
  logic         txf_beat_pop;

  tx_fifo u_tx_fifo (
    .core_clk          (core_clk_root),
    .core_rst_n        (core_reset_n),
    .core_check_rst_n  (core_check_rst_n),
    .core_flush        (link_down),
    .beat_write        (rb_beat_write),
    .beat_in           (rb_beat),
    .flits_used        (txf_flits_used),
    .phy_clk           (phy_tx_clk_root),
    .phy_rst_n         (phy_tx_reset_n),
    .phy_check_rst_n   (phy_tx_check_rst_n),
    .phy_flush         (phy_tx_flush),
    .flit_ready        (txf_flit_ready),
    .beat_out          (txf_beat),
    .beat_pop          (txf_beat_pop)
  );

  tx_lane_group u_tx_lanes (
    .clk               (phy_tx_clk_root),
    .rst_n             (phy_tx_reset_n),
    .link_down         (phy_tx_flush),
    .lane_enable       (cfg_lane_enable),
    .scramble_enable   (cfg_scramble_enable),
    .flit_ready        (txf_flit_ready),
    .beat              (txf_beat),
    .beat_pop          (txf_beat_pop),
    .phy_data          (phy_tx_lane_data),
    .phy_header        (phy_tx_lane_header)
  );

  // ------------------------------------------------------------------
  // Registers and configuration port
  // ------------------------------------------------------------------
  logic [3:0]   host_error_count;
  logic [1:0]   afu_error_count;

  assign host_error_count = {1'b0, tt_host_errors} + {3'b0, dec_host_error} + {3'b0, steer_host_error}
                          + {3'b0, rxq_overflow} + {3'b0, rx_reserved_kind};
  assign afu_error_count = {1'b0, tt_afu_error} + {1'b0, pk_afu_error};

  link_registers u_link_registers (
    .reg_clk           (reg_clk_root),
    .reg_rst_n         (reg_reset_n),
    .reg_port_rst_n    (reg_port_reset_n),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .core_clk          (core_clk_root),
    .core_rst_n        (core_reset_n),
    .link_state        (link_state),
    .lane_locked       (rxf_lane_locked_core),
    .lanes_aligned     (rxf_aligned_core),
    .discard           (rx_discard),
    .crc_error         (rx_crc_error),
    .replay_started    (rb_replay_started),
    .replay_request_sent(rb_replay_request_sent),
    .afu_error_events  (afu_error_count),
    .host_errors       (host_error_count),
    .link_down_event   (rb_link_down_event),
    .link_enable       (cfg_link_enable),
    .scramble_enable   (cfg_scramble_enable),
    .lane_enable       (cfg_lane_enable),
    .replay_timeout    (cfg_replay_timeout),
    .replay_limit      (cfg_replay_limit),
    .rx_credits        (cfg_rx_credits),
    .tx_credits        (cfg_tx_credits)
  );

endmodule
