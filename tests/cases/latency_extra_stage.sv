// Record pins with one more register stage

module sl_rx_in (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rec_valid,
  input  logic [1:0]   rec_op,
  input  logic [7:0]   rec_bucket0,
  input  logic [7:0]   rec_bucket1,
  input  logic [191:0] rec_data,
  input  logic [27:0]  rec_meta,
  output logic         crd_return,

  input  logic         init_busy,
  input  logic [7:0]   init_addr,

  output logic         head_valid,
  output logic [1:0]   head_op,
  output logic [7:0]   head_session,
  output logic [191:0] head_data,
  output logic         head_reserved,
  input  logic         head_take,

  output logic         item_r1,
  output logic         item_r2,

  input  logic         evt_free,
  input  logic         free_cfg,
  output logic         credit_reserve,
  output logic         evt_cancel_drop,

  output logic         lookup_hit,
  output logic         lookup_miss
);

  logic         late_valid;
  logic [1:0]   late_op;
  logic [7:0]   late_bucket0;
  logic [7:0]   late_bucket1;
  logic [191:0] late_data;
  logic [27:0]  late_meta;

  always_ff @(posedge clk) begin
    if (!rst_n)
      late_valid <= 1'b0;
    else
      late_valid <= rec_valid;
    late_op <= rec_op;
    late_bucket0 <= rec_bucket0;
    late_bucket1 <= rec_bucket1;
    late_data <= rec_data;
    late_meta <= rec_meta;
  end

  sl_rx_in_base u_base (
    .clk             (clk),
    .rst_n           (rst_n),
    .rec_valid       (late_valid),
    .rec_op          (late_op),
    .rec_bucket0     (late_bucket0),
    .rec_bucket1     (late_bucket1),
    .rec_data        (late_data),
    .rec_meta        (late_meta),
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
    .free_cfg        (free_cfg),
    .credit_reserve  (credit_reserve),
    .evt_cancel_drop (evt_cancel_drop),
    .lookup_hit      (lookup_hit),
    .lookup_miss     (lookup_miss)
  );

endmodule
