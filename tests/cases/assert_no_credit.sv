// A record sent on no credit after reset

module assert_no_credit;

  localparam bit [1:0] DOWN = 2'd1;

  // Send one record while the slice still keeps its 4 credits from reset
  // A slice returns its credits without event entries, so holding events no longer drains the
  // sender, and the slice keeps credits back only until its memory clear has finished. The run
  // ends 3 edges after the record, because the traffic after it breaks the slice's credit count too.
  initial begin
    wait (assert_slice_tb.rst_n === 1'b1);
    repeat (16) @(negedge assert_slice_tb.clk);
    assert_slice_tb.credit_rule = 1'b0;
    $display("assert: record sent on no credit at edge %0d, %0d credits returned", assert_slice_tb.edge_number,
             assert_slice_tb.credits);
    assert_slice_tb.send_record(0, DOWN);
    repeat (3) @(negedge assert_slice_tb.clk);
    $finish;
  end

endmodule
