// Receive latency probe
`timescale 1ns/1ps

// The slices are generated in a loop, so slice n is the instance u_slice
// inside block g_slice[n].
`ifndef SLICE_SCOPE
`define SLICE_SCOPE(n) dut.g_slice[n].u_slice
`endif

module latency_tb;

  // Slice count of the engine build, 6 when the build gives none
`ifdef NUM_SLICES
  localparam int SLICES = `NUM_SLICES;
`else
  localparam int SLICES = 6;
`endif
  // The top has 14 chains of its own at six slices and 15 beyond
  localparam int SCAN_WIDTH = SLICES * 19 + ((SLICES > 6) ? 15 : 14);

  // bounds, in register stages
  localparam int TOP_STAGES = 6;
  localparam int SLICE_STAGES = 7;

  // first completing beat after a reset, counted from the first edge that samples rst_n high
  localparam int FIRST_COMPLETING_EDGE = 265;
  localparam int RESET_EDGES = 8;

  // sessions: slice 3 takes the one-slice floods, the last slice the expiries
  localparam int FLOOD_SLICE = 3;
  localparam int EXPIRY_SLICE = SLICES - 1;
  localparam int FAST_PROFILE = 1;
  localparam int TOP_TARGET = 8'hFF;

  localparam int PROBE_TIMEOUT = 400;
  localparam int STALL_EDGES = 64;
  localparam int FAILS_SHOWN = 5;
  localparam int WATCHDOG_CYCLES = 40000;

  // states of RFC 5880
  localparam bit [1:0] ADMIN_DOWN = 2'd0;
  localparam bit [1:0] DOWN = 2'd1;
  localparam bit [1:0] INIT = 2'd2;
  localparam bit [1:0] UP = 2'd3;

  typedef enum int {ISOLATED, FLOOD, CONFIG, EXPIRY, EVENTS, RESET, CASES} case_t;

  typedef byte unsigned frame_t[$];

  typedef struct {
    case_t     phase;
    int        slice;
    bit        record;
    bit [31:0] key;
    int        session;
    bit        write_due;
    bit [31:0] write_key;
    bit        lost;
    bit        ignored;
    int        t1;
    int        launch;
    int        r1;
    int        r7;
    bit [1:0]  written_state;
  } item_t;

  // Ports
  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic [255:0]          rx_tdata = '0;
  logic [31:0]           rx_tkeep = '0;
  logic                  rx_tlast = 1'b0;
  logic                  rx_tvalid = 1'b0;
  logic                  rx_tready;
  logic [255:0]          tx_tdata;
  logic [31:0]           tx_tkeep;
  logic                  tx_tlast;
  logic                  tx_tvalid;
  logic                  tx_tready = 1'b1;
  logic [15:0]           evt_data;
  logic                  evt_valid;
  logic                  evt_ready = 1'b1;
  logic                  tick = 1'b0;
  logic                  scan_en = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  logic [SCAN_WIDTH-1:0] scan_out;

  bfd_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rx_tdata  (rx_tdata),
    .rx_tkeep  (rx_tkeep),
    .rx_tlast  (rx_tlast),
    .rx_tvalid (rx_tvalid),
    .rx_tready (rx_tready),
    .tx_tdata  (tx_tdata),
    .tx_tkeep  (tx_tkeep),
    .tx_tlast  (tx_tlast),
    .tx_tvalid (tx_tvalid),
    .tx_tready (tx_tready),
    .evt_data  (evt_data),
    .evt_valid (evt_valid),
    .evt_ready (evt_ready),
    .tick      (tick),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #0.5 clk = ~clk;

  // Edge count, read at an edge as the number of that edge
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  item_t     items[$];
  int        failures = 0;
  case_t     phase = ISOLATED;
  bit [15:0] next_tag = 16'h0100;
  bit [31:0] next_my_disc = 32'hA000_0001;
  bit [31:0] next_remote = 32'hC000_0001;
  int        release_edge = 0;
  int        reset_start = -1;

  // Open items by slice and key, until their probe point fires
  int arrival_open[bit [39:0]];
  int write_open[bit [39:0]];

  function automatic void fail(string text);
    $display("LATENCY FAIL %s", text);
    failures++;
  endfunction

  function automatic string case_name(case_t value);
    case (value)
      ISOLATED: return "isolated";
      FLOOD:    return "flood";
      CONFIG:   return "config";
      EXPIRY:   return "expiry";
      EVENTS:   return "events";
      RESET:    return "reset";
      default:  return "none";
    endcase
  endfunction

  // Session numbering
  function automatic int sessions_in(int slice);
    if (slice == FLOOD_SLICE) return 4;
    if (slice == EXPIRY_SLICE) return 1;
    return 2;
  endfunction

  function automatic bit [31:0] local_disc(int slice, int session);
    return 32'h0001_0000 * (session + 1) + 32'(slice);
  endfunction

  function automatic bit [19:0] check_label(int slice, int session);
    return 20'h1_0000 + 20'(16 * slice + session);
  endfunction

  function automatic bit [39:0] arrival_key(int slice, bit record, bit [31:0] key);
    return {3'(slice), record, 4'd0, key};
  endfunction

  function automatic bit [39:0] write_key(int slice, bit [31:0] key);
    return {3'(slice), 5'd0, key};
  endfunction

  // Frame builders
  function automatic void put(ref frame_t frame, input logic [63:0] value, input int bytes);
    for (int i = bytes - 1; i >= 0; i--) frame.push_back(value[8*i +: 8]);
  endfunction

  function automatic frame_t config_frame(bit [7:0] target, bit [7:0] op, bit [7:0] table_id,
                                          bit [15:0] index, bit [15:0] tag, bit [31:0] aux,
                                          bit [127:0] data);
    frame_t frame;
    put(frame, 48'h02_00_00_00_00_01, 6);
    put(frame, 48'h02_00_00_00_00_02, 6);
    put(frame, 16'h88B5, 2);
    put(frame, 8'd1, 1);
    put(frame, 8'd0, 1);
    put(frame, target, 1);
    put(frame, op, 1);
    put(frame, table_id, 1);
    put(frame, 8'd0, 1);
    put(frame, index, 2);
    put(frame, tag, 2);
    put(frame, aux, 4);
    put(frame, data[127:64], 8);
    put(frame, data[63:0], 8);
    put(frame, 32'd0, 4);
    return frame;
  endfunction

  // MPLS with one label over IPv4, control packet in bytes 46 to 69
  function automatic frame_t record_frame(bit [19:0] label, bit [31:0] my_disc, bit [31:0] your_disc,
                                          bit [1:0] state, bit [31:0] interval_us);
    frame_t frame;
    put(frame, 48'h02_00_00_00_00_01, 6);
    put(frame, 48'h02_00_00_00_00_03, 6);
    put(frame, 16'h8847, 2);
    put(frame, {label, 3'd0, 1'b1, 8'd64}, 4);
    put(frame, 32'h4500_0034, 4);
    put(frame, 32'h0000_4000, 4);
    put(frame, 32'h4011_0000, 4);
    put(frame, 32'h0A00_0001, 4);
    put(frame, 32'h0A00_0002, 4);
    put(frame, {16'd49152, 16'd3784}, 4);
    put(frame, {16'd32, 16'd0}, 4);
    put(frame, {3'd1, 5'd0, state, 6'd0, 8'd3, 8'd24}, 4);
    put(frame, my_disc, 4);
    put(frame, your_disc, 4);
    put(frame, interval_us, 4);
    put(frame, interval_us, 4);
    put(frame, 32'd0, 4);
    return frame;
  endfunction

  // Receive stream source
  // Beats are queued by the tasks and driven from a clocked block, so that T1 is
  // taken at the accepting edge in every simulator. A beat is not sampled before
  // its edge not_before.
  typedef struct {
    logic [255:0] data;
    logic [31:0]  keep;
    bit           last;
    bit           completing;
    int           item;
    int           not_before;
  } beat_t;

  beat_t rx_queue[$];
  beat_t rx_current;
  int    frames_queued = 0;
  int    frames_accepted = 0;
  int    completing_wait = 0;
  int    completing_wait_max = 0;

  always @(posedge clk) begin
    if (rx_tvalid === 1'b1 && rx_tready === 1'b1) begin
      if (rx_current.completing) items[rx_current.item].t1 = cycle;
      if (rx_current.last) frames_accepted++;
    end

    // count the edges that a completing beat waits
    if (rx_tvalid === 1'b1 && rx_tready !== 1'b1 && rx_current.completing) begin
      completing_wait++;
      if (completing_wait > completing_wait_max) completing_wait_max = completing_wait;
    end else begin
      completing_wait = 0;
    end

    // Drop the queue while rst_n is low, because the sender restarts on a frame boundary
    if (rst_n !== 1'b1) begin
      rx_queue.delete();
      rx_tvalid <= 1'b0;
      rx_tlast <= 1'b0;
      frames_accepted = frames_queued;
    end else if (rx_tvalid !== 1'b1 || rx_tready === 1'b1) begin
      if (rx_queue.size() != 0 && rx_queue[0].not_before <= cycle + 1) begin
        rx_current = rx_queue.pop_front();
        rx_tdata <= rx_current.data;
        rx_tkeep <= rx_current.keep;
        rx_tlast <= rx_current.last;
        rx_tvalid <= 1'b1;
      end else begin
        rx_tvalid <= 1'b0;
        rx_tlast <= 1'b0;
      end
    end
  end

  function automatic void queue_frame(frame_t frame, int completing, int index, int not_before = 0);
    int beats;
    beats = (frame.size() + 31) / 32;
    for (int b = 0; b < beats; b++) begin
      beat_t beat;
      beat.data = '0;
      beat.keep = '0;
      for (int i = 0; i < 32; i++) begin
        if (32 * b + i < frame.size()) begin
          beat.data[8*i +: 8] = frame[32 * b + i];
          beat.keep[i] = 1'b1;
        end
      end
      beat.last = (b == beats - 1);
      beat.completing = (b == completing);
      beat.item = index;
      beat.not_before = (b == 0) ? not_before : 0;
      rx_queue.push_back(beat);
    end
    frames_queued++;
  endfunction

  task automatic wait_accepted();
    while (frames_accepted < frames_queued) @(posedge clk);
  endtask

  // Time base, sampled high at the edges in tick_edges
  bit tick_edges[int];

  always @(posedge clk) begin
    tick <= tick_edges.exists(cycle + 1);
  end

  function automatic int new_item(int slice, bit record, bit [31:0] key, int session);
    item_t item;
    item = '{phase: phase, slice: slice, record: record, key: key, session: session, write_due: record,
             write_key: key, lost: 1'b0, ignored: 1'b0, t1: -1, launch: -1, r1: -1, r7: -1, written_state: 2'd0};
    items.push_back(item);
    if (slice >= 0) arrival_open[arrival_key(slice, record, key)] = items.size() - 1;
    return items.size() - 1;
  endfunction

  // Configuration responses by tag
  bit [7:0]   response_status[int];
  bit [127:0] response_data[int];

  // Queue one command and return its item. A STATE write with a nonzero
  // remote_disc is also expected to write at R7.
  function automatic int queue_command(int slice, bit [7:0] op, bit [7:0] table_id, bit [15:0] index,
                                       bit [31:0] aux, bit [127:0] data, int not_before = 0);
    bit [15:0] tag;
    int        item;
    tag = next_tag;
    next_tag++;
    item = new_item(slice == TOP_TARGET ? -1 : slice, 1'b0, 32'(tag), int'(index));
    if (slice != TOP_TARGET && op == 8'd1 && table_id == 8'd0 && aux[1:0] == 2'd0 && data[41:10] != 0) begin
      items[item].write_due = 1'b1;
      items[item].write_key = data[41:10];
    end
    queue_frame(config_frame(8'(slice), op, table_id, index, tag, aux, data), 1, item, not_before);
    return item;
  endfunction

  // Wait for the response of an item. A missing or odd response is only
  // noted, because the probe points decide the test.
  task automatic wait_response(input int item, input string name, input int timeout = PROBE_TIMEOUT);
    int tag;
    int waited;
    tag = int'(items[item].key[15:0]);
    waited = 0;
    while (!response_status.exists(tag) && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (!response_status.exists(tag))
      $display("latency: no response to %s (tag 0x%04x)", name, tag);
    else if (response_status[tag] > 8'd1)
      $display("latency: %s (tag 0x%04x) answered with status %0d", name, tag, response_status[tag]);
  endtask

  task automatic command(input int slice, input bit [7:0] op, input bit [7:0] table_id, input bit [15:0] index,
                         input bit [31:0] aux, input bit [127:0] data, input string name,
                         input int timeout = PROBE_TIMEOUT);
    int item;
    item = queue_command(slice, op, table_id, index, aux, data);
    wait_accepted();
    wait_response(item, $sformatf("%s for slice %0d", name, slice), timeout);
  endtask

  // Read one register of a slice, or -1 without an answer
  task automatic read_register(input int slice, input int index, output int value);
    int item;
    int tag;
    item = queue_command(slice, 8'd2, 8'd8, 16'(index), 32'd0, 128'd0);
    tag = int'(items[item].key[15:0]);
    wait_accepted();
    wait_response(item, $sformatf("REGISTER read %0d of slice %0d", index, slice));
    value = (response_status.exists(tag) && response_status[tag] <= 8'd1) ? int'(response_data[tag][31:0]) : -1;
  endtask

  // State word of a full STATE write
  function automatic bit [127:0] state_word(bit [1:0] state, bit [31:0] remote, bit [23:0] deadline,
                                            bit [23:0] next_tx, int profile);
    bit [127:0] word;
    word = '0;
    word[0] = 1'b1;
    word[2:1] = state;
    word[41:10] = remote;
    word[64:42] = 23'd1;
    word[88:65] = deadline;
    word[112:89] = next_tx;
    word[122:119] = 4'(profile);
    word[126:123] = 4'(profile);
    return word;
  endfunction

  function automatic int profile_of(int slice);
    return (slice == EXPIRY_SLICE) ? FAST_PROFILE : 0;
  endfunction

  // MPLS over IPv4 with one label, template 0 in rows 0 and 1
  task automatic write_template(input int slice);
    bit [511:0] header;
    header = '0;
    header[511 -: 304] = {48'h02_00_00_00_00_03, 48'h02_00_00_00_00_01, 16'h8847, 32'h0000_0140,
                          32'h4500_0034, 32'h0000_4000, 32'h4011_0000, 32'h0A00_0002, 32'h0A00_0001};
    for (int row = 0; row < 2; row++) begin
      command(slice, 8'd1, 8'd2, 16'd0, 32'd0, header[511 - 256 * row -: 128], "TEMPLATE_LO write");
      command(slice, 8'd1, 8'd3, 16'(row), 32'd0, header[383 - 256 * row -: 128], "TEMPLATE write");
    end
  endtask

  // Create one session in Down
  task automatic create_session(input int slice, input int session);
    bit [127:0] tunnel;
    tunnel = '0;
    tunnel[127:96] = local_disc(slice, session);
    tunnel[84:82] = 3'd1;
    tunnel[81:62] = check_label(slice, session);
    command(slice, 8'd1, 8'd1, 16'(session), 32'd0, tunnel, "TUNNEL write");
    insert_session(slice, session);
  endtask

  // Enter a session in the hash ways and enable it, as after a reset
  task automatic insert_session(input int slice, input int session);
    bit [127:0] entry;
    entry = '0;
    entry[31:24] = 8'(session);
    entry[23:0] = 24'(check_label(slice, session));
    command(slice, 8'd1, 8'd4, 16'd0, local_disc(slice, session), entry, "HASH_INSERT write");
    command(slice, 8'd1, 8'd0, 16'(session), 32'd0, state_word(DOWN, 32'd0, 24'd0, 24'd0, profile_of(slice)),
            "STATE write");
  endtask

  // Queue one record frame and return its item
  function automatic int queue_record(int slice, int session, bit [1:0] state = DOWN, int not_before = 0);
    int        index;
    bit [31:0] my_disc;
    bit [31:0] interval_us;
    my_disc = next_my_disc;
    next_my_disc++;
    interval_us = (slice == EXPIRY_SLICE) ? 32'd8 : 32'd100000;
    index = new_item(slice, 1'b1, my_disc, session);
    queue_frame(record_frame(check_label(slice, session), my_disc, local_disc(slice, session), state,
                             interval_us), 2, index, not_before);
    return index;
  endfunction

  function automatic bit item_done(int index);
    if (items[index].lost || items[index].ignored) return 1'b1;
    if (items[index].slice >= 0 && items[index].r1 < 0) return 1'b0;
    return !items[index].write_due || items[index].r7 >= 0;
  endfunction

  // Wait until every item from first on has reached its last probe point
  task automatic wait_items(input int first, input int timeout = PROBE_TIMEOUT);
    int waited;
    bit done;
    waited = 0;
    do begin
      done = 1'b1;
      for (int i = first; i < items.size(); i++) if (!item_done(i)) done = 1'b0;
      if (!done) begin
        @(posedge clk);
        waited++;
      end
    end while (!done && waited < timeout);
  endtask

  task automatic idle(input int edges);
    repeat (edges) @(posedge clk);
  endtask

  // Probe points
  typedef struct {
    int slice;
    int edge_number;
    int address;
  } read_t;

  read_t state_reads[$];

  // Launch edges of configuration commands
  // A command counts from its launch, the edge L at which the spine treats it as
  // a completing beat. Its item enters the hash stage at L + 3, like a record
  // whose completing beat was accepted at L, and L is T1 for a command that did
  // not wait in the top.
  int last_launch = -1;
  int launches = 0;
  int launch_wait_max = 0;

  always @(posedge clk) begin
    if (dut.u_cfg_parse.ci_valid === 1'b1 && dut.u_cfg_parse.ci_ready === 1'b1) last_launch = cycle - 3;
  end

  function automatic void note_arrival(int slice, logic [1:0] op, logic [191:0] data);
    bit        record;
    bit [31:0] key;
    bit [39:0] lookup;
    int        index;
    record = (op == 2'd0);
    key = record ? data[159:128] : 32'(data[175:160]);
    lookup = arrival_key(slice, record, key);
    if (!arrival_open.exists(lookup)) begin
      fail($sformatf("slice %0d received an item that was not sent (op %0d, key 0x%08x) at edge %0d",
                     slice, op, key, cycle));
      return;
    end
    index = arrival_open[lookup];
    arrival_open.delete(lookup);
    items[index].r1 = cycle;
    if (!record && last_launch > items[index].t1) begin
      items[index].launch = last_launch;
      launches++;
    end
    if (items[index].write_due) write_open[write_key(slice, items[index].write_key)] = index;
  endfunction

  function automatic void note_write(int slice, logic [7:0] address, logic [127:0] word);
    bit [39:0] lookup;
    int        index;
    lookup = write_key(slice, word[41:10]);
    if (!write_open.exists(lookup)) return;
    index = write_open[lookup];
    if (items[index].session != int'(address)) return;
    write_open.delete(lookup);
    items[index].r7 = cycle;
    items[index].written_state = word[2:1];
    if (word[0] !== 1'b1)
      fail($sformatf("item 0x%08x wrote its session disabled", items[index].key));
  endfunction

`define LATENCY_PROBE(n) \
  always @(posedge clk) begin \
    if (`SLICE_SCOPE(n).rec_valid === 1'b1) \
      note_arrival(n, `SLICE_SCOPE(n).rec_op, `SLICE_SCOPE(n).rec_data); \
    if (`SLICE_SCOPE(n).u_state_port.u_state_mem.ce === 1'b1 && \
        `SLICE_SCOPE(n).u_state_port.u_state_mem.we === 1'b1) \
      note_write(n, `SLICE_SCOPE(n).u_state_port.u_state_mem.addr, \
                 `SLICE_SCOPE(n).u_state_port.u_state_mem.wdata); \
    if (`SLICE_SCOPE(n).u_state_port.u_state_mem.ce === 1'b1 && \
        `SLICE_SCOPE(n).u_state_port.u_state_mem.we === 1'b0 && n == EXPIRY_SLICE) \
      state_reads.push_back('{slice: n, edge_number: cycle, \
                              address: int'(`SLICE_SCOPE(n).u_state_port.u_state_mem.addr)}); \
  end

  for (genvar n = 0; n < SLICES; n++) begin : g_probe
    `LATENCY_PROBE(n)
  end

  // Collect responses and count other frames on tx_
  logic [255:0] tx_beats[$];
  int           tx_frames = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      tx_beats.delete();
    end else if (tx_tvalid === 1'b1 && tx_tready === 1'b1) begin
      tx_beats.push_back(tx_tdata);
      if (tx_tlast === 1'b1) begin
        if (tx_beats.size() == 2 && tx_beats[0][8*12 +: 16] === 16'hB588 && tx_beats[0][8*15 +: 8] === 8'd1) begin
          int tag;
          tag = int'({tx_beats[1][7:0], tx_beats[1][15:8]});
          response_status[tag] = tx_beats[1][8*3 +: 8];
          for (int i = 0; i < 16; i++) response_data[tag][127 - 8*i -: 8] = tx_beats[1][8*(12 + i) +: 8];
        end else begin
          tx_frames++;
        end
        tx_beats.delete();
      end
    end
  end

  // Count events on evt_
  int events_seen = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && evt_valid === 1'b1 && evt_ready === 1'b1) events_seen++;
  end

  // Reset the engine for the minimum length in the middle of traffic
  // Every item that has not reached its last probe point is lost. The
  // open keys stay until release, so that an item that still reaches a
  // slice during the reset is matched and not reported as unknown.
  task automatic reset_engine();
    @(negedge clk);
    rst_n = 1'b0;
    tick_edges.delete();
    @(posedge clk);
    reset_start = cycle;
    repeat (RESET_EDGES - 1) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    release_edge = cycle;
    foreach (items[i]) if (!item_done(i)) items[i].lost = 1'b1;
    arrival_open.delete();
    write_open.delete();
    $display("latency: rst_n low on edges %0d to %0d, edge 0 is %0d", reset_start, release_edge - 1,
             release_edge);
  endtask

  // Bring-up
  task automatic set_up();
    bit [127:0] profile;
    bit [127:0] fast;
    profile = '0;
    profile[127:96] = 32'd100000;
    profile[95:64] = 32'd100000;
    profile[63:40] = 24'd12500;
    profile[39:16] = 24'd12500;
    profile[15:8] = 8'd3;

    // Give the expiry slice 1-tick intervals, so that its session wakes on every tick
    fast = '0;
    fast[127:96] = 32'd8;
    fast[95:64] = 32'd8;
    fast[63:40] = 24'd1;
    fast[39:16] = 24'd1;
    fast[15:8] = 8'd3;

    for (int slice = 0; slice < SLICES; slice++) begin
      command(slice, 8'd1, 8'd7, 16'd0, 32'd0, profile, "PROFILE write");
      write_template(slice);
      if (slice == EXPIRY_SLICE) begin
        command(slice, 8'd1, 8'd7, 16'(FAST_PROFILE), 32'd0, fast, "PROFILE write");
        command(slice, 8'd1, 8'd8, 16'd0, 32'd0, 128'd1, "down_tx_ticks write");
      end
      for (int session = 0; session < sessions_in(slice); session++) create_session(slice, session);
    end
    $display("latency: sessions created by edge %0d", cycle);
  endtask

  // One record per slice with nothing else in flight
  task automatic run_isolated();
    int index;
    phase = ISOLATED;
    for (int slice = 0; slice < SLICES; slice++) begin
      index = queue_record(slice, 0);
      wait_accepted();
      wait_items(index);
      idle(8);
      $display("latency: slice %0d record T1 %0d R1 %0d R7 %0d", slice, items[index].t1, items[index].r1,
               items[index].r7);
    end
  endtask

  // Back-to-back records with rx_tvalid held high
  task automatic flood(input string name, input int records, input int slice_first, input int slice_count,
                       input int session_count);
    int first;
    int first_t1;
    int last_t1;
    first = items.size();
    completing_wait_max = 0;
    for (int i = 0; i < records; i++) begin
      int slice;
      slice = slice_first + (i % slice_count);
      void'(queue_record(slice, (i / slice_count) % session_count % sessions_in(slice)));
    end
    wait_accepted();
    wait_items(first);
    first_t1 = items[first].t1;
    last_t1 = items[items.size() - 1].t1;
    $display("latency: flood %s, %0d records with T1 from %0d to %0d, %0d per 1000 cycles, longest wait %0d",
             name, records, first_t1, last_t1, 1000 * (records - 1) / (last_t1 - first_t1), completing_wait_max);
    idle(20);
  endtask

  // Longest wait of a completing beat in the flood across slices
  int across_wait_max = -1;

  task automatic run_floods();
    phase = FLOOD;
    flood("to one session", 40, FLOOD_SLICE, 1, 1);
    flood("to one slice", 40, FLOOD_SLICE, 1, 4);
    flood("across slices", 60, 0, SLICES, 2);
    across_wait_max = completing_wait_max;
  endtask

  // Configuration items between records, to the same slice, another slice and the top
  task automatic run_config();
    int first;
    int slice;
    int other;
    bit [31:0] remote;
    phase = CONFIG;
    first = items.size();
    for (int i = 0; i < 36; i++) begin
      slice = i % SLICES;
      other = (slice + 1 + i / SLICES) % SLICES;
      void'(queue_record(slice, 0));
      case (i % 6)
        0: void'(queue_command(slice, 8'd2, 8'd0, 16'd0, 32'd0, 128'd0));
        1: void'(queue_command(other, 8'd2, 8'd7, 16'd0, 32'd0, 128'd0));
        2: begin
          remote = next_remote;
          next_remote++;
          void'(queue_command(slice, 8'd1, 8'd0, 16'd0, 32'd0,
                              state_word(DOWN, remote, 24'd0, 24'd0, profile_of(slice))));
        end
        3: void'(queue_command(TOP_TARGET, 8'd2, 8'd8, 16'(32 + slice), 32'd0, 128'd0));
        4: void'(queue_command(other, 8'd2, 8'd8, 16'd2, 32'd0, 128'd0));
        default: void'(queue_command(slice, 8'd2, 8'd1, 16'd0, 32'd0, 128'd0));
      endcase
      void'(queue_record(other, 0));
    end
    wait_accepted();
    wait_items(first);
    idle(40);
    $display("latency: %0d items with configuration between records done by edge %0d", items.size() - first,
             cycle);
  endtask

  // Expiries against records of one session
  // The expiry slice has one session, armed in the next slot, so a tick at
  // edge x wakes it and the expiry reads the state word at x + lag. A record
  // is placed so that its R1 falls at that read minus the wanted offset.
  function automatic int expiry_read_after(int from, int last_edge);
    bit issue_edge[int];
    foreach (items[i])
      if (items[i].slice == EXPIRY_SLICE && items[i].r1 >= from - 8) issue_edge[items[i].r1 + 3] = 1'b1;
    foreach (state_reads[i])
      if (state_reads[i].edge_number > from && state_reads[i].edge_number <= last_edge &&
          state_reads[i].address == 0 && !issue_edge.exists(state_reads[i].edge_number))
        return state_reads[i].edge_number;
    return -1;
  endfunction

  // Offsets at which the state port lets an expiry read, from the record's R1
  function automatic bit read_allowed(int offset);
    return offset <= 0 || offset == 4 || offset == 5 || offset == 7;
  endfunction

  function automatic string offset_text(int offset);
    return $sformatf("R1 %s %0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  // Arm the session with its deadline come, tick at edge x and place a
  // record whose R1 falls at x + lag - offset. Give the read edge less x
  // and less R1, or -1 and 99 for no read.
  task automatic expiry_trial(input int offset, input bit with_record, input int lag, output int read_lag,
                              output int read_offset, output int record);
    int x;
    int item;
    int read_edge;
    bit [31:0] remote;

    remote = next_remote;
    next_remote++;
    item = queue_command(EXPIRY_SLICE, 8'd1, 8'd0, 16'd0, 32'd0,
                         state_word(UP, remote, 24'd0, 24'd1000, FAST_PROFILE));
    wait_accepted();
    wait_response(item, "STATE write of the expiry session");
    idle(20);

    x = cycle + 40;
    tick_edges[x] = 1'b1;
    record = -1;
    if (with_record) begin
      record = queue_record(EXPIRY_SLICE, 0, UP, x + lag - offset - TOP_STAGES - 2);
      wait_accepted();
      wait_items(record);
    end
    while (cycle < x + 60) @(posedge clk);

    read_edge = expiry_read_after(x, x + 60);
    read_lag = (read_edge < 0) ? -1 : read_edge - x;
    read_offset = (read_edge < 0 || record < 0 || items[record].r1 < 0) ? 99 : read_edge - items[record].r1;
  endtask

  task automatic run_expiry();
    int lag;
    int read_lag;
    int read_offset;
    int record;
    int first;
    bit reached[int];
    phase = EXPIRY;
    tick_edges.delete();

    // measure the lag from tick to expiry read
    expiry_trial(0, 1'b0, 0, lag, read_offset, record);
    if (lag < 0) begin
      fail("no expiry read of the expiry session after a tick");
      return;
    end
    $display("latency: a tick sampled at edge x wakes the expiry session, which reads at x + %0d", lag);

    // every offset from R1 - 3 to R7 + 1
    // An offset at which the state port lets the expiry read is tried until
    // the read falls on it. The others are tried once, and the read comes later.
    for (int offset = -3; offset <= SLICE_STAGES; offset++) begin
      for (int attempt = 0; attempt < (read_allowed(offset) ? 4 : 1); attempt++) begin
        expiry_trial(offset, 1'b1, lag, read_lag, read_offset, record);
        if (read_offset == 99) begin
          $display("latency: expiry aimed at %s, no expiry read or no R1", offset_text(offset));
          break;
        end
        $display("latency: expiry aimed at %s, read at %s, record T1 %0d R1 %0d written at %0d",
                 offset_text(offset), offset_text(read_offset), items[record].t1, items[record].r1,
                 items[record].r7);
        reached[read_offset] = 1'b1;
        if (read_offset == offset) break;
        lag = lag + read_offset - offset;
      end
    end
    for (int offset = -3; offset <= SLICE_STAGES; offset++)
      if (read_allowed(offset) && !reached.exists(offset))
        fail($sformatf("expiry read at %s was never reached", offset_text(offset)));

    // flood one session while ticks wake it
    first = items.size();
    begin
      int t;
      t = cycle + 30;
      for (int i = 0; i < 40; i++) begin
        tick_edges[t] = 1'b1;
        t += 9 + (7 * i) % 15;
      end
    end
    for (int i = 0; i < 150; i++) void'(queue_record(EXPIRY_SLICE, 0, UP, (i == 0) ? cycle + 30 : 0));
    wait_accepted();
    wait_items(first);
    idle(60);
    begin
      int expiries;
      int last;
      expiries = 0;
      last = items[first].r1;
      while (1) begin
        last = expiry_read_after(last, items[items.size() - 1].r7);
        if (last < 0) break;
        expiries++;
      end
      $display("latency: flood of 150 records to the expiry session met %0d expiry reads", expiries);
    end
    tick_edges.delete();
    idle(200);
  endtask

  // Hold evt_ready low through 240 records that move their sessions up
  // Each of 20 sessions in every slice is sent Down and then Init, which would take it
  // from Down to Init and then to Up. Once the event FIFOs are full, a record that would change its
  // session finds no reservation and is written back without the change, so a later
  // record of that session may make it instead. No record takes a session Down, so no
  // remote is noted. The sessions are followed here through the RFC 5880 state machine,
  // in the order of the records, and each written state tells whether the change was made.
  localparam int REG_RX_IGNORED = 4;
  localparam int EVENT_SESSIONS = 20;

  function automatic bit [1:0] received_next(bit [1:0] local_state, bit [1:0] received);
    if (local_state == DOWN && received == DOWN) return INIT;
    if (local_state == DOWN && received == INIT) return UP;
    if (local_state == INIT && (received == INIT || received == UP)) return UP;
    return local_state;
  endfunction

  task automatic run_events();
    int sent_count[int];
    bit [1:0] model_state[int];
    bit [1:0] sent_state[int];
    int ignored_before[SLICES];
    int ignored_after[SLICES];
    int first;
    int events_before;
    int ignored;
    int unchanged;
    int changes;
    int counted;
    int released;
    phase = EVENTS;

    // start 20 sessions of every slice in Down
    for (int slice = 0; slice < SLICES; slice++)
      for (int session = sessions_in(slice); session < EVENT_SESSIONS; session++) create_session(slice, session);
    for (int slice = 0; slice < SLICES; slice++)
      for (int session = 0; session < EVENT_SESSIONS; session++) begin
        sent_count[64 * slice + session] = 0;
        command(slice, 8'd1, 8'd0, 16'(session), 32'd0,
                state_word(DOWN, 32'd0, 24'd0, 24'd1000, profile_of(slice)), "STATE write");
      end
    for (int slice = 0; slice < SLICES; slice++) read_register(slice, REG_RX_IGNORED, ignored_before[slice]);
    idle(100);

    events_before = events_seen;
    first = items.size();
    completing_wait_max = 0;
    evt_ready <= 1'b0;
    for (int i = 0; i < 240; i++) begin
      int slice;
      int session;
      int index;
      int key;
      bit [1:0] state;
      slice = i % SLICES;
      session = (i / SLICES) % EVENT_SESSIONS;
      key = 64 * slice + session;
      state = sent_count[key] == 0 ? DOWN : sent_count[key] == 1 ? INIT : UP;
      index = queue_record(slice, session, state);
      sent_state[index] = state;
      sent_count[key]++;
    end

    // take every record with evt_ready still low
    while (completing_wait < STALL_EDGES && frames_accepted < frames_queued) @(posedge clk);
    if (frames_accepted < frames_queued)
      fail($sformatf("evt_ready held low stopped a completing beat for %0d edges, %0d of 240 records taken",
                     completing_wait, frames_accepted - (frames_queued - 240)));
    else if (completing_wait_max > across_wait_max)
      fail($sformatf("a completing beat waited %0d edges while evt_ready was low, %0d in the flood across slices",
                     completing_wait_max, across_wait_max));
    idle(32);
    released = cycle;
    evt_ready <= 1'b1;

    wait_accepted();
    wait_items(first);
    idle(100);

    // follow each session through its records
    for (int slice = 0; slice < SLICES; slice++)
      for (int session = 0; session < EVENT_SESSIONS; session++) model_state[64 * slice + session] = DOWN;
    changes = 0;
    unchanged = 0;
    ignored = 0;
    for (int i = first; i < items.size(); i++) begin
      int key;
      bit [1:0] state_before;
      bit [1:0] state_after;
      if (items[i].r1 < 0) continue;
      key = 64 * items[i].slice + items[i].session;
      state_before = model_state[key];
      state_after = received_next(state_before, sent_state[i]);
      if (items[i].r7 < 0) begin
        fail($sformatf("record 0x%08x, slice %0d, not written back", items[i].key, items[i].slice));
      end else if (state_after == state_before) begin
        unchanged++;
        if (items[i].written_state != state_before)
          fail($sformatf("record 0x%08x, slice %0d, wrote state %0d where it changes nothing",
                         items[i].key, items[i].slice, items[i].written_state));
      end else if (items[i].written_state == state_after) begin
        changes++;
        model_state[key] = state_after;
      end else if (items[i].written_state == state_before) begin
        ignored++;
      end else begin
        fail($sformatf("record 0x%08x, slice %0d, wrote state %0d, neither %0d nor %0d",
                       items[i].key, items[i].slice, items[i].written_state, state_before, state_after));
      end
    end
    $display("latency: %0d records changed their session, %0d were written back without their change and %0d changed nothing, release at %0d",
             changes, ignored, unchanged, released);
    if (ignored == 0)
      fail("no record was written back without its change while evt_ready was low, so the event FIFOs never filled");

    // let the queued events drain, at most one per cycle
    begin
      int waited;
      waited = 0;
      while (events_seen - events_before < changes && waited < PROBE_TIMEOUT) begin
        @(posedge clk);
        waited++;
      end
      idle(20);
    end
    if (events_seen - events_before != changes)
      fail($sformatf("%0d events on evt_ for %0d records that changed their session", events_seen - events_before,
                     changes));

    // compare the records written back without their change with rx_ignored
    counted = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      read_register(slice, REG_RX_IGNORED, ignored_after[slice]);
      counted += ignored_after[slice] - ignored_before[slice];
    end
    $display("latency: the slices counted %0d records in rx_ignored", counted);
    if (counted != ignored)
      fail($sformatf("%0d records counted in rx_ignored for %0d written back without their change", counted,
                     ignored));

    // disable the added sessions in the state they reached, which raises no event
    for (int slice = 0; slice < SLICES; slice++)
      for (int session = sessions_in(slice); session < EVENT_SESSIONS; session++)
        command(slice, 8'd1, 8'd0, 16'(session), 32'd0,
                state_word(model_state[64 * slice + session], 32'd0, 24'd0, 24'd1000, profile_of(slice)) & ~128'd1,
                "STATE write");
    idle(100);
  endtask

  // Reset in the middle of traffic, then an access in the first cycle
  task automatic run_reset();
    int first;
    int record;
    int item;
    phase = RESET;
    for (int i = 0; i < 60; i++) void'(queue_record(i % SLICES, 0));
    for (int t = cycle + 10; t < cycle + 200; t += 15) tick_edges[t] = 1'b1;
    idle(97);
    reset_engine();

    // offer a record and a command at once, both held until the credits return
    // The reset cleared the hash ways, so the record misses in its slice and is
    // timed only to R1.
    first = items.size();
    record = queue_record(0, 0);
    items[record].write_due = 1'b0;
    item = queue_command(0, 8'd1, 8'd4, 16'd0, local_disc(0, 0), {96'd0, 8'd0, 24'(check_label(0, 0))});
    wait_accepted();
    wait_response(item, "HASH_INSERT write after reset", 2 * FIRST_COMPLETING_EDGE);
    if (items[record].t1 >= 0 && items[record].t1 - release_edge < FIRST_COMPLETING_EDGE)
      fail($sformatf("first record after reset accepted at edge %0d, earliest %0d", items[record].t1 - release_edge,
                     FIRST_COMPLETING_EDGE));
    if (items[item].t1 >= 0 && items[item].t1 - release_edge < FIRST_COMPLETING_EDGE)
      fail($sformatf("first command after reset accepted at edge %0d, earliest %0d", items[item].t1 - release_edge,
                     FIRST_COMPLETING_EDGE));
    $display("latency: first completing beats after reset at edge %0d (record) and %0d (command)",
             items[record].t1 - release_edge, items[item].t1 - release_edge);
    command(0, 8'd1, 8'd0, 16'd0, 32'd0, state_word(DOWN, 32'd0, 24'd0, 24'd0, 0), "STATE write");
    for (int slice = 1; slice < SLICES; slice++) insert_session(slice, 0);

    // first records after reset
    for (int slice = 0; slice < SLICES; slice++) void'(queue_record(slice, 0));
    wait_accepted();
    wait_items(first);
    idle(20);
    $display("latency: traffic after reset done by edge %0d", cycle);
  endtask

  // First word of a failure text
  function automatic string kind_of(string text);
    for (int i = 0; i < text.len(); i++) if (text[i] == " ") return text.substr(0, i - 1);
    return text;
  endfunction

  // Figures
  task automatic report();
    int top_worst[CASES];
    int slice_worst[CASES];
    int shown[string];
    int measured;
    int lost;

    foreach (top_worst[c]) begin
      top_worst[c] = -1;
      slice_worst[c] = -1;
    end
    measured = 0;
    lost = 0;

    foreach (items[i]) begin
      string name;
      string found[$];
      found.delete();
      if (items[i].lost) begin
        lost++;
        continue;
      end
      name = items[i].record ? $sformatf("record 0x%08x", items[i].key)
                             : $sformatf("command tag 0x%04x", items[i].key[15:0]);
      name = $sformatf("%s, slice %0d, case %s", name, items[i].slice, case_name(items[i].phase));

      // top latency
      if (items[i].t1 < 0) begin
        found.push_back($sformatf("transfer missing for %s, never accepted on rx_", name));
      end else if (items[i].slice >= 0) begin
        measured++;
        if (items[i].r1 < 0) begin
          found.push_back($sformatf("top_latency_cycles unknown for %s, T1 %0d, R1 did not fire", name,
                                    items[i].t1));
        end else begin
          int start;
          start = (items[i].launch >= 0) ? items[i].launch : items[i].t1;
          if (items[i].launch >= 0 && items[i].launch - items[i].t1 > launch_wait_max)
            launch_wait_max = items[i].launch - items[i].t1;
          if (items[i].r1 - start > top_worst[items[i].phase])
            top_worst[items[i].phase] = items[i].r1 - start;
          if (items[i].r1 - start != TOP_STAGES)
            found.push_back($sformatf("top_latency_cycles %0d for %s, %s %0d, R1 %0d",
                                      items[i].r1 - start, name, (items[i].launch >= 0) ? "launch" : "T1",
                                      start, items[i].r1));
        end
      end

      // slice latency, counted as R7 - R1 + 1
      if (items[i].ignored && items[i].r7 >= 0) begin
        found.push_back($sformatf("slice_latency_cycles %0d for %s, taken as ignored, R1 %0d, written at %0d",
                                  items[i].r7 - items[i].r1 + 1, name, items[i].r1, items[i].r7));
      end else if (items[i].write_due && !items[i].ignored && items[i].r1 >= 0) begin
        if (items[i].r7 < 0) begin
          found.push_back($sformatf("slice_latency_cycles unknown for %s, R1 %0d, never written back", name,
                                    items[i].r1));
        end else begin
          if (items[i].r7 - items[i].r1 + 1 > slice_worst[items[i].phase])
            slice_worst[items[i].phase] = items[i].r7 - items[i].r1 + 1;
          if (items[i].r7 - items[i].r1 + 1 != SLICE_STAGES)
            found.push_back($sformatf("slice_latency_cycles %0d for %s, R1 %0d, written at %0d",
                                      items[i].r7 - items[i].r1 + 1, name, items[i].r1, items[i].r7));
        end
      end

      // show a few of each kind and case
      foreach (found[k]) begin
        string group;
        group = {case_name(items[i].phase), " ", kind_of(found[k])};
        if (!shown.exists(group)) shown[group] = 0;
        shown[group]++;
        if (shown[group] <= FAILS_SHOWN)
          fail(found[k]);
        else
          failures++;
      end
    end
    foreach (shown[group])
      if (shown[group] > FAILS_SHOWN)
        $display("latency: %0d more failures of kind %s not shown", shown[group] - FAILS_SHOWN, group);

    $display("latency: %0d items measured, %0d lost in the reset, %0d other frames on tx_", measured, lost,
             tx_frames);
    $display("latency: %0d commands waited in the top and were counted from their launch, longest wait %0d edges",
             launches, launch_wait_max);
    begin
      int top_all;
      int slice_all;
      top_all = -1;
      slice_all = -1;
      for (int c = 0; c < CASES; c++) begin
        if (top_worst[c] > top_all) top_all = top_worst[c];
        if (slice_worst[c] > slice_all) slice_all = slice_worst[c];
      end
      $display("FIGURE top_latency_cycles %0d", top_all);
      $display("FIGURE slice_latency_cycles %0d", slice_all);
    end
    for (int c = 0; c < CASES; c++) begin
      if (top_worst[c] < 0) fail($sformatf("top latency was never measured in case %s", case_name(case_t'(c))));
      if (slice_worst[c] < 0) fail($sformatf("slice latency was never measured in case %s", case_name(case_t'(c))));
      $display("FIGURE %s_top_latency_cycles %0d", case_name(case_t'(c)), top_worst[c]);
      $display("FIGURE %s_slice_latency_cycles %0d", case_name(case_t'(c)), slice_worst[c]);
    end
  endtask

  // Watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("LATENCY FAIL watchdog at edge %0d", cycle);
    $fatal(1, "latency probe timed out");
  end

  initial begin
    // Reset for twice the minimum
    repeat (2 * RESET_EDGES) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    release_edge = cycle;
    $display("latency: reset released at edge %0d", cycle);

    // Let the slices finish their memory clear
    repeat (300) @(posedge clk);

    set_up();
    run_isolated();
    $display("latency: isolated records done by edge %0d", cycle);
    run_floods();
    run_config();
    run_expiry();
    run_events();
    run_reset();

    report();
    if (failures != 0) begin
      $display("LATENCY FAIL %0d checks failed", failures);
      $fatal(1, "latency probe failed");
    end
    $display("LATENCY PASS");
    $finish;
  end

endmodule
