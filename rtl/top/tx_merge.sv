// Transmit merge of the slices

module tx_merge #(
  parameter int NUM_SLICES = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [NUM_SLICES-1:0][255:0]  txs_data,
  input  logic [NUM_SLICES-1:0][31:0]   txs_keep,
  input  logic [NUM_SLICES-1:0]         txs_last,
  input  logic [NUM_SLICES-1:0]         txs_user,
  input  logic [NUM_SLICES-1:0]         txs_valid,
  output logic [NUM_SLICES-1:0]         txs_ready,

  input  logic                          lf_valid,
  output logic                          lf_ready,
  input  logic [7:0]                    lf_source,
  input  logic [7:0]                    lf_kind,
  input  logic [223:0]                  lf_payload,

  input  logic [47:0]                   cp_mac,
  input  logic [47:0]                   engine_mac,

  output logic [255:0]                  tx_tdata,
  output logic [31:0]                   tx_tkeep,
  output logic                          tx_tlast,
  output logic                          tx_tvalid,
  input  logic                          tx_tready,

  output logic                          frame_sent
);

  // Column c holds slice 2c on the south side and slice 2c+1 on the north
  // side. With an odd slice count the east column has no north slice.
  localparam int COLUMNS = (NUM_SLICES + 1) / 2;

  // One stream per column, and one more past the east end that never carries
  // a beat. Element c is the output of column c's node.
  logic [COLUMNS:0]         chain_valid;
  // The east node's upstream ready has nothing to drive.
  // verilator lint_off UNUSEDSIGNAL
  logic [COLUMNS:0]         chain_ready;
  // verilator lint_on UNUSEDSIGNAL
  logic [COLUMNS:0][255:0]  chain_data;
  logic [COLUMNS:0][31:0]   chain_keep;
  logic [COLUMNS:0]         chain_last;
  logic [COLUMNS:0]         chain_user;
  logic [COLUMNS:0][2:0]    chain_source;

  assign chain_valid[COLUMNS]  = 1'b0;
  assign chain_data[COLUMNS]   = '0;
  assign chain_keep[COLUMNS]   = '0;
  assign chain_last[COLUMNS]   = 1'b0;
  assign chain_user[COLUMNS]   = 1'b0;
  assign chain_source[COLUMNS] = '0;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    localparam int SOUTH = 2 * c;
    localparam int NORTH = 2 * c + 1;

    logic         north_valid;
    // A missing north slice leaves its ready unused.
    // verilator lint_off UNUSEDSIGNAL
    logic         north_ready;
    // verilator lint_on UNUSEDSIGNAL
    logic [255:0] north_data;
    logic [31:0]  north_keep;
    logic         north_last;
    logic         north_user;

    // tie off a missing north slice
    if (NORTH < NUM_SLICES) begin : g_north
      assign north_valid      = txs_valid[NORTH];
      assign north_data       = txs_data[NORTH];
      assign north_keep       = txs_keep[NORTH];
      assign north_last       = txs_last[NORTH];
      assign north_user       = txs_user[NORTH];
      assign txs_ready[NORTH] = north_ready;
    end else begin : g_no_north
      assign north_valid = 1'b0;
      assign north_data  = '0;
      assign north_keep  = '0;
      assign north_last  = 1'b0;
      assign north_user  = 1'b0;
    end

    tx_node #(
      .SOUTH_SLICE (SOUTH),
      .EAST_SLICES (NUM_SLICES - NORTH - 1 > 0 ? NUM_SLICES - NORTH - 1 : 0)
    ) u_node (
      .clk         (clk),
      .rst_n       (rst_n),
      .up_valid    (chain_valid[c+1]),
      .up_ready    (chain_ready[c+1]),
      .up_data     (chain_data[c+1]),
      .up_keep     (chain_keep[c+1]),
      .up_last     (chain_last[c+1]),
      .up_user     (chain_user[c+1]),
      .up_source   (chain_source[c+1]),
      .south_valid (txs_valid[SOUTH]),
      .south_ready (txs_ready[SOUTH]),
      .south_data  (txs_data[SOUTH]),
      .south_keep  (txs_keep[SOUTH]),
      .south_last  (txs_last[SOUTH]),
      .south_user  (txs_user[SOUTH]),
      .north_valid (north_valid),
      .north_ready (north_ready),
      .north_data  (north_data),
      .north_keep  (north_keep),
      .north_last  (north_last),
      .north_user  (north_user),
      .out_valid   (chain_valid[c]),
      .out_ready   (chain_ready[c]),
      .out_data    (chain_data[c]),
      .out_keep    (chain_keep[c]),
      .out_last    (chain_last[c]),
      .out_user    (chain_user[c]),
      .out_source  (chain_source[c])
    );
  end

  tx_out u_out (
    .clk          (clk),
    .rst_n        (rst_n),
    .chain_valid  (chain_valid[0]),
    .chain_ready  (chain_ready[0]),
    .chain_data   (chain_data[0]),
    .chain_keep   (chain_keep[0]),
    .chain_last   (chain_last[0]),
    .chain_user   (chain_user[0]),
    .chain_source (chain_source[0]),
    .lf_valid     (lf_valid),
    .lf_ready     (lf_ready),
    .lf_source    (lf_source),
    .lf_kind      (lf_kind),
    .lf_payload   (lf_payload),
    .cp_mac       (cp_mac),
    .engine_mac   (engine_mac),
    .tx_tdata     (tx_tdata),
    .tx_tkeep     (tx_tkeep),
    .tx_tlast     (tx_tlast),
    .tx_tvalid    (tx_tvalid),
    .tx_tready    (tx_tready),
    .frame_sent   (frame_sent)
  );

endmodule
