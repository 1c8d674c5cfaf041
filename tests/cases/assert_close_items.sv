// Records 3 edges apart on the record bus

module assert_close_items;

  localparam int CLOSE_RECORDS = 12;
  localparam int CREDIT_TIMEOUT = 200;
  localparam int CONFIG_TIMEOUT = 4000;

  int failures = 0;
  int configs_before = 0;
  bit credits_back = 1'b0;
  bit config_answered = 1'b0;

  function automatic void fail(string text);
    $display("CLOSE FAIL %s", text);
    failures++;
  endfunction

  // Send the first 12 records of the flood 3 edges apart, then keep the rule again
  initial begin
    int start;
    wait (assert_slice_tb.setup_done);
    assert_slice_tb.spacing = 3;
    $display("assert: records 3 edges apart from edge %0d", assert_slice_tb.edge_number);
    wait (assert_slice_tb.items_sent >= assert_slice_tb.configs_sent + CLOSE_RECORDS);
    assert_slice_tb.spacing = 4;
    start = assert_slice_tb.edge_number;
    configs_before = assert_slice_tb.configs_sent;
    $display("close: %0d records sent 3 edges apart by edge %0d", CLOSE_RECORDS, start);

    // wait for all 4 credits
    while (assert_slice_tb.credits != assert_slice_tb.CREDITS && assert_slice_tb.edge_number < start + CREDIT_TIMEOUT)
      @(negedge assert_slice_tb.clk);
    credits_back = assert_slice_tb.credits == assert_slice_tb.CREDITS;
    if (credits_back) $display("close: all 4 credits back at edge %0d", assert_slice_tb.edge_number);
    else fail($sformatf("%0d credits held %0d edges after the close records", assert_slice_tb.credits,
                        CREDIT_TIMEOUT));

    // wait for the next configuration item and its response
    start = assert_slice_tb.edge_number;
    while (!(assert_slice_tb.configs_sent > configs_before && assert_slice_tb.responses > configs_before)
           && assert_slice_tb.edge_number < start + CONFIG_TIMEOUT)
      @(negedge assert_slice_tb.clk);
    config_answered = assert_slice_tb.responses > configs_before;
    if (config_answered)
      $display("close: configuration item %0d taken and answered by edge %0d", configs_before + 1,
               assert_slice_tb.edge_number);
    else fail($sformatf("no configuration item answered %0d edges after the close records", CONFIG_TIMEOUT));
  end

  // Check at the end that the dropped records were counted
  // Every session of the bench is in the hash ways, so a record counted in lookup_misses is one
  // that found the record buffer full.
  final begin
    int records;
    records = assert_slice_tb.items_sent - assert_slice_tb.configs_sent;
    if (assert_slice_tb.counted_misses < 0) begin
      fail("the bench read no counters at its end");
    end else begin
      $display("close: %0d records sent, %0d counted as hits and %0d as dropped", records,
               assert_slice_tb.counted_hits, assert_slice_tb.counted_misses);
      if (assert_slice_tb.counted_misses < 1 || assert_slice_tb.counted_misses > CLOSE_RECORDS)
        fail($sformatf("%0d records counted as dropped, not 1 to %0d", assert_slice_tb.counted_misses,
                       CLOSE_RECORDS));
      if (assert_slice_tb.counted_hits + assert_slice_tb.counted_misses != records)
        fail("the hits and drops do not add up to the records sent");
    end
    if (failures == 0 && credits_back && config_answered) $display("CLOSE PASS");
  end

endmodule
