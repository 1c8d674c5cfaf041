// Record bus bank

module rec_bank
  import bfd_pkg::*;
#(
  parameter int NUM_SLICES = 8,
  parameter int EAST_FIRST = NUM_SLICES
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  hs_valid,
  output logic                  hs_ready,
  input  logic [2:0]            hs_slice,
  input  logic [1:0]            hs_op,
  input  logic [7:0]            hs_bucket0,
  input  logic [7:0]            hs_bucket1,
  input  logic [191:0]          hs_data,
  input  logic [27:0]           hs_meta,

  output logic [NUM_SLICES-1:0] rec_valid,
  output logic [1:0]            rec_op,
  output logic [7:0]            rec_bucket0,
  output logic [7:0]            rec_bucket1,
  output logic [191:0]          rec_data,
  output logic [27:0]           rec_meta,
  input  logic [NUM_SLICES-1:0] crd_return,

  input  logic                  tick,
  output logic                  slice_tick,
  output logic                  slice_rst_n,

  // east half bank, for slices EAST_FIRST and up
  output logic [1:0]            east_op,
  output logic [7:0]            east_bucket0,
  output logic [7:0]            east_bucket1,
  output logic [191:0]          east_data,
  output logic [27:0]           east_meta,
  output logic                  east_tick,
  output logic                  east_rst_n,

  output logic [NUM_SLICES-1:0][2:0] credit_count,
  output logic                  credit_one,
  output logic                  credit_two,
  output logic [NUM_SLICES-1:0] slice_full,
  output logic [NUM_SLICES-1:0] slice_regains
);

  // enable the checks after a reset
  // A random start state can hold any value in the staged reset, so the
  // checks wait for a mark that only the reset writes.
  logic [15:0] reset_mark;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_mark <= 16'hA5C3;
  end

  typedef struct packed {
    logic [2:0]   slice;
    logic [1:0]   op;
    logic [7:0]   bucket0;
    logic [7:0]   bucket1;
    logic [191:0] data;
    logic [27:0]  meta;
  } item_t;

  // Look up slices by the full 3-bit field. Numbers at and above NUM_SLICES
  // read as closed, so an item addressed there is never sent.
  localparam int SLICE_INDEXES = 8;

  item_t incoming;
  item_t main_item;
  item_t skid_item;

  logic  main_valid;
  logic  skid_valid;
  logic  skid_valid_next;
  logic  push;
  logic  refill;
  logic  send;

  logic [NUM_SLICES-1:0]    has_credit;
  logic [NUM_SLICES-1:0]    config_hold;
  logic [SLICE_INDEXES-1:0] slice_open;
  logic [NUM_SLICES-1:0]    credit_taken;
  logic [NUM_SLICES-1:0]    crd_return_q;

  assign incoming = '{
    slice:   hs_slice,
    op:      hs_op,
    bucket0: hs_bucket0,
    bucket1: hs_bucket1,
    data:    hs_data,
    meta:    hs_meta
  };

  // T5 register with one skid entry behind the registered ready
  assign push   = hs_valid && hs_ready;
  assign refill = send || !main_valid;

  always_comb begin
    if (refill)
      skid_valid_next = skid_valid && push;
    else
      skid_valid_next = skid_valid || push;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      hs_ready   <= 1'b0;
    end else begin
      if (refill)
        main_valid <= skid_valid || push;
      skid_valid <= skid_valid_next;
      hs_ready   <= !skid_valid_next;
    end
  end

  // Load the skid entry on every edge while it is empty, so that one mux serves
  // both registers. No item is taken while the entry is full, because hs_ready
  // is low whenever skid_valid is high.
  item_t next_item;

  assign next_item = skid_valid ? skid_item : incoming;

  always_ff @(posedge clk) begin
    if (refill && (skid_valid || push))
      main_item <= next_item;
    skid_item <= next_item;
  end

  // check credit and the empty cycle after a configuration item
  always_comb begin
    slice_open = '0;
    for (int s = 0; s < NUM_SLICES; s++)
      slice_open[s] = has_credit[s] && !config_hold[s];
  end

  assign send       = main_valid && slice_open[main_item.slice];

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_taken
    assign credit_taken[s] = send && (main_item.slice == 3'(s));
  end

  // T6 bank: valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid   <= '0;
      config_hold <= '0;
    end else begin
      rec_valid   <= credit_taken;
      config_hold <= (main_item.op != OP_RECORD) ? credit_taken : '0;
    end
  end

  // T6 bank: shared fields
  // Load the bank on every edge. T5 holds each item up to the edge that sends
  // it, so the bank carries the item whenever a slice's rec_valid is high.
  // Keep the complement of each field, because the kit's flops have only an
  // inverted output and a true copy costs an inverter before and after each.
  logic [1:0]   rec_op_n;
  logic [7:0]   rec_bucket0_n;
  logic [7:0]   rec_bucket1_n;
  logic [191:0] rec_data_n;
  logic [27:0]  rec_meta_n;

  always_ff @(posedge clk) begin
    rec_op_n      <= ~main_item.op;
    rec_bucket0_n <= ~main_item.bucket0;
    rec_bucket1_n <= ~main_item.bucket1;
    rec_data_n    <= ~main_item.data;
    rec_meta_n    <= ~main_item.meta;
  end

  assign rec_op      = ~rec_op_n;
  assign rec_bucket0 = ~rec_bucket0_n;
  assign rec_bucket1 = ~rec_bucket1_n;
  assign rec_data    = ~rec_data_n;
  assign rec_meta    = ~rec_meta_n;

  // T6 bank: the east half's copy
  // Its registers load on the same edges as the west half's, so both
  // halves are one stage and every slice sees the same cycle.
  logic [1:0]   east_op_n;
  logic [7:0]   east_bucket0_n;
  logic [7:0]   east_bucket1_n;
  logic [191:0] east_data_n;
  logic [27:0]  east_meta_n;

  if (EAST_FIRST < NUM_SLICES) begin : g_east
    always_ff @(posedge clk) begin
      east_op_n      <= ~main_item.op;
      east_bucket0_n <= ~main_item.bucket0;
      east_bucket1_n <= ~main_item.bucket1;
      east_data_n    <= ~main_item.data;
      east_meta_n    <= ~main_item.meta;
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        east_tick <= 1'b0;
      else
        east_tick <= tick;
    end

    always_ff @(posedge clk)
      east_rst_n <= rst_n;
  end else begin : g_west_only
    assign east_op_n      = '1;
    assign east_bucket0_n = '1;
    assign east_bucket1_n = '1;
    assign east_data_n    = '1;
    assign east_meta_n    = '1;
    assign east_tick      = 1'b0;
    assign east_rst_n     = 1'b0;
  end

  assign east_op      = ~east_op_n;
  assign east_bucket0 = ~east_bucket0_n;
  assign east_bucket1 = ~east_bucket1_n;
  assign east_data    = ~east_data_n;
  assign east_meta    = ~east_meta_n;

  // count credits per slice
  always_ff @(posedge clk) begin
    if (!rst_n)
      crd_return_q <= '0;
    else
      crd_return_q <= crd_return;
  end

  logic [NUM_SLICES-1:0][2:0] count_next;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_credit
    assign count_next[s] = credit_count[s] + {2'd0, crd_return_q[s]} - {2'd0, credit_taken[s]};

    always_ff @(posedge clk) begin
      if (!rst_n)
        credit_count[s] <= 3'd0;
      else
        credit_count[s] <= count_next[s];
    end

    assign has_credit[s] = credit_count[s] != 3'd0;

    credit_limit : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_mark != 16'hA5C3)
      credit_count[s] <= 3'(RECORD_CREDITS));
  end

  // flag the credits of all slices for the receive gate
  // The flags hold the counts after the edge that loads them, so the gate in rx_parse
  // reads the credits after edge b - 2 for a beat at edge b.
  logic all_one;
  logic all_two;

  always_comb begin
    all_one = 1'b1;
    all_two = 1'b1;
    for (int s = 0; s < NUM_SLICES; s++) begin
      all_one = all_one && count_next[s] != 3'd0;
      all_two = all_two && count_next[s] >= 3'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_one <= 1'b0;
      credit_two <= 1'b0;
    end else begin
      credit_one <= all_one;
      credit_two <= all_two;
    end
  end

  // flag the credits of each slice for waiting configuration commands
  // A slice returns the credit of a record sent at edge e into the count at e + 5
  // unless its event FIFO holds it back, so a slice regains all its credits on its
  // own when the missing ones were taken by records at the last 5 edges.
  logic [NUM_SLICES-1:0][3:0] taken_q;
  logic                       record_sent;

  assign record_sent = main_item.op == OP_RECORD;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_flags
    logic record_taken;
    logic in_flight;

    assign record_taken = credit_taken[s] && record_sent;
    assign in_flight = |{taken_q[s], record_taken};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        taken_q[s] <= 4'd0;
        slice_full[s] <= 1'b0;
        slice_regains[s] <= 1'b0;
      end else begin
        taken_q[s] <= {taken_q[s][2:0], record_taken};
        slice_full[s] <= count_next[s] == 3'(RECORD_CREDITS);
        slice_regains[s] <= count_next[s] == 3'(RECORD_CREDITS)
                         || count_next[s] == 3'(RECORD_CREDITS - 1) && in_flight;
      end
    end
  end

  // The flag of all slices full has no load in the design. The testbenches wait
  // on it before they send a burst of configuration items.
  // verilator lint_off UNUSEDSIGNAL
  logic credit_full;
  // verilator lint_on UNUSEDSIGNAL

  assign credit_full = &slice_full;

  // distribute tick and reset
  always_ff @(posedge clk) begin
    if (!rst_n)
      slice_tick <= 1'b0;
    else
      slice_tick <= tick;
  end

  always_ff @(posedge clk)
    slice_rst_n <= rst_n;

  // checks on the incoming stream
  slice_in_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_mark != 16'hA5C3)
    hs_valid |-> int'(hs_slice) < NUM_SLICES);

  op_defined : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_mark != 16'hA5C3)
    hs_valid |-> hs_op != 2'd3);

  item_never_waits : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_mark != 16'hA5C3)
    main_valid |-> send);

  stable_until_taken : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_mark != 16'hA5C3)
    hs_valid && !hs_ready |=> hs_valid && $stable(incoming));

endmodule
