// Slice configuration, registers and memory clear

module sl_cfg
  import bfd_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  output logic              init_busy,
  output logic [7:0]        init_addr,

  output logic              cfg_room,
  output logic              cfg_done,
  input  logic              r4_valid,
  input  logic [1:0]        r4_kind,
  input  logic [1:0]        r4_op,
  input  logic [191:0]      r4_data,
  input  logic              done_valid,
  input  logic [127:0]      done_word,

  output logic [15:0][31:0] profile_tx_us,
  output logic [15:0][31:0] profile_rx_us,
  output logic [15:0][23:0] profile_tx_ticks,
  output logic [15:0][23:0] profile_rx_ticks,
  output logic [15:0][7:0]  profile_mult,
  output logic [23:0]       down_tx_ticks,

  output logic              tcfg_valid,
  input  logic              tcfg_ready,
  output logic              tcfg_write,
  output logic [3:0]        tcfg_table,
  output logic [11:0]       tcfg_index,
  output logic [255:0]      tcfg_wdata,
  input  logic              tcfg_rvalid,
  input  logic [255:0]      tcfg_rdata,

  output logic              wcfg_valid,
  output logic [5:0]        wcfg_slot,
  input  logic              wcfg_rvalid,
  input  logic [255:0]      wcfg_rdata,

  output logic              rsp_valid,
  input  logic              rsp_ready,
  output logic [255:0]      rsp_data,

  input  logic              lookup_hit,
  input  logic              lookup_miss,
  input  logic              count_ignored,
  input  logic              tx_frame,
  input  logic              evt_push_a,
  input  logic              evt_push_b,
  input  logic              count_room,
  input  logic              count_detect,
  input  logic              backlog_error,
  input  logic [23:0]       backlog_count
);

  localparam logic [1:0]  KIND_RECORD      = 2'd0;
  localparam logic [23:0] DOWN_TX_DEFAULT  = 24'd125000;
  localparam int          COUNTERS         = 8;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_ISSUE,
    PHASE_STATE,
    PHASE_TUNNEL,
    PHASE_TUNNEL_WAIT,
    PHASE_WHEEL,
    PHASE_RESPOND
  } phase_t;

  // clear the memories after reset
  // The clear writes one address per cycle from the first edge out of reset, so the state
  // and hash memories take 256 cycles and the wheel its first 64.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_addr <= 8'd0;
    end else if (init_busy) begin
      init_addr <= init_addr + 8'd1;
      if (init_addr == 8'd255) begin
        init_busy <= 1'b0;
      end
    end
  end

  // capture each configuration item at its issue
  phase_t       phase;
  logic         command_take;
  logic         command_write;
  logic [3:0]   command_table;
  logic [11:0]  command_index;
  logic [15:0]  command_tag;
  logic [31:0]  command_aux;
  logic [127:0] command_data;

  assign command_take = r4_valid && r4_kind != KIND_RECORD;

  always_ff @(posedge clk) begin
    if (command_take) begin
      command_write <= r4_op == OP_CFG_WRITE;
      command_table <= r4_data[CFG_TABLE_HI:CFG_TABLE_LO];
      command_index <= r4_data[CFG_INDEX_HI:CFG_INDEX_LO];
      command_tag   <= r4_data[CFG_TAG_HI:CFG_TAG_LO];
      command_aux   <= r4_data[CFG_AUX_HI:CFG_AUX_LO];
      command_data  <= r4_data[CFG_DATA_HI:CFG_DATA_LO];
    end
  end

  // check the command against its table
  logic        table_state;
  logic        table_tunnel;
  logic        table_stage;
  logic        table_template;
  logic        table_hash;
  logic        table_profile;
  logic        table_register;
  logic        table_wheel;
  logic        index_error;
  logic        tunnel_error;
  logic        profile_invalid;
  logic        register_invalid;
  logic        command_error;
  logic        command_invalid;
  logic [7:0]  hash_status;
  logic [23:0] profile_tx_value;

  assign table_state    = command_table == TABLE_STATE;
  assign table_tunnel   = command_table == TABLE_TUNNEL;
  assign table_stage    = command_table == TABLE_TEMPLATE_LO;
  assign table_template = command_table == TABLE_TEMPLATE;
  assign table_hash     = command_table == TABLE_HASH_INSERT || command_table == TABLE_HASH_DELETE
                       || command_table == TABLE_HASH_ENTRY;
  assign table_profile  = command_table == TABLE_PROFILE;
  assign table_register = command_table == TABLE_REGISTER;
  assign table_wheel    = command_table == TABLE_WHEEL;
  assign hash_status    = command_data[71:64];

  always_comb begin
    index_error = 1'b0;
    if (table_state || table_tunnel) begin
      index_error = command_index[11:8] != 4'd0;
    end else if (table_template) begin
      index_error = command_index[11:7] != 5'd0;
    end else if (table_profile) begin
      index_error = command_index[11:4] != 8'd0;
    end else if (table_register) begin
      index_error = command_index > 12'd10 || (command_write && command_index == 12'd10);
    end else if (table_wheel) begin
      index_error = command_index[11:6] != 6'd0 || command_write;
    end
  end

  // A label count above 4 or above the stack depth cannot be answered by any template.
  assign tunnel_error = table_tunnel && command_write && !command_data[90]
                     && (command_data[84:82] > 3'd4 || {1'b0, command_data[84:82]} > {1'b0, command_data[87:85]} + 4'd1);

  assign profile_tx_value = command_data[63:40];
  assign profile_invalid  = table_profile && command_write
                         && (profile_tx_value == 24'd0 || profile_tx_value[23] || command_data[39]
                             || command_data[15:8] == 8'd0);
  assign register_invalid = table_register && command_write && command_index == 12'd0
                         && (command_data[31:0] == 32'd0 || command_data[31:23] != 9'd0);

  assign command_error   = index_error || tunnel_error || command_table > TABLE_WHEEL;
  assign command_invalid = profile_invalid || register_invalid
                        || (table_state && command_write && command_aux[1:0] == 2'd3);

  // apply the register and profile writes at R7
  // The checks are registered at R6, a cycle after the command, so the wide write enables
  // start from a flop.
  logic [1:0] issue_age;
  logic       apply;
  logic       apply_write;
  logic       write_ok;

  always_ff @(posedge clk) begin
    if (phase == PHASE_ISSUE && issue_age == 2'd0) begin
      write_ok <= command_write && !command_error && !command_invalid;
    end
  end

  assign apply       = phase == PHASE_ISSUE && issue_age == 2'd1;
  assign apply_write = apply && write_ok;

  // keep the profile table behind one clock gate per entry
  // The tick fields are stored in 23 bits, because a write with bit 23 set is refused.
  for (genvar p = 0; p < 16; p++) begin : g_profile
    logic         entry_clk;
    logic [117:0] entry;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (apply_write && table_profile && command_index[3:0] == 4'(p)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {command_data[127:64], command_data[62:40], command_data[38:8]};
    end

    assign profile_tx_us[p]    = entry[117:86];
    assign profile_rx_us[p]    = entry[85:54];
    assign profile_tx_ticks[p] = {1'b0, entry[53:31]};
    assign profile_rx_ticks[p] = {1'b0, entry[30:8]};
    assign profile_mult[p]     = entry[7:0];
  end

  // keep the template staging register behind its own clock gate
  logic         stage_clk;
  logic [127:0] stage;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (apply_write && table_stage),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage <= command_data;
  end

  // count the slice events
  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0][1:0]  counter_step;
  logic                      wheel_error;

  // Every pulse is registered first, so no counter adds behind a pin or another unit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_step <= '0;
    end else begin
      counter_step[0] <= {1'b0, lookup_hit};
      counter_step[1] <= {1'b0, lookup_miss};
      counter_step[2] <= {1'b0, count_ignored};
      counter_step[3] <= {1'b0, tx_frame};
      counter_step[4] <= {1'b0, evt_push_a} + {1'b0, evt_push_b};
      counter_step[5] <= {1'b0, count_room};
      counter_step[6] <= {1'b0, backlog_error};
      counter_step[7] <= {1'b0, count_detect};
    end
  end

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[c] <= 32'd0;
      end else if (apply_write && table_register && command_index == 12'(c + 2)) begin
        counter[c] <= 32'd0;
      end else begin
        counter[c] <= counter[c] + 32'(counter_step[c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wheel_error   <= 1'b0;
      down_tx_ticks <= DOWN_TX_DEFAULT;
    end else begin
      if (apply_write && table_register && command_index == 12'd1) begin
        wheel_error <= 1'b0;
      end else if (backlog_error) begin
        wheel_error <= 1'b1;
      end
      if (apply_write && table_register && command_index == 12'd0) begin
        down_tx_ticks <= command_data[23:0];
      end
    end
  end

  // read the local tables
  logic [127:0] local_data;
  logic [119:0] profile_entry;

  assign profile_entry = {profile_tx_us[command_index[3:0]], profile_rx_us[command_index[3:0]],
                          profile_tx_ticks[command_index[3:0]], profile_rx_ticks[command_index[3:0]],
                          profile_mult[command_index[3:0]]};

  always_comb begin
    local_data = 128'd0;
    if (table_hash) begin
      local_data = {64'd0, command_data[63:0]};
    end else if (command_write) begin
      local_data = command_data;
    end else if (table_stage) begin
      local_data = stage;
    end else if (table_profile) begin
      local_data = {profile_entry, 8'd0};
    end else if (table_register) begin
      case (command_index)
        12'd0:   local_data = {104'd0, down_tx_ticks};
        12'd1:   local_data = {127'd0, wheel_error};
        12'd10:  local_data = {104'd0, backlog_count};
        default: local_data = {96'd0, counter[command_index[2:0] - 3'd2]};
      endcase
    end
  end

  // follow the item from R4 to its response
  // The phase leaves idle at R5 and applies at R7, so cfg_room is low before the next issue.
  logic [7:0]   response_status;
  logic [127:0] response_data;
  logic         needs_state;
  logic         needs_tunnel;
  logic         needs_wheel;

  assign needs_state  = table_state && !command_error;
  assign needs_tunnel = (table_tunnel || table_template) && !command_error;
  assign needs_wheel  = table_wheel && !command_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase      <= PHASE_IDLE;
      issue_age  <= 2'd0;
      cfg_room   <= 1'b1;
      tcfg_valid <= 1'b0;
      wcfg_valid <= 1'b0;
      rsp_valid  <= 1'b0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (command_take) begin
            phase     <= PHASE_ISSUE;
            issue_age <= 2'd0;
            cfg_room  <= 1'b0;
          end
        end
        PHASE_ISSUE: begin
          issue_age <= issue_age + 2'd1;
          if (apply) begin
            if (needs_state) begin
              phase <= PHASE_STATE;
            end else if (needs_tunnel) begin
              phase      <= PHASE_TUNNEL;
              tcfg_valid <= 1'b1;
            end else if (needs_wheel) begin
              phase      <= PHASE_WHEEL;
              wcfg_valid <= 1'b1;
            end else begin
              phase     <= PHASE_RESPOND;
              rsp_valid <= 1'b1;
            end
          end
        end
        PHASE_STATE: begin
          if (done_valid) begin
            phase     <= PHASE_RESPOND;
            rsp_valid <= 1'b1;
          end
        end
        PHASE_TUNNEL: begin
          if (tcfg_ready) begin
            phase      <= PHASE_TUNNEL_WAIT;
            tcfg_valid <= 1'b0;
          end
        end
        PHASE_TUNNEL_WAIT: begin
          if (tcfg_rvalid) begin
            phase     <= PHASE_RESPOND;
            rsp_valid <= 1'b1;
          end
        end
        PHASE_WHEEL: begin
          if (wcfg_rvalid) begin
            phase      <= PHASE_RESPOND;
            wcfg_valid <= 1'b0;
            rsp_valid  <= 1'b1;
          end
        end
        default: begin
          if (rsp_ready) begin
            phase     <= PHASE_IDLE;
            rsp_valid <= 1'b0;
            cfg_room  <= 1'b1;
          end
        end
      endcase
    end
  end

  // free the item's credit when the builder takes its response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_done <= 1'b0;
    end else begin
      cfg_done <= phase == PHASE_RESPOND && rsp_valid && rsp_ready;
    end
  end

  // pick the status and the data of the response
  always_comb begin
    if (command_error) begin
      response_status = STATUS_ERROR;
    end else if (command_invalid) begin
      response_status = STATUS_INVALID;
    end else if (table_hash) begin
      response_status = hash_status;
    end else begin
      response_status = STATUS_OK_WAY0;
    end
  end

  always_ff @(posedge clk) begin
    if (apply) begin
      response_data <= local_data;
    end else if (phase == PHASE_STATE && done_valid && !command_write) begin
      response_data <= done_word;
    end else if (phase == PHASE_TUNNEL_WAIT && tcfg_rvalid && !command_write) begin
      if (table_tunnel) begin
        response_data <= tcfg_rdata[127:0];
      end else begin
        response_data <= command_aux[0] ? tcfg_rdata[127:0] : tcfg_rdata[255:128];
      end
    end else if (phase == PHASE_WHEEL && wcfg_rvalid) begin
      response_data <= command_aux[0] ? wcfg_rdata[255:128] : wcfg_rdata[127:0];
    end
  end

  // send the tunnel and template accesses
  assign tcfg_write = command_write;
  assign tcfg_table = command_table;
  assign tcfg_index = command_index;
  // The tunnel memory takes only the low half, so the staging register can ride along.
  assign tcfg_wdata = {stage, command_data};
  assign wcfg_slot  = command_index[5:0];

  // lay out the response payload
  // A failed command returns zero data, but a duplicate insert returns the entry it found.
  logic [255:0] payload;
  logic         data_zero;

  assign data_zero = response_status == STATUS_INVALID || response_status == STATUS_ERROR
                  || (table_hash && response_status == STATUS_FULL);
  assign payload   = {command_tag, 4'd0, command_table, response_status, 4'd0, command_index, 16'd0,
                      command_aux, data_zero ? 128'd0 : response_data, 32'd0};

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      rsp_data[8*b +: 8] = payload[255 - 8*b -: 8];
    end
  end

endmodule
