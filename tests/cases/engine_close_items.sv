// Items 3 edges apart from the engine's record bank

`define CLOSE_SLICE(n) latency_tb.dut.g_slice[n].u_slice

module engine_close_items;

`ifdef NUM_SLICES
  localparam int SLICES = `NUM_SLICES;
`else
  localparam int SLICES = 6;
`endif

  // The probe's phase CONFIG, the third of its cases, follows the floods
  localparam int CONFIG_PHASE = 2;
  localparam int CREDIT_TIMEOUT = 100;
  localparam int RESPONSE_TIMEOUT = 400;

  int failures = 0;
  int close_items[SLICES];
  int last_item[SLICES];
  int dropped[SLICES];

  function automatic void fail(string text);
    $display("CLOSE FAIL %s", text);
    failures++;
  endfunction

  // Give the front ends' reset marks a known start value, so that their checks open
  for (genvar s = 0; s < SLICES; s++) begin : g_mark
    initial begin
      force `CLOSE_SLICE(s).u_rx_in.reset_mark = 16'h0000;
      force `CLOSE_SLICE(s).u_rx_in.u_lookup.reset_mark = 16'h0000;
      #0.25;
      release `CLOSE_SLICE(s).u_rx_in.reset_mark;
      release `CLOSE_SLICE(s).u_rx_in.u_lookup.reset_mark;
    end

    // count the items that reach the slice less than 4 edges after the one before
    initial last_item[s] = -100;

    always @(posedge latency_tb.clk) begin
      if (`CLOSE_SLICE(s).rec_valid === 1'b1) begin
        if (latency_tb.cycle - last_item[s] < 4) close_items[s]++;
        last_item[s] = latency_tb.cycle;
      end
    end

    // follow lookup_misses, counter 1 of the slice's configuration unit
    // The probe's sessions are all in the hash ways, so each count is an item dropped at a full
    // record buffer.
    always @(posedge latency_tb.clk) dropped[s] = int'(`CLOSE_SLICE(s).u_cfg.counter[1]);
  end

  // After the floods, wait for every credit and for the answer to the first command
  initial begin
    int start;
    int tag;
    int broken;
    int drops;
    string counts;

    wait (int'(latency_tb.phase) == CONFIG_PHASE);
    start = latency_tb.cycle;
    broken = 0;
    foreach (close_items[s]) broken += close_items[s];
    $display("close: %0d items reached a slice less than 4 edges after the one before, by edge %0d", broken, start);
    if (broken == 0) fail("the bank kept every item 4 edges apart");

    // the dropped items counted
    drops = 0;
    foreach (dropped[s]) drops += dropped[s];
    $display("close: the slices counted %0d items dropped at a full record buffer", drops);
    if (drops < 1 || drops > broken) fail($sformatf("%0d items counted as dropped, not 1 to %0d", drops, broken));

    // every slice's credits back at the bank
    while (latency_tb.dut.u_rec_bank.credit_full !== 1'b1 && latency_tb.cycle < start + CREDIT_TIMEOUT)
      @(posedge latency_tb.clk);
    counts = "";
    for (int s = 0; s < SLICES; s++) counts = {counts, $sformatf(" %0d", latency_tb.dut.u_rec_bank.credit_count[s])};
    $display("close: credits held at edge %0d:%s", latency_tb.cycle, counts);
    if (latency_tb.dut.u_rec_bank.credit_full !== 1'b1)
      fail($sformatf("credits not back at 4 for every slice %0d edges after the floods", CREDIT_TIMEOUT));

    // the first configuration command of the phase taken and answered
    tag = -1;
    while (tag < 0 && latency_tb.cycle < start + RESPONSE_TIMEOUT) begin
      foreach (latency_tb.items[i])
        if (tag < 0 && int'(latency_tb.items[i].phase) == CONFIG_PHASE && !latency_tb.items[i].record)
          tag = int'(latency_tb.items[i].key[15:0]);
      if (tag < 0) @(posedge latency_tb.clk);
    end
    while (tag >= 0 && !latency_tb.response_status.exists(tag) && latency_tb.cycle < start + RESPONSE_TIMEOUT)
      @(posedge latency_tb.clk);
    if (tag < 0 || !latency_tb.response_status.exists(tag)) begin
      fail($sformatf("no configuration command answered %0d edges after the floods", RESPONSE_TIMEOUT));
    end else begin
      $display("close: command 0x%04x answered with status %0d by edge %0d", tag, latency_tb.response_status[tag],
               latency_tb.cycle);
      if (latency_tb.response_status[tag] > 8'd1) fail("the command was refused");
    end

    if (failures == 0) $display("CLOSE PASS");
    $finish;
  end

endmodule
