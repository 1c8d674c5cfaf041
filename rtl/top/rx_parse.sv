// Receive parser

module rx_parse
  import bfd_pkg::*;
#(
  parameter int NUM_SLICES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // receive stream
  input  logic [255:0] rx_tdata,
  input  logic [31:0]  rx_tkeep,
  input  logic         rx_tlast,
  input  logic         rx_tvalid,
  output logic         rx_tready,

  // top registers
  input  logic [2:0]   tick_shift,
  input  logic [15:0]  punt_interval,

  // records toward rx_hash
  output logic         rp_valid,
  input  logic         rp_ready,
  output logic [191:0] rp_data,
  output logic [27:0]  rp_meta,

  // punts toward cfg_parse
  output logic         pt_valid,
  input  logic         pt_ready,
  output logic [191:0] pt_record,
  output logic [27:0]  pt_meta,

  // configuration commands toward cfg_parse
  output logic         cf_valid,
  input  logic         cf_ready,
  output logic [215:0] cf_command,
  output logic         cf_to_slice,
  output logic         cf_launch,
  input  logic         command_full,
  input  logic         command_empty,
  input  logic         head_waits,
  input  logic [2:0]   head_slice,

  // record credits of all slices
  input  logic         credit_one,
  input  logic         credit_two,

  // record credits of each slice
  input  logic [NUM_SLICES-1:0] slice_full,
  input  logic [NUM_SLICES-1:0] slice_regains,

  // counter pulses
  output logic         count_frame,
  output logic         count_record,
  output logic         count_config,
  output logic         count_punt,
  output logic         count_punt_drop,
  output logic         count_malformed,
  output logic         count_unsupported,
  output logic         count_check,
  output logic         count_zero_disc,
  output logic         count_slice
);

  // enable the checks after a reset
  // A random start state can hold any value in the staged reset, so the
  // checks wait for a mark that only the reset writes.
  logic [15:0] reset_mark;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_mark <= 16'hA5C3;
  end

  localparam logic [15:0] ETHERTYPE_VLAN = 16'h8100;
  localparam logic [15:0] ETHERTYPE_MPLS = 16'h8847;
  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [15:0] ETHERTYPE_IPV6 = 16'h86DD;
  localparam logic [15:0] PORT_BFD       = 16'd3784;
  localparam logic [15:0] PORT_VXLAN     = 16'd4789;
  localparam logic [7:0]  PROTOCOL_UDP   = 8'd17;

  // outer UDP header start of VXLAN frames, by {outer IPv6, VLAN}
  localparam int OUTER_UDP [4] = '{34, 38, 54, 58};

  // inner UDP destination port positions of VXLAN frames
  localparam int INNER_PORT [6] = '{86, 90, 106, 110, 126, 130};

  // record position helpers
  function automatic logic [2:0] last_beat(input int start);
    return 3'((start + 23) / 32);
  endfunction

  // Every record starts on an even byte of the window, from byte 10 to 40, so
  // its offset is kept in byte pairs.
  function automatic logic [4:0] window_offset(input int start);
    return 5'((start - 32 * ((start + 23) / 32 - 1)) / 2);
  endfunction

  function automatic logic [4:0] end_lane(input int start);
    return 5'((start + 23) % 32);
  endfunction

  function automatic logic [7:0] byte_at(input logic [511:0] window, input int index);
    return window[8*index +: 8];
  endfunction

  function automatic logic [15:0] half_at(input logic [511:0] window, input int index);
    return {window[8*index +: 8], window[8*index+8 +: 8]};
  endfunction

  // convert microseconds to ticks, rounded up and saturated
  function automatic logic [31:0] to_ticks(input logic [31:0] us, input logic [2:0] shift);
    logic [31:0] quotient;
    logic        sticky;
    logic [22:0] rounded;
    quotient = us >> shift;
    sticky = |(us[5:0] & ~(6'h3F << shift));
    rounded = quotient[22:0] + {22'd0, sticky & ~(&quotient[22:0])};
    if (|quotient[31:23])
      return 32'(INTERVAL_MAX);
    return {9'd0, rounded};
  endfunction

  // T1: input registers

  logic         ready_q;
  logic         accept;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [31:0]  beat_keep;
  logic         beat_last;
  logic [2:0]   beat_index;
  logic [2:0]   next_index;
  logic [255:0] prev_data;
  logic [511:0] window;
  logic [63:0]  present;

  assign rx_tready = ready_q;
  assign accept = rx_tvalid & ready_q;

  // capture the beat at the pins
  always_ff @(posedge clk) begin
    beat_data <= rx_tdata;
    beat_keep <= rx_tkeep;
    beat_last <= rx_tlast;
    beat_index <= next_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      next_index <= 3'd0;
    end else begin
      beat_valid <= accept;
      if (accept) begin
        if (rx_tlast)
          next_index <= 3'd0;
        else if (next_index != 3'd7)
          next_index <= next_index + 3'd1;
      end
    end
  end

  // hold the previous beat for the two-beat window
  always_ff @(posedge clk) begin
    if (beat_valid)
      prev_data <= beat_data;
  end

  // Window byte i is byte i of the previous beat for i < 32 and byte i - 32 of the
  // current one. A current byte beyond the end of a last beat is marked absent, so
  // that a header check never fails on bytes the frame does not have.
  assign window = {beat_data, prev_data};
  assign present = {beat_keep | {32{~beat_last}}, 32'hFFFF_FFFF};

  // header walk

  logic        walk_mpls;
  logic        walk_vxlan;
  logic        walk_config;
  logic        walk_vlan;
  logic [3:0]  walk_outer;
  logic        walk_ipv6;
  logic [13:0] walk_port;
  logic        walk_inner_v4;
  logic [5:0]  walk_inner_port;
  logic        walk_located;
  logic [2:0]  walk_last;
  logic [4:0]  walk_offset;
  logic [4:0]  walk_end;
  logic [23:0] walk_check;
  logic        walk_done;

  logic        next_mpls;
  logic        next_vxlan;
  logic        next_config;
  logic        next_vlan;
  logic [3:0]  next_outer;
  logic        next_ipv6;
  logic [13:0] next_port;
  logic        next_inner_v4;
  logic [5:0]  next_inner_port;
  logic        next_located;
  logic [2:0]  next_last;
  logic [4:0]  next_offset;
  logic [4:0]  next_end;
  logic [23:0] next_check;

  logic        fail_unsupported;
  logic        fail_malformed;

  // beat 0: Ethernet and the outer IP header of VXLAN frames
  logic        type_present;
  logic        vlan_tag;
  logic [15:0] ethertype;
  logic        class_mpls;
  logic        class_ipv4;
  logic        class_ipv6;
  logic        class_config;
  logic        class_known;
  logic [7:0]  outer_version;
  logic [7:0]  outer_protocol;
  logic [7:0]  outer_next;
  logic        outer_bad;

  always_comb begin
    vlan_tag = half_at(window, 44) == ETHERTYPE_VLAN;
    type_present = vlan_tag ? present[49] : present[45];
    ethertype = vlan_tag ? half_at(window, 48) : half_at(window, 44);
    class_mpls = ethertype == ETHERTYPE_MPLS;
    class_ipv4 = ethertype == ETHERTYPE_IPV4;
    class_ipv6 = ethertype == ETHERTYPE_IPV6;
    class_config = half_at(window, 44) == LOCAL_ETHERTYPE;
    class_known = class_mpls || class_ipv4 || class_ipv6 || class_config;

    if (vlan_tag) begin
      outer_version = byte_at(window, 50);
      outer_protocol = byte_at(window, 59);
      outer_next = byte_at(window, 56);
      outer_bad = present[50] && (class_ipv4 ? outer_version != 8'h45 : outer_version[7:4] != 4'd6)
               || present[59] && class_ipv4 && outer_protocol != PROTOCOL_UDP
               || present[56] && class_ipv6 && outer_next != PROTOCOL_UDP;
    end else begin
      outer_version = byte_at(window, 46);
      outer_protocol = byte_at(window, 55);
      outer_next = byte_at(window, 52);
      outer_bad = present[46] && (class_ipv4 ? outer_version != 8'h45 : outer_version[7:4] != 4'd6)
               || present[55] && class_ipv4 && outer_protocol != PROTOCOL_UDP
               || present[52] && class_ipv6 && outer_next != PROTOCOL_UDP;
    end
  end

  // beat 1: label stack and the IP header behind it
  logic [8:0]  stack_end;
  logic [8:0]  bottom;
  logic [8:0]  ip_bad;
  logic [8:0]  ip_v6;
  logic [7:0]  version;
  logic        mpls_found;
  logic        mpls_bad;
  logic        mpls_is_v6;
  logic [19:0] mpls_label;
  logic [13:0] mpls_port;
  logic [2:0]  mpls_last;
  logic [4:0]  mpls_offset;
  logic [4:0]  mpls_end;

  always_comb begin
    for (int j = 0; j < 9; j++) begin
      version = byte_at(window, 18 + 4 * j);
      stack_end[j] = window[8 * (16 + 4 * j)];
      ip_v6[j] = version[7:4] == 4'd6;
      if (version[7:4] == 4'd4)
        ip_bad[j] = present[18 + 4 * j] && version[3:0] != 4'd5
                 || present[27 + 4 * j] && byte_at(window, 27 + 4 * j) != PROTOCOL_UDP;
      else if (ip_v6[j])
        ip_bad[j] = present[24 + 4 * j] && byte_at(window, 24 + 4 * j) != PROTOCOL_UDP;
      else
        ip_bad[j] = present[18 + 4 * j];
    end

    // keep only the eight slots behind the EtherType
    stack_end[0] = stack_end[0] & ~walk_vlan;
    stack_end[8] = stack_end[8] & walk_vlan;

    // select the bottom of stack
    for (int j = 0; j < 9; j++)
      bottom[j] = stack_end[j] & ~|(stack_end & ((9'd1 << j) - 9'd1));

    mpls_found = |stack_end;
    mpls_bad = |(bottom & ip_bad);
    mpls_is_v6 = |(bottom & ip_v6);

    mpls_label = 20'd0;
    for (int j = 0; j < 9; j++) begin
      if (bottom[j])
        mpls_label = mpls_label
                   | {byte_at(window, 14 + 4 * j), byte_at(window, 15 + 4 * j), window[8 * (16 + 4 * j) + 4 +: 4]};
    end

    mpls_port = mpls_is_v6 ? {bottom, 5'd0} : {5'd0, bottom};

    // derive the record position from the port slot
    mpls_last = 3'd0;
    mpls_offset = 5'd0;
    mpls_end = 5'd0;
    for (int m = 0; m < 14; m++) begin
      if (mpls_port[m]) begin
        mpls_last = mpls_last | last_beat(46 + 4 * m);
        mpls_offset = mpls_offset | window_offset(46 + 4 * m);
        mpls_end = mpls_end | end_lane(46 + 4 * m);
      end
    end
  end

  // beat 2: MPLS UDP port, VXLAN header, inner Ethernet and inner IP header
  logic        mpls_port_bad;
  logic        vxlan_bad;
  logic        vxlan_v6;
  logic        vxlan_v4;
  logic [23:0] vxlan_vni;
  logic [5:0]  vxlan_port;
  logic [2:0]  vxlan_last;
  logic [4:0]  vxlan_offset;
  logic [4:0]  vxlan_end;
  logic [15:0] inner_type;
  logic [7:0]  inner_version;

  always_comb begin
    mpls_port_bad = 1'b0;
    for (int m = 0; m < 14; m++) begin
      if (walk_port[m] && present[9 + 4 * m] && half_at(window, 8 + 4 * m) != PORT_BFD)
        mpls_port_bad = 1'b1;
    end

    vxlan_bad = 1'b0;
    vxlan_v4 = 1'b0;
    vxlan_v6 = 1'b0;
    vxlan_vni = 24'd0;
    for (int u = 0; u < 4; u++) begin
      inner_type = half_at(window, OUTER_UDP[u] - 4);
      inner_version = byte_at(window, OUTER_UDP[u] - 2);
      if (walk_outer[u]) begin
        vxlan_v4 = inner_type == ETHERTYPE_IPV4;
        vxlan_v6 = inner_type == ETHERTYPE_IPV6;
        vxlan_bad = present[OUTER_UDP[u] - 29] && half_at(window, OUTER_UDP[u] - 30) != PORT_VXLAN
                 || present[OUTER_UDP[u] - 24] && !window[8 * (OUTER_UDP[u] - 24) + 3]
                 || present[OUTER_UDP[u] - 3] && !(vxlan_v4 || vxlan_v6)
                 || present[OUTER_UDP[u] - 2] && vxlan_v4 && inner_version != 8'h45
                 || present[OUTER_UDP[u] - 2] && vxlan_v6 && inner_version[7:4] != 4'd6
                 || present[OUTER_UDP[u] + 4] && vxlan_v6 && byte_at(window, OUTER_UDP[u] + 4) != PROTOCOL_UDP;
        vxlan_vni = {byte_at(window, OUTER_UDP[u] - 20), byte_at(window, OUTER_UDP[u] - 19),
                     byte_at(window, OUTER_UDP[u] - 18)};
      end
    end

    // derive the record position from the outer UDP start and the inner IP version
    vxlan_port = 6'd0;
    vxlan_last = 3'd0;
    vxlan_offset = 5'd0;
    vxlan_end = 5'd0;
    for (int u = 0; u < 4; u++) begin
      if (walk_outer[u]) begin
        if (vxlan_v6) begin
          vxlan_port = 6'd1 << (u + 2);
          vxlan_last = last_beat(OUTER_UDP[u] + 78);
          vxlan_offset = window_offset(OUTER_UDP[u] + 78);
          vxlan_end = end_lane(OUTER_UDP[u] + 78);
        end else begin
          vxlan_port = 6'd1 << u;
          vxlan_last = last_beat(OUTER_UDP[u] + 58);
          vxlan_offset = window_offset(OUTER_UDP[u] + 58);
          vxlan_end = end_lane(OUTER_UDP[u] + 58);
        end
      end
    end
  end

  // beats 3 and 4: inner IPv4 protocol and inner UDP port
  logic inner_bad;

  always_comb begin
    inner_bad = 1'b0;
    for (int u = 0; u < 4; u++) begin
      if (beat_index == 3'd3 && walk_outer[u] && walk_inner_v4 && present[OUTER_UDP[u] - 25]
          && byte_at(window, OUTER_UDP[u] - 25) != PROTOCOL_UDP)
        inner_bad = 1'b1;
    end

    for (int p = 0; p < 6; p++) begin
      if (INNER_PORT[p] < 128) begin
        if (beat_index == 3'd3 && walk_inner_port[p] && present[INNER_PORT[p] - 63]
            && half_at(window, INNER_PORT[p] - 64) != PORT_BFD)
          inner_bad = 1'b1;
      end else begin
        if (beat_index == 3'd4 && walk_inner_port[p] && present[INNER_PORT[p] - 95]
            && half_at(window, INNER_PORT[p] - 96) != PORT_BFD)
          inner_bad = 1'b1;
      end
    end
  end

  // advance the walk by one beat
  always_comb begin
    next_mpls = walk_mpls;
    next_vxlan = walk_vxlan;
    next_config = walk_config;
    next_vlan = walk_vlan;
    next_outer = walk_outer;
    next_ipv6 = walk_ipv6;
    next_port = walk_port;
    next_inner_v4 = walk_inner_v4;
    next_inner_port = walk_inner_port;
    next_located = walk_located;
    next_last = walk_last;
    next_offset = walk_offset;
    next_end = walk_end;
    next_check = walk_check;
    fail_unsupported = 1'b0;
    fail_malformed = 1'b0;

    case (beat_index)
      3'd0: begin
        next_mpls = class_mpls;
        next_vxlan = class_ipv4 || class_ipv6;
        next_config = class_config;
        next_vlan = vlan_tag;
        next_outer = 4'd1 << {class_ipv6, vlan_tag};
        next_ipv6 = 1'b0;
        next_port = 14'd0;
        next_inner_v4 = 1'b0;
        next_inner_port = 6'd0;
        next_located = 1'b0;
        fail_unsupported = type_present && (!class_known || (class_ipv4 || class_ipv6) && outer_bad);
      end
      3'd1: begin
        if (walk_mpls) begin
          next_ipv6 = mpls_is_v6;
          next_port = mpls_port;
          next_located = 1'b1;
          next_last = mpls_last;
          next_offset = mpls_offset;
          next_end = mpls_end;
          next_check = {4'd0, mpls_label};
          fail_malformed = !mpls_found;
          fail_unsupported = mpls_bad;
        end
        if (walk_config)
          fail_malformed = byte_at(window, 14) != 8'd1;
      end
      3'd2: begin
        if (walk_mpls)
          fail_unsupported = mpls_port_bad;
        if (walk_vxlan) begin
          next_ipv6 = vxlan_v6;
          next_inner_v4 = vxlan_v4;
          next_inner_port = vxlan_port;
          next_located = 1'b1;
          next_last = vxlan_last;
          next_offset = vxlan_offset;
          next_end = vxlan_end;
          next_check = vxlan_vni;
          fail_unsupported = vxlan_bad;
        end
      end
      default: begin
        if (walk_vxlan)
          fail_unsupported = inner_bad;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      walk_mpls <= next_mpls;
      walk_vxlan <= next_vxlan;
      walk_config <= next_config;
      walk_vlan <= next_vlan;
      walk_outer <= next_outer;
      walk_ipv6 <= next_ipv6;
      walk_port <= next_port;
      walk_inner_v4 <= next_inner_v4;
      walk_inner_port <= next_inner_port;
      walk_located <= next_located;
      walk_last <= next_last;
      walk_offset <= next_offset;
      walk_end <= next_end;
      walk_check <= next_check;
    end
  end

  // T2: frame decision and coarse shift

  logic open_frame;
  logic record_end;
  logic decide_candidate;
  logic decide_config;
  logic decide_malformed;
  logic decide_unsupported;

  // decide the frame at its completing beat, or earlier on a failure
  always_comb begin
    open_frame = beat_valid && (beat_index == 3'd0 || !walk_done);
    record_end = (walk_mpls || walk_vxlan) && walk_located && beat_index == walk_last && beat_index != 3'd0;

    decide_candidate = 1'b0;
    decide_config = 1'b0;
    decide_malformed = 1'b0;
    decide_unsupported = 1'b0;
    if (open_frame) begin
      if (fail_unsupported)
        decide_unsupported = 1'b1;
      else if (fail_malformed)
        decide_malformed = 1'b1;
      else if (walk_config && beat_index == 3'd1 && present[47])
        decide_config = 1'b1;
      else if (record_end && (!beat_last || beat_keep[walk_end]))
        decide_candidate = 1'b1;
      else if (beat_last || record_end || walk_config && beat_index == 3'd1)
        decide_malformed = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid)
      walk_done <= !open_frame || decide_candidate || decide_config || decide_malformed || decide_unsupported;
  end

  // shift the window by whole 8-byte words, 1 to 5
  logic [239:0] coarse_next;

  always_comb begin
    coarse_next = 240'd0;
    for (int i = 0; i < 30; i++) begin
      for (int q = 1; q < 6; q++) begin
        if (walk_offset[4:2] == 3'(q) && 8 * q + i < 64)
          coarse_next[239 - 8 * i -: 8] = byte_at(window, 8 * q + i);
      end
    end
  end

  // select the innermost UDP length, 4 bytes ahead of the record
  logic [15:0] udp_length;

  always_comb begin
    udp_length = 16'd0;
    for (int o = 10; o <= 40; o += 2) begin
      if (walk_offset == 5'(o / 2))
        udp_length = half_at(window, o - 4);
    end
  end

  logic         candidate;
  logic [239:0] coarse;
  logic [1:0]   fine;
  logic [15:0]  length_limit;
  logic         length_short;
  logic [27:0]  candidate_meta;
  logic         header_malformed;
  logic         header_unsupported;

  always_ff @(posedge clk) begin
    coarse <= coarse_next;
    fine <= walk_offset[1:0];
    length_limit <= udp_length - 16'd8;
    length_short <= udp_length < 16'd8;
    candidate_meta <= {1'b0, walk_vxlan, walk_ipv6, 1'b0, walk_check};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate <= 1'b0;
      header_malformed <= 1'b0;
      header_unsupported <= 1'b0;
    end else begin
      candidate <= decide_candidate;
      header_malformed <= decide_malformed;
      header_unsupported <= decide_unsupported;
    end
  end

  // Offer a configuration command only after every older record has left the queue,
  // so that items to one slice keep the order of their completing beats.
  logic cf_pending;
  logic cf_pending_next;

  assign cf_pending_next = decide_config || (cf_pending && !(cf_valid && cf_ready));

  always_ff @(posedge clk) begin
    if (!rst_n)
      cf_pending <= 1'b0;
    else
      cf_pending <= cf_pending_next;
  end

  // keep command bytes 16 to 18 and 20 to 43, the reserved ones are dropped
  always_ff @(posedge clk) begin
    if (decide_config) begin
      for (int n = 0; n < 3; n++)
        cf_command[215 - 8 * n -: 8] <= byte_at(window, 16 + n);
      for (int n = 0; n < 24; n++)
        cf_command[191 - 8 * n -: 8] <= byte_at(window, 20 + n);
    end
  end

  // mark commands that go to a slice, the others are answered by the top
  assign cf_to_slice = 32'(cf_command[215:208]) < NUM_SLICES
                    && (cf_command[207:200] == 8'd1 || cf_command[207:200] == 8'd2)
                    && cf_command[199:196] == 4'd0
                    && cf_command[191:188] == 4'd0;

  // note whether the target slice holds all its credits one edge after the completing beat
  // The rules of that beat leave no item to be sent at the next 3 edges, so a full
  // slice stays full until the command takes its credit.
  logic [7:0] full_padded;
  logic       direct;

  assign full_padded = 8'(slice_full);
  assign direct = full_padded[cf_command[210:208]];

  // T3: record checks and conversion

  logic [191:0] record;
  logic         record_ok;
  logic         zero_your;
  logic         peer_down;
  logic         slice_ok;
  logic [191:0] converted;

  // shift the record into place by byte pairs
  always_comb begin
    record = 192'd0;
    for (int i = 0; i < 24; i++) begin
      for (int r = 0; r < 4; r++) begin
        if (fine == 2'(r))
          record[191 - 8 * i -: 8] = coarse[239 - 8 * (i + 2 * r) -: 8];
      end
    end
  end

  // apply the stateless checks of RFC 5880, section 6.8.6
  always_comb begin
    record_ok = record[REC_VERSION_HI:REC_VERSION_LO] == 3'd1
             && !record[REC_AUTH]
             && !record[REC_MULTI]
             && record[REC_MULT_HI:REC_MULT_LO] != 8'd0
             && record[REC_MY_DISC_HI:REC_MY_DISC_LO] != 32'd0
             && record[REC_LENGTH_HI:REC_LENGTH_LO] >= 8'd24
             && !length_short
             && {8'd0, record[REC_LENGTH_HI:REC_LENGTH_LO]} <= length_limit;
    zero_your = record[REC_YOUR_DISC_HI:REC_YOUR_DISC_LO] == 32'd0;
    peer_down = record[REC_STATE_HI:REC_STATE_LO] == STATE_ADMIN_DOWN
             || record[REC_STATE_HI:REC_STATE_LO] == STATE_DOWN;
    slice_ok = 32'(record[REC_YOUR_DISC_LO +: 3]) < NUM_SLICES;
  end

  // convert both intervals to ticks
  always_comb begin
    converted = record;
    converted[REC_MIN_TX_HI:REC_MIN_TX_LO] = to_ticks(record[REC_MIN_TX_HI:REC_MIN_TX_LO], tick_shift);
    converted[REC_MIN_RX_HI:REC_MIN_RX_LO] = to_ticks(record[REC_MIN_RX_HI:REC_MIN_RX_LO], tick_shift);
  end

  // rate-limit punts with a token bucket
  logic [2:0]  tokens;
  logic [15:0] punt_timer;
  logic        refill;
  logic        punt_wanted;
  logic        punt_take;

  assign refill = punt_timer + 16'd1 >= punt_interval;
  assign punt_wanted = candidate && record_ok && zero_your && peer_down;
  assign punt_take = punt_wanted && tokens != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tokens <= 3'd4;
      punt_timer <= 16'd0;
    end else begin
      punt_timer <= refill ? 16'd0 : punt_timer + 16'd1;
      if (refill && !punt_take && tokens != 3'd4)
        tokens <= tokens + 3'd1;
      else if (punt_take && !refill)
        tokens <= tokens - 3'd1;
    end
  end

  // queue forwarded records and punts
  // One entry is enough. A beat that may complete an item is taken at edge b
  // only while the queue is empty after edge b - 1, no other beat from b - 3
  // to b + 3 completes one, and its item enters at b + 2. cfg_parse takes a punt
  // on the next edge, into a local frame or as a drop.
  logic         forward;
  logic         queue_write_valid;
  logic [220:0] queue;
  logic         queue_read;
  logic         queue_valid;
  logic         queue_valid_next;

  assign forward = candidate && record_ok && !zero_your && slice_ok;
  assign queue_write_valid = forward || punt_take;
  assign queue_read = rp_valid && rp_ready || pt_valid && pt_ready;
  assign queue_valid_next = queue_write_valid || queue_valid && !queue_read;

  always_ff @(posedge clk) begin
    if (!rst_n)
      queue_valid <= 1'b0;
    else
      queue_valid <= queue_valid_next;
  end

  // punts keep the intervals as received
  always_ff @(posedge clk) begin
    if (queue_write_valid)
      queue <= {punt_take, candidate_meta, punt_take ? record : converted};
  end

  assign rp_valid = queue_valid && !queue[220];
  assign pt_valid = queue_valid && queue[220];
  assign rp_data = queue[191:0];
  assign rp_meta = queue[219:192];
  assign pt_record = queue[191:0];
  assign pt_meta = queue[219:192];
  assign cf_valid = cf_pending && !queue_valid;

  // find the index of the beat at the pins after this edge
  // Both cases are formed ahead of the pins' valid and last, which then only select
  // between them, because their paths start late in the cycle. A last beat taken leaves
  // beat 0 at the pins, which never completes an item.
  logic [2:0] index_held;
  logic [2:0] index_taken;

  assign index_held = next_index;
  assign index_taken = next_index != 3'd7 ? next_index + 3'd1 : 3'd7;

  // classify the frame from the beats before it
  // The walk of the last accepted beat is still combinational while beat_valid is high.
  logic       frame_mpls;
  logic       frame_vxlan;
  logic       frame_config;
  logic [2:0] frame_last;
  logic       pin_config;

  assign frame_mpls = beat_valid ? next_mpls : walk_mpls;
  assign frame_vxlan = beat_valid ? next_vxlan : walk_vxlan;
  assign frame_config = beat_valid ? next_config : walk_config;
  assign frame_last = (beat_valid ? next_located : walk_located) ? (beat_valid ? next_last : walk_last) : 3'd0;
  assign pin_config = {rx_tdata[8*12 +: 8], rx_tdata[8*13 +: 8]} == LOCAL_ETHERTYPE;

  // mark the next beat when it may complete an item
  // MPLS beat 2 and VXLAN beat 3 are held even when the packet ends one beat later,
  // because the end is only located by then.
  logic may_complete_held;
  logic may_complete_taken;

  always_comb begin
    case (index_held)
      3'd1: may_complete_held = frame_config;
      3'd2: may_complete_held = frame_mpls;
      3'd3: may_complete_held = frame_mpls && frame_last == 3'd3 || frame_vxlan;
      3'd4: may_complete_held = frame_vxlan && frame_last == 3'd4;
      default: may_complete_held = 1'b0;
    endcase
    case (index_taken)
      3'd1: may_complete_taken = pin_config;
      3'd2: may_complete_taken = frame_mpls;
      3'd3: may_complete_taken = frame_mpls && frame_last == 3'd3 || frame_vxlan;
      3'd4: may_complete_taken = frame_vxlan && frame_last == 3'd4;
      default: may_complete_taken = 1'b0;
    endcase
  end

  // note the completing beats accepted
  // A truncated frame counts as if it completed, which only holds the next beat longer.
  logic       completes_now;
  logic       completes_taken;
  logic [4:0] completed_q;
  logic       launch_q;
  logic [4:0] launched_q;
  logic       spacing_block;
  logic       uncharged;

  always_comb begin
    case (next_index)
      3'd1: completes_taken = frame_config;
      3'd2: completes_taken = frame_mpls && frame_last == 3'd2;
      3'd3: completes_taken = (frame_mpls || frame_vxlan) && frame_last == 3'd3;
      3'd4: completes_taken = frame_vxlan && frame_last == 3'd4;
      default: completes_taken = 1'b0;
    endcase
  end

  // A configuration frame whose command waits takes no credit at its completing beat,
  // so that beat is dropped from the history when the command starts to wait.
  logic command_parks;

  always_ff @(posedge clk) begin
    if (!rst_n)
      completed_q <= 5'd0;
    else
      completed_q <= {completed_q[3:2], completed_q[1] && !command_parks, completed_q[0], completes_now};
  end

  // count the launch of a waiting command as a completing beat
  always_ff @(posedge clk) begin
    if (!rst_n)
      launched_q <= 5'd0;
    else
      launched_q <= {launched_q[3:0], launch_q};
  end

  assign completes_now = accept && completes_taken;
  assign spacing_block = launch_q || completed_q[0] || launched_q[0] || completed_q[1] || launched_q[1];
  assign uncharged = completed_q[2] || completed_q[3] || completed_q[4]
                  || launched_q[2] || launched_q[3] || launched_q[4];

  // hold slice commands until their slice holds all its credits
  // A command that finds the queue empty and its slice full after its completing beat
  // goes at once. Any other waits at the head of the queue and launches on an edge that
  // the receive rules treat as a completing beat, so its item reaches the slice 6 edges
  // later like a record.
  logic [7:0] regains_padded;
  logic       command_take;
  logic       command_direct;
  logic       command_waiting;
  logic       launching;
  logic       launch_next;
  logic       launch_stage1;
  logic       launch_stage2;
  logic       hold_records;
  logic       held_q;

  assign regains_padded = 8'(slice_regains);
  assign command_take = cf_valid && cf_ready;
  assign command_direct = command_take && cf_to_slice && direct && command_empty;
  assign command_parks = command_take && cf_to_slice && !command_direct;

  // The head waits from the edge after it enters the head until its launch starts.
  assign launching = launch_q || launch_stage1 || launch_stage2 || cf_launch;
  assign command_waiting = head_waits && !launching;

  // Launch only after a cycle of held records, so that no beat completes on the
  // edge before the launch and the decision needs no term from the pins.
  assign launch_next = command_waiting && held_q && full_padded[head_slice] && !uncharged
                    && !completed_q[0] && !launched_q[0] && !completed_q[1] && !launched_q[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_q <= 1'b0;
      launch_stage1 <= 1'b0;
      launch_stage2 <= 1'b0;
      cf_launch <= 1'b0;
      held_q <= 1'b0;
    end else begin
      launch_q <= launch_next;
      launch_stage1 <= launch_q;
      launch_stage2 <= launch_stage1;
      cf_launch <= launch_stage2 || command_direct;
      held_q <= hold_records;
    end
  end

  // Hold records while every credit that the waiting command's slice lacks was taken
  // by a record at the last 5 edges, because those credits come back without help and
  // a stream of records could otherwise keep the command waiting for ever.
  assign hold_records = command_waiting && regains_padded[head_slice];

  // hold a beat that may complete an item until every slice can carry it
  // The item then reaches its state write-back in 6 + 7 cycles without waiting. Completing
  // beats stay 4 cycles apart, every slice must hold a credit for it beyond the one an
  // uncharged item will take, and a configuration frame needs no uncharged item and a
  // free place in the command queue.
  logic gate_common;
  logic gate_config;
  logic gate_record;
  logic ready_held;
  logic ready_taken;
  logic queue_free;
  logic config_idle;

  assign queue_free = !queue_valid_next;
  assign config_idle = !cf_pending && !command_full;
  assign gate_common = !spacing_block && queue_free && !hold_records;
  assign gate_config = credit_one && !uncharged && config_idle;
  assign gate_record = uncharged ? credit_two : credit_one;
  assign ready_held = !may_complete_held
                   || gate_common && (index_held == 3'd1 ? gate_config : gate_record);
  assign ready_taken = !may_complete_taken
                    || !completes_taken && gate_common && (index_taken == 3'd1 ? gate_config : gate_record);

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= accept ? rx_tlast || ready_taken : ready_held;
  end

  // counter pulses

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_frame <= 1'b0;
      count_record <= 1'b0;
      count_config <= 1'b0;
      count_punt <= 1'b0;
      count_punt_drop <= 1'b0;
      count_check <= 1'b0;
      count_zero_disc <= 1'b0;
      count_slice <= 1'b0;
    end else begin
      count_frame <= beat_valid && beat_last;
      count_record <= forward;
      count_config <= decide_config;
      count_punt <= punt_take;
      count_punt_drop <= punt_wanted && !punt_take;
      count_check <= candidate && !record_ok;
      count_zero_disc <= candidate && record_ok && zero_your && !peer_down;
      count_slice <= candidate && record_ok && !zero_your && !slice_ok;
    end
  end

  assign count_malformed = header_malformed;
  assign count_unsupported = header_unsupported;

  // design checks

  always_ff @(posedge clk) begin
    if (rst_n && reset_mark == 16'hA5C3) begin
      assert (!(queue_write_valid && queue_valid && !queue_read))
        else $error("rx_parse: record queue overflow");
      assert (!(decide_config && cf_pending && !(cf_valid && cf_ready)))
        else $error("rx_parse: configuration command overwritten");
      assert (!(cf_pending && !(cf_valid && cf_ready)))
        else $error("rx_parse: configuration command not taken after its completing beat");
      assert (!(rp_valid && !rp_ready))
        else $error("rx_parse: record waits in the record queue");
      assert (!(pt_valid && !pt_ready))
        else $error("rx_parse: punt waits in the record queue");
      assert (!(launch_q && completes_now))
        else $error("rx_parse: beat completes on the edge of a command launch");
      assert (!(command_direct && launching))
        else $error("rx_parse: direct command during a launch");
    end
  end

endmodule
