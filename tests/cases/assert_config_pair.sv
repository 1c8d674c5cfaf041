// Configuration items sent without all four credits

module assert_config_pair;

  // Mix configuration items into the flood and send each one on any credit
  initial begin
    wait (assert_slice_tb.setup_done);
    assert_slice_tb.config_rule = 1'b0;
    assert_slice_tb.flood_configs = 50;
    $display("assert: configuration items on any credit from edge %0d", assert_slice_tb.edge_number);
  end

endmodule
