// Four-state reset check of one slice
`timescale 1ns/1ps

module xcheck_slice_tb;

  localparam int RESET_EDGES = 8;
  localparam int RUN_EDGES = 1000;
  localparam int RESPONSE_TIMEOUT = 200;
  localparam int SESSION = 9;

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
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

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
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #0.5 clk = ~clk;

  // Edges are numbered from the first edge that samples rst_n high
  int absolute = 0;
  int reset_edge = -1;
  int release_edge = -1;
  int edge_number;
  always @(posedge clk) absolute <= absolute + 1;
  assign edge_number = (release_edge < 0) ? -1000000 : absolute - release_edge;

  int failures = 0;
  bit reported[string];

  function automatic void flag(string signal, string reason = "");
    if (reported.exists(signal)) return;
    reported[signal] = 1'b1;
    failures++;
    $display("XCHECK FAIL %s %0d%s", signal, absolute - reset_edge - RESET_EDGES,
             (reason == "") ? "" : {" ", reason});
  endfunction

  // Check the control outputs on every edge from a + 3 on
  int credits = 0;
  int events_out = 0;
  int responses = 0;
  int frames = 0;
  bit [15:0] response_tag;
  bit [7:0] response_status;
  always @(posedge clk) begin
    if (reset_edge >= 0 && absolute >= reset_edge + 3) begin
      if ($isunknown(crd_return)) flag("crd_return");
      if ($isunknown(txs_valid)) flag("txs_valid");
      if ($isunknown(txs_last)) flag("txs_last");
      if ($isunknown(txs_user)) flag("txs_user");
      if ($isunknown(evs_valid)) flag("evs_valid");

      // the specification holds these low up to edge 2
      if (absolute <= reset_edge + RESET_EDGES + 2) begin
        if (crd_return === 1'b1) flag("crd_return", "high in reset");
        if (txs_valid === 1'b1) flag("txs_valid", "high in reset");
        if (evs_valid === 1'b1) flag("evs_valid", "high in reset");
      end
    end

    if (crd_return === 1'b1) credits++;
    if (evs_valid === 1'b1) events_out++;
    if (txs_valid === 1'b1 && txs_user === 1'b1) begin
      response_tag = {txs_data[7:0], txs_data[15:8]};
      response_status = txs_data[8*3 +: 8];
      responses++;
    end
    if (txs_valid === 1'b1 && txs_user === 1'b0 && txs_last === 1'b1) frames++;
  end

  // Bucket hash, CRC-8 of the key, most significant byte first
  function automatic bit [7:0] crc8(bit [31:0] key, bit [7:0] polynomial);
    bit [7:0] crc;
    crc = 8'd0;
    for (int i = 31; i >= 0; i--) begin
      bit feedback;
      feedback = crc[7] ^ key[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) crc ^= polynomial;
    end
    return crc;
  endfunction

  // Send one item when a credit is held
  task automatic send_item(input bit [1:0] op, input bit [31:0] key, input bit [191:0] data,
                           input bit [27:0] meta);
    while (credits == 0) @(posedge clk);
    rec_valid <= 1'b1;
    rec_op <= op;
    rec_bucket0 <= crc8(key, 8'h07);
    rec_bucket1 <= crc8(key, 8'h1D);
    rec_data <= data;
    rec_meta <= meta;
    credits--;
    @(posedge clk);
    rec_valid <= 1'b0;

    // leave the cycle after a configuration item empty
    if (op != 2'd0) @(posedge clk);
  endtask

  bit [15:0] next_tag = 16'h0300;
  int commands = 0;
  task automatic command(input bit [1:0] op, input bit [3:0] table_id, input bit [11:0] index,
                         input bit [31:0] aux, input bit [127:0] data);
    bit [15:0] tag;
    int previous;
    int waited;
    tag = next_tag;
    next_tag++;
    commands++;
    previous = responses;
    send_item(op, aux, {table_id, index, tag, aux, data}, 28'd0);
    waited = 0;
    while (responses == previous && waited < RESPONSE_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (responses == previous)
      $display("xcheck: edge %0d, no response to table %0d", edge_number, table_id);
    else
      $display("xcheck: edge %0d, response to table %0d, tag 0x%04x (sent 0x%04x), status %0d", edge_number,
               table_id, response_tag, tag, response_status);
  endtask

  task automatic pulse_tick();
    tick <= 1'b1;
    @(posedge clk);
    tick <= 1'b0;
  endtask

  // Watchdog
  initial begin
    repeat (RUN_EDGES * 4) @(posedge clk);
    $display("XCHECK FAIL watchdog %0d", edge_number);
    $fatal(1, "four-state check timed out");
  end

  initial begin
    bit [127:0] word;
    bit [191:0] packet;
    bit [31:0] disc;
    bit [19:0] label;
    byte unsigned header[$];

    if (crc8(32'h1234_5678, 8'h07) != 8'h1C || crc8(32'h1234_5678, 8'h1D) != 8'h76) begin
      $display("XCHECK FAIL bench 0 (bucket hash differs from the specification)");
      $fatal(1, "bench error");
    end

    // Hold rst_n low from the unknown start for the minimum
    @(posedge clk);
    reset_edge = absolute;
    repeat (RESET_EDGES - 1) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    release_edge = absolute;
    $display("xcheck: rst_n low on edges %0d to %0d, slice released", -RESET_EDGES, -1);

    // Wait for the four credits after the memory clear
    while (credits < 4 && edge_number < 400) @(posedge clk);
    $display("xcheck: edge %0d, %0d credits returned, starting traffic", edge_number, credits);

    // Profile, template rows, tunnel word, hash entry, state word
    word = '0;
    word[127:96] = 32'd100000;
    word[95:64] = 32'd100000;
    word[63:40] = 24'd12500;
    word[39:16] = 24'd12500;
    word[15:8] = 8'd3;
    command(2'd1, 4'd7, 12'd0, 32'd0, word);

    header = {8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h03,
              8'h88, 8'h47, 8'h00, 8'h00, 8'h01, 8'h40, 8'h45, 8'h00, 8'h00, 8'h34, 8'h00, 8'h00,
              8'h40, 8'h00, 8'h40, 8'h11, 8'h00, 8'h00, 8'h0A, 8'h00, 8'h00, 8'h01, 8'h0A, 8'h00,
              8'h00, 8'h02};
    while (header.size() < 64) header.push_back(8'd0);
    for (int row = 0; row < 2; row++) begin
      word = '0;
      for (int i = 0; i < 16; i++) word[127 - 8*i -: 8] = header[32*row + i];
      command(2'd1, 4'd2, 12'd0, 32'd0, word);
      for (int i = 0; i < 16; i++) word[127 - 8*i -: 8] = header[32*row + 16 + i];
      command(2'd1, 4'd3, 12'(row), 32'd0, word);
    end

    disc = 32'h0009_0000;
    label = 20'h3_0009;
    word = '0;
    word[127:96] = disc;
    word[84:82] = 3'd1;
    word[81:62] = label;
    command(2'd1, 4'd1, 12'(SESSION), 32'd0, word);

    word = '0;
    word[31:24] = 8'(SESSION);
    word[23:0] = 24'(label);
    command(2'd1, 4'd4, 12'd0, disc, word);

    word = '0;
    word[0] = 1'b1;
    word[2:1] = 2'd1;
    word[64:42] = 23'd1;
    command(2'd1, 4'd0, 12'(SESSION), 32'd0, word);

    // A record from the remote in Down, intervals in ticks
    packet = {3'd1, 5'd0, 2'd1, 6'd0, 8'd3, 8'd24, 32'h0BAD_CAFE, disc, 32'd12500, 32'd12500, 32'd0};
    send_item(2'd0, disc, packet, {2'd0, 1'b0, 1'b0, 4'd0, label});
    repeat (40) @(posedge clk);

    // Read the word back, then tick for a transmit
    command(2'd2, 4'd0, 12'(SESSION), 32'd0, '0);
    for (int i = 0; i < 3; i++) begin
      pulse_tick();
      repeat (60) @(posedge clk);
    end

    while (edge_number < RUN_EDGES) @(posedge clk);
    $display("xcheck: edge %0d, %0d of %0d responses, %0d frames, %0d events", edge_number, responses,
             commands, frames, events_out);
    if (responses != commands || frames < 1 || events_out < 1) begin
      $display("XCHECK FAIL traffic %0d (the run did not carry the traffic it sent)", edge_number);
      failures++;
    end
    if (failures != 0) $fatal(1, "four-state check failed");
    $display("XCHECK PASS");
    $finish;
  end

endmodule
