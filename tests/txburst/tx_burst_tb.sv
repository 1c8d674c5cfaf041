// Transmit burst of one slice
`timescale 1ns/1ps

module tx_burst_tb;

  import bfd_layout_pkg::*;

  localparam int CREDITS = 4;
  localparam int RESET_EDGES = 8;
  localparam int SETUP_TIMEOUT = 2000;
  localparam int DRAIN_TIMEOUT = 2000;
  localparam int WATCHDOG_EDGES = 20000;

  // Every session sits in one wheel slot, so each tick starts a burst of 64 transmits, one
  // every 4 cycles. Every eighth session sends 5-beat frames and the others 4-beat frames.
  // Each 5-beat frame adds a cycle of backlog, so a burst ends about 2 requests behind and
  // the request queue keeps room. About 16 such frames in one burst would fill it.
  localparam int SESSIONS = 64;
  localparam int FIVE_BEAT_EVERY = 8;
  localparam int BURSTS = 8;
  localparam int TICK_PERIOD = 300;
  localparam int BURST_GAP = 16;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [255:0] txs_data;
  logic [31:0]  txs_keep;
  logic         txs_last;
  logic         txs_user;
  logic         txs_valid;
  logic         txs_ready = 1'b1;
  logic         rec_valid = 1'b0;
  logic [1:0]   rec_op = 2'd0;
  logic [7:0]   rec_bucket0 = 8'd0;
  logic [7:0]   rec_bucket1 = 8'd0;
  logic [191:0] rec_data = '0;
  logic [27:0]  rec_meta = '0;
  logic         crd_return;
  logic         tick = 1'b0;
  logic [12:0]  evs_data;
  logic         evs_valid;
  logic         evs_ready = 1'b1;
  logic [18:0]  scan_out;

  bfd_slice dut (
    .txs_data    (txs_data),
    .txs_keep    (txs_keep),
    .txs_last    (txs_last),
    .txs_user    (txs_user),
    .txs_valid   (txs_valid),
    .txs_ready   (txs_ready),
    .rec_valid   (rec_valid),
    .rec_op      (rec_op),
    .rec_bucket0 (rec_bucket0),
    .rec_bucket1 (rec_bucket1),
    .rec_data    (rec_data),
    .rec_meta    (rec_meta),
    .crd_return  (crd_return),
    .clk         (clk),
    .rst_n       (rst_n),
    .tick        (tick),
    .evs_data    (evs_data),
    .evs_valid   (evs_valid),
    .evs_ready   (evs_ready),
    .scan_en     (1'b0),
    .scan_in     (19'h00000),
    .scan_out    (scan_out)
  );

  always #0.5 clk = ~clk;

  // Give the front end's reset marks a known start value before the first edge
  // From an unknown start the marks stay unknown through the reset, and the RTL's own checks
  // of the record front end and the lookup would never open.
  initial begin
    force dut.u_rx_in.reset_mark = 16'h0000;
    force dut.u_rx_in.u_lookup.reset_mark = 16'h0000;
    #0.25;
    release dut.u_rx_in.reset_mark;
    release dut.u_rx_in.u_lookup.reset_mark;
  end

  // Edge count, read between edges
  int edge_number = 0;

  always @(posedge clk) edge_number <= edge_number + 1;

  int failures = 0;

  function automatic void fail(string text);
    $display("TXBURST FAIL %s", text);
    failures++;
  endfunction

  // Sender state, which keeps the three rules of the record bus
  int credits = 0;
  int last_r1 = -100;
  int configs_sent = 0;
  int responses = 0;
  response_t last_response;
  bit [15:0] next_tag = 16'h0001;

  // Frames, requests and postponed transmits seen at the edges
  int frame_start[$];
  int frame_beats[$];
  int request_edge[$];
  int offered_edge[$];
  int postponed = 0;
  int first_postponed = -1;
  int most_queued = 0;
  bit in_frame = 1'b0;
  int beats = 0;

  always @(posedge clk) begin
    if (crd_return === 1'b1) credits++;

    if (txs_valid === 1'b1 && txs_ready && txs_user === 1'b1) begin
      last_response = beat_response(txs_data);
      responses++;
    end

    if (txs_valid === 1'b1 && txs_ready && txs_user === 1'b0) begin
      if (!in_frame) begin
        frame_start.push_back(edge_number);
        beats = 0;
      end
      beats++;
      in_frame = txs_last !== 1'b1;
      if (txs_last === 1'b1) frame_beats.push_back(beats);
    end

    if (dut.txq_valid === 1'b1 && dut.txq_ready === 1'b1) begin
      request_edge.push_back(edge_number);
      offered_edge.push_back(edge_number);
    end
    if (dut.count_room === 1'b1) begin
      if (first_postponed < 0) first_postponed = edge_number;
      postponed++;
      offered_edge.push_back(edge_number);
    end
    if (int'(dut.u_tx_build.u_queue.count) > most_queued) most_queued = int'(dut.u_tx_build.u_queue.count);
  end

  // Check that the next item keeps the rules
  function automatic bit may_send(bit [1:0] op);
    if (edge_number + 1 < last_r1 + 4) return 1'b0;
    if (credits == 0) return 1'b0;
    if (op != OP_RECORD && credits != CREDITS) return 1'b0;
    return 1'b1;
  endfunction

  // Send one configuration item and wait for its response
  task automatic configure(bit [1:0] op, bit [3:0] table_id, bit [11:0] index, bit [31:0] aux,
                           bit [127:0] data, string name);
    config_item_t item;
    int start;
    item = '{table_id: table_id, index: index, tag: next_tag, aux: aux, data: data};
    next_tag++;
    do @(negedge clk); while (!may_send(op));
    rec_valid = 1'b1;
    rec_op = op;
    rec_bucket0 = bucket0(aux);
    rec_bucket1 = bucket1(aux);
    rec_data = item;
    rec_meta = 28'd0;
    credits--;
    last_r1 = edge_number + 1;
    configs_sent++;
    @(negedge clk);
    rec_valid = 1'b0;
    start = edge_number;
    while (responses != configs_sent) begin
      @(negedge clk);
      if (edge_number > start + SETUP_TIMEOUT) begin
        fail($sformatf("no response to the %s", name));
        $fatal(1, "no response");
      end
    end
    if (last_response.tag != item.tag || last_response.status > STATUS_OK_WAY1)
      fail($sformatf("%s gave tag %04x status %0d", name, last_response.tag, last_response.status));
  endtask

  // Tunnel word of a session: VXLAN over IPv4 for 4-beat frames (L = 84), and VXLAN over
  // IPv6 with a VLAN tag and an inner IPv6 header for 5-beat frames (L = 128)
  function automatic tunnel_word_t session_tunnel(int session);
    tunnel_word_t word;
    vxlan_fields_t fields;
    bit five_beats;
    five_beats = session % FIVE_BEAT_EVERY == FIVE_BEAT_EVERY - 1;
    fields = '{inner_ipv6: five_beats, vni: 24'h000100 + 24'(session), outer_dst: 32'h0A00_0001 + 32'(session),
               outer_sport: 16'hC000 + 16'(session), reserved: 15'd0};
    word = '{local_disc: 32'h0001_0000 * (session + 1), template_index: five_beats ? 5'd1 : 5'd0,
             kind: five_beats ? 2'd3 : 2'd2, vlan: five_beats, fields: fields};
    return word;
  endfunction

  // Enabled session word in Down that is due at once and sends every tick
  function automatic state_word_t due_session();
    state_word_t word;
    word = '0;
    word.enable = 1'b1;
    word.state = DOWN;
    word.remote_min_rx = 23'd1;
    return word;
  endfunction

  // Read a slice register through a configuration item
  task automatic read_register(int index, string name, output int value);
    configure(OP_READ, TABLE_REGISTER, 12'(index), 32'd0, 128'd0, {name, " read"});
    value = int'(last_response.data[31:0]);
  endtask

  // Reset, set up the sessions, run the bursts and check them
  initial begin
    profile_t profile;
    int start;
    int tick_edge;
    int room_rearms;
    int tx_frames;

    repeat (RESET_EDGES) @(negedge clk);
    rst_n = 1'b1;
    start = edge_number;
    $display("txburst: reset released at edge %0d", start);

    // wait for the slice's credits
    while (credits != CREDITS) begin
      @(negedge clk);
      if (edge_number > start + SETUP_TIMEOUT) begin
        fail("the slice returned no credits after its reset");
        $fatal(1, "no credits");
      end
    end

    // send every tick while Down, and fill the jitter's profile fields
    profile = '{tx_us: 32'd8, rx_us: 32'd8, tx_ticks: 24'd1, rx_ticks: 24'd1, detect_mult: 8'd3, reserved: 8'd0};
    configure(OP_WRITE, TABLE_PROFILE, 12'd0, 32'd0, profile, "PROFILE write");
    configure(OP_WRITE, TABLE_REGISTER, 12'(REG_DOWN_TX_TICKS), 32'd0, 128'd1, "down_tx_ticks write");

    // write templates 0 and 1 with zero rows
    for (int row = 0; row < 8; row++) begin
      configure(OP_WRITE, TABLE_TEMPLATE_LO, 12'd0, 32'd0, 128'd0, "TEMPLATE_LO write");
      configure(OP_WRITE, TABLE_TEMPLATE, 12'(row), 32'd0, 128'd0, "TEMPLATE write");
    end

    // create the sessions, all armed in slot 1
    for (int s = 0; s < SESSIONS; s++) begin
      configure(OP_WRITE, TABLE_TUNNEL, 12'(s), 32'd0, session_tunnel(s), "TUNNEL write");
      configure(OP_WRITE, TABLE_STATE, 12'(s), 32'd0, due_session(), "STATE write");
    end
    $display("txburst: %0d sessions set up by edge %0d, one in %0d with 5-beat frames", SESSIONS, edge_number,
             FIVE_BEAT_EVERY);
    if (frame_start.size() != 0) fail($sformatf("%0d frames left before the first tick", frame_start.size()));
    frame_start.delete();
    frame_beats.delete();
    request_edge.delete();
    offered_edge.delete();
    postponed = 0;

    // tick once per burst with txs_ready high
    for (int b = 0; b < BURSTS; b++) begin
      @(negedge clk);
      tick = 1'b1;
      tick_edge = edge_number + 1;
      @(negedge clk);
      tick = 1'b0;
      repeat (TICK_PERIOD - 1) @(negedge clk);
      $display("txburst: burst %0d from the tick at edge %0d, %0d frames and %0d requests so far", b, tick_edge,
               frame_start.size(), request_edge.size());
    end

    // wait for the last frames
    start = edge_number;
    while (frame_beats.size() < request_edge.size() || in_frame) begin
      @(negedge clk);
      if (edge_number > start + DRAIN_TIMEOUT) begin
        fail($sformatf("%0d of %0d requested frames left", frame_beats.size(), request_edge.size()));
        break;
      end
    end

    // read the slice's own counts
    read_register(REG_ROOM_REARMS, "room_rearms", room_rearms);
    read_register(REG_TX_FRAMES, "tx_frames", tx_frames);

    report(room_rearms, tx_frames);
    if (failures != 0) $fatal(1, "transmit burst failed");
    $display("TXBURST PASS");
    $finish;
  end

  // Measure the bursts and judge them
  // A burst is the run of transmits offered less than BURST_GAP edges apart. A frame may
  // follow the one before it by 4 cycles, or by 5 next to a 5-beat frame, which is the
  // stream's own limit. The first 5-beat frame after a 4-beat one takes 5, because its
  // checksum patch is stored one edge later.
  task automatic report(int room_rearms, int tx_frames);
    int frames;
    int bursts = 0;
    int burst_size = 0;
    int short_bursts = 0;
    int offered_gap = 0;
    int four_intervals = 0;
    int four_edges = 0;
    int slow = 0;
    int longest = 0;
    frames = frame_beats.size();

    // check the rate that the wheel offers
    for (int n = 0; n < offered_edge.size(); n++) begin
      int gap;
      gap = (n == 0) ? BURST_GAP + 1 : offered_edge[n] - offered_edge[n - 1];
      if (gap > BURST_GAP) begin
        if (n != 0 && burst_size != SESSIONS) short_bursts++;
        bursts++;
        burst_size = 0;
      end else if (gap > offered_gap) begin
        offered_gap = gap;
      end
      burst_size++;
    end
    if (burst_size != SESSIONS) short_bursts++;

    // check the frames of each burst
    for (int n = 1; n < frames && n < request_edge.size(); n++) begin
      int interval;
      int allowed;
      if (request_edge[n] - request_edge[n - 1] > BURST_GAP) continue;
      interval = frame_start[n] - frame_start[n - 1];
      allowed = (frame_beats[n - 1] == 5 || frame_beats[n] == 5) ? 5 : 4;
      if (interval > longest) longest = interval;
      if (frame_beats[n - 1] == 4 && frame_beats[n] == 4) begin
        four_intervals++;
        four_edges += interval;
      end
      if (interval > allowed) begin
        if (slow < 4)
          $display("txburst: frame %0d of %0d beats starts %0d edges after frame %0d of %0d beats, at edge %0d", n,
                   frame_beats[n], interval, n - 1, frame_beats[n - 1], frame_start[n]);
        slow++;
      end
    end

    $display("FIGURE tx_burst_bursts %0d", bursts);
    $display("FIGURE tx_burst_offered_interval_cycles %0d", offered_gap);
    $display("FIGURE tx_burst_frames %0d", frames);
    if (four_intervals > 0)
      $display("FIGURE tx_burst_four_beat_rate %0d", (1000 * four_intervals) / four_edges);
    $display("FIGURE tx_burst_longest_interval_cycles %0d", longest);
    $display("FIGURE tx_burst_most_queued %0d", most_queued);
    $display("FIGURE tx_burst_postponed %0d", postponed);
    $display("FIGURE tx_burst_room_rearms %0d", room_rearms);

    if (bursts != BURSTS || short_bursts != 0 || offered_gap != 4)
      fail($sformatf("the wheel offered %0d bursts, %0d of them short, with transmits up to %0d edges apart",
                     bursts, short_bursts, offered_gap));
    if (frames != SESSIONS * BURSTS) fail($sformatf("%0d frames left, %0d were due", frames, SESSIONS * BURSTS));
    if (slow != 0) fail($sformatf("%0d frames left later than the stream allows", slow));
    if (postponed != 0)
      fail($sformatf("%0d transmits postponed with txs_ready high, the first at edge %0d", postponed,
                     first_postponed));
    if (room_rearms != postponed) fail($sformatf("room_rearms reads %0d, %0d postponed", room_rearms, postponed));
    if (tx_frames != frames) fail($sformatf("tx_frames reads %0d, %0d frames seen", tx_frames, frames));
  endtask

  // Stop a run that stalls
  always @(negedge clk) begin
    if (edge_number > WATCHDOG_EDGES) begin
      fail($sformatf("watchdog at edge %0d", edge_number));
      $fatal(1, "transmit burst timed out");
    end
  end

endmodule
