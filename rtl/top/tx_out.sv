// Transmit output stage

module tx_out
  import bfd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         chain_valid,
  output logic         chain_ready,
  input  logic [255:0] chain_data,
  input  logic [31:0]  chain_keep,
  input  logic         chain_last,
  input  logic         chain_user,
  input  logic [2:0]   chain_source,

  input  logic         lf_valid,
  output logic         lf_ready,
  input  logic [7:0]   lf_source,
  input  logic [7:0]   lf_kind,
  input  logic [223:0] lf_payload,

  input  logic [47:0]  cp_mac,
  input  logic [47:0]  engine_mac,

  output logic [255:0] tx_tdata,
  output logic [31:0]  tx_tkeep,
  output logic         tx_tlast,
  output logic         tx_tvalid,
  input  logic         tx_tready,

  output logic         frame_sent
);

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  keep;
    logic         last;
    logic         user;
    logic [2:0]   source;
  } chain_beat_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  keep;
    logic         last;
  } out_beat_t;

  typedef struct packed {
    logic [7:0]   source;
    logic [7:0]   kind;
    logic [223:0] payload;
  } local_frame_t;

  chain_beat_t  chain_in;
  chain_beat_t  chain_head;
  chain_beat_t  chain_skid;
  local_frame_t local_in;
  local_frame_t local_frame;
  out_beat_t    header_beat;
  out_beat_t    emit_beat;
  out_beat_t    main_beat;
  out_beat_t    skid_beat;

  logic         chain_head_valid;
  logic         chain_skid_valid;
  logic         chain_skid_valid_next;
  logic         chain_push;
  logic         chain_pop;
  logic         chain_refill;

  logic         local_valid;
  logic         local_valid_next;
  logic         local_push;
  logic         local_pop;

  logic         owner_chain_q;
  logic         owner_local_q;
  logic         header_done_q;
  logic         prefer_local_q;
  logic         idle;
  logic         serve_chain;
  logic         serve_local;
  logic         space;
  logic         emit;
  logic         emit_header;
  logic [7:0]   header_source;
  logic [7:0]   header_kind;

  logic         main_valid;
  logic         skid_valid;
  logic         skid_valid_next;
  logic         refill;

  assign chain_in = '{data: chain_data, keep: chain_keep, last: chain_last, user: chain_user, source: chain_source};
  assign local_in = '{source: lf_source, kind: lf_kind, payload: lf_payload};

  // chain input register with one skid entry
  assign chain_push   = chain_valid && chain_ready;
  assign chain_refill = chain_pop || !chain_head_valid;

  always_comb begin
    if (chain_refill)
      chain_skid_valid_next = chain_skid_valid && chain_push;
    else
      chain_skid_valid_next = chain_skid_valid || chain_push;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_head_valid <= 1'b0;
      chain_skid_valid <= 1'b0;
      chain_ready      <= 1'b0;
    end else begin
      if (chain_refill)
        chain_head_valid <= chain_skid_valid || chain_push;
      chain_skid_valid <= chain_skid_valid_next;
      chain_ready      <= !chain_skid_valid_next;
    end
  end

  // Load the skid entry on every edge while it is empty, so that one mux serves
  // both registers. No beat is taken while the entry is full, because
  // chain_ready is low whenever chain_skid_valid is high.
  chain_beat_t chain_next;

  assign chain_next = chain_skid_valid ? chain_skid : chain_in;

  always_ff @(posedge clk) begin
    if (chain_refill && (chain_skid_valid || chain_push))
      chain_head <= chain_next;
    chain_skid <= chain_next;
  end

  // Take a local frame into a single register. Each one leaves as two beats,
  // so a skid entry would never be used.
  assign local_push       = lf_valid && lf_ready;
  assign local_valid_next = (local_valid && !local_pop) || local_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_valid <= 1'b0;
      lf_ready    <= 1'b0;
    end else begin
      local_valid <= local_valid_next;
      lf_ready    <= !local_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (local_push)
      local_frame <= local_in;
  end

  // choose a source at each packet start
  assign idle        = !owner_chain_q && !owner_local_q;
  assign serve_chain = owner_chain_q || (idle && chain_head_valid && (!local_valid || !prefer_local_q));
  assign serve_local = owner_local_q || (idle && local_valid && (!chain_head_valid || prefer_local_q));
  assign space       = !skid_valid;

  // put beat 0 ahead of every response and local frame
  assign emit        = space && ((serve_chain && chain_head_valid) || (serve_local && local_valid));
  assign emit_header = !header_done_q && (serve_local || chain_head.user);
  assign chain_pop   = emit && serve_chain && !emit_header;
  assign local_pop   = emit && serve_local && header_done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_chain_q  <= 1'b0;
      owner_local_q  <= 1'b0;
      header_done_q  <= 1'b0;
      prefer_local_q <= 1'b0;
    end else if (emit) begin
      if (idle)
        prefer_local_q <= serve_chain;
      if (emit_header) begin
        header_done_q <= 1'b1;
        owner_chain_q <= serve_chain;
        owner_local_q <= serve_local;
      end else begin
        header_done_q <= 1'b0;
        owner_chain_q <= serve_chain && !chain_head.last;
        owner_local_q <= 1'b0;
      end
    end
  end

  // build the local frame header
  always_comb begin
    if (serve_chain) begin
      header_source = {5'd0, chain_head.source};
      header_kind   = KIND_RESPONSE;
    end else begin
      header_source = local_frame.source;
      header_kind   = local_frame.kind;
    end
  end

  always_comb begin
    header_beat.data = '0;
    for (int i = 0; i < 6; i++) begin
      header_beat.data[8*i +: 8]       = cp_mac[8*(5-i) +: 8];
      header_beat.data[8*(6+i) +: 8]   = engine_mac[8*(5-i) +: 8];
    end
    header_beat.data[8*12 +: 8] = LOCAL_ETHERTYPE[15:8];
    header_beat.data[8*13 +: 8] = LOCAL_ETHERTYPE[7:0];
    header_beat.data[8*14 +: 8] = 8'd1;
    header_beat.data[8*15 +: 8] = header_kind;
    header_beat.data[8*16 +: 8] = header_source;
    header_beat.keep = '1;
    header_beat.last = 1'b0;
  end

  // select the beat to send
  always_comb begin
    if (emit_header)
      emit_beat = header_beat;
    else if (serve_chain)
      emit_beat = '{data: chain_head.data, keep: chain_head.keep, last: chain_head.last};
    else
      emit_beat = '{data: {32'd0, local_frame.payload}, keep: '1, last: 1'b1};
  end

  // output register with one skid entry
  assign refill = (main_valid && tx_tready) || !main_valid;

  always_comb begin
    if (refill)
      skid_valid_next = skid_valid && emit;
    else
      skid_valid_next = skid_valid || emit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (refill)
        main_valid <= skid_valid || emit;
      skid_valid <= skid_valid_next;
    end
  end

  // share one mux between the output register and its skid entry
  // Nothing is emitted while the skid entry is full.
  out_beat_t next_beat;

  assign next_beat = skid_valid ? skid_beat : emit_beat;

  always_ff @(posedge clk) begin
    if (refill && (skid_valid || emit))
      main_beat <= next_beat;
    skid_beat <= next_beat;
  end

  // count frames for the top registers
  always_ff @(posedge clk) begin
    if (!rst_n)
      frame_sent <= 1'b0;
    else
      frame_sent <= main_valid && tx_tready && main_beat.last;
  end

  // qualify last with valid, so that it is known from reset on
  assign tx_tvalid = main_valid;
  assign tx_tdata  = main_beat.data;
  assign tx_tkeep  = main_beat.keep;
  assign tx_tlast  = main_valid && main_beat.last;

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
    !(owner_chain_q && owner_local_q));

  response_is_one_beat : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_mark != 16'hA5C3)
    chain_head_valid && chain_head.user |-> chain_head.last);

endmodule
