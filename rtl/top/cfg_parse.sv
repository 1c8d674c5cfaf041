// Configuration parser and top registers

module cfg_parse
  import bfd_pkg::*;
#(
  parameter int NUM_SLICES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // commands from rx_parse
  input  logic         cf_valid,
  output logic         cf_ready,
  input  logic [215:0] cf_command,

  // punts from rx_parse
  input  logic         pt_valid,
  output logic         pt_ready,
  input  logic [191:0] pt_record,
  input  logic [27:0]  pt_meta,

  // configuration items toward rx_hash
  output logic         ci_valid,
  input  logic         ci_ready,
  output logic [1:0]   ci_op,
  output logic [2:0]   ci_slice,
  output logic [191:0] ci_data,
  output logic         command_busy,

  // local frames toward tx_out
  output logic         lf_valid,
  input  logic         lf_ready,
  output logic [7:0]   lf_source,
  output logic [7:0]   lf_kind,
  output logic [223:0] lf_payload,

  // top registers
  output logic [2:0]   tick_shift,
  output logic [47:0]  cp_mac,
  output logic [47:0]  engine_mac,
  output logic [15:0]  punt_interval,

  // counter pulses
  input  logic         count_frame,
  input  logic         count_record,
  input  logic         count_config,
  input  logic         count_malformed,
  input  logic         count_unsupported,
  input  logic         count_check,
  input  logic         count_zero_disc,
  input  logic         count_punt,
  input  logic         count_punt_drop,
  input  logic         count_slice,
  input  logic         count_tx_frame,
  input  logic         count_event,

  // record credits held for each slice
  input  logic [3*NUM_SLICES-1:0] slice_credits
);

  localparam logic [7:0] TARGET_TOP = 8'hFF;
  localparam logic [7:0] SOURCE_TOP = 8'hFF;
  localparam logic [7:0] OP_WRITE   = 8'd1;
  localparam logic [7:0] OP_READ    = 8'd2;

  // top register indexes
  localparam logic [15:0] REG_TICK_SHIFT    = 16'd0;
  localparam logic [15:0] REG_CP_MAC        = 16'd1;
  localparam logic [15:0] REG_ENGINE_MAC    = 16'd2;
  localparam logic [15:0] REG_PUNT_INTERVAL = 16'd3;
  localparam logic [15:0] REG_NUM_SLICES    = 16'd4;
  localparam logic [15:0] REG_COUNTERS      = 16'd16;
  localparam logic [15:0] REG_CREDITS       = 16'd32;
  localparam int          COUNTERS          = 12;

  // command register

  logic         command_valid;
  logic [215:0] command;

  // Take a top command only while the local frame output is empty, so that a top
  // register write completes in the next cycle even while tx_tready is low. A slice
  // command never waits for that output, because the spine lets no item wait on its
  // way to the slice.
  logic incoming_slice;

  assign incoming_slice = 32'(cf_command[215:208]) < NUM_SLICES
                       && (cf_command[207:200] == OP_WRITE || cf_command[207:200] == OP_READ)
                       && cf_command[199:196] == 4'd0
                       && cf_command[191:188] == 4'd0;
  assign cf_ready = !command_valid && (!lf_valid || incoming_slice);
  assign command_busy = command_valid;

  logic [7:0]   command_target;
  logic [7:0]   command_op;
  logic [7:0]   command_table;
  logic [15:0]  command_index;
  logic [15:0]  command_tag;
  logic [31:0]  command_aux;
  logic [127:0] command_data;

  assign command_target = command[215:208];
  assign command_op = command[207:200];
  assign command_table = command[199:192];
  assign command_index = command[191:176];
  assign command_tag = command[175:160];
  assign command_aux = command[159:128];
  assign command_data = command[127:0];

  // route the command to a slice or to the top
  logic route_slice;
  logic command_leaves;
  logic local_free;

  assign command_leaves = command_valid && (route_slice ? ci_ready : local_free);

  always_ff @(posedge clk) begin
    if (!rst_n)
      command_valid <= 1'b0;
    else if (cf_valid && cf_ready)
      command_valid <= 1'b1;
    else if (command_leaves)
      command_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (cf_valid && cf_ready) begin
      command <= cf_command;
      route_slice <= incoming_slice;
    end
  end

  // pass slice commands on as configuration items
  assign ci_valid = command_valid && route_slice;
  assign ci_op = command_op[1:0];
  assign ci_slice = command_target[2:0];
  assign ci_data = {command_table[3:0], command_index[11:0], command_tag, command_aux, command_data};

  // top registers

  logic         top_command;
  logic         top_write;
  logic         execute;
  logic [7:0]   status;
  logic [127:0] read_value;
  logic         write_tick_shift;
  logic         write_cp_mac;
  logic         write_engine_mac;
  logic         write_punt_interval;
  logic [COUNTERS-1:0] clear_counter;
  logic [31:0]  counter [COUNTERS];
  logic         counter_index;
  logic         credit_index;

  assign top_command = command_target == TARGET_TOP
                    && (command_op == OP_WRITE || command_op == OP_READ)
                    && command_table == {4'd0, TABLE_REGISTER};
  assign top_write = command_op == OP_WRITE;
  assign execute = command_leaves && !route_slice;
  assign counter_index = command_index[15:4] == REG_COUNTERS[15:4] && 32'(command_index[3:0]) < COUNTERS;
  assign credit_index = command_index[15:3] == REG_CREDITS[15:3] && 32'(command_index[2:0]) < NUM_SLICES;

  // decode the register access
  always_comb begin
    status = STATUS_ERROR;
    read_value = 128'd0;
    write_tick_shift = 1'b0;
    write_cp_mac = 1'b0;
    write_engine_mac = 1'b0;
    write_punt_interval = 1'b0;
    clear_counter = '0;

    if (top_command) begin
      if (command_index == REG_TICK_SHIFT) begin
        read_value = {125'd0, tick_shift};
        if (!top_write)
          status = STATUS_OK_WAY0;
        else if (command_data[31:0] <= 32'd6) begin
          status = STATUS_OK_WAY0;
          write_tick_shift = 1'b1;
        end else
          status = STATUS_INVALID;
      end else if (command_index == REG_CP_MAC) begin
        read_value = {80'd0, cp_mac};
        status = STATUS_OK_WAY0;
        write_cp_mac = top_write;
      end else if (command_index == REG_ENGINE_MAC) begin
        read_value = {80'd0, engine_mac};
        status = STATUS_OK_WAY0;
        write_engine_mac = top_write;
      end else if (command_index == REG_PUNT_INTERVAL) begin
        read_value = {112'd0, punt_interval};
        if (!top_write)
          status = STATUS_OK_WAY0;
        else if (command_data[31:0] != 32'd0 && command_data[31:16] == 16'd0) begin
          status = STATUS_OK_WAY0;
          write_punt_interval = 1'b1;
        end else
          status = STATUS_INVALID;
      end else if (command_index == REG_NUM_SLICES) begin
        read_value = 128'(NUM_SLICES);
        status = top_write ? STATUS_ERROR : STATUS_OK_WAY0;
      end else if (counter_index) begin
        for (int c = 0; c < COUNTERS; c++) begin
          if (command_index[3:0] == 4'(c))
            read_value = {96'd0, counter[c]};
        end
        status = STATUS_OK_WAY0;
        clear_counter = top_write ? COUNTERS'(1) << command_index[3:0] : '0;
      end else if (credit_index) begin
        for (int s = 0; s < NUM_SLICES; s++) begin
          if (command_index[2:0] == 3'(s))
            read_value = {125'd0, slice_credits[3 * s +: 3]};
        end
        status = top_write ? STATUS_ERROR : STATUS_OK_WAY0;
      end
    end
  end

  // write the registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_shift <= 3'd3;
      cp_mac <= 48'd0;
      engine_mac <= 48'd0;
      punt_interval <= 16'd1024;
    end else if (execute && status == STATUS_OK_WAY0) begin
      if (write_tick_shift)
        tick_shift <= command_data[2:0];
      if (write_cp_mac)
        cp_mac <= command_data[47:0];
      if (write_engine_mac)
        engine_mac <= command_data[47:0];
      if (write_punt_interval)
        punt_interval <= command_data[15:0];
    end
  end

  // count events, a clear keeps the pulse of its own cycle
  logic [COUNTERS-1:0] pulse;

  assign pulse = {count_event, count_tx_frame, count_slice, count_punt_drop, count_punt,
                  count_zero_disc, count_check, count_unsupported, count_malformed,
                  count_config, count_record, count_frame};

  always_ff @(posedge clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      if (!rst_n)
        counter[c] <= 32'd0;
      else if (execute && clear_counter[c])
        counter[c] <= {31'd0, pulse[c]};
      else
        counter[c] <= counter[c] + {31'd0, pulse[c]};
    end
  end

  // build the response payload
  // Payload bytes 28 to 31 of every local frame are zero, so only bytes 0 to 27
  // are kept.
  logic [223:0] response;
  logic [127:0] response_data;

  always_comb begin
    if (status == STATUS_OK_WAY0)
      response_data = top_write ? command_data : read_value;
    else
      response_data = 128'd0;
    response = {command_tag, command_table, status, command_index, 16'd0, command_aux, response_data};
  end

  // local frames

  // Responses go ahead of punts. Every local frame takes two beats on the
  // transmit stream, so the output takes a new frame only while empty.
  logic take_punt;

  assign local_free = !lf_valid;
  assign pt_ready = !lf_valid && !(command_valid && !route_slice);
  assign take_punt = pt_valid && pt_ready;
  assign lf_source = SOURCE_TOP;

  always_ff @(posedge clk) begin
    if (!rst_n)
      lf_valid <= 1'b0;
    else if (execute || take_punt)
      lf_valid <= 1'b1;
    else if (lf_ready)
      lf_valid <= 1'b0;
  end

  // put payload byte 0 on the lowest byte lane
  function automatic logic [223:0] lane_order(input logic [223:0] value);
    for (int i = 0; i < 28; i++)
      lane_order[8*i +: 8] = value[223 - 8*i -: 8];
  endfunction

  always_ff @(posedge clk) begin
    if (execute) begin
      lf_kind <= KIND_RESPONSE;
      lf_payload <= lane_order(response);
    end else if (take_punt) begin
      lf_kind <= KIND_PUNT;
      lf_payload <= lane_order({pt_record, 4'd0, pt_meta});
    end
  end

endmodule
