// Discriminator hash lookup

module sl_lookup
  import bfd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         init_busy,
  input  logic [7:0]   init_addr,

  input  logic         item_valid,
  input  logic [1:0]   item_op,
  input  logic [7:0]   item_bucket0,
  input  logic [7:0]   item_bucket1,
  input  logic [191:0] item_data,
  input  logic [23:0]  item_check,

  output logic         result_valid,
  output logic         result_keep,
  output logic [1:0]   result_op,
  output logic [7:0]   result_session,
  output logic [191:0] result_data
);

  // enable the checks after a reset
  // From a random start state the staging flops can pulse the staged reset for a
  // few edges before the real reset arrives, while the record bus still carries
  // values from that state. The mark counts low edges behind a fixed prefix and is
  // complete only after the minimum reset of 8 edges, so such a pulse opens no check.
  localparam logic [11:0] MARK_PREFIX = 12'hA5C;
  localparam logic [15:0] MARK_DONE   = {MARK_PREFIX, 4'd8};

  logic [15:0] reset_mark;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (reset_mark[15:4] != MARK_PREFIX)
        reset_mark <= {MARK_PREFIX, 4'd1};
      else if (reset_mark[3:0] < 4'd8)
        reset_mark <= reset_mark + 16'd1;
    end else if (reset_mark != MARK_DONE) begin
      reset_mark <= 16'd0;
    end
  end

  // decode the arriving item
  logic [3:0]  item_table;
  logic [11:0] item_index;
  logic        item_record;
  logic        item_config;
  logic        item_write;
  logic        item_insert;
  logic        item_delete;
  logic        item_entry;
  logic        item_read;
  logic [31:0] item_key;

  assign item_table  = item_data[CFG_TABLE_HI:CFG_TABLE_LO];
  assign item_index  = item_data[CFG_INDEX_HI:CFG_INDEX_LO];
  assign item_record = item_op == OP_RECORD;
  assign item_config = item_op == OP_CFG_WRITE || item_op == OP_CFG_READ;
  assign item_write  = item_op == OP_CFG_WRITE;
  assign item_insert = item_config && item_table == TABLE_HASH_INSERT;
  assign item_delete = item_config && item_table == TABLE_HASH_DELETE;
  assign item_entry  = item_config && item_table == TABLE_HASH_ENTRY;
  assign item_read   = item_valid && (item_record || item_insert || item_delete || item_entry);
  assign item_key    = item_record ? item_data[REC_YOUR_DISC_HI:REC_YOUR_DISC_LO]
                                   : item_data[CFG_AUX_HI:CFG_AUX_LO];

  // select the bucket of each way
  logic [7:0] read_address0;
  logic [7:0] read_address1;

  assign read_address0 = item_entry ? item_index[7:0] : item_bucket0;
  assign read_address1 = item_entry ? item_index[7:0] : item_bucket1;

  // register the item for the compare stage
  logic         stage_valid;
  logic [1:0]   stage_op;
  logic [191:0] stage_data;
  logic [23:0]  stage_check;
  logic [31:0]  stage_key;
  logic [7:0]   stage_address0;
  logic [7:0]   stage_address1;
  logic         stage_record;
  logic         stage_config;
  logic         stage_hash;
  logic         stage_insert;
  logic         stage_delete;
  logic         stage_entry;
  logic         stage_key_zero;
  logic         stage_insert_write;
  logic         stage_delete_write;
  logic         stage_entry_write;
  logic         stage_entry_way;
  logic         stage_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= item_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_op           <= item_op;
    stage_data         <= item_data;
    stage_check        <= item_check;
    stage_key          <= item_key;
    stage_address0     <= read_address0;
    stage_address1     <= read_address1;
    stage_record       <= item_record;
    stage_config       <= item_config;
    stage_hash         <= item_insert || item_delete || item_entry;
    stage_insert       <= item_insert;
    stage_delete       <= item_delete;
    stage_entry        <= item_entry;
    stage_key_zero     <= item_key == 32'd0;
    stage_insert_write <= item_insert && item_write && item_key != 32'd0;
    stage_delete_write <= item_delete && item_write && item_key != 32'd0;
    stage_entry_write  <= item_entry && item_write && item_index[11:9] == 3'd0;
    stage_entry_way    <= item_index[8];
    stage_error        <= ((item_insert || item_delete) && !item_write)
                       || (item_entry && item_index[11:9] != 3'd0);
  end

  // compare both ways
  logic [63:0] way0_entry;
  logic [63:0] way1_entry;
  logic        way0_match;
  logic        way1_match;
  logic        way0_empty;
  logic        way1_empty;
  logic        way0_hit;
  logic        way1_hit;

  assign way0_match = way0_entry[HASH_DISC_HI:HASH_DISC_LO] == stage_key && !stage_key_zero;
  assign way1_match = way1_entry[HASH_DISC_HI:HASH_DISC_LO] == stage_key && !stage_key_zero;
  assign way0_empty = way0_entry[HASH_DISC_HI:HASH_DISC_LO] == 32'd0;
  assign way1_empty = way1_entry[HASH_DISC_HI:HASH_DISC_LO] == 32'd0;
  assign way0_hit   = stage_record && way0_match && way0_entry[HASH_CHECK_HI:HASH_CHECK_LO] == stage_check;
  assign way1_hit   = stage_record && way1_match && way1_entry[HASH_CHECK_HI:HASH_CHECK_LO] == stage_check;

  // decide the hash write
  logic        found;
  logic        way0_write;
  logic        way1_write;
  logic        write_pending;
  logic [63:0] write_entry;

  assign found      = way0_match || way1_match;
  assign way0_write = stage_valid && ((stage_insert_write && !found && way0_empty)
                                   || (stage_delete_write && way0_match)
                                   || (stage_entry_write && !stage_entry_way));
  assign way1_write = stage_valid && ((stage_insert_write && !found && !way0_empty && way1_empty)
                                   || (stage_delete_write && !way0_match && way1_match)
                                   || (stage_entry_write && stage_entry_way));

  assign write_pending = stage_valid && (stage_insert_write || stage_delete_write || stage_entry_write);

  always_comb begin
    if (stage_delete) begin
      write_entry = 64'd0;
    end else if (stage_entry) begin
      write_entry = stage_data[63:0];
    end else begin
      write_entry = {stage_key, stage_data[31:0]};
    end
  end

  // drive both hash ways
  // Every way is written with zeros while the memories are cleared, ahead of any item.
  logic        way0_enable;
  logic        way1_enable;
  logic        way0_write_enable;
  logic        way1_write_enable;
  logic [7:0]  way0_address;
  logic [7:0]  way1_address;
  logic [63:0] way_wdata;

  assign way0_enable       = init_busy || item_read || write_pending;
  assign way1_enable       = init_busy || item_read || write_pending;
  assign way0_write_enable = init_busy || way0_write;
  assign way1_write_enable = init_busy || way1_write;
  assign way_wdata         = init_busy ? 64'd0 : write_entry;

  always_comb begin
    if (init_busy) begin
      way0_address = init_addr;
      way1_address = init_addr;
    end else if (write_pending) begin
      way0_address = stage_address0;
      way1_address = stage_address1;
    end else begin
      way0_address = read_address0;
      way1_address = read_address1;
    end
  end

  sram_256x64 u_hash_mem0 (
    .clk   (clk),
    .ce    (way0_enable),
    .we    (way0_write_enable),
    .addr  (way0_address),
    .wdata (way_wdata),
    .rdata (way0_entry)
  );

  sram_256x64 u_hash_mem1 (
    .clk   (clk),
    .ce    (way1_enable),
    .we    (way1_write_enable),
    .addr  (way1_address),
    .wdata (way_wdata),
    .rdata (way1_entry)
  );

  // build the status of a hash item
  logic [7:0] status;

  always_comb begin
    if (stage_error) begin
      status = STATUS_ERROR;
    end else if ((stage_insert || stage_delete) && stage_key_zero) begin
      status = STATUS_INVALID;
    end else if (stage_insert && found) begin
      status = STATUS_DUPLICATE;
    end else if (stage_insert && way0_empty) begin
      status = STATUS_OK_WAY0;
    end else if (stage_insert && way1_empty) begin
      status = STATUS_OK_WAY1;
    end else if (stage_insert) begin
      status = STATUS_FULL;
    end else if (stage_delete && way0_match) begin
      status = STATUS_OK_WAY0;
    end else if (stage_delete && way1_match) begin
      status = STATUS_OK_WAY1;
    end else if (stage_delete) begin
      status = STATUS_NOT_FOUND;
    end else begin
      status = STATUS_OK_WAY0;
    end
  end

  // select the entry returned
  // Responses with status FULL, INVALID or ERROR carry zero data.
  logic        zero_entry;
  logic [63:0] result_entry;

  assign zero_entry = stage_error
                   || ((stage_insert || stage_delete) && stage_key_zero)
                   || (stage_insert && !found && !way0_empty && !way1_empty)
                   || (stage_delete && !found);

  always_comb begin
    if (zero_entry) begin
      result_entry = 64'd0;
    end else if (stage_entry && stage_op == OP_CFG_READ) begin
      result_entry = stage_entry_way ? way1_entry : way0_entry;
    end else if (stage_entry || (stage_insert && !found)) begin
      result_entry = write_entry;
    end else if (way0_match) begin
      result_entry = way0_entry;
    end else begin
      result_entry = way1_entry;
    end
  end

  // present the result to the buffer
  assign result_valid   = stage_valid;
  assign result_keep    = stage_valid && (stage_config || way0_hit || way1_hit);
  assign result_op      = stage_op;
  assign result_session = stage_config ? stage_data[CFG_INDEX_LO +: 8]
                        : way0_hit     ? way0_entry[HASH_SESSION_HI:HASH_SESSION_LO]
                        :                way1_entry[HASH_SESSION_HI:HASH_SESSION_LO];
  assign result_data    = stage_hash ? {stage_data[191:128], 56'd0, status, result_entry} : stage_data;

  // check the bus rule after configuration items
  // A read at R2 on the edge of an R3 write would have to share the single port.
  always_ff @(posedge clk) begin
    if (rst_n && reset_mark == MARK_DONE) begin
      assert (!(item_read && write_pending))
        else $error("hash read collides with the write of the item ahead");
      assert (!(init_busy && (item_valid || stage_valid)))
        else $error("record bus item during the memory clear");
    end
  end

endmodule
