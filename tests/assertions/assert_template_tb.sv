// Template reads beside transmits
`timescale 1ns/1ps

module assert_template_tb;

  import bfd_layout_pkg::*;

  localparam int CREDITS = 4;
  localparam int RESET_EDGES = 8;
  localparam int SETUP_TIMEOUT = 2000;
  localparam int DRAIN_TIMEOUT = 4000;
  localparam int WATCHDOG_EDGES = 30000;
  localparam int SEED = 5;

  // Session s sends a frame of template s mod 3, of 3, 4 or 5 beats, on every tick. The
  // stream is stopped on a share of the cycles, so the output FIFO fills and a frame's beats
  // wait in the beat register while configuration reads are answered.
  localparam int SESSIONS = 48;
  localparam int TEMPLATES = 3;
  localparam int BURSTS = 20;
  localparam int TICK_PERIOD = 250;
  localparam int READY_LOW_PERCENT = 50;
  localparam int LEAST_SHARED = 8;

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
    $display("TEMPLATE READS FAIL %s", text);
    failures++;
  endfunction

  // Template lengths: MPLS over IPv4 with one label, MPLS over IPv6 with eight labels and a
  // VLAN tag, and VXLAN over IPv6 with a VLAN tag and an inner IPv6 header
  function automatic int template_length(int template_id);
    case (template_id)
      0: return 38;
      1: return 90;
      default: return 128;
    endcase
  endfunction

  // Template byte b of template t, as written
  function automatic bit [7:0] template_byte(int template_id, int b);
    return 8'(template_id * 83 + b * 7 + 1);
  endfunction

  // Tell whether the builder sends template byte b unchanged
  function automatic bit sent_as_written(int template_id, int b);
    case (template_id)
      0: return !(b inside {[20:21], [28:29]});
      1: return !(b inside {[54:55]});
      default: return !(b inside {[22:23], [58:59], [62:65], [70:72], [92:93]});
    endcase
  endfunction

  // Sender state, which keeps the three rules of the record bus
  int credits = 0;
  int last_r1 = -100;
  int configs_sent = 0;
  int responses = 0;
  response_t last_response;
  bit [15:0] next_tag = 16'h0001;

  // Transmit and read figures
  bit  stream_stops = 1'b0;
  bit  in_frame = 1'b0;
  byte unsigned frame_bytes[$];
  int  frames = 0;
  int  requests = 0;
  int  template_frames[TEMPLATES];
  int  reads = 0;
  int  reads_in_frames = 0;
  int  reads_beside_beats = 0;
  int  wrong_frames = 0;
  int  wrong_reads = 0;

  // Check the frames and count the responses at the edges
  always @(posedge clk) begin
    if (crd_return === 1'b1) credits++;

    if (txs_valid === 1'b1 && txs_ready && txs_user === 1'b1) begin
      last_response = beat_response(txs_data);
      responses++;
    end

    if (txs_valid === 1'b1 && txs_ready && txs_user === 1'b0) begin
      int count;
      count = (txs_last === 1'b1) ? $countones(txs_keep) : 32;
      for (int i = 0; i < count; i++) frame_bytes.push_back(txs_data[8*i +: 8]);
      in_frame = txs_last !== 1'b1;
      if (txs_last === 1'b1) begin
        check_frame();
        frame_bytes.delete();
      end
    end

    if (dut.txq_valid === 1'b1 && dut.txq_ready === 1'b1) requests++;

    // count the reads answered while a frame is built, and beside a beat that moves on
    if (dut.u_tx_build.tcfg_rvalid === 1'b1) begin
      if (dut.u_tx_build.build_active === 1'b1) reads_in_frames++;
      if (dut.u_tx_build.advance === 1'b1) reads_beside_beats++;
    end
  end

  // Compare a frame's template bytes and its session with what was written
  function automatic void check_frame();
    int template_id;
    int length;
    int session;
    int wrong;
    template_id = -1;
    for (int t = 0; t < TEMPLATES; t++) begin
      if (frame_bytes.size() == template_length(t) + 32) template_id = t;
    end
    frames++;
    if (template_id < 0) begin
      fail($sformatf("frame %0d has %0d bytes, which no template gives", frames, frame_bytes.size()));
      return;
    end
    length = template_length(template_id);
    template_frames[template_id]++;
    session = {frame_bytes[length], frame_bytes[length + 1]} - 16'hC000;
    if (session % TEMPLATES != template_id)
      fail($sformatf("frame %0d of session %0d has the length of template %0d", frames, session, template_id));
    wrong = 0;
    for (int b = 0; b < length; b++) begin
      if (sent_as_written(template_id, b) && frame_bytes[b] != template_byte(template_id, b)) begin
        if (wrong == 0 && wrong_frames < 4)
          $display("template: frame %0d of template %0d has byte %0d = %02x, written %02x, at edge %0d", frames,
                   template_id, b, frame_bytes[b], template_byte(template_id, b), edge_number);
        wrong++;
      end
    end
    if (wrong != 0) wrong_frames++;
  endfunction

  // Stop the stream on a share of the cycles while the bursts run
  // A run with +ready_low_percent=0 keeps the FIFO from filling, so that no read meets a
  // moving beat and the bench must fail.
  int ready_low_percent = READY_LOW_PERCENT;

  initial void'($value$plusargs("ready_low_percent=%d", ready_low_percent));

  always @(negedge clk) begin
    txs_ready = !(stream_stops && $urandom_range(99) < ready_low_percent);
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

  // Sixteen template bytes from byte first of row row, first byte in the top bits
  function automatic bit [127:0] row_bytes(int row, int first);
    bit [127:0] data;
    for (int i = 0; i < 16; i++) data[127 - 8*i -: 8] = template_byte(row / 4, 32 * (row % 4) + first + i);
    return data;
  endfunction

  // Tunnel word of a session, which overwrites no label
  function automatic tunnel_word_t session_tunnel(int session);
    tunnel_word_t word;
    mpls_fields_t labels;
    vxlan_fields_t fields;
    int template_id;
    template_id = session % TEMPLATES;
    labels = '{depth: (template_id == 0) ? 3'd0 : 3'd7, label_count: 3'd0, label0: 20'd0, label1: 20'd0,
               label2: 20'd0, label3: 20'd0, reserved: 2'd0};
    fields = '{inner_ipv6: 1'b1, vni: 24'h000200 + 24'(session), outer_dst: 32'd0,
               outer_sport: 16'hD000 + 16'(session), reserved: 15'd0};
    word = '{local_disc: 32'h0002_0000 * (session + 1), template_index: 5'(template_id),
             kind: (template_id == 2) ? 2'd3 : 2'(template_id), vlan: template_id != 0,
             fields: (template_id == 2) ? 88'(fields) : 88'(labels)};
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

  // Read template rows in a loop until the bursts end, and check each half row
  bit reading = 1'b0;

  task automatic read_rows();
    while (reading) begin
      int row;
      int half;
      row = $urandom_range(4 * TEMPLATES - 1);
      half = $urandom_range(1);
      configure(OP_READ, TABLE_TEMPLATE, 12'(row), 32'(half), 128'd0, "TEMPLATE read");
      reads++;
      if (last_response.data != row_bytes(row, 16 * half)) begin
        if (wrong_reads < 4)
          $display("template: TEMPLATE read of row %0d half %0d gave %032x, written %032x", row, half,
                   last_response.data, row_bytes(row, 16 * half));
        wrong_reads++;
      end
    end
  endtask

  // Reset, set up the sessions, run the bursts with reads beside them and check the counts
  initial begin
    profile_t profile;
    int start;
    int tx_frames;
    void'($urandom(SEED));

    repeat (RESET_EDGES) @(negedge clk);
    rst_n = 1'b1;
    start = edge_number;
    $display("template: reset released at edge %0d", start);

    // wait for the slice's credits
    while (credits != CREDITS) begin
      @(negedge clk);
      if (edge_number > start + SETUP_TIMEOUT) begin
        fail("the slice returned no credits after its reset");
        $fatal(1, "no credits");
      end
    end

    // send every tick while Down
    profile = '{tx_us: 32'd8, rx_us: 32'd8, tx_ticks: 24'd1, rx_ticks: 24'd1, detect_mult: 8'd3, reserved: 8'd0};
    configure(OP_WRITE, TABLE_PROFILE, 12'd0, 32'd0, profile, "PROFILE write");
    configure(OP_WRITE, TABLE_REGISTER, 12'(REG_DOWN_TX_TICKS), 32'd0, 128'd1, "down_tx_ticks write");

    // write the templates, every byte its own value
    for (int row = 0; row < 4 * TEMPLATES; row++) begin
      configure(OP_WRITE, TABLE_TEMPLATE_LO, 12'd0, 32'd0, row_bytes(row, 0), "TEMPLATE_LO write");
      configure(OP_WRITE, TABLE_TEMPLATE, 12'(row), 32'd0, row_bytes(row, 16), "TEMPLATE write");
    end

    // create the sessions, all armed in slot 1
    for (int s = 0; s < SESSIONS; s++) begin
      configure(OP_WRITE, TABLE_TUNNEL, 12'(s), 32'd0, session_tunnel(s), "TUNNEL write");
      configure(OP_WRITE, TABLE_STATE, 12'(s), 32'd0, due_session(), "STATE write");
    end
    $display("template: %0d templates and %0d sessions set up by edge %0d", TEMPLATES, SESSIONS, edge_number);

    // tick once per burst, with the stream stopped on some cycles and reads in between
    stream_stops = 1'b1;
    reading = 1'b1;
    fork
      read_rows();
    join_none
    for (int b = 0; b < BURSTS; b++) begin
      @(negedge clk);
      tick = 1'b1;
      @(negedge clk);
      tick = 1'b0;
      repeat (TICK_PERIOD - 1) @(negedge clk);
      $display("template: burst %0d done by edge %0d, %0d frames, %0d reads, %0d of them beside a moving beat", b,
               edge_number, frames, reads, reads_beside_beats);
    end
    reading = 1'b0;
    stream_stops = 1'b0;

    // wait for the last read and the last frames
    start = edge_number;
    while (responses != configs_sent || frames < requests || in_frame) begin
      @(negedge clk);
      if (edge_number > start + DRAIN_TIMEOUT) begin
        fail($sformatf("%0d of %0d requested frames and %0d of %0d responses back", frames, requests, responses,
                       configs_sent));
        break;
      end
    end

    // read the slice's own frame count
    configure(OP_READ, TABLE_REGISTER, 12'(REG_TX_FRAMES), 32'd0, 128'd0, "tx_frames read");
    tx_frames = int'(last_response.data[31:0]);

    $display("template: %0d frames (%0d, %0d and %0d of templates 0 to 2) for %0d requests", frames,
             template_frames[0], template_frames[1], template_frames[2], requests);
    $display("template: %0d reads, %0d answered while a frame was built, %0d beside a beat that moved on", reads,
             reads_in_frames, reads_beside_beats);
    if (wrong_frames != 0) fail($sformatf("%0d of %0d frames with template bytes not as written", wrong_frames,
                                          frames));
    if (wrong_reads != 0) fail($sformatf("%0d of %0d TEMPLATE reads not as written", wrong_reads, reads));
    if (frames != requests) fail($sformatf("%0d frames left for %0d requests", frames, requests));
    if (tx_frames != frames) fail($sformatf("tx_frames reads %0d, %0d frames seen", tx_frames, frames));
    for (int t = 0; t < TEMPLATES; t++) begin
      if (template_frames[t] == 0) fail($sformatf("no frame of template %0d left", t));
    end
    if (reads_beside_beats < LEAST_SHARED)
      fail($sformatf("%0d reads answered beside a moving beat, at least %0d needed", reads_beside_beats,
                     LEAST_SHARED));
    if (failures != 0) $fatal(1, "template reads failed");
    $display("TEMPLATE READS PASS");
    $finish;
  end

  // Stop a run that stalls
  always @(negedge clk) begin
    if (edge_number > WATCHDOG_EDGES) begin
      fail($sformatf("watchdog at edge %0d", edge_number));
      $fatal(1, "template reads timed out");
    end
  end

endmodule
