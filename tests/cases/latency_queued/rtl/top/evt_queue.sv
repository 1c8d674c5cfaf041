// Session event queue

module evt_queue #(
  parameter int NUM_SLICES = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [NUM_SLICES-1:0][12:0]  evs_data,
  input  logic [NUM_SLICES-1:0]        evs_valid,
  output logic [NUM_SLICES-1:0]        evs_ready,

  output logic [15:0]                  evt_data,
  output logic                         evt_valid,
  input  logic                         evt_ready,

  output logic                         event_sent
);

  // enable the checks after a reset
  // A random start state can hold any value in the staged reset, so the
  // checks wait for a mark that only the reset writes.
  logic [15:0] reset_mark;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_mark <= 16'hA5C3;
  end

  localparam int COLUMNS = (NUM_SLICES + 1) / 2;
  localparam int DEPTH   = 32;

  // request vector positions
  localparam int SOUTH = 0;
  localparam int NORTH = 1;
  localparam int UP    = 2;

  // Column stages pass events west, one hop per column. Element c is the
  // output of column c, and element COLUMNS stands for the empty east end.
  logic [COLUMNS:0]        stage_valid;
  // The east stage's upstream ready has nothing to drive.
  // verilator lint_off UNUSEDSIGNAL
  logic [COLUMNS:0]        stage_ready;
  // verilator lint_on UNUSEDSIGNAL
  logic [COLUMNS:0][15:0]  stage_item;

  assign stage_valid[COLUMNS] = 1'b0;
  assign stage_item[COLUMNS]  = '0;

  // The round of each column has one position per slice input and one for
  // every slice east of the column, so each slice gets an equal share.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    localparam int SOUTH_SLICE   = 2 * c;
    localparam int NORTH_SLICE   = 2 * c + 1;
    localparam int EAST_SLICES   = NUM_SLICES - NORTH_SLICE - 1 > 0 ? NUM_SLICES - NORTH_SLICE - 1 : 0;
    localparam int LAST_POSITION = EAST_SLICES + 1;

    logic [2:0]  valid_in;
    logic [2:0]  ready_q;
    logic [2:0]  owner_q;
    logic [2:0]  owner_next;
    logic [2:0]  request;
    logic [2:0]  pick;
    logic [2:0]  position_q;
    logic [2:0]  position_next;
    logic [15:0] south_item;
    logic [15:0] north_item;
    logic [15:0] chosen_item;
    logic [15:0] main_item;
    logic [15:0] skid_item;
    logic        transfer;
    logic        choosing;
    logic        main_valid;
    logic        skid_valid;
    logic        skid_valid_next;
    logic        refill;

    // tag each event with its slice
    assign south_item = {3'(SOUTH_SLICE), evs_data[SOUTH_SLICE]};
    assign evs_ready[SOUTH_SLICE] = ready_q[SOUTH];

    if (NORTH_SLICE < NUM_SLICES) begin : g_north
      assign valid_in   = {stage_valid[c+1], evs_valid[NORTH_SLICE], evs_valid[SOUTH_SLICE]};
      assign north_item = {3'(NORTH_SLICE), evs_data[NORTH_SLICE]};
      assign evs_ready[NORTH_SLICE] = ready_q[NORTH];
    end else begin : g_no_north
      assign valid_in   = {stage_valid[c+1], 1'b0, evs_valid[SOUTH_SLICE]};
      assign north_item = '0;
    end

    assign stage_ready[c+1] = ready_q[UP];

    // The next owner is chosen while an event leaves, and the input that sent
    // it is assumed to have another. An owner found idle is replaced.
    assign transfer = |(owner_q & valid_in & ready_q);
    assign choosing = transfer || !(|(owner_q & valid_in));
    assign request  = transfer ? (valid_in | owner_q) : valid_in;

    // pick the next input in the weighted round
    always_comb begin
      pick          = '0;
      position_next = position_q;
      if (position_q == 3'd0) begin
        if (request[SOUTH])
          pick[SOUTH] = 1'b1;
        else if (request[NORTH])
          pick[NORTH] = 1'b1;
        else if (request[UP])
          pick[UP] = 1'b1;
      end else if (position_q == 3'd1) begin
        if (request[NORTH])
          pick[NORTH] = 1'b1;
        else if (request[UP])
          pick[UP] = 1'b1;
        else if (request[SOUTH])
          pick[SOUTH] = 1'b1;
      end else begin
        if (request[UP])
          pick[UP] = 1'b1;
        else if (request[SOUTH])
          pick[SOUTH] = 1'b1;
        else if (request[NORTH])
          pick[NORTH] = 1'b1;
      end

      if (pick[SOUTH])
        position_next = 3'd1;
      else if (pick[NORTH])
        position_next = (LAST_POSITION == 1) ? 3'd0 : 3'd2;
      else if (pick[UP] && position_q < 3'd2)
        position_next = (LAST_POSITION == 2) ? 3'd0 : 3'd3;
      else if (pick[UP])
        position_next = (position_q == 3'(LAST_POSITION)) ? 3'd0 : position_q + 3'd1;
    end

    assign owner_next = choosing ? pick : owner_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owner_q    <= '0;
        position_q <= '0;
        ready_q    <= '0;
      end else begin
        owner_q <= owner_next;
        if (choosing)
          position_q <= position_next;
        ready_q <= owner_next & {3{!skid_valid_next}};
      end
    end

    always_comb begin
      chosen_item = stage_item[c+1];
      if (owner_q[SOUTH])
        chosen_item = south_item;
      else if (owner_q[NORTH])
        chosen_item = north_item;
    end

    // output register with one skid entry
    assign refill = (main_valid && stage_ready[c]) || !main_valid;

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

    always_ff @(posedge clk) begin
      if (refill && skid_valid)
        main_item <= skid_item;
      else if (refill && transfer)
        main_item <= chosen_item;
      if (transfer && (skid_valid || !refill))
        skid_item <= chosen_item;
    end

    assign stage_valid[c] = main_valid;
    assign stage_item[c]  = main_item;

    one_owner : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_mark != 16'hA5C3)
      $onehot0(owner_q));
  end

  // queue storage
  logic [15:0] queue_item [DEPTH];
  logic [4:0]  write_index;
  logic [4:0]  read_index;
  logic [5:0]  queue_count;
  logic [5:0]  queue_count_next;
  logic        queue_ready;
  logic        queue_push;
  logic        queue_pop;

  assign stage_ready[0] = queue_ready;
  assign queue_push     = stage_valid[0] && queue_ready;
  assign queue_pop      = (queue_count != 6'd0) && (!evt_valid || evt_ready);

  always_comb begin
    queue_count_next = queue_count;
    if (queue_push && !queue_pop)
      queue_count_next = queue_count + 6'd1;
    else if (!queue_push && queue_pop)
      queue_count_next = queue_count - 6'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      queue_count <= '0;
      queue_ready <= 1'b0;
    end else begin
      if (queue_push)
        write_index <= write_index + 5'd1;
      if (queue_pop)
        read_index <= read_index + 5'd1;
      queue_count <= queue_count_next;
      queue_ready <= queue_count_next < 6'(DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push)
      queue_item[write_index] <= stage_item[0];
  end

  // output register at the north pins
  always_ff @(posedge clk) begin
    if (!rst_n)
      evt_valid <= 1'b0;
    else if (queue_pop)
      evt_valid <= 1'b1;
    else if (evt_ready)
      evt_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (queue_pop)
      evt_data <= queue_item[read_index];
  end

  // count events for the top registers
  always_ff @(posedge clk) begin
    if (!rst_n)
      event_sent <= 1'b0;
    else
      event_sent <= evt_valid && evt_ready;
  end

  queue_limit : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_mark != 16'hA5C3)
    queue_count <= 6'(DEPTH));

endmodule
