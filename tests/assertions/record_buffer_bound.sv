// Record buffer occupancy bound
`timescale 1ns/1ps

module record_buffer_bound (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] count,
  input logic       head_take
);

  localparam int RESET_EDGES = 8;

  // open the checks after a whole reset of the front end
  // The front end's own reset mark is not used, because it stays unknown through the reset in a
  // run that starts from unknown values.
  int  low_edges = 0;
  logic checks_on;

  always_ff @(posedge clk) begin
    if (rst_n === 1'b0)
      low_edges <= (low_edges < RESET_EDGES) ? low_edges + 1 : RESET_EDGES;
    else if (rst_n !== 1'b1 || low_edges < RESET_EDGES)
      low_edges <= 0;
  end

  assign checks_on = rst_n === 1'b1 && low_edges == RESET_EDGES;

  // count the items issued and the most held at once
  int items = 0;
  int most = 0;

  always_ff @(posedge clk) begin
    if (checks_on) begin
      if (int'(count) > most) most <= int'(count);
      if (head_take) items <= items + 1;
    end
  end

  buffer_one_item : assert property (@(posedge clk) disable iff (!checks_on) count <= 3'd1)
    else $error("record buffer holds %0d items", $sampled(count));

  buffer_item_leaves : assert property (@(posedge clk) disable iff (!checks_on) count != 3'd0 |-> head_take)
    else $error("record buffer keeps an item past its R4");

  final $display("ASSERT buffer %m: %0d items issued, at most %0d held", items, most);

endmodule

bind sl_rx_in record_buffer_bound u_buffer_bound (
  .clk       (clk),
  .rst_n     (rst_n),
  .count     (count),
  .head_take (head_take)
);
