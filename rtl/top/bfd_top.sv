// Syros-BFD engine top

// Slice count of the build, 6 unless the build defines another
`ifndef NUM_SLICES
`define NUM_SLICES 6
`endif

module bfd_top
  import bfd_pkg::*;
#(
  parameter int NUM_SLICES = `NUM_SLICES,
  localparam int TOP_CHAINS = NUM_SLICES > 6 ? 15 : TOP_SCAN_CHAINS,
  localparam int SCAN_CHAINS = NUM_SLICES * SLICE_SCAN_CHAINS + TOP_CHAINS
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [255:0]           rx_tdata,
  input  logic [31:0]            rx_tkeep,
  input  logic                   rx_tlast,
  input  logic                   rx_tvalid,
  output logic                   rx_tready,

  output logic [255:0]           tx_tdata,
  output logic [31:0]            tx_tkeep,
  output logic                   tx_tlast,
  output logic                   tx_tvalid,
  input  logic                   tx_tready,

  output logic [15:0]            evt_data,
  output logic                   evt_valid,
  input  logic                   evt_ready,

  input  logic                   tick,

  input  logic                   scan_en,
  // The top's own chains are stitched in the layout, so their inputs have no
  // load in the RTL.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int SLICE_CHAINS = NUM_SLICES * SLICE_SCAN_CHAINS;

  // stage the reset twice
  logic [1:0] rst_sync_q;
  logic       top_rst_n;

  always_ff @(posedge clk)
    rst_sync_q <= {rst_sync_q[0], rst_n};

  assign top_rst_n = rst_sync_q[1];

  // register the time base at its pin
  logic tick_q;

  always_ff @(posedge clk) begin
    if (!top_rst_n)
      tick_q <= 1'b0;
    else
      tick_q <= tick;
  end

  // receive parser
  logic         rp_valid;
  logic         rp_ready;
  logic [191:0] rp_data;
  logic [27:0]  rp_meta;
  logic         pt_valid;
  logic         pt_ready;
  logic [191:0] pt_record;
  logic [27:0]  pt_meta;
  logic         cf_valid;
  logic         cf_ready;
  logic [215:0] cf_command;
  logic [2:0]   tick_shift;
  logic [15:0]  punt_interval;
  logic         count_frame;
  logic         count_record;
  logic         count_config;
  logic         count_punt;
  logic         count_punt_drop;
  logic         count_malformed;
  logic         count_unsupported;
  logic         count_check;
  logic         count_zero_disc;
  logic         count_slice;
  logic         cf_to_slice;
  logic         cf_launch;
  logic         command_full;
  logic         command_empty;
  logic         head_waits;
  logic [2:0]   head_slice;
  logic         credit_one;
  logic         credit_two;
  logic [NUM_SLICES-1:0] slice_full;
  logic [NUM_SLICES-1:0] slice_regains;

  rx_parse #(
    .NUM_SLICES (NUM_SLICES)
  ) u_rx_parse (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .rx_tdata          (rx_tdata),
    .rx_tkeep          (rx_tkeep),
    .rx_tlast          (rx_tlast),
    .rx_tvalid         (rx_tvalid),
    .rx_tready         (rx_tready),
    .tick_shift        (tick_shift),
    .punt_interval     (punt_interval),
    .rp_valid          (rp_valid),
    .rp_ready          (rp_ready),
    .rp_data           (rp_data),
    .rp_meta           (rp_meta),
    .pt_valid          (pt_valid),
    .pt_ready          (pt_ready),
    .pt_record         (pt_record),
    .pt_meta           (pt_meta),
    .cf_valid          (cf_valid),
    .cf_ready          (cf_ready),
    .cf_command        (cf_command),
    .cf_to_slice       (cf_to_slice),
    .cf_launch         (cf_launch),
    .command_full      (command_full),
    .command_empty     (command_empty),
    .head_waits        (head_waits),
    .head_slice        (head_slice),
    .credit_one        (credit_one),
    .credit_two        (credit_two),
    .slice_full        (slice_full),
    .slice_regains     (slice_regains),
    .count_frame       (count_frame),
    .count_record      (count_record),
    .count_config      (count_config),
    .count_punt        (count_punt),
    .count_punt_drop   (count_punt_drop),
    .count_malformed   (count_malformed),
    .count_unsupported (count_unsupported),
    .count_check       (count_check),
    .count_zero_disc   (count_zero_disc),
    .count_slice       (count_slice)
  );

  // configuration parser and top registers
  logic                         ci_valid;
  logic                         ci_ready;
  logic [1:0]                   ci_op;
  logic [2:0]                   ci_slice;
  logic [191:0]                 ci_data;
  logic                         lf_valid;
  logic                         lf_ready;
  logic [7:0]                   lf_source;
  logic [7:0]                   lf_kind;
  logic [223:0]                 lf_payload;
  logic [47:0]                  cp_mac;
  logic [47:0]                  engine_mac;
  logic                         frame_sent;
  logic                         event_sent;
  logic [NUM_SLICES-1:0][2:0]   credit_count;

  cfg_parse #(
    .NUM_SLICES (NUM_SLICES)
  ) u_cfg_parse (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .cf_valid          (cf_valid),
    .cf_ready          (cf_ready),
    .cf_command        (cf_command),
    .cf_to_slice       (cf_to_slice),
    .cf_launch         (cf_launch),
    .pt_valid          (pt_valid),
    .pt_ready          (pt_ready),
    .pt_record         (pt_record),
    .pt_meta           (pt_meta),
    .ci_valid          (ci_valid),
    .ci_ready          (ci_ready),
    .ci_op             (ci_op),
    .ci_slice          (ci_slice),
    .ci_data           (ci_data),
    .command_full      (command_full),
    .command_empty     (command_empty),
    .head_waits        (head_waits),
    .head_slice        (head_slice),
    .lf_valid          (lf_valid),
    .lf_ready          (lf_ready),
    .lf_source         (lf_source),
    .lf_kind           (lf_kind),
    .lf_payload        (lf_payload),
    .tick_shift        (tick_shift),
    .cp_mac            (cp_mac),
    .engine_mac        (engine_mac),
    .punt_interval     (punt_interval),
    .count_frame       (count_frame),
    .count_record      (count_record),
    .count_config      (count_config),
    .count_malformed   (count_malformed),
    .count_unsupported (count_unsupported),
    .count_check       (count_check),
    .count_zero_disc   (count_zero_disc),
    .count_punt        (count_punt),
    .count_punt_drop   (count_punt_drop),
    .count_slice       (count_slice),
    .count_tx_frame    (frame_sent),
    .count_event       (event_sent),
    .slice_credits     (credit_count)
  );

  // slice and bucket hash
  logic         hs_valid;
  logic         hs_ready;
  logic [2:0]   hs_slice;
  logic [1:0]   hs_op;
  logic [7:0]   hs_bucket0;
  logic [7:0]   hs_bucket1;
  logic [191:0] hs_data;
  logic [27:0]  hs_meta;

  rx_hash u_rx_hash (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .rp_valid   (rp_valid),
    .rp_ready   (rp_ready),
    .rp_data    (rp_data),
    .rp_meta    (rp_meta),
    .ci_valid   (ci_valid),
    .ci_ready   (ci_ready),
    .ci_op      (ci_op),
    .ci_slice   (ci_slice),
    .ci_data    (ci_data),
    .hs_valid   (hs_valid),
    .hs_ready   (hs_ready),
    .hs_slice   (hs_slice),
    .hs_op      (hs_op),
    .hs_bucket0 (hs_bucket0),
    .hs_bucket1 (hs_bucket1),
    .hs_data    (hs_data),
    .hs_meta    (hs_meta)
  );

  // record bus bank
  // Beyond six slices the end columns' record pins lie about 342 um from
  // the spine's centre, too far for one bank within the slice's budget,
  // so the slices of the east half take their bus, tick and reset from a
  // second copy of the T6 bank, and each copy is placed over its half.
  localparam int EAST_FIRST = NUM_SLICES > 6 ? NUM_SLICES / 2 : NUM_SLICES;

  logic [NUM_SLICES-1:0] rec_valid;
  logic [1:0]            rec_op;
  logic [7:0]            rec_bucket0;
  logic [7:0]            rec_bucket1;
  logic [191:0]          rec_data;
  logic [27:0]           rec_meta;
  logic [NUM_SLICES-1:0] crd_return;
  logic                  slice_tick;
  logic                  slice_rst_n;
  logic [1:0]            east_op;
  logic [7:0]            east_bucket0;
  logic [7:0]            east_bucket1;
  logic [191:0]          east_data;
  logic [27:0]           east_meta;
  logic                  east_tick;
  logic                  east_rst_n;

  rec_bank #(
    .NUM_SLICES (NUM_SLICES),
    .EAST_FIRST (EAST_FIRST)
  ) u_rec_bank (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .hs_valid     (hs_valid),
    .hs_ready     (hs_ready),
    .hs_slice     (hs_slice),
    .hs_op        (hs_op),
    .hs_bucket0   (hs_bucket0),
    .hs_bucket1   (hs_bucket1),
    .hs_data      (hs_data),
    .hs_meta      (hs_meta),
    .rec_valid    (rec_valid),
    .rec_op       (rec_op),
    .rec_bucket0  (rec_bucket0),
    .rec_bucket1  (rec_bucket1),
    .rec_data     (rec_data),
    .rec_meta     (rec_meta),
    .crd_return   (crd_return),
    .tick         (tick_q),
    .slice_tick   (slice_tick),
    .slice_rst_n  (slice_rst_n),
    .east_op      (east_op),
    .east_bucket0 (east_bucket0),
    .east_bucket1 (east_bucket1),
    .east_data    (east_data),
    .east_meta    (east_meta),
    .east_tick    (east_tick),
    .east_rst_n   (east_rst_n),
    .credit_count (credit_count),
    .credit_one   (credit_one),
    .credit_two   (credit_two),
    .slice_full   (slice_full),
    .slice_regains (slice_regains)
  );

  // slices
  logic [NUM_SLICES-1:0][255:0] txs_data;
  logic [NUM_SLICES-1:0][31:0]  txs_keep;
  logic [NUM_SLICES-1:0]        txs_last;
  logic [NUM_SLICES-1:0]        txs_user;
  logic [NUM_SLICES-1:0]        txs_valid;
  logic [NUM_SLICES-1:0]        txs_ready;
  logic [NUM_SLICES-1:0][12:0]  evs_data;
  logic [NUM_SLICES-1:0]        evs_valid;
  logic [NUM_SLICES-1:0]        evs_ready;

  // gate the slice chains with scan_en
  // In functional mode both ends of every slice chain are held low, so the
  // spine's long scan wires carry no functional paths to the ports.
  logic [SLICE_CHAINS-1:0] slice_scan_in;
  logic [SLICE_CHAINS-1:0] slice_scan_out;

  assign slice_scan_in = scan_in[SLICE_CHAINS-1:0] & {SLICE_CHAINS{scan_en}};
  assign scan_out[SLICE_CHAINS-1:0] = slice_scan_out & {SLICE_CHAINS{scan_en}};

  // Beyond six slices the far columns' chains would cross the die to the
  // east-edge scan ports within the slice's scan budget, so each chain
  // starts and ends on a top register beside its column. The registers
  // stay plain flops, outside the top's own chains.
  localparam bit SCAN_ENDS = NUM_SLICES > 6;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
    logic [SLICE_SCAN_CHAINS-1:0] chain_in;
    logic [SLICE_SCAN_CHAINS-1:0] chain_out;

    if (SCAN_ENDS) begin : g_scan_ends
      logic [SLICE_SCAN_CHAINS-1:0] scan_head_q;
      logic [SLICE_SCAN_CHAINS-1:0] scan_tail_q;

      always_ff @(posedge clk) begin
        scan_head_q <= slice_scan_in[s*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS];
        scan_tail_q <= chain_out & {SLICE_SCAN_CHAINS{scan_en}};
      end

      assign chain_in = scan_head_q;
      assign slice_scan_out[s*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS] = scan_tail_q;
    end else begin : g_scan_direct
      assign chain_in = slice_scan_in[s*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS];
      assign slice_scan_out[s*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS] = chain_out;
    end

    bfd_slice u_slice (
      .txs_data    (txs_data[s]),
      .txs_keep    (txs_keep[s]),
      .txs_last    (txs_last[s]),
      .txs_user    (txs_user[s]),
      .txs_valid   (txs_valid[s]),
      .txs_ready   (txs_ready[s]),
      .rec_valid   (rec_valid[s]),
      .rec_op      (s >= EAST_FIRST ? east_op : rec_op),
      .rec_bucket0 (s >= EAST_FIRST ? east_bucket0 : rec_bucket0),
      .rec_bucket1 (s >= EAST_FIRST ? east_bucket1 : rec_bucket1),
      .rec_data    (s >= EAST_FIRST ? east_data : rec_data),
      .rec_meta    (s >= EAST_FIRST ? east_meta : rec_meta),
      .crd_return  (crd_return[s]),
      .clk         (clk),
      .rst_n       (s >= EAST_FIRST ? east_rst_n : slice_rst_n),
      .tick        (s >= EAST_FIRST ? east_tick : slice_tick),
      .evs_data    (evs_data[s]),
      .evs_valid   (evs_valid[s]),
      .evs_ready   (evs_ready[s]),
      .scan_en     (scan_en),
      .scan_in     (chain_in),
      .scan_out    (chain_out)
    );
  end

  // tie the top's own chains until they are stitched
  assign scan_out[SCAN_CHAINS-1:SLICE_CHAINS] = '0;

  // transmit merge
  tx_merge #(
    .NUM_SLICES (NUM_SLICES)
  ) u_tx_merge (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .txs_data   (txs_data),
    .txs_keep   (txs_keep),
    .txs_last   (txs_last),
    .txs_user   (txs_user),
    .txs_valid  (txs_valid),
    .txs_ready  (txs_ready),
    .lf_valid   (lf_valid),
    .lf_ready   (lf_ready),
    .lf_source  (lf_source),
    .lf_kind    (lf_kind),
    .lf_payload (lf_payload),
    .cp_mac     (cp_mac),
    .engine_mac (engine_mac),
    .tx_tdata   (tx_tdata),
    .tx_tkeep   (tx_tkeep),
    .tx_tlast   (tx_tlast),
    .tx_tvalid  (tx_tvalid),
    .tx_tready  (tx_tready),
    .frame_sent (frame_sent)
  );

  // event queue
  evt_queue #(
    .NUM_SLICES (NUM_SLICES)
  ) u_evt_queue (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .evs_data   (evs_data),
    .evs_valid  (evs_valid),
    .evs_ready  (evs_ready),
    .evt_data   (evt_data),
    .evt_valid  (evt_valid),
    .evt_ready  (evt_ready),
    .event_sent (event_sent)
  );

  // design rules
  slice_count : assert property (@(posedge clk) NUM_SLICES >= 6 && NUM_SLICES <= 8);

endmodule
