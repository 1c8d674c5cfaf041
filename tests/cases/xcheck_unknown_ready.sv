// Unknown evs_ready while an event is offered

module xcheck_unknown_ready;

  // Drive evs_ready unknown for one cycle on the first event
  initial begin
    wait (xcheck_slice_tb.evs_valid === 1'b1);
    force xcheck_slice_tb.evs_ready = 1'bx;
    @(posedge xcheck_slice_tb.clk);
    release xcheck_slice_tb.evs_ready;
    xcheck_slice_tb.evs_ready = 1'b1;
    $display("xcheck: edge %0d, evs_ready was driven unknown for one cycle", xcheck_slice_tb.edge_number);
  end

endmodule
