// Transmit merge node

module tx_node #(
  parameter int SOUTH_SLICE = 0,
  parameter int EAST_SLICES = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         up_valid,
  output logic         up_ready,
  input  logic [255:0] up_data,
  input  logic [31:0]  up_keep,
  input  logic         up_last,
  input  logic         up_user,
  input  logic [2:0]   up_source,

  input  logic         south_valid,
  output logic         south_ready,
  input  logic [255:0] south_data,
  input  logic [31:0]  south_keep,
  input  logic         south_last,
  input  logic         south_user,

  input  logic         north_valid,
  output logic         north_ready,
  input  logic [255:0] north_data,
  input  logic [31:0]  north_keep,
  input  logic         north_last,
  input  logic         north_user,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [31:0]  out_keep,
  output logic         out_last,
  output logic         out_user,
  output logic [2:0]   out_source
);

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  keep;
    logic         last;
    logic         user;
    logic [2:0]   source;
  } beat_t;

  // request vector positions
  localparam int SOUTH = 0;
  localparam int NORTH = 1;
  localparam int UP    = 2;

  // Share the output by beats with a deficit round robin. Each slice input
  // earns QUANTUM beats per round and the upstream input earns QUANTUM for
  // every slice east of here. A frame is charged as its beats leave, so a
  // deficit can run negative by up to one frame less a beat.
  localparam int QUANTUM       = 8;
  localparam int DEFICIT_BITS  = 8;
  localparam logic signed [DEFICIT_BITS-1:0] SLICE_QUANTUM = DEFICIT_BITS'(QUANTUM);
  localparam logic signed [DEFICIT_BITS-1:0] UP_QUANTUM    = DEFICIT_BITS'(QUANTUM * EAST_SLICES);

  beat_t south_beat;
  beat_t north_beat;
  beat_t up_beat;
  beat_t chosen_beat;
  beat_t main_beat;
  beat_t skid_beat;

  logic [2:0] valid_in;
  logic [2:0] last_in;
  logic [2:0] ready_q;
  logic [2:0] owner_q;
  logic [2:0] owner_next;
  logic [2:0] request;
  logic [2:0] pick;
  logic [2:0] last_pick_q;
  logic [2:0] positive;
  logic [2:0] eligible;
  logic [2:0] candidate;
  logic [2:0] take;

  logic       in_packet_q;
  logic       transfer;
  logic       transfer_last;
  logic       owner_waiting;
  logic       choosing;
  logic       replenish;

  logic signed [DEFICIT_BITS-1:0] deficit_q   [3];
  logic signed [DEFICIT_BITS-1:0] deficit_now [3];
  logic signed [DEFICIT_BITS-1:0] quantum     [3];

  logic       main_valid;
  logic       skid_valid;
  logic       skid_valid_next;
  logic       refill;

  assign south_beat = '{data: south_data, keep: south_keep, last: south_last, user: south_user, source: 3'(SOUTH_SLICE)};
  assign north_beat = '{data: north_data, keep: north_keep, last: north_last, user: north_user, source: 3'(SOUTH_SLICE + 1)};
  assign up_beat    = '{data: up_data, keep: up_keep, last: up_last, user: up_user, source: up_source};

  assign valid_in = {up_valid, north_valid, south_valid};
  assign last_in  = {up_last, north_last, south_last};

  assign south_ready = ready_q[SOUTH];
  assign north_ready = ready_q[NORTH];
  assign up_ready    = ready_q[UP];

  // accept a beat from the owner
  assign take          = owner_q & valid_in & ready_q;
  assign transfer      = |take;
  assign transfer_last = |(take & last_in);

  // The owner of a new packet is chosen while the previous packet's last beat
  // leaves, before its input shows whether more follows. It is assumed to have
  // more, and an owner found idle at the start of its packet is replaced.
  assign owner_waiting = |(owner_q & valid_in);

  always_comb begin
    if (transfer_last)
      request = valid_in | owner_q;
    else
      request = valid_in;
  end

  // charge each beat to its input
  assign quantum[SOUTH] = SLICE_QUANTUM;
  assign quantum[NORTH] = SLICE_QUANTUM;
  assign quantum[UP]    = UP_QUANTUM;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      deficit_now[i] = deficit_q[i] - DEFICIT_BITS'(take[i]);
      positive[i]    = deficit_now[i] > 0;
    end
  end

  // start a new round when no request has beats left
  assign eligible  = request & positive;
  assign replenish = choosing && (|request) && !(|eligible);
  assign candidate = replenish ? request : eligible;

  // rotate priority past the last pick
  always_comb begin
    pick = '0;
    if (last_pick_q[SOUTH]) begin
      if (candidate[NORTH])
        pick[NORTH] = 1'b1;
      else if (candidate[UP])
        pick[UP] = 1'b1;
      else if (candidate[SOUTH])
        pick[SOUTH] = 1'b1;
    end else if (last_pick_q[NORTH]) begin
      if (candidate[UP])
        pick[UP] = 1'b1;
      else if (candidate[SOUTH])
        pick[SOUTH] = 1'b1;
      else if (candidate[NORTH])
        pick[NORTH] = 1'b1;
    end else begin
      if (candidate[SOUTH])
        pick[SOUTH] = 1'b1;
      else if (candidate[NORTH])
        pick[NORTH] = 1'b1;
      else if (candidate[UP])
        pick[UP] = 1'b1;
    end
  end

  // hold the owner for the whole packet
  assign choosing   = transfer_last || !(in_packet_q || owner_waiting);
  assign owner_next = choosing ? pick : owner_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_q     <= '0;
      last_pick_q <= '0;
      in_packet_q <= 1'b0;
      ready_q     <= '0;
      for (int i = 0; i < 3; i++)
        deficit_q[i] <= '0;
    end else begin
      owner_q <= owner_next;
      if (choosing && (|pick))
        last_pick_q <= pick;
      for (int i = 0; i < 3; i++)
        deficit_q[i] <= (replenish && request[i]) ? deficit_now[i] + quantum[i] : deficit_now[i];
      if (transfer)
        in_packet_q <= !transfer_last;
      ready_q <= owner_next & {3{!skid_valid_next}};
    end
  end

  // select the owner's beat
  always_comb begin
    chosen_beat = up_beat;
    if (owner_q[SOUTH])
      chosen_beat = south_beat;
    else if (owner_q[NORTH])
      chosen_beat = north_beat;
  end

  // output register with one skid entry
  assign refill = (main_valid && out_ready) || !main_valid;

  always_comb begin
    if (refill)
      skid_valid_next = skid_valid && transfer;
    else
      skid_valid_next = skid_valid || transfer;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (refill)
        main_valid <= skid_valid || transfer;
      skid_valid <= skid_valid_next;
    end
  end

  // Load the skid entry on every edge while it is empty, so that one mux serves
  // both registers. No beat is taken while the entry is full, because ready_q
  // is low whenever skid_valid is high.
  beat_t next_beat;

  assign next_beat = skid_valid ? skid_beat : chosen_beat;

  always_ff @(posedge clk) begin
    if (refill && (skid_valid || transfer))
      main_beat <= next_beat;
    skid_beat <= next_beat;
  end

  assign out_valid  = main_valid;
  assign out_data   = main_beat.data;
  assign out_keep   = main_beat.keep;
  assign out_last   = main_beat.last;
  assign out_user   = main_beat.user;
  assign out_source = main_beat.source;

  // design rules
  // enable the checks after a reset
  // A random start state can hold any value in the staged reset, so the
  // checks wait for a mark that only the reset writes.
  logic [15:0] reset_mark;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_mark <= 16'hA5C3;
  end

  one_owner : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_mark != 16'hA5C3)
    $onehot0(owner_q));

  no_overrun : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_mark != 16'hA5C3)
    transfer |-> !skid_valid);

  for (genvar i = 0; i < 3; i++) begin : g_deficit_check
    deficit_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_mark != 16'hA5C3)
      deficit_q[i] >= -DEFICIT_BITS'(QUANTUM) && deficit_q[i] <= quantum[i]);
  end

endmodule
