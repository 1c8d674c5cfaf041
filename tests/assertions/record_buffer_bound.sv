// Record buffer occupancy bound
`timescale 1ns/1ps

module record_buffer_bound (
  input logic clk,
  input logic rst_n,
  input logic result_keep,
  input logic head_valid,
  input logic head_take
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

  // count the items issued and those that found the head full
  int items = 0;
  int full = 0;

  always_ff @(posedge clk) begin
    if (checks_on) begin
      if (head_take === 1'b1) items <= items + 1;
      if (result_keep === 1'b1 && head_valid !== 1'b0) full <= full + 1;
    end
  end

  buffer_never_full : assert property (@(posedge clk) disable iff (!checks_on) result_keep |-> !head_valid)
    else $error("item finds the record buffer full");

  buffer_item_leaves : assert property (@(posedge clk) disable iff (!checks_on) head_valid |-> head_take)
    else $error("record buffer keeps an item past its R4");

  final $display("ASSERT buffer %m: %0d items issued, %0d found the buffer full", items, full);

endmodule

bind sl_rx_in record_buffer_bound u_buffer_bound (
  .clk         (clk),
  .rst_n       (rst_n),
  .result_keep (result_keep),
  .head_valid  (head_valid),
  .head_take   (head_take)
);
