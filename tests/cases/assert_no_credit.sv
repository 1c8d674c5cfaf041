// Records sent without a credit while events are held

module assert_no_credit;

  // Hold evs_ready low through the flood and ignore the credit count
  // The run ends 3 edges after the first record without a credit, because the traffic after it
  // breaks the slice's event count too.
  initial begin
    wait (assert_slice_tb.setup_done);
    assert_slice_tb.credit_rule = 1'b0;
    assert_slice_tb.hold_events = 1'b1;
    $display("assert: records sent on no credit, events held from edge %0d", assert_slice_tb.edge_number);
    wait (assert_slice_tb.credits < 0);
    $display("assert: record sent with no credit at edge %0d", assert_slice_tb.edge_number);
    repeat (3) @(negedge assert_slice_tb.clk);
    $finish;
  end

endmodule
