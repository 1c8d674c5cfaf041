// Syros-BFD shared definitions

// Every unit imports the whole package and uses only part of it.
/* verilator lint_off UNUSEDPARAM */
package bfd_pkg;

  // sizes
  localparam int SESSIONS          = 256;
  localparam int SLICE_SCAN_CHAINS = 19;
  localparam int TOP_SCAN_CHAINS   = 14;
  localparam int RECORD_CREDITS    = 4;
  localparam int TIME_BITS         = 24;
  localparam int INTERVAL_MAX      = (1 << 23) - 1;

  // record bus operations
  localparam logic [1:0] OP_RECORD    = 2'd0;
  localparam logic [1:0] OP_CFG_WRITE = 2'd1;
  localparam logic [1:0] OP_CFG_READ  = 2'd2;

  // record field positions in rec_data, packet byte 0 in the top byte
  localparam int REC_VERSION_HI   = 191;
  localparam int REC_VERSION_LO   = 189;
  localparam int REC_DIAG_HI      = 188;
  localparam int REC_DIAG_LO      = 184;
  localparam int REC_STATE_HI     = 183;
  localparam int REC_STATE_LO     = 182;
  localparam int REC_POLL         = 181;
  localparam int REC_FINAL        = 180;
  localparam int REC_CPI          = 179;
  localparam int REC_AUTH         = 178;
  localparam int REC_DEMAND       = 177;
  localparam int REC_MULTI        = 176;
  localparam int REC_MULT_HI      = 175;
  localparam int REC_MULT_LO      = 168;
  localparam int REC_LENGTH_HI    = 167;
  localparam int REC_LENGTH_LO    = 160;
  localparam int REC_MY_DISC_HI   = 159;
  localparam int REC_MY_DISC_LO   = 128;
  localparam int REC_YOUR_DISC_HI = 127;
  localparam int REC_YOUR_DISC_LO = 96;
  localparam int REC_MIN_TX_HI    = 95;
  localparam int REC_MIN_TX_LO    = 64;
  localparam int REC_MIN_RX_HI    = 63;
  localparam int REC_MIN_RX_LO    = 32;
  localparam int REC_ECHO_HI      = 31;
  localparam int REC_ECHO_LO      = 0;

  // configuration item fields in rec_data
  localparam int CFG_TABLE_HI = 191;
  localparam int CFG_TABLE_LO = 188;
  localparam int CFG_INDEX_HI = 187;
  localparam int CFG_INDEX_LO = 176;
  localparam int CFG_TAG_HI   = 175;
  localparam int CFG_TAG_LO   = 160;
  localparam int CFG_AUX_HI   = 159;
  localparam int CFG_AUX_LO   = 128;
  localparam int CFG_DATA_HI  = 127;
  localparam int CFG_DATA_LO  = 0;

  // record metadata fields in rec_meta
  localparam int META_ENCAP_HI = 27;
  localparam int META_ENCAP_LO = 26;
  localparam int META_IPV6     = 25;
  localparam int META_CHECK_HI = 23;
  localparam int META_CHECK_LO = 0;

  // slice configuration tables
  localparam logic [3:0] TABLE_STATE       = 4'd0;
  localparam logic [3:0] TABLE_TUNNEL      = 4'd1;
  localparam logic [3:0] TABLE_TEMPLATE_LO = 4'd2;
  localparam logic [3:0] TABLE_TEMPLATE    = 4'd3;
  localparam logic [3:0] TABLE_HASH_INSERT = 4'd4;
  localparam logic [3:0] TABLE_HASH_DELETE = 4'd5;
  localparam logic [3:0] TABLE_HASH_ENTRY  = 4'd6;
  localparam logic [3:0] TABLE_PROFILE     = 4'd7;
  localparam logic [3:0] TABLE_REGISTER    = 4'd8;
  localparam logic [3:0] TABLE_WHEEL       = 4'd9;

  // configuration response status
  localparam logic [7:0] STATUS_OK_WAY0    = 8'd0;
  localparam logic [7:0] STATUS_OK_WAY1    = 8'd1;
  localparam logic [7:0] STATUS_FULL       = 8'd2;
  localparam logic [7:0] STATUS_NOT_FOUND  = 8'd2;
  localparam logic [7:0] STATUS_DUPLICATE  = 8'd3;
  localparam logic [7:0] STATUS_INVALID    = 8'd4;
  localparam logic [7:0] STATUS_ERROR      = 8'd5;

  // session states, RFC 5880 section 4.1
  localparam logic [1:0] STATE_ADMIN_DOWN = 2'd0;
  localparam logic [1:0] STATE_DOWN       = 2'd1;
  localparam logic [1:0] STATE_INIT       = 2'd2;
  localparam logic [1:0] STATE_UP         = 2'd3;

  // diagnostic codes, RFC 5880 section 4.1
  localparam logic [4:0] DIAG_NONE          = 5'd0;
  localparam logic [4:0] DIAG_DETECT_EXPIRY = 5'd1;
  localparam logic [4:0] DIAG_NEIGHBOR_DOWN = 5'd3;
  localparam logic [4:0] DIAG_ADMIN_DOWN    = 5'd7;

  // local frame kinds and the local EtherType
  localparam logic [15:0] LOCAL_ETHERTYPE = 16'h88B5;
  localparam logic [7:0]  KIND_RESPONSE   = 8'd1;
  localparam logic [7:0]  KIND_PUNT       = 8'd2;

  // hash entry fields
  localparam int HASH_DISC_HI    = 63;
  localparam int HASH_DISC_LO    = 32;
  localparam int HASH_SESSION_HI = 31;
  localparam int HASH_SESSION_LO = 24;
  localparam int HASH_CHECK_HI   = 23;
  localparam int HASH_CHECK_LO   = 0;

endpackage
/* verilator lint_on UNUSEDPARAM */
