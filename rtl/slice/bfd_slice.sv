// BFD session slice

module bfd_slice
  import bfd_pkg::*;
(
  output logic [255:0]                 txs_data,
  output logic [31:0]                  txs_keep,
  output logic                         txs_last,
  output logic                         txs_user,
  output logic                         txs_valid,
  input  logic                         txs_ready,

  input  logic                         rec_valid,
  input  logic [1:0]                   rec_op,
  input  logic [7:0]                   rec_bucket0,
  input  logic [7:0]                   rec_bucket1,
  input  logic [191:0]                 rec_data,
  input  logic [27:0]                  rec_meta,

  output logic                         crd_return,
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         tick,

  output logic [12:0]                  evs_data,
  output logic                         evs_valid,
  input  logic                         evs_ready,

  input  logic                         scan_en,
  // The chains are stitched after synthesis, so the RTL reads no scan input.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  assign scan_out = '0;

  // stage the reset
  logic rst_n_q1;
  logic rst_n_q2;

  always_ff @(posedge clk) begin
    rst_n_q1 <= rst_n;
    rst_n_q2 <= rst_n_q1;
  end

  // register the tick pin
  logic tick_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q2) begin
      tick_q <= 1'b0;
    end else begin
      tick_q <= tick;
    end
  end

  // memory clear
  logic       init_busy;
  logic [7:0] init_addr;

  // buffer head
  logic         head_valid;
  logic [1:0]   head_op;
  logic [7:0]   head_session;
  logic [191:0] head_data;
  logic         head_reserved;
  logic         head_take;
  logic         lookup_hit;
  logic         lookup_miss;
  logic         item_r1;
  logic         item_r2;
  logic         credit_reserve;
  logic         evt_cancel_drop;

  // issue stage
  logic         r4_valid;
  logic [1:0]   r4_kind;
  logic [1:0]   r4_op;
  logic [7:0]   r4_session;
  logic [191:0] r4_data;
  logic         r4_reserved;
  logic         r4_forward;
  logic         r4_late;
  logic [15:0]  r4_sign;
  logic [127:0] read_word;
  logic         r5_busy;
  logic [7:0]   r5_session;
  logic         r6_busy;
  logic [7:0]   r6_session;
  logic         issue_at_r6;
  logic         write_valid;
  logic [7:0]   write_session;
  logic [127:0] write_word;
  logic [15:0]  write_base_sign;
  logic         done_valid;
  logic [127:0] done_word;
  logic         count_ignored;

  // expiry
  logic         e1_valid;
  logic [7:0]   e1_session;
  logic [5:0]   e1_slot;
  logic         e1_reserved;
  logic [127:0] state_rdata;
  logic         expiry_busy;
  logic [7:0]   expiry_session;
  logic         expiry_decide;
  logic [1:0]   expiry_note;
  logic         note_clear;
  logic         expiry_read;
  logic         expiry_grant;
  logic         buffer_valid;
  logic         buffer_ready;
  logic [1:0]   buffer_stage;
  logic         buffer_load;
  logic         buffer_taken;
  logic         buffer_take;
  logic [7:0]   buffer_session;
  logic [127:0] buffer_word;
  logic [23:0]  buffer_next_tx;
  logic [5:0]   buffer_next_slot;
  logic [15:0]  buffer_base_sign;
  logic [15:0]  decide_sign;
  logic         buffer_drain;
  logic         count_room;
  logic         count_detect;

  // wheel
  logic [23:0]  now;
  logic [23:0]  now_next;
  logic [23:0]  wheel_base;
  logic         wheel_load;
  logic [5:0]   backlog;
  logic [5:0]   backlog_next;
  logic [23:0]  backlog_count;
  logic         backlog_error;
  logic         arm_a_valid;
  logic [7:0]   arm_a_session;
  logic [5:0]   arm_a_slot;
  logic [5:0]   arm_a_base;
  logic         arm_b_valid;
  logic [7:0]   arm_b_session;
  logic [5:0]   arm_b_slot;
  logic [5:0]   arm_b_base;
  logic         arm_room;
  logic         arm_pending;
  logic         wake_valid;
  logic [7:0]   wake_session;
  logic [5:0]   wake_slot;
  logic         wake_take;
  logic         wcfg_valid;
  logic [5:0]   wcfg_slot;
  logic         wcfg_rvalid;
  logic [255:0] wcfg_rdata;

  // configuration
  logic              cfg_room;
  logic              cfg_done;
  logic [15:0][31:0] profile_tx_us;
  logic [15:0][31:0] profile_rx_us;
  logic [15:0][23:0] profile_tx_ticks;
  logic [15:0][23:0] profile_rx_ticks;
  logic [15:0][7:0]  profile_mult;
  logic [23:0]       down_tx_ticks;

  // events
  logic        evt_free;
  logic        evt_push_a;
  logic [12:0] evt_data_a;
  logic        evt_cancel_a;
  logic        evt_push_b;
  logic [12:0] evt_data_b;
  logic        evt_cancel_b;

  // transmit
  logic         txq_valid;
  logic         txq_ready;
  logic [7:0]   txq_session;
  logic [191:0] txq_packet;
  logic         tcfg_valid;
  logic         tcfg_ready;
  logic         tcfg_write;
  logic [3:0]   tcfg_table;
  logic [11:0]  tcfg_index;
  logic [255:0] tcfg_wdata;
  logic         tcfg_rvalid;
  logic [255:0] tcfg_rdata;
  logic         rsp_valid;
  logic         rsp_ready;
  logic [255:0] rsp_data;
  logic         tx_frame;

  sl_rx_in u_rx_in (
    .clk             (clk),
    .rst_n           (rst_n_q2),
    .rec_valid       (rec_valid),
    .rec_op          (rec_op),
    .rec_bucket0     (rec_bucket0),
    .rec_bucket1     (rec_bucket1),
    .rec_data        (rec_data),
    .rec_meta        (rec_meta),
    .crd_return      (crd_return),
    .init_busy       (init_busy),
    .init_addr       (init_addr),
    .head_valid      (head_valid),
    .head_op         (head_op),
    .head_session    (head_session),
    .head_data       (head_data),
    .head_reserved   (head_reserved),
    .head_take       (head_take),
    .item_r1         (item_r1),
    .item_r2         (item_r2),
    .evt_free        (evt_free),
    .free_cfg        (cfg_done),
    .credit_reserve  (credit_reserve),
    .evt_cancel_drop (evt_cancel_drop),
    .lookup_hit      (lookup_hit),
    .lookup_miss     (lookup_miss)
  );

  sl_state_port u_state_port (
    .clk              (clk),
    .rst_n            (rst_n_q2),
    .init_busy        (init_busy),
    .init_addr        (init_addr),
    .head_valid       (head_valid),
    .head_op          (head_op),
    .head_session     (head_session),
    .head_data        (head_data),
    .head_reserved    (head_reserved),
    .head_take        (head_take),
    .item_r1          (item_r1),
    .item_r2          (item_r2),
    .evt_free         (evt_free),
    .expiry_grant     (expiry_grant),
    .expiry_read      (expiry_read),
    .arm_room         (arm_room),
    .cfg_room         (cfg_room),
    .wake_valid       (wake_valid),
    .wake_session     (wake_session),
    .wake_slot        (wake_slot),
    .wake_take        (wake_take),
    .expiry_busy      (expiry_busy),
    .expiry_session   (expiry_session),
    .expiry_decide    (expiry_decide),
    .buffer_valid     (buffer_valid),
    .buffer_ready     (buffer_ready),
    .buffer_stage     (buffer_stage),
    .buffer_load      (buffer_load),
    .buffer_taken     (buffer_taken),
    .buffer_session   (buffer_session),
    .buffer_word      (buffer_word),
    .buffer_next_tx   (buffer_next_tx),
    .buffer_next_slot (buffer_next_slot),
    .buffer_base_sign (buffer_base_sign),
    .decide_sign      (decide_sign),
    .buffer_drain     (buffer_drain),
    .buffer_take      (buffer_take),
    .issue_at_r6      (issue_at_r6),
    .write_valid      (write_valid),
    .write_session    (write_session),
    .write_word       (write_word),
    .write_base_sign  (write_base_sign),
    .r4_valid         (r4_valid),
    .r4_kind          (r4_kind),
    .r4_op            (r4_op),
    .r4_session       (r4_session),
    .r4_data          (r4_data),
    .r4_reserved      (r4_reserved),
    .r4_forward       (r4_forward),
    .r4_late          (r4_late),
    .r4_sign          (r4_sign),
    .read_word        (read_word),
    .e1_valid         (e1_valid),
    .e1_session       (e1_session),
    .e1_slot          (e1_slot),
    .e1_reserved      (e1_reserved),
    .state_rdata      (state_rdata)
  );

  sl_rx_update u_rx_update (
    .clk              (clk),
    .rst_n            (rst_n_q2),
    .r4_valid         (r4_valid),
    .r4_kind          (r4_kind),
    .r4_op            (r4_op),
    .r4_session       (r4_session),
    .r4_data          (r4_data),
    .r4_reserved      (r4_reserved),
    .r4_forward       (r4_forward),
    .r4_late          (r4_late),
    .r4_sign          (r4_sign),
    .read_word        (read_word),
    .read_profiles    ({state_rdata[126:123], state_rdata[122:119]}),
    .buffer_next_slot (buffer_next_slot),
    .now              (now),
    .now_next         (now_next),
    .tick             (tick_q),
    .wheel_base       (wheel_base),
    .wheel_load       (wheel_load),
    .backlog          (backlog),
    .backlog_next     (backlog_next),
    .profile_rx_ticks (profile_rx_ticks),
    .r5_busy          (r5_busy),
    .r5_session       (r5_session),
    .r6_busy          (r6_busy),
    .r6_session       (r6_session),
    .issue_at_r6      (issue_at_r6),
    .write_valid      (write_valid),
    .write_session    (write_session),
    .write_word       (write_word),
    .write_base_sign  (write_base_sign),
    .done_valid       (done_valid),
    .done_word        (done_word),
    .evt_push_a       (evt_push_a),
    .evt_data_a       (evt_data_a),
    .evt_cancel_a     (evt_cancel_a),
    .arm_a_valid      (arm_a_valid),
    .arm_a_session    (arm_a_session),
    .arm_a_slot       (arm_a_slot),
    .arm_a_base       (arm_a_base),
    .expiry_session   (expiry_session),
    .expiry_note      (expiry_note),
    .note_clear       (note_clear),
    .count_ignored    (count_ignored)
  );

  sl_expiry u_expiry (
    .clk              (clk),
    .rst_n            (rst_n_q2),
    .e1_valid         (e1_valid),
    .e1_session       (e1_session),
    .e1_slot          (e1_slot),
    .e1_reserved      (e1_reserved),
    .state_rdata      (state_rdata),
    .r5_busy          (r5_busy),
    .r5_session       (r5_session),
    .r6_busy          (r6_busy),
    .r6_session       (r6_session),
    .write_word       (write_word),
    .now              (now),
    .wheel_base       (wheel_base),
    .profile_tx_ticks (profile_tx_ticks),
    .profile_tx_us    (profile_tx_us),
    .profile_rx_us    (profile_rx_us),
    .profile_mult     (profile_mult),
    .down_tx_ticks    (down_tx_ticks),
    .expiry_busy      (expiry_busy),
    .expiry_session   (expiry_session),
    .expiry_decide    (expiry_decide),
    .expiry_note      (expiry_note),
    .note_clear       (note_clear),
    .buffer_valid     (buffer_valid),
    .buffer_ready     (buffer_ready),
    .buffer_stage     (buffer_stage),
    .buffer_load      (buffer_load),
    .buffer_taken     (buffer_taken),
    .buffer_session   (buffer_session),
    .buffer_word      (buffer_word),
    .buffer_next_tx   (buffer_next_tx),
    .buffer_next_slot (buffer_next_slot),
    .buffer_base_sign (buffer_base_sign),
    .decide_sign      (decide_sign),
    .buffer_drain     (buffer_drain),
    .buffer_take      (buffer_take),
    .txq_ready        (txq_ready),
    .txq_valid        (txq_valid),
    .txq_session      (txq_session),
    .txq_packet       (txq_packet),
    .evt_push_b       (evt_push_b),
    .evt_data_b       (evt_data_b),
    .evt_cancel_b     (evt_cancel_b),
    .arm_b_valid      (arm_b_valid),
    .arm_b_session    (arm_b_session),
    .arm_b_slot       (arm_b_slot),
    .arm_b_base       (arm_b_base),
    .arm_pending      (arm_pending),
    .count_room       (count_room),
    .count_detect     (count_detect)
  );

  sl_wheel u_wheel (
    .clk           (clk),
    .rst_n         (rst_n_q2),
    .scan_en       (scan_en),
    .init_busy     (init_busy),
    .init_addr     (init_addr),
    .tick          (tick_q),
    .now           (now),
    .now_next      (now_next),
    .wheel_base    (wheel_base),
    .wheel_load    (wheel_load),
    .backlog       (backlog),
    .backlog_next  (backlog_next),
    .backlog_count (backlog_count),
    .backlog_error (backlog_error),
    .arm_a_valid   (arm_a_valid),
    .arm_a_session (arm_a_session),
    .arm_a_slot    (arm_a_slot),
    .arm_a_base    (arm_a_base),
    .arm_b_valid   (arm_b_valid),
    .arm_b_session (arm_b_session),
    .arm_b_slot    (arm_b_slot),
    .arm_b_base    (arm_b_base),
    .arm_room      (arm_room),
    .arm_pending   (arm_pending),
    .wake_valid    (wake_valid),
    .wake_session  (wake_session),
    .wake_slot     (wake_slot),
    .wake_take     (wake_take),
    .wcfg_valid    (wcfg_valid),
    .wcfg_slot     (wcfg_slot),
    .wcfg_rvalid   (wcfg_rvalid),
    .wcfg_rdata    (wcfg_rdata)
  );

  sl_cfg u_cfg (
    .clk              (clk),
    .rst_n            (rst_n_q2),
    .scan_en          (scan_en),
    .init_busy        (init_busy),
    .init_addr        (init_addr),
    .cfg_room         (cfg_room),
    .cfg_done         (cfg_done),
    .r4_valid         (r4_valid),
    .r4_kind          (r4_kind),
    .r4_op            (r4_op),
    .r4_data          (r4_data),
    .done_valid       (done_valid),
    .done_word        (done_word),
    .profile_tx_us    (profile_tx_us),
    .profile_rx_us    (profile_rx_us),
    .profile_tx_ticks (profile_tx_ticks),
    .profile_rx_ticks (profile_rx_ticks),
    .profile_mult     (profile_mult),
    .down_tx_ticks    (down_tx_ticks),
    .tcfg_valid       (tcfg_valid),
    .tcfg_ready       (tcfg_ready),
    .tcfg_write       (tcfg_write),
    .tcfg_table       (tcfg_table),
    .tcfg_index       (tcfg_index),
    .tcfg_wdata       (tcfg_wdata),
    .tcfg_rvalid      (tcfg_rvalid),
    .tcfg_rdata       (tcfg_rdata),
    .wcfg_valid       (wcfg_valid),
    .wcfg_slot        (wcfg_slot),
    .wcfg_rvalid      (wcfg_rvalid),
    .wcfg_rdata       (wcfg_rdata),
    .rsp_valid        (rsp_valid),
    .rsp_ready        (rsp_ready),
    .rsp_data         (rsp_data),
    .lookup_hit       (lookup_hit),
    .lookup_miss      (lookup_miss),
    .count_ignored    (count_ignored),
    .tx_frame         (tx_frame),
    .evt_push_a       (evt_push_a),
    .evt_push_b       (evt_push_b),
    .count_room       (count_room),
    .count_detect     (count_detect),
    .backlog_error    (backlog_error),
    .backlog_count    (backlog_count)
  );

  sl_evt u_evt (
    .clk             (clk),
    .rst_n           (rst_n_q2),
    .evt_free        (evt_free),
    .credit_reserve  (credit_reserve),
    .expiry_read     (expiry_read),
    .expiry_grant    (expiry_grant),
    .evt_cancel_drop (evt_cancel_drop),
    .evt_push_a      (evt_push_a),
    .evt_data_a      (evt_data_a),
    .evt_cancel_a    (evt_cancel_a),
    .evt_push_b      (evt_push_b),
    .evt_data_b      (evt_data_b),
    .evt_cancel_b    (evt_cancel_b),
    .evs_data        (evs_data),
    .evs_valid       (evs_valid),
    .evs_ready       (evs_ready)
  );

  sl_tx_build u_tx_build (
    .clk         (clk),
    .rst_n       (rst_n_q2),
    .scan_en     (scan_en),
    .txq_valid   (txq_valid),
    .txq_ready   (txq_ready),
    .txq_session (txq_session),
    .txq_packet  (txq_packet),
    .tcfg_valid  (tcfg_valid),
    .tcfg_ready  (tcfg_ready),
    .tcfg_write  (tcfg_write),
    .tcfg_table  (tcfg_table),
    .tcfg_index  (tcfg_index),
    .tcfg_wdata  (tcfg_wdata),
    .tcfg_rvalid (tcfg_rvalid),
    .tcfg_rdata  (tcfg_rdata),
    .rsp_valid   (rsp_valid),
    .rsp_ready   (rsp_ready),
    .rsp_data    (rsp_data),
    .txs_data    (txs_data),
    .txs_keep    (txs_keep),
    .txs_last    (txs_last),
    .txs_user    (txs_user),
    .txs_valid   (txs_valid),
    .txs_ready   (txs_ready),
    .tx_frame    (tx_frame)
  );

endmodule
