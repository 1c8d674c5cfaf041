// Slice traffic for the assertion checks
`timescale 1ns/1ps

module assert_slice_tb;

  import bfd_layout_pkg::*;

  localparam int SESSIONS = 4;
  localparam int CREDITS = 4;
  localparam int RESET_EDGES = 8;
  localparam int SETUP_TIMEOUT = 2000;
  localparam int DRAIN_TIMEOUT = 4000;
  localparam int WATCHDOG_EDGES = 40000;
  localparam int SEED = 11;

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
  // From an unknown start the marks stay unknown through the reset, and the checks of the
  // record front end and the lookup would then never open in a four-state run. A released
  // force leaves the value in the variable, as a start state would.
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

  // Sender's rules, which a case in tests/cases may break
  int spacing = 4;
  bit credit_rule = 1'b1;
  bit config_rule = 1'b1;
  int flood_configs = 0;
  int mixed_configs = 12;
  bit hold_events = 1'b0;
  bit hold_responses = 1'b0;

  // Sender state
  int  credits = 0;
  int  last_r1 = -100;
  int  items_sent = 0;
  int  configs_sent = 0;
  int  responses = 0;
  int  events = 0;
  int  failures = 0;
  bit  setup_done = 1'b0;
  bit  tick_on = 1'b0;
  int  tick_period = 7;
  bit [15:0] next_tag = 16'h0001;
  response_t last_response;

  // Slice counters read at the end of the run
  int  counted_hits = -1;
  int  counted_misses = -1;
  int  counted_ignored = -1;

  function automatic void fail(string text);
    $display("ASSERT BENCH FAIL %s", text);
    failures++;
  endfunction

  // Count credits, responses and events at the edges
  always @(posedge clk) begin
    if (crd_return === 1'b1) credits++;
    if (txs_valid === 1'b1 && txs_ready && txs_user !== 1'b1) fail("a frame left, but no session may send one");
    if (txs_valid === 1'b1 && txs_ready && txs_user === 1'b1) begin
      response_t response;
      response = beat_response(txs_data);
      last_response = response;
      responses++;
      if (!setup_done && response.status > STATUS_OK_WAY1)
        fail($sformatf("set-up command table %0d index %0d gave status %0d", response.table_id, response.index,
                       response.status));
    end
    if (evs_valid === 1'b1 && evs_ready) events++;
  end

  // Drive the readies and the tick between edges
  always @(negedge clk) begin
    evs_ready = !hold_events;
    txs_ready = !hold_responses;
    tick = tick_on && (edge_number % tick_period == 0);
  end

  // Session keys
  function automatic bit [31:0] session_disc(int session);
    return 32'h0001_0000 * (session + 1) + 32'h0000_0030;
  endfunction

  function automatic bit [23:0] session_check(int session);
    return 24'h01_0000 + 24'(session);
  endfunction

  // Check that the next item keeps the rules in force
  function automatic bit may_send(bit [1:0] op);
    if (edge_number + 1 < last_r1 + spacing) return 1'b0;
    if (credit_rule && credits == 0) return 1'b0;
    if (config_rule && op != OP_RECORD && credits != CREDITS) return 1'b0;
    return 1'b1;
  endfunction

  // Drive one item for one edge once the rules allow it
  task automatic send_item(bit [1:0] op, bit [7:0] bucket0_value, bit [7:0] bucket1_value, bit [191:0] data,
                           bit [27:0] meta);
    do @(negedge clk); while (!may_send(op));
    rec_valid = 1'b1;
    rec_op = op;
    rec_bucket0 = bucket0_value;
    rec_bucket1 = bucket1_value;
    rec_data = data;
    rec_meta = meta;
    credits--;
    last_r1 = edge_number + 1;
    items_sent++;
    if (op != OP_RECORD) configs_sent++;
    @(negedge clk);
    rec_valid = 1'b0;
  endtask

  task automatic send_config(bit [1:0] op, bit [3:0] table_id, bit [11:0] index, bit [31:0] aux,
                             bit [127:0] data);
    config_item_t item;
    item = '{table_id: table_id, index: index, tag: next_tag, aux: aux, data: data};
    next_tag++;
    send_item(op, bucket0(aux), bucket1(aux), item, 28'd0);
  endtask

  // Enabled session word in Down, with remote_min_rx 0 so that it sends no frame
  function automatic state_word_t down_session();
    state_word_t word;
    word = '0;
    word.enable = 1'b1;
    word.state = DOWN;
    return word;
  endfunction

  // Record of a session, with its state and intervals in ticks
  // Its Required Min RX of 0 keeps the session's remote_min_rx at 0.
  task automatic send_record(int session, bit [1:0] state);
    bit [191:0] data;
    data = '0;
    data[191:189] = 3'd1;
    data[183:182] = state;
    data[175:168] = 8'd3;
    data[167:160] = 8'd24;
    data[159:128] = 32'hC000_0000 + 32'(session);
    data[127:96] = session_disc(session);
    data[95:64] = 32'd1;
    send_item(OP_RECORD, bucket0(session_disc(session)), bucket1(session_disc(session)), data,
              {4'd0, session_check(session)});
  endtask

  task automatic wait_edges(int count);
    repeat (count) @(negedge clk);
  endtask

  // Read one slice register and wait for its value
  task automatic read_register(int index, output int value);
    int start;
    send_config(OP_READ, TABLE_REGISTER, 12'(index), 32'd0, 128'd0);
    start = edge_number;
    while (responses != configs_sent && edge_number < start + DRAIN_TIMEOUT) @(negedge clk);
    value = (responses == configs_sent) ? int'(last_response.data[31:0]) : -1;
  endtask

  // Send one random item, a configuration item with the given percentage
  task automatic send_random(int config_share);
    int session;
    session = $urandom_range(SESSIONS - 1);
    if ($urandom_range(99) < config_share) begin
      case ($urandom_range(2))
        0: send_config(OP_READ, TABLE_STATE, 12'(session), 32'd0, 128'd0);
        1: send_config(OP_READ, TABLE_REGISTER, 12'(REG_EVENTS), 32'd0, 128'd0);
        default: send_config(OP_WRITE, TABLE_STATE, 12'(session), 32'd0, down_session());
      endcase
    end else begin
      send_record(session, 2'($urandom_range(3)));
    end
  endtask

  // Reset, set up the sessions, then run the traffic phases
  initial begin
    profile_t profile;
    int start;
    void'($urandom(SEED));

    repeat (RESET_EDGES) @(negedge clk);
    rst_n = 1'b1;
    start = edge_number;
    $display("assert: reset released at edge %0d", start);

    // wait for the slice's credits
    while (credits != CREDITS) begin
      @(negedge clk);
      if (edge_number > start + SETUP_TIMEOUT) begin
        fail("the slice returned no credits after its reset");
        $finish;
      end
    end

    // wake every session on every tick
    profile = '{tx_us: 32'd8, rx_us: 32'd8, tx_ticks: 24'd1, rx_ticks: 24'd1, detect_mult: 8'd3, reserved: 8'd0};
    send_config(OP_WRITE, TABLE_PROFILE, 12'd0, 32'd0, profile);
    send_config(OP_WRITE, TABLE_REGISTER, 12'(REG_DOWN_TX_TICKS), 32'd0, 128'd1);
    for (int s = 0; s < SESSIONS; s++) begin
      send_config(OP_WRITE, TABLE_HASH_INSERT, 12'd0, session_disc(s), {96'd0, 8'(s), session_check(s)});
      send_config(OP_WRITE, TABLE_STATE, 12'(s), 32'd0, down_session());
    end
    while (responses != configs_sent) @(negedge clk);
    setup_done = 1'b1;
    $display("assert: %0d sessions set up by edge %0d", SESSIONS, edge_number);

    // flood with ticks, so that expiries meet every issue
    tick_on = 1'b1;
    repeat (400) send_random(flood_configs);
    $display("assert: flood of 400 items done by edge %0d", edge_number);

    // mixed items with gaps
    repeat (300) begin
      wait_edges($urandom_range(6));
      send_random(mixed_configs);
    end
    $display("assert: 300 mixed items done by edge %0d", edge_number);
    start = edge_number;

    // hold events for 600 edges
    // Once the event FIFO is full the slice returns its credits without reservations, except the
    // fourth, which waits for a free entry. Records go on, and configuration items wait for it.
    hold_events = 1'b1;
    fork
      begin
        wait_edges(600);
        hold_events = 1'b0;
      end
    join_none
    repeat (100) send_random(mixed_configs);
    $display("assert: 100 items with events held from edge %0d done by edge %0d", start, edge_number);

    // responses held for 300 edges, with ticks slower than the scans
    hold_responses = 1'b1;
    tick_period = 29;
    start = edge_number;
    fork
      begin
        wait_edges(300);
        hold_responses = 1'b0;
      end
    join_none
    repeat (300) send_random(mixed_configs);
    $display("assert: 300 items with responses held from edge %0d done by edge %0d", start, edge_number);

    // drain and count the credits back
    tick_on = 1'b0;
    start = edge_number;
    while (credits != CREDITS || responses != configs_sent) begin
      @(negedge clk);
      if (edge_number > start + DRAIN_TIMEOUT) begin
        fail($sformatf("%0d credits and %0d of %0d responses back after the traffic", credits, responses,
                       configs_sent));
        break;
      end
    end
    wait_edges(16);

    // read the receive counters
    read_register(REG_RX_RECORDS, counted_hits);
    read_register(REG_LOOKUP_MISSES, counted_misses);
    read_register(REG_RX_IGNORED, counted_ignored);
    wait_edges(16);
    $display("assert: %0d items, %0d responses, %0d events, edge %0d", items_sent, responses, events,
             edge_number);
    $display("assert: the slice counted %0d records hit, %0d missed and %0d ignored", counted_hits, counted_misses,
             counted_ignored);
    if (failures == 0) $display("ASSERT BENCH PASS");
    $finish;
  end

  // Stop a run that stalls
  always @(negedge clk) begin
    if (edge_number > WATCHDOG_EDGES) begin
      fail($sformatf("watchdog at edge %0d, %0d items sent", edge_number, items_sent));
      $finish;
    end
  end

endmodule
