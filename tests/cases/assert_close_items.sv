// Records 3 edges apart on the record bus

module assert_close_items;

  // Send the first 12 records of the flood 3 edges apart, then keep the rule again
  initial begin
    wait (assert_slice_tb.setup_done);
    assert_slice_tb.spacing = 3;
    $display("assert: records 3 edges apart from edge %0d", assert_slice_tb.edge_number);
    wait (assert_slice_tb.items_sent >= assert_slice_tb.configs_sent + 12);
    assert_slice_tb.spacing = 4;
  end

endmodule
