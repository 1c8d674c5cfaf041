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
  input  logic         cf_to_slice,
  input  logic         cf_launch,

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
  output logic         command_full,
  output logic         command_empty,
  output logic         head_waits,
  output logic [2:0]   head_slice,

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

  // command queue
  // The queue holds every command that a control plane may have outstanding, so a
  // command that must wait for its slice or for the local-frame output never holds
  // the receive stream. A top command's entry holds its built response from c + 3 on.
  localparam int DEPTH = 4;

  logic [223:0]     entry [DEPTH];
  logic [DEPTH-1:0] entry_slice;
  logic [1:0]       head;
  logic [1:0]       tail;
  logic [2:0]       count;
  logic             command_take;
  logic             command_leaves;

  assign cf_ready = count != 3'(DEPTH);
  assign command_take = cf_valid && cf_ready;
  assign command_full = count == 3'(DEPTH);
  assign command_empty = count == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
    end else begin
      if (command_take)
        tail <= tail + 2'd1;
      if (command_leaves)
        head <= head + 2'd1;
      count <= count + {2'd0, command_take} - {2'd0, command_leaves};
    end
  end

  // the head command
  logic [215:0] command;
  logic         head_valid;
  logic         route_slice;

  assign head_valid = count != 3'd0;
  assign command = entry[head][215:0];
  assign route_slice = entry_slice[head];
  assign head_waits = head_valid && route_slice;
  assign head_slice = command[210:208];

  logic [7:0]   command_target;
  logic [7:0]   command_op;
  logic [15:0]  command_index;
  logic [15:0]  command_tag;
  logic [31:0]  command_aux;
  logic [127:0] command_data;
  logic [7:0]   command_table;

  assign command_target = command[215:208];
  assign command_op = command[207:200];
  assign command_table = command[199:192];
  assign command_index = command[191:176];
  assign command_tag = command[175:160];
  assign command_aux = command[159:128];
  assign command_data = command[127:0];

  // pass slice commands on as configuration items at their launch
  assign ci_valid = head_waits && cf_launch;
  assign ci_op = command_op[1:0];
  assign ci_slice = command_target[2:0];
  assign ci_data = {command_table[3:0], command_index[11:0], command_tag, command_aux, command_data};

  // build a top command's response one edge after its take
  logic         build;
  logic [1:0]   build_entry;
  logic [215:0] built_command;
  logic         local_free;
  logic         execute;
  logic         execute_built;
  logic         built_leaves;

  always_ff @(posedge clk) begin
    if (!rst_n)
      build <= 1'b0;
    else
      build <= command_take && !cf_to_slice;
  end

  always_ff @(posedge clk) begin
    if (command_take)
      build_entry <= tail;
  end

  assign built_command = entry[build_entry][215:0];

  // A response built at the head goes straight to the local-frame register when it is free.
  assign execute = build && build_entry == head && local_free;
  assign built_leaves = head_valid && !route_slice && !(build && build_entry == head) && local_free;
  assign execute_built = built_leaves;
  assign command_leaves = head_valid && (route_slice ? ci_valid && ci_ready : execute || built_leaves);

  // find the status of a top register access from its command
  // The command fields are {target, op, table, index}, and data holds the low word
  // of the command data.
  function automatic logic [7:0] access_status(input logic [39:0] fields, input logic [31:0] data);
    logic [7:0]   target;
    logic [7:0]   op;
    logic [7:0]   table_id;
    logic [15:0]  index;
    logic         write;
    {target, op, table_id, index} = fields;
    write = op == OP_WRITE;
    access_status = STATUS_ERROR;
    if (target == TARGET_TOP && (write || op == OP_READ) && table_id == {4'd0, TABLE_REGISTER}) begin
      if (index == REG_TICK_SHIFT)
        access_status = (!write || data <= 32'd6) ? STATUS_OK_WAY0 : STATUS_INVALID;
      else if (index == REG_CP_MAC || index == REG_ENGINE_MAC)
        access_status = STATUS_OK_WAY0;
      else if (index == REG_PUNT_INTERVAL)
        access_status = (!write || data != 32'd0 && data[31:16] == 16'd0) ? STATUS_OK_WAY0 : STATUS_INVALID;
      else if (index == REG_NUM_SLICES)
        access_status = write ? STATUS_ERROR : STATUS_OK_WAY0;
      else if (index[15:4] == REG_COUNTERS[15:4] && 32'(index[3:0]) < COUNTERS)
        access_status = STATUS_OK_WAY0;
      else if (index[15:3] == REG_CREDITS[15:3] && 32'(index[2:0]) < NUM_SLICES)
        access_status = write ? STATUS_ERROR : STATUS_OK_WAY0;
    end
  endfunction

  // top registers

  logic         top_command;
  logic         top_write;
  logic [7:0]   status;
  logic [127:0] read_value;
  logic [31:0]  counter [COUNTERS];
  logic         counter_index;
  logic         credit_index;

  logic [7:0]   build_target;
  logic [7:0]   build_op;
  logic [7:0]   build_table;
  logic [15:0]  build_index;
  logic [127:0] build_data;

  assign build_target = built_command[215:208];
  assign build_op = built_command[207:200];
  assign build_table = built_command[199:192];
  assign build_index = built_command[191:176];
  assign build_data = built_command[127:0];

  assign top_command = build_target == TARGET_TOP
                    && (build_op == OP_WRITE || build_op == OP_READ)
                    && build_table == {4'd0, TABLE_REGISTER};
  assign top_write = build_op == OP_WRITE;
  assign status = access_status(built_command[215:176], build_data[31:0]);
  assign counter_index = build_index[15:4] == REG_COUNTERS[15:4] && 32'(build_index[3:0]) < COUNTERS;
  assign credit_index = build_index[15:3] == REG_CREDITS[15:3] && 32'(build_index[2:0]) < NUM_SLICES;

  // read the register when the response is built
  always_comb begin
    read_value = 128'd0;
    if (top_command) begin
      if (build_index == REG_TICK_SHIFT)
        read_value = {125'd0, tick_shift};
      else if (build_index == REG_CP_MAC)
        read_value = {80'd0, cp_mac};
      else if (build_index == REG_ENGINE_MAC)
        read_value = {80'd0, engine_mac};
      else if (build_index == REG_PUNT_INTERVAL)
        read_value = {112'd0, punt_interval};
      else if (build_index == REG_NUM_SLICES)
        read_value = 128'(NUM_SLICES);
      else if (counter_index) begin
        for (int c = 0; c < COUNTERS; c++) begin
          if (build_index[3:0] == 4'(c))
            read_value = {96'd0, counter[c]};
        end
      end else if (credit_index) begin
        for (int s = 0; s < NUM_SLICES; s++) begin
          if (build_index[2:0] == 3'(s))
            read_value = {125'd0, slice_credits[3 * s +: 3]};
        end
      end
    end
  end

  // decode a register write as the command is taken
  // A write takes effect on the edge that takes its command, so that records behind
  // a top command waiting for the local frame output see the new value.
  logic         write_take;
  logic [15:0]  write_index;
  logic [47:0]  write_data;
  logic         write_tick_shift;
  logic         write_cp_mac;
  logic         write_engine_mac;
  logic         write_punt_interval;
  logic [COUNTERS-1:0] clear_counter;
  logic [COUNTERS-1:0] clear_counter_q;

  assign write_take = command_take && !cf_to_slice && cf_command[207:200] == OP_WRITE
                   && access_status(cf_command[215:176], cf_command[31:0]) == STATUS_OK_WAY0;
  assign write_index = cf_command[191:176];
  assign write_data = cf_command[47:0];
  assign write_tick_shift = write_take && write_index == REG_TICK_SHIFT;
  assign write_cp_mac = write_take && write_index == REG_CP_MAC;
  assign write_engine_mac = write_take && write_index == REG_ENGINE_MAC;
  assign write_punt_interval = write_take && write_index == REG_PUNT_INTERVAL;
  assign clear_counter = (write_take && write_index[15:4] == REG_COUNTERS[15:4]) ? COUNTERS'(1) << write_index[3:0]
                                                                                 : '0;

  // write the registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_shift <= 3'd3;
      cp_mac <= 48'd0;
      engine_mac <= 48'd0;
      punt_interval <= 16'd1024;
    end else begin
      if (write_tick_shift)
        tick_shift <= write_data[2:0];
      if (write_cp_mac)
        cp_mac <= write_data[47:0];
      if (write_engine_mac)
        engine_mac <= write_data[47:0];
      if (write_punt_interval)
        punt_interval <= write_data[15:0];
    end
  end

  // count events, a clear keeps the pulse of its own cycle
  // Clear one edge after the take, so that a clear also drops the count of its own
  // frame when that frame ends with its completing beat.
  logic [COUNTERS-1:0] pulse;
  logic                punt_counted;
  logic                punt_dropped;

  always_ff @(posedge clk) begin
    if (!rst_n)
      clear_counter_q <= '0;
    else
      clear_counter_q <= clear_counter;
  end

  // A punt that finds no room is counted as a drop, and rx_parse's pulse for it
  // comes on the same edge.
  assign punt_counted = count_punt && !punt_lost;
  assign punt_dropped = count_punt_drop || punt_lost;
  assign pulse = {count_event, count_tx_frame, count_slice, punt_dropped, punt_counted,
                  count_zero_disc, count_check, count_unsupported, count_malformed,
                  count_config, count_record, count_frame};

  always_ff @(posedge clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      if (!rst_n)
        counter[c] <= 32'd0;
      else if (clear_counter_q[c])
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
      response_data = top_write ? build_data : read_value;
    else
      response_data = 128'd0;
    response = {built_command[175:160], build_table, status, build_index, 16'd0, built_command[159:128],
                response_data};
  end

  // local frames

  // Responses go ahead of punts. Every local frame takes two beats on the
  // transmit stream, so the output takes a new frame only while empty. A punt
  // is taken on the edge after it enters the record queue, and dropped when it
  // finds no room, so that it never holds a completing beat.
  logic punt_room;
  logic take_punt;
  logic punt_lost;

  assign local_free = !lf_valid;
  assign punt_room = !lf_valid && !(head_valid && !route_slice);
  assign pt_ready = 1'b1;
  assign take_punt = pt_valid && punt_room;
  assign punt_lost = pt_valid && !punt_room;
  assign lf_source = SOURCE_TOP;

  always_ff @(posedge clk) begin
    if (!rst_n)
      lf_valid <= 1'b0;
    else if (execute || execute_built || take_punt)
      lf_valid <= 1'b1;
    else if (lf_ready)
      lf_valid <= 1'b0;
  end

  // put payload byte 0 on the lowest byte lane
  function automatic logic [223:0] lane_order(input logic [223:0] value);
    for (int i = 0; i < 28; i++)
      lane_order[8*i +: 8] = value[223 - 8*i -: 8];
  endfunction

  // write commands at the tail and built responses in place
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (command_take && tail == 2'(e)) begin
        entry[e] <= {8'd0, cf_command};
        entry_slice[e] <= cf_to_slice;
      end else if (build && !execute && build_entry == 2'(e)) begin
        entry[e] <= lane_order(response);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (execute) begin
      lf_kind <= KIND_RESPONSE;
      lf_payload <= lane_order(response);
    end else if (execute_built) begin
      lf_kind <= KIND_RESPONSE;
      lf_payload <= entry[head];
    end else if (take_punt) begin
      lf_kind <= KIND_PUNT;
      lf_payload <= lane_order({pt_record, 4'd0, pt_meta});
    end
  end

  // design checks
  // A random start state can hold any value in the staged reset, so the
  // checks wait for a mark that only the reset writes.
  logic [15:0] reset_mark;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_mark <= 16'hA5C3;
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_mark == 16'hA5C3) begin
      assert (!(cf_launch && !(head_waits && ci_ready)))
        else $error("cfg_parse: command launched without a slice command or a free item path");
      assert (!(cf_valid && !cf_ready))
        else $error("cfg_parse: command offered to a full queue");
      assert (count_punt == pt_valid)
        else $error("cfg_parse: punt count out of step with the punt");
    end
  end

endmodule
