// Slice and bucket hash

module rx_hash
  import bfd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // records from rx_parse
  input  logic         rp_valid,
  output logic         rp_ready,
  input  logic [191:0] rp_data,
  input  logic [27:0]  rp_meta,

  // configuration items from cfg_parse
  input  logic         ci_valid,
  output logic         ci_ready,
  input  logic [1:0]   ci_op,
  input  logic [2:0]   ci_slice,
  input  logic [191:0] ci_data,

  // toward rec_bank
  output logic         hs_valid,
  input  logic         hs_ready,
  output logic [2:0]   hs_slice,
  output logic [1:0]   hs_op,
  output logic [7:0]   hs_bucket0,
  output logic [7:0]   hs_bucket1,
  output logic [191:0] hs_data,
  output logic [27:0]  hs_meta
);

  // CRC-8 of a 32-bit key, most significant byte first, initial value 0
  function automatic logic [7:0] crc8(input logic [31:0] key, input logic [7:0] polynomial);
    logic [7:0] crc;
    crc = 8'd0;
    for (int i = 31; i >= 0; i--) begin
      if (crc[7] ^ key[i])
        crc = {crc[6:0], 1'b0} ^ polynomial;
      else
        crc = {crc[6:0], 1'b0};
    end
    return crc;
  endfunction

  logic        take_config;
  logic        take_record;
  logic [31:0] key;

  // Serve a configuration item first. It arrives only at its launch, which the
  // receive rules space from every record like a completing beat, so it never
  // meets a record here. The output takes a new item only while empty, which is
  // enough because completing beats and launches are at least four edges apart.
  assign ci_ready = !hs_valid;
  assign rp_ready = !hs_valid && !ci_valid;
  assign take_config = ci_valid && ci_ready;
  assign take_record = rp_valid && rp_ready;
  assign key = ci_valid ? ci_data[CFG_AUX_HI:CFG_AUX_LO] : rp_data[REC_YOUR_DISC_HI:REC_YOUR_DISC_LO];

  always_ff @(posedge clk) begin
    if (!rst_n)
      hs_valid <= 1'b0;
    else if (take_config || take_record)
      hs_valid <= 1'b1;
    else if (hs_ready)
      hs_valid <= 1'b0;
  end

  // register the item with its slice and buckets
  always_ff @(posedge clk) begin
    if (take_config || take_record) begin
      hs_bucket0 <= crc8(key, 8'h07);
      hs_bucket1 <= crc8(key, 8'h1D);
    end
    if (take_config) begin
      hs_slice <= ci_slice;
      hs_op <= ci_op;
      hs_data <= ci_data;
      hs_meta <= 28'd0;
    end else if (take_record) begin
      hs_slice <= key[2:0];
      hs_op <= OP_RECORD;
      hs_data <= rp_data;
      hs_meta <= rp_meta;
    end
  end

endmodule
