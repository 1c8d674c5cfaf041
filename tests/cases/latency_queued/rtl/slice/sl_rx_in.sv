// Record bus receive front end

module sl_rx_in
  import bfd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rec_valid,
  input  logic [1:0]   rec_op,
  input  logic [7:0]   rec_bucket0,
  input  logic [7:0]   rec_bucket1,
  input  logic [191:0] rec_data,
  // The encapsulation and IP version bits of rec_meta are not used inside the slice.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [27:0]  rec_meta,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         crd_return,

  input  logic         init_busy,
  input  logic [7:0]   init_addr,

  output logic         head_valid,
  output logic [1:0]   head_op,
  output logic [7:0]   head_session,
  output logic [191:0] head_data,
  input  logic         head_take,

  output logic         lookup_hit,
  output logic         lookup_miss
);

  // enable the checks after a reset
  // From a random start state the staging flops can pulse the staged reset for a
  // few edges before the real reset arrives, while the record bus still carries
  // values from that state. The mark counts low edges behind a fixed prefix and is
  // complete only after the minimum reset of 8 edges, so such a pulse opens no check.
  localparam logic [11:0] MARK_PREFIX = 12'hA5C;
  localparam logic [15:0] MARK_DONE   = {MARK_PREFIX, 4'd8};

  logic [15:0] reset_mark;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (reset_mark[15:4] != MARK_PREFIX)
        reset_mark <= {MARK_PREFIX, 4'd1};
      else if (reset_mark[3:0] < 4'd8)
        reset_mark <= reset_mark + 16'd1;
    end else if (reset_mark != MARK_DONE) begin
      reset_mark <= 16'd0;
    end
  end

  localparam int DEPTH = RECORD_CREDITS;

  // wait for the memory clear
  logic clear_started;
  logic clear_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_started <= 1'b0;
    end else if (init_busy) begin
      clear_started <= 1'b1;
    end
  end

  assign clear_done = clear_started && !init_busy;

  // register the record bus pins
  logic         pin_valid;
  logic [1:0]   pin_op;
  logic [7:0]   pin_bucket0;
  logic [7:0]   pin_bucket1;
  logic [191:0] pin_data;
  logic [23:0]  pin_check;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= rec_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_op      <= rec_op;
    pin_bucket0 <= rec_bucket0;
    pin_bucket1 <= rec_bucket1;
    pin_data    <= rec_data;
    pin_check   <= rec_meta[META_CHECK_HI:META_CHECK_LO];
  end

  // look up the discriminator
  logic         result_valid;
  logic         result_keep;
  logic [1:0]   result_op;
  logic [7:0]   result_session;
  logic [191:0] result_data;

  sl_lookup u_lookup (
    .clk            (clk),
    .rst_n          (rst_n),
    .init_busy      (init_busy),
    .init_addr      (init_addr),
    .item_valid     (pin_valid),
    .item_op        (pin_op),
    .item_bucket0   (pin_bucket0),
    .item_bucket1   (pin_bucket1),
    .item_data      (pin_data),
    .item_check     (pin_check),
    .result_valid   (result_valid),
    .result_keep    (result_keep),
    .result_op      (result_op),
    .result_session (result_session),
    .result_data    (result_data)
  );

  logic result_drop;

  assign result_drop = result_valid && !result_keep;

  // count the lookup outcomes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_hit  <= 1'b0;
      lookup_miss <= 1'b0;
    end else begin
      lookup_hit  <= result_keep && result_op == OP_RECORD;
      lookup_miss <= result_drop && result_op == OP_RECORD;
    end
  end

  // track the buffer occupancy
  // Entry 0 is the head, so the head outputs come straight from registers.
  logic [2:0] count;
  logic [2:0] count_next;
  logic [1:0] write_index;

  assign count_next  = count + {2'd0, result_keep} - {2'd0, head_take};
  assign write_index = count[1:0] - {1'b0, head_take};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count      <= 3'd0;
      head_valid <= 1'b0;
    end else begin
      count      <= count_next;
      head_valid <= count_next != 3'd0;
    end
  end

  // shift out the head and append the result
  // Every result is written into the first free entry, kept or not, so the hit decision drives only
  // the count and stays off the enables of the wide data registers.
  logic [DEPTH-1:0][1:0]   entry_op;
  logic [DEPTH-1:0][7:0]   entry_session;
  logic [DEPTH-1:0][191:0] entry_data;

  always_ff @(posedge clk) begin
    if (head_take) begin
      entry_op[DEPTH-2:0]      <= entry_op[DEPTH-1:1];
      entry_session[DEPTH-2:0] <= entry_session[DEPTH-1:1];
      entry_data[DEPTH-2:0]    <= entry_data[DEPTH-1:1];
    end
    if (result_valid) begin
      entry_op[write_index]      <= result_op;
      entry_session[write_index] <= result_session;
      entry_data[write_index]    <= result_data;
    end
  end

  assign head_op      = entry_op[0];
  assign head_session = entry_session[0];
  assign head_data    = entry_data[0];

  // register the frees
  // crd_return follows a free by two edges, the credit latency that the spine counts on.
  logic free_take;
  logic free_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_take <= 1'b0;
      free_drop <= 1'b0;
    end else begin
      free_take <= head_take;
      free_drop <= result_drop;
    end
  end

  // return credits one per cycle
  // Four credits wait from reset and go back once the clear has finished. A freed entry and a
  // dropped record can meet in one cycle, so the surplus waits in the pending count.
  logic [2:0] pending;
  logic [2:0] credit_total;

  assign credit_total = pending + {2'd0, free_take} + {2'd0, free_drop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending    <= 3'(DEPTH);
      crd_return <= 1'b0;
    end else if (clear_done && credit_total != 3'd0) begin
      pending    <= credit_total - 3'd1;
      crd_return <= 1'b1;
    end else begin
      pending    <= credit_total;
      crd_return <= 1'b0;
    end
  end

  // check the credit rules
  always_ff @(posedge clk) begin
    if (rst_n && reset_mark == MARK_DONE) begin
      assert (!head_take || head_valid)
        else $error("head taken from an empty record buffer");
      assert (!result_keep || count_next <= 3'(DEPTH))
        else $error("record buffer overflow");
      assert ({3'd0, pin_valid} + {3'd0, result_valid} + {1'b0, count} + {1'b0, credit_total} <= 4'(DEPTH))
        else $error("record bus item sent without a credit");
    end
  end

endmodule
