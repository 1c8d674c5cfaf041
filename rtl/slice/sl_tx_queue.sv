// Transmit request queue

module sl_tx_queue
  import bfd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         txq_valid,
  output logic         txq_ready,
  input  logic [7:0]   txq_session,
  input  logic [191:0] txq_packet,

  output logic         head_valid,
  output logic [7:0]   head_session,
  output logic [191:0] head_packet,
  input  logic         head_take
);

  // enable the checks after a reset
  // A random start state can hold any value in the staged reset, so the
  // checks wait for a mark that only the reset writes.
  logic [15:0] reset_mark;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_mark <= 16'hA5C3;
  end

  localparam int DEPTH  = 4;
  localparam int FIELDS = 113;
  localparam int WIDTH  = 8 + FIELDS;

  // keep only the packet fields that vary
  // The version, the C, A, D and M bits, the length and the echo interval are the same in every
  // request, so the queue stores none of them and puts them back at its head.
  function automatic logic [FIELDS-1:0] kept_fields(logic [191:0] packet);
    return {packet[REC_DIAG_HI:REC_FINAL], packet[REC_MULT_HI:REC_MULT_LO],
            packet[REC_YOUR_DISC_HI:REC_MIN_RX_LO]};
  endfunction

  function automatic logic [191:0] whole_packet(logic [FIELDS-1:0] fields);
    logic [191:0] packet;
    packet                                 = 192'd0;
    packet[REC_VERSION_HI:REC_VERSION_LO]  = 3'd1;
    packet[REC_DIAG_HI:REC_FINAL]          = fields[112:104];
    packet[REC_CPI]                        = 1'b1;
    packet[REC_MULT_HI:REC_MULT_LO]        = fields[103:96];
    packet[REC_LENGTH_HI:REC_LENGTH_LO]    = 8'd24;
    packet[REC_YOUR_DISC_HI:REC_MIN_RX_LO] = fields[95:0];
    return packet;
  endfunction

  // count the entries
  logic       push;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic [2:0] count_next;

  assign push       = txq_valid && txq_ready;
  assign count_next = count + {2'd0, push} - {2'd0, head_take};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
      txq_ready     <= 1'b0;
      head_valid    <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer  <= read_pointer + {1'b0, head_take};
      count         <= count_next;
      txq_ready     <= count_next != 3'(DEPTH);
      head_valid    <= count_next != 3'd0;
    end
  end

  // store each entry behind its own clock gate
  // My Discriminator arrives as zero and is filled from the tunnel word, so it is not stored.
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {txq_session, kept_fields(txq_packet)};
    end

    assign entry[i] = value;
  end

  // present the head with a zero My Discriminator
  logic [WIDTH-1:0] head_entry;

  assign head_entry   = entry[read_pointer];
  assign head_session = head_entry[WIDTH-1 -: 8];
  assign head_packet  = whole_packet(head_entry[FIELDS-1:0]);

  // check the handshake
  always_ff @(posedge clk) begin
    if (rst_n && reset_mark == 16'hA5C3) begin
      assert (!head_take || head_valid)
        else $error("transmit request taken from an empty queue");
      assert (!txq_valid || txq_packet[159:128] == 32'd0)
        else $error("transmit request with a nonzero My Discriminator");
      assert (!txq_valid || whole_packet(kept_fields(txq_packet)) == txq_packet)
        else $error("transmit request with a packet field that the queue does not keep");
    end
  end

endmodule
