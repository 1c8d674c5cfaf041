// Receive latency probe
`timescale 1ns/1ps

// The slices are generated in a loop, so slice n is the instance u_slice
// inside block g_slice[n].
`ifndef SLICE_SCOPE
`define SLICE_SCOPE(n) dut.g_slice[n].u_slice
`endif

module latency_tb;

  localparam int SLICES = 8;
  localparam int SCAN_WIDTH = SLICES * 12 + 8;

  // bounds, in register stages
  localparam int TOP_STAGES = 6;
  localparam int SLICE_STAGES = 7;
  localparam int QUEUED_STAGES_MAX = 22;

  localparam int BURST_SLICE = 3;
  localparam int BURST_SESSIONS = 4;
  localparam int BURST_RECORDS = 16;
  localparam int PROBE_TIMEOUT = 400;
  localparam int WATCHDOG_CYCLES = 100000;

  typedef byte unsigned frame_t[$];

  typedef struct {
    int        slice;
    bit        record;
    bit [31:0] key;
    int        session;
    bit        burst;
    int        t1;
    int        r1;
    int        r7;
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

  bfd_top #(
    .NUM_SLICES (SLICES)
  ) dut (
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

  item_t items[$];
  int    failures = 0;
  bit [15:0] next_tag = 16'h0100;
  bit [31:0] next_my_disc = 32'hA000_0001;
  int        responses = 0;
  bit [15:0] response_tag;
  bit [7:0]  response_status;
  int        other_frames = 0;

  function automatic void fail(string text);
    $display("LATENCY FAIL %s", text);
    failures++;
  endfunction

  // Session numbering
  function automatic bit [31:0] local_disc(int slice, int session);
    return 32'h0001_0000 * (session + 1) + 32'(slice);
  endfunction

  function automatic bit [19:0] check_label(int slice, int session);
    return 20'h1_0000 + 20'(16 * slice + session);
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
                                          bit [1:0] state);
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
    put(frame, 32'd100000, 4);
    put(frame, 32'd100000, 4);
    put(frame, 32'd0, 4);
    return frame;
  endfunction

  // Receive stream source. Beats are queued by the tasks and driven from a
  // clocked block, so that T1 is taken at the accepting edge in every simulator.
  typedef struct {
    logic [255:0] data;
    logic [31:0]  keep;
    bit           last;
    bit           completing;
    int           item;
  } beat_t;

  beat_t rx_queue[$];
  beat_t rx_current;
  int    frames_queued = 0;
  int    frames_accepted = 0;

  always @(posedge clk) begin
    if (rx_tvalid === 1'b1 && rx_tready === 1'b1) begin
      if (rx_current.completing) items[rx_current.item].t1 = cycle;
      if (rx_current.last) frames_accepted++;
    end
    if (rx_tvalid !== 1'b1 || rx_tready === 1'b1) begin
      if (rx_queue.size() != 0) begin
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

  function automatic void queue_frame(frame_t frame, int completing, int index);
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
      rx_queue.push_back(beat);
    end
    frames_queued++;
  endfunction

  task automatic wait_accepted();
    while (frames_accepted < frames_queued) @(posedge clk);
  endtask

  function automatic int new_item(int slice, bit record, bit [31:0] key, int session, bit burst);
    item_t item;
    item = '{slice: slice, record: record, key: key, session: session, burst: burst, t1: -1, r1: -1,
             r7: -1};
    items.push_back(item);
    return items.size() - 1;
  endfunction

  // Send one command and wait for its response. A missing or odd response
  // is only noted, because the probe points decide the test.
  task automatic command(input int slice, input bit [7:0] op, input bit [7:0] table_id,
                         input bit [15:0] index, input bit [31:0] aux, input bit [127:0] data,
                         input string name);
    bit [15:0] tag;
    int index_item;
    int previous;
    int waited;
    tag = next_tag;
    next_tag++;
    index_item = new_item(slice, 1'b0, 32'(tag), -1, 1'b0);
    previous = responses;
    queue_frame(config_frame(8'(slice), op, table_id, index, tag, aux, data), 1, index_item);
    wait_accepted();
    waited = 0;
    while (responses == previous && waited < PROBE_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (responses == previous)
      $display("latency: no response to %s for slice %0d", name, slice);
    else if (response_tag != tag || response_status > 8'd1)
      $display("latency: %s for slice %0d answered with tag 0x%04x (sent 0x%04x), status %0d", name, slice,
               response_tag, tag, response_status);
  endtask

  // Create one session in Down
  task automatic create_session(input int slice, input int session);
    bit [127:0] tunnel;
    bit [127:0] entry;
    bit [127:0] state;
    tunnel = '0;
    tunnel[127:96] = local_disc(slice, session);
    tunnel[84:82] = 3'd1;
    tunnel[81:62] = check_label(slice, session);
    command(slice, 8'd1, 8'd1, 16'(session), 32'd0, tunnel, "TUNNEL write");

    entry = '0;
    entry[31:24] = 8'(session);
    entry[23:0] = 24'(check_label(slice, session));
    command(slice, 8'd1, 8'd4, 16'd0, local_disc(slice, session), entry, "HASH_INSERT write");

    state = '0;
    state[0] = 1'b1;
    state[2:1] = 2'd1;
    state[64:42] = 23'd1;
    command(slice, 8'd1, 8'd0, 16'(session), 32'd0, state, "STATE write");
  endtask

  // Queue one record frame and return its item
  function automatic int queue_record(int slice, int session, bit burst);
    int index;
    bit [31:0] my_disc;
    my_disc = next_my_disc;
    next_my_disc++;
    index = new_item(slice, 1'b1, my_disc, session, burst);
    queue_frame(record_frame(check_label(slice, session), my_disc, local_disc(slice, session), 2'd1),
                2, index);
    return index;
  endfunction

  task automatic wait_written(input int index);
    int waited;
    waited = 0;
    while (items[index].r7 < 0 && waited < PROBE_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // Probe points
  function automatic void note_arrival(int slice, logic [1:0] op, logic [191:0] data);
    bit record;
    bit [31:0] key;
    record = (op == 2'd0);
    key = record ? data[159:128] : 32'(data[175:160]);
    foreach (items[i]) begin
      if (items[i].slice == slice && items[i].record == record && items[i].key == key &&
          items[i].r1 < 0) begin
        items[i].r1 = cycle;
        return;
      end
    end
    fail($sformatf("slice %0d received an item that was not sent (op %0d, key 0x%08x) at edge %0d",
                   slice, op, key, cycle));
  endfunction

  function automatic void note_write(int slice, logic [7:0] address, logic [127:0] word);
    foreach (items[i]) begin
      if (items[i].slice == slice && items[i].record && items[i].r1 >= 0 && items[i].r7 < 0 &&
          items[i].session == int'(address) && items[i].key == word[41:10]) begin
        items[i].r7 = cycle;
        if (word[0] !== 1'b1)
          fail($sformatf("record 0x%08x wrote its session disabled", items[i].key));
        return;
      end
    end
  endfunction

`define LATENCY_PROBE(n) \
  always @(posedge clk) begin \
    if (`SLICE_SCOPE(n).rec_valid === 1'b1) \
      note_arrival(n, `SLICE_SCOPE(n).rec_op, `SLICE_SCOPE(n).rec_data); \
    if (`SLICE_SCOPE(n).u_state_port.u_state_mem.ce === 1'b1 && \
        `SLICE_SCOPE(n).u_state_port.u_state_mem.we === 1'b1) \
      note_write(n, `SLICE_SCOPE(n).u_state_port.u_state_mem.addr, \
                 `SLICE_SCOPE(n).u_state_port.u_state_mem.wdata); \
  end

  `LATENCY_PROBE(0)
  `LATENCY_PROBE(1)
  `LATENCY_PROBE(2)
  `LATENCY_PROBE(3)
  `LATENCY_PROBE(4)
  `LATENCY_PROBE(5)
  `LATENCY_PROBE(6)
  `LATENCY_PROBE(7)

  // Collect responses from tx_
  logic [255:0] tx_beats[$];
  always @(posedge clk) begin
    if (tx_tvalid === 1'b1 && tx_tready === 1'b1) begin
      tx_beats.push_back(tx_tdata);
      if (tx_tlast === 1'b1) begin
        if (tx_beats.size() == 2 && tx_beats[0][8*12 +: 16] == 16'hB588 && tx_beats[0][8*15 +: 8] == 8'd1) begin
          response_tag = {tx_beats[1][7:0], tx_beats[1][15:8]};
          response_status = tx_beats[1][8*3 +: 8];
          responses++;
        end else
          other_frames++;
        tx_beats.delete();
      end
    end
  end

  // Figures
  task automatic report();
    int top_max;
    int slice_max;
    int queued_max;
    int deepest;
    top_max = -1;
    slice_max = -1;
    queued_max = -1;
    deepest = -1;

    foreach (items[i]) begin
      string name;
      name = items[i].record ? $sformatf("record 0x%08x", items[i].key)
                             : $sformatf("command tag 0x%04x", items[i].key[15:0]);
      if (items[i].t1 < 0) begin
        fail($sformatf("%s never transferred on rx_", name));
        continue;
      end
      if (items[i].r1 < 0) begin
        fail($sformatf("%s never reached slice %0d (R1 did not fire)", name, items[i].slice));
        continue;
      end
      if (items[i].record && items[i].r7 < 0) begin
        fail($sformatf("%s was never written back in slice %0d (R7 did not fire)", name, items[i].slice));
        continue;
      end
      if (items[i].burst) continue;

      // isolated items: exact top and slice latency
      if (items[i].r1 - items[i].t1 != TOP_STAGES)
        fail($sformatf("top_latency_cycles %0d for %s (T1 %0d, R1 %0d)", items[i].r1 - items[i].t1, name,
                       items[i].t1, items[i].r1));
      if (items[i].r1 - items[i].t1 > top_max) top_max = items[i].r1 - items[i].t1;
      if (items[i].record) begin
        if (items[i].r7 - items[i].r1 + 1 != SLICE_STAGES)
          fail($sformatf("slice_latency_cycles %0d for %s (R1 %0d, R7 %0d)", items[i].r7 - items[i].r1 + 1,
                         name, items[i].r1, items[i].r7));
        if (items[i].r7 - items[i].r1 + 1 > slice_max) slice_max = items[i].r7 - items[i].r1 + 1;
      end
    end

    // Burst records: bound R1 + 9 + 4n with n items ahead at R3
    foreach (items[k]) begin
      int ahead;
      bit issue_near;
      int bound;
      if (!items[k].burst || items[k].r7 < 0) continue;
      ahead = 0;
      issue_near = 1'b0;
      foreach (items[j]) begin
        int issue;
        if (j >= k || !items[j].burst || items[j].r7 < 0) continue;
        issue = items[j].r7 - 3;
        if (issue > items[k].r1 + 2) ahead++;
        if (issue >= items[k].r1 && issue <= items[k].r1 + 2) issue_near = 1'b1;
      end
      bound = (ahead == 0 && !issue_near) ? 6 : 9 + 4 * ahead;
      $display("latency: burst record 0x%08x session %0d T1 %0d R1 %0d R7 %0d, %0d ahead, written at R1 + %0d (bound R1 + %0d)",
               items[k].key, items[k].session, items[k].t1, items[k].r1, items[k].r7, ahead,
               items[k].r7 - items[k].r1, bound);
      if (items[k].r7 - items[k].r1 > bound)
        fail($sformatf("record 0x%08x written at R1 + %0d with %0d items ahead, bound R1 + %0d",
                       items[k].key, items[k].r7 - items[k].r1, ahead, bound));
      if (items[k].r7 - items[k].r1 + 1 > queued_max) queued_max = items[k].r7 - items[k].r1 + 1;
      if (ahead > deepest) deepest = ahead;
    end

    if (top_max < 0) fail("top_latency_cycles was never measured");
    if (slice_max < 0) fail("slice_latency_cycles was never measured");
    if (queued_max < 0) fail("slice_queued_latency_max_cycles was never measured");
    if (queued_max > QUEUED_STAGES_MAX)
      fail($sformatf("slice_queued_latency_max_cycles %0d over %0d", queued_max, QUEUED_STAGES_MAX));
    if (other_frames != 0) fail($sformatf("%0d frames on tx_ that were not responses", other_frames));

    $display("latency: %0d items measured, deepest buffer queue %0d items ahead", items.size(), deepest);
    $display("FIGURE top_latency_cycles %0d", top_max);
    $display("FIGURE slice_latency_cycles %0d", slice_max);
    $display("FIGURE slice_queued_latency_max_cycles %0d", queued_max);
  endtask

  // Watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("LATENCY FAIL watchdog at edge %0d", cycle);
    $fatal(1, "latency probe timed out");
  end

  initial begin
    int index;
    int burst[$];
    bit [127:0] profile;

    // Reset for twice the minimum
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    $display("latency: reset released at edge %0d", cycle);

    // Let the slices finish their memory clear
    repeat (300) @(posedge clk);

    // Create sessions
    profile = '0;
    profile[127:96] = 32'd100000;
    profile[95:64] = 32'd100000;
    profile[63:40] = 24'd12500;
    profile[39:16] = 24'd12500;
    profile[15:8] = 8'd3;
    for (int slice = 0; slice < SLICES; slice++) begin
      command(slice, 8'd1, 8'd7, 16'd0, 32'd0, profile, "PROFILE write");
      for (int session = 0; session < ((slice == BURST_SLICE) ? BURST_SESSIONS : 1); session++)
        create_session(slice, session);
    end
    $display("latency: sessions created by edge %0d", cycle);

    // Isolated records, one per slice
    for (int slice = 0; slice < SLICES; slice++) begin
      index = queue_record(slice, 0, 1'b0);
      wait_accepted();
      wait_written(index);
      repeat (8) @(posedge clk);
      $display("latency: slice %0d record T1 %0d R1 %0d R7 %0d", slice, items[index].t1, items[index].r1,
               items[index].r7);
    end

    // Back-to-back records to one slice
    for (int record = 0; record < BURST_RECORDS; record++)
      burst.push_back(queue_record(BURST_SLICE, record % BURST_SESSIONS, 1'b1));
    wait_accepted();
    foreach (burst[i]) wait_written(burst[i]);
    repeat (20) @(posedge clk);
    $display("latency: burst of %0d records to slice %0d done by edge %0d", BURST_RECORDS, BURST_SLICE, cycle);

    report();
    if (failures != 0) begin
      $display("LATENCY FAIL %0d checks failed", failures);
      $fatal(1, "latency probe failed");
    end
    $display("LATENCY PASS");
    $finish;
  end

endmodule
