// Slice event FIFO

module sl_evt (
  input  logic        clk,
  input  logic        rst_n,

  output logic        evt_free,
  input  logic        evt_reserve,

  input  logic        evt_push_a,
  input  logic [12:0] evt_data_a,
  input  logic        evt_cancel_a,
  input  logic        evt_push_b,
  input  logic [12:0] evt_data_b,
  input  logic        evt_cancel_b,

  output logic [12:0] evs_data,
  output logic        evs_valid,
  input  logic        evs_ready
);

  // enable the checks after a reset
  // A random start state can hold any value in the staged reset, so the
  // checks wait for a mark that only the reset writes.
  logic [15:0] reset_mark;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_mark <= 16'hA5C3;
  end

  localparam int DEPTH = 8;

  // count occupied and reserved entries
  // The committed count holds occupied plus reserved entries, so a push moves an entry between the
  // two and leaves it unchanged.
  logic       pop;
  logic [3:0] count;
  logic [3:0] count_next;
  logic [3:0] committed;
  logic [3:0] committed_next;

  assign pop            = evs_valid && evs_ready;
  assign count_next     = count - {3'd0, pop} + {3'd0, evt_push_a} + {3'd0, evt_push_b};
  assign committed_next = committed + {3'd0, evt_reserve} - {3'd0, pop}
                        - {3'd0, evt_cancel_a} - {3'd0, evt_cancel_b};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count     <= 4'd0;
      committed <= 4'd0;
      evt_free  <= 1'b1;
      evs_valid <= 1'b0;
    end else begin
      count     <= count_next;
      committed <= committed_next;
      evt_free  <= committed_next < 4'(DEPTH);
      evs_valid <= count_next != 4'd0;
    end
  end

  // place port a ahead of port b
  logic [2:0] index_a;
  logic [2:0] index_b;

  assign index_a = count[2:0] - {2'd0, pop};
  assign index_b = index_a + {2'd0, evt_push_a};

  // shift out the head and append the events
  logic [DEPTH-1:0][12:0] entry_data;

  always_ff @(posedge clk) begin
    if (pop) begin
      entry_data[DEPTH-2:0] <= entry_data[DEPTH-1:1];
    end
    if (evt_push_a) begin
      entry_data[index_a] <= evt_data_a;
    end
    if (evt_push_b) begin
      entry_data[index_b] <= evt_data_b;
    end
  end

  assign evs_data = entry_data[0];

  // check the reservation rules
  logic [3:0] reserved;
  logic [3:0] released;

  assign reserved = committed - count;
  assign released = {3'd0, evt_push_a} + {3'd0, evt_push_b} + {3'd0, evt_cancel_a} + {3'd0, evt_cancel_b};

  always_ff @(posedge clk) begin
    if (rst_n && reset_mark == 16'hA5C3) begin
      assert (!evt_reserve || evt_free)
        else $error("event reserved without a free entry");
      assert (released <= reserved)
        else $error("event pushed or cancelled without a reservation");
      assert (!(evt_push_a && evt_cancel_a) && !(evt_push_b && evt_cancel_b))
        else $error("event pushed and cancelled on one port");
    end
  end

endmodule
