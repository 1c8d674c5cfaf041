// Four-state reset check of the engine
`timescale 1ns/1ps

module xcheck_top_tb;

  // Slice count of the engine build, 6 when the build gives none
`ifdef NUM_SLICES
  localparam int SLICES = `NUM_SLICES;
`else
  localparam int SLICES = 6;
`endif
  // The top has 14 chains of its own at six slices and 15 beyond
  localparam int SCAN_WIDTH = SLICES * 19 + ((SLICES > 6) ? 15 : 14);
  localparam int RESET_EDGES = 8;
  localparam int RUN_EDGES = 1500;
  localparam int RESPONSE_TIMEOUT = 400;
  localparam int SLICE = 2;
  localparam int SESSION = 5;

  typedef byte unsigned frame_t[$];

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
  int events_out = 0;
  always @(posedge clk) begin
    if (reset_edge >= 0 && absolute >= reset_edge + 3) begin
      if ($isunknown(rx_tready)) flag("rx_tready");
      if ($isunknown(tx_tvalid)) flag("tx_tvalid");
      if ($isunknown(tx_tlast)) flag("tx_tlast");
      if ($isunknown(evt_valid)) flag("evt_valid");
      if (tx_tvalid === 1'b1 && $isunknown(tx_tkeep)) flag("tx_tkeep");

      // the specification holds these low up to edge 2
      if (absolute <= reset_edge + RESET_EDGES + 2) begin
        if (rx_tready === 1'b1) flag("rx_tready", "high in reset");
        if (tx_tvalid === 1'b1) flag("tx_tvalid", "high in reset");
        if (evt_valid === 1'b1) flag("evt_valid", "high in reset");
      end
    end
    if (evt_valid === 1'b1) events_out++;
  end

  // Sort the frames on tx_
  logic [255:0] tx_beats[$];
  bit [15:0] next_tag = 16'h0200;
  bit [15:0] response_tag;
  bit [7:0] response_status;
  bit [7:0] response_low;
  int responses = 0;
  int commands = 0;
  int punts = 0;
  int transmits = 0;
  always @(posedge clk) begin
    if (tx_tvalid === 1'b1) begin
      tx_beats.push_back(tx_tdata);
      if (tx_tlast === 1'b1) begin
        if (tx_beats.size() == 2 && tx_beats[0][8*12 +: 16] == 16'hB588 && tx_beats[0][8*15 +: 8] == 8'd1) begin
          response_tag = {tx_beats[1][7:0], tx_beats[1][15:8]};
          response_status = tx_beats[1][8*3 +: 8];
          response_low = tx_beats[1][8*27 +: 8];
          responses++;
        end else if (tx_beats.size() == 2 && tx_beats[0][8*12 +: 16] == 16'hB588 && tx_beats[0][8*15 +: 8] == 8'd2)
          punts++;
        else
          transmits++;
        tx_beats.delete();
      end
    end
  end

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
    put(frame, {16'h88B5, 8'd1, 8'd0}, 4);
    put(frame, {target, op, table_id, 8'd0}, 4);
    put(frame, {index, tag}, 4);
    put(frame, aux, 4);
    put(frame, data[127:64], 8);
    put(frame, data[63:0], 8);
    put(frame, 32'd0, 4);
    return frame;
  endfunction

  // MPLS header with one label over IPv4, 38 bytes
  function automatic frame_t mpls_header(bit [19:0] label);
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
    return frame;
  endfunction

  function automatic frame_t record_frame(bit [19:0] label, bit [31:0] my_disc, bit [31:0] your_disc,
                                          bit [1:0] state);
    frame_t frame;
    frame = mpls_header(label);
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

  task automatic send_frame(input frame_t frame);
    int beats;
    beats = (frame.size() + 31) / 32;
    for (int b = 0; b < beats; b++) begin
      logic [255:0] data;
      logic [31:0]  keep;
      data = '0;
      keep = '0;
      for (int i = 0; i < 32; i++) begin
        if (32 * b + i < frame.size()) begin
          data[8*i +: 8] = frame[32 * b + i];
          keep[i] = 1'b1;
        end
      end
      rx_tdata <= data;
      rx_tkeep <= keep;
      rx_tlast <= (b == beats - 1);
      rx_tvalid <= 1'b1;
      @(posedge clk);
      while (rx_tready !== 1'b1) @(posedge clk);
    end
    rx_tvalid <= 1'b0;
    rx_tlast <= 1'b0;
    rx_tdata <= '0;
    rx_tkeep <= '0;
  endtask

  // Send one command and wait for its response
  task automatic command(input bit [7:0] target, input bit [7:0] op, input bit [7:0] table_id,
                         input bit [15:0] index, input bit [31:0] aux, input bit [127:0] data);
    bit [15:0] tag;
    int previous;
    int waited;
    tag = next_tag;
    next_tag++;
    commands++;
    previous = responses;
    send_frame(config_frame(target, op, table_id, index, tag, aux, data));
    waited = 0;
    while (responses == previous && waited < RESPONSE_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (responses == previous)
      $display("xcheck: edge %0d, no response to table %0d of target 0x%02x", edge_number, table_id, target);
    else
      $display("xcheck: edge %0d, response to table %0d of target 0x%02x, tag 0x%04x (sent 0x%04x), status %0d",
               edge_number, table_id, target, response_tag, tag, response_status);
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
    frame_t header;
    bit [127:0] word;
    bit [31:0] disc;
    bit [19:0] label;

    // Hold rst_n low from the unknown start for the minimum
    @(posedge clk);
    reset_edge = absolute;
    repeat (RESET_EDGES - 1) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    release_edge = absolute;
    $display("xcheck: rst_n low on edges %0d to %0d, engine released", -RESET_EDGES, -1);

    // Wait for the slices' memory clear
    while (edge_number < 300) @(posedge clk);
    $display("xcheck: edge %0d, memory clear done, starting traffic", edge_number);

    // Read the slice count, which must be the count the bench was built for
    command(8'hFF, 8'd2, 8'd8, 16'd4, 32'd0, '0);
    if (response_low != 8'(SLICES)) begin
      $display("XCHECK FAIL num_slices %0d (the engine reports %0d slices, the bench has %0d)", edge_number,
               response_low, SLICES);
      failures++;
    end

    // One session in slice 2
    disc = 32'h0005_0000 | SLICE;
    label = 20'h2_0005;
    word = '0;
    word[127:96] = 32'd100000;
    word[95:64] = 32'd100000;
    word[63:40] = 24'd12500;
    word[39:16] = 24'd12500;
    word[15:8] = 8'd3;
    command(SLICE, 8'd1, 8'd7, 16'd0, 32'd0, word);

    header = mpls_header(20'd0);
    while (header.size() < 64) header.push_back(8'd0);
    for (int row = 0; row < 2; row++) begin
      word = '0;
      for (int i = 0; i < 16; i++) word[127 - 8*i -: 8] = header[32*row + i];
      command(SLICE, 8'd1, 8'd2, 16'd0, 32'd0, word);
      for (int i = 0; i < 16; i++) word[127 - 8*i -: 8] = header[32*row + 16 + i];
      command(SLICE, 8'd1, 8'd3, 16'(row), 32'd0, word);
    end

    word = '0;
    word[127:96] = disc;
    word[84:82] = 3'd1;
    word[81:62] = label;
    command(SLICE, 8'd1, 8'd1, 16'(SESSION), 32'd0, word);

    word = '0;
    word[31:24] = 8'(SESSION);
    word[23:0] = 24'(label);
    command(SLICE, 8'd1, 8'd4, 16'd0, disc, word);

    word = '0;
    word[0] = 1'b1;
    word[2:1] = 2'd1;
    word[64:42] = 23'd1;
    command(SLICE, 8'd1, 8'd0, 16'(SESSION), 32'd0, word);

    // A record that brings the session to Init, then a punt
    send_frame(record_frame(label, 32'h0BAD_CAFE, disc, 2'd1));
    repeat (40) @(posedge clk);
    send_frame(record_frame(label, 32'h0BAD_CAFF, 32'd0, 2'd1));
    repeat (40) @(posedge clk);

    // Ticks wake the session for a transmit
    for (int i = 0; i < 3; i++) begin
      pulse_tick();
      repeat (60) @(posedge clk);
    end

    while (edge_number < RUN_EDGES) @(posedge clk);
    $display("xcheck: edge %0d, %0d of %0d responses, %0d punts, %0d transmits, %0d events", edge_number,
             responses, commands, punts, transmits, events_out);
    if (responses != commands || punts < 1 || transmits < 1 || events_out < 1) begin
      $display("XCHECK FAIL traffic %0d (the run did not carry the traffic it sent)", edge_number);
      failures++;
    end
    if (failures != 0) $fatal(1, "four-state check failed");
    $display("XCHECK PASS");
    $finish;
  end

endmodule
