// Slice transmit builder

module sl_tx_build
  import bfd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         txq_valid,
  output logic         txq_ready,
  input  logic [7:0]   txq_session,
  input  logic [191:0] txq_packet,

  input  logic         tcfg_valid,
  output logic         tcfg_ready,
  input  logic         tcfg_write,
  input  logic [3:0]   tcfg_table,
  input  logic [11:0]  tcfg_index,
  input  logic [255:0] tcfg_wdata,
  output logic         tcfg_rvalid,
  output logic [255:0] tcfg_rdata,

  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [255:0] rsp_data,

  output logic [255:0] txs_data,
  output logic [31:0]  txs_keep,
  output logic         txs_last,
  output logic         txs_user,
  output logic         txs_valid,
  input  logic         txs_ready,

  output logic         tx_frame
);

  // enable the checks after a reset
  // A random start state can hold any value in the staged reset, so the
  // checks wait for a mark that only the reset writes.
  logic [15:0] reset_mark;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_mark <= 16'hA5C3;
  end

  // tunnel word fields
  localparam int TUNNEL_DISC_HI     = 127;
  localparam int TUNNEL_TEMPLATE_HI = 95;
  localparam int TUNNEL_KIND_HI     = 90;
  localparam int TUNNEL_VLAN        = 88;
  localparam int TUNNEL_DEPTH_HI    = 87;
  localparam int TUNNEL_INNER_IPV6  = 87;
  localparam int TUNNEL_FIELDS_HI   = 86;

  localparam logic [15:0] BFD_PORT   = 16'd3784;
  localparam logic [15:0] UDP_LENGTH = 16'd32;

  // queue the requests
  logic         head_valid;
  logic [7:0]   head_session;
  logic [191:0] head_packet;
  logic         take;

  sl_tx_queue u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .txq_valid    (txq_valid),
    .txq_ready    (txq_ready),
    .txq_session  (txq_session),
    .txq_packet   (txq_packet),
    .head_valid   (head_valid),
    .head_session (head_session),
    .head_packet  (head_packet),
    .head_take    (take)
  );

  // decide the memory accesses of this cycle
  // A fetched tunnel word waits on the SRAM output, which holds while the SRAM is idle, so
  // configuration keeps off the SRAMs until the frame has been taken and filled.
  logic         tunnel_pending;
  logic         config_read_tunnel;
  logic         config_read_half1;
  logic         fetch;
  logic         config_accept;
  logic         config_tunnel;
  logic         config_half1;
  logic         row_read;
  logic [1:0]   row_index;
  logic         build_active;
  logic         advance;
  logic [2:0]   beat_index;
  logic [2:0]   last_beat;
  logic [1:0]   last_row;
  logic [4:0]   template_index;

  assign config_accept = tcfg_valid && tcfg_ready;
  assign config_tunnel = tcfg_table == TABLE_TUNNEL;
  assign config_half1  = tcfg_index[1];
  assign fetch         = head_valid && !tunnel_pending && !tcfg_valid;
  assign row_read      = take || (advance && beat_index < {1'b0, last_row});
  assign row_index     = take ? 2'd0 : beat_index[1:0] + 2'd1;

  // access the tunnel words
  logic [127:0] tunnel_word;

  sram_256x128 u_tunnel_mem (
    .clk   (clk),
    .ce    (fetch || (config_accept && config_tunnel)),
    .we    (config_accept && tcfg_write),
    .addr  (fetch ? head_session : tcfg_index[7:0]),
    .wdata (tcfg_wdata[127:0]),
    .rdata (tunnel_word)
  );

  // access the template halves
  // Row q of template t lives in half q[1] at address {t, q[0]}. Configuration carries a
  // row with its first byte in the top bits, and the SRAM holds it in stream order.
  logic [4:0]   row_template;
  logic [5:0]   row_address;
  logic [5:0]   config_address;
  logic [255:0] config_row;
  logic [255:0] half0_word;
  logic [255:0] half1_word;
  logic         row_half1;
  logic [255:0] row_word;
  logic [255:0] read_row;

  // A configuration read returns in a cycle whose beat, if any, is the frame's last, and
  // that beat is all tail, so the fill and the read share one half multiplexer.
  assign row_half1 = tcfg_rvalid ? config_read_half1 : beat_index[1];
  assign row_word  = row_half1 ? half1_word : half0_word;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      config_row[8*b +: 8] = tcfg_wdata[255 - 8*b -: 8];
      read_row[255 - 8*b -: 8] = row_word[8*b +: 8];
    end
  end

  assign row_template   = take ? tunnel_word[TUNNEL_TEMPLATE_HI -: 5] : template_index;
  assign row_address    = {row_template, row_index[0]};
  assign config_address = {tcfg_index[6:2], tcfg_index[0]};

  sram_64x256 u_template_mem0 (
    .clk   (clk),
    .ce    ((row_read && !row_index[1]) || (config_accept && !config_tunnel && !config_half1)),
    .we    (config_accept && tcfg_write),
    .addr  (row_read ? row_address : config_address),
    .wdata (config_row),
    .rdata (half0_word)
  );

  sram_64x256 u_template_mem1 (
    .clk   (clk),
    .ce    ((row_read && row_index[1]) || (config_accept && !config_tunnel && config_half1)),
    .we    (config_accept && tcfg_write),
    .addr  (row_read ? row_address : config_address),
    .wdata (config_row),
    .rdata (half1_word)
  );

  // return configuration reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tcfg_rvalid <= 1'b0;
    end else begin
      tcfg_rvalid <= config_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (config_accept) begin
      config_read_tunnel <= config_tunnel;
      config_read_half1  <= config_half1;
    end
  end

  assign tcfg_rdata = config_read_tunnel ? {128'd0, tunnel_word} : read_row;

  // size the fetched frame
  // The template length follows from the encapsulation: Ethernet with its VLAN tag, then
  // the label stack and innermost IP header, or the outer IP, UDP, VXLAN, inner Ethernet
  // and innermost IP headers.
  logic [1:0] fetched_kind;
  logic [7:0] fetched_outer;
  logic       fetched_ipv6;
  logic [7:0] fetched_inner;
  logic [7:0] fetched_length;
  logic [2:0] fetched_beats;
  logic       response_wait;

  assign fetched_kind   = tunnel_word[TUNNEL_KIND_HI -: 2];
  assign fetched_outer  = tunnel_word[TUNNEL_VLAN] ? 8'd18 : 8'd14;
  assign fetched_ipv6   = fetched_kind[1] ? tunnel_word[TUNNEL_INNER_IPV6] : fetched_kind[0];
  assign fetched_inner  = fetched_kind[1] ? fetched_outer + (fetched_kind[0] ? 8'd70 : 8'd50)
                                          : fetched_outer + {3'd0, tunnel_word[TUNNEL_DEPTH_HI -: 3], 2'd0}
                                                          + 8'd4;
  assign fetched_length = fetched_inner + (fetched_ipv6 ? 8'd40 : 8'd20);
  assign fetched_beats  = 3'((fetched_length + 8'd31) >> 5) + 3'd1;
  assign response_wait  = rsp_valid && !rsp_ready;

  // take the fetched frame when the previous one ends
  // A waiting response goes first, so it costs the stream one cycle and never waits for
  // more than one frame.
  logic build_ending;

  assign build_ending = !build_active || (beat_index == last_beat && advance);
  assign take         = tunnel_pending && build_ending && !response_wait;

  // track the fetch and the build
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tunnel_pending <= 1'b0;
      build_active   <= 1'b0;
      beat_index     <= 3'd0;
    end else begin
      if (fetch) begin
        tunnel_pending <= 1'b1;
      end else if (take) begin
        tunnel_pending <= 1'b0;
      end
      if (take) begin
        build_active <= 1'b1;
        beat_index   <= 3'd0;
      end else if (advance) begin
        build_active <= beat_index != last_beat;
        beat_index   <= beat_index + 3'd1;
      end
    end
  end

  // grant configuration between frames
  // A held beat still needs its row on the template SRAM output, so configuration waits
  // until every row of the frame has been filled.
  logic rows_pending_next;
  logic pending_next;

  assign pending_next      = fetch || (tunnel_pending && !take);
  assign rows_pending_next = take || (build_active && (beat_index + {2'd0, advance}) <= {1'b0, last_row});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tcfg_ready <= 1'b0;
    end else begin
      tcfg_ready <= !pending_next && !rows_pending_next;
    end
  end

  // grant a response once the frame beats are filled
  // Two free entries let the held beat and the response both move on.
  logic       response_reserve;
  logic [3:0] occupancy;

  assign response_reserve = response_wait && build_ending && occupancy <= 4'd6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_ready <= 1'b0;
    end else begin
      rsp_ready <= response_reserve;
    end
  end

  // load the frame context
  logic         context_clk;
  logic [1:0]   kind;
  logic         vlan;
  logic [7:1]   length;
  logic [86:2]  fields;
  logic [6:1]   inner_offset;
  logic         inner_ipv6;

  clock_gate u_context_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    template_index <= tunnel_word[TUNNEL_TEMPLATE_HI -: 5];
    kind           <= fetched_kind;
    vlan           <= tunnel_word[TUNNEL_VLAN];
    length         <= fetched_length[7:1];
    fields         <= tunnel_word[TUNNEL_FIELDS_HI:2];
    inner_offset   <= fetched_inner[6:1];
    inner_ipv6     <= fetched_ipv6;
    last_beat      <= fetched_beats - 3'd1;
  end

  assign last_row = 2'(last_beat - 3'd1);

  // build and rotate the tail
  // The UDP header and control packet start at byte L of the frame, so they are rotated by
  // L mod 32 bytes once, when the frame is taken.
  logic [15:0][15:0] tail_plain;
  logic [15:0][15:0] tail_rotated;
  logic [4:0][15:0][15:0] tail_stage;
  logic [15:0][15:0] tail_word;

  always_comb begin
    tail_plain[0] = {8'hC0, head_session};
    tail_plain[1] = BFD_PORT;
    tail_plain[2] = UDP_LENGTH;
    tail_plain[3] = 16'd0;
    for (int k = 0; k < 12; k++) begin
      tail_plain[4 + k] = head_packet[191 - 16 * k -: 16];
    end
    tail_plain[6] = tunnel_word[TUNNEL_DISC_HI -: 16];
    tail_plain[7] = tunnel_word[TUNNEL_DISC_HI - 16 -: 16];

    // rotate in four stages of 1, 2, 4 and 8 words
    // Each stage has its own array, because synthesis and Yosys both misread a rotation
    // that copied one array and wrote it back in the same loop.
    tail_stage[0] = tail_plain;
    for (int s = 0; s < 4; s++) begin
      for (int w = 0; w < 16; w++) begin
        tail_stage[s + 1][w] = fetched_length[1 + s] ? tail_stage[s][(w + 16 - (1 << s)) % 16]
                                                     : tail_stage[s][w];
      end
    end
    tail_rotated = tail_stage[4];
  end

  always_ff @(posedge context_clk) begin
    tail_word <= tail_rotated;
  end

  // fill the beat from the template row
  logic [255:0] fill_data;
  logic         fill_last;
  logic [3:0]   fill_words;
  logic [15:0]  fill_header_mask;
  logic         fill_header_outer;
  logic [15:0]  fill_udp_mask;

  sl_tx_fill u_fill (
    .beat_index   (beat_index),
    .row_data     (row_word),
    .tail_word    (tail_word),
    .kind         (kind),
    .vlan         (vlan),
    .length       ({length, 1'b0}),
    .inner_offset ({1'b0, inner_offset, 1'b0}),
    .inner_ipv6   (inner_ipv6),
    .last_beat    (last_beat),
    .fields       (fields),
    .beat_data    (fill_data),
    .beat_last    (fill_last),
    .beat_words   (fill_words),
    .header_mask  (fill_header_mask),
    .header_outer (fill_header_outer),
    .udp_mask     (fill_udp_mask)
  );

  // tag the frame for its checksums
  logic [9:0] fill_tag;

  assign fill_tag = {vlan, kind == 2'd2, !inner_ipv6, length};

  // register the beat or the response
  // The beat waits here while the output FIFO is full, and the build holds its row on the
  // template SRAM output until then.
  logic         beat_clk;
  logic         beat_load;
  logic         beat_valid;
  logic         beat_write;
  logic         beat_frame;
  logic [255:0] beat_data;
  logic         beat_last;
  logic [3:0]   beat_words;
  logic         beat_user;
  logic [15:0]  beat_header_mask;
  logic         beat_header_outer;
  logic [15:0]  beat_udp_mask;
  logic [9:0]   beat_tag;
  logic         response_accept;

  assign beat_write      = beat_valid && occupancy != 4'd8;
  assign advance         = build_active && (!beat_valid || beat_write);
  assign response_accept = rsp_valid && rsp_ready;
  assign beat_load       = advance || response_accept;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_load),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data         <= build_active ? fill_data : rsp_data;
    beat_last         <= !build_active || fill_last;
    beat_words        <= build_active ? fill_words : 4'd15;
    beat_user         <= !build_active;
    beat_header_mask  <= fill_header_mask;
    beat_header_outer <= fill_header_outer;
    beat_udp_mask     <= fill_udp_mask;
    beat_tag          <= fill_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_frame <= 1'b0;
    end else begin
      beat_valid <= beat_load || (beat_valid && !beat_write);
      beat_frame <= advance;
    end
  end

  // sum the checksums
  logic             patch_valid;
  logic [9:0]       patch_tag;
  logic [2:0][15:0] patch_value;

  sl_tx_sum u_sum (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .beat_valid   (beat_frame),
    .beat_last    (beat_last),
    .beat_data    (beat_data),
    .header_mask  (beat_header_mask),
    .header_outer (beat_header_outer),
    .udp_mask     (beat_udp_mask),
    .frame_tag    (beat_tag),
    .patch_valid  (patch_valid),
    .patch_tag    (patch_tag),
    .patch_value  (patch_value)
  );

  // queue the beats for the stream
  sl_tx_fifo u_fifo (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .occupancy     (occupancy),
    .write_valid   (beat_write),
    .write_data    (beat_data),
    .write_last    (beat_last),
    .write_words   (beat_words),
    .write_user    (beat_user),
    .patch_valid   (patch_valid),
    .patch_tag     (patch_tag),
    .patch_value   (patch_value),
    .txs_data      (txs_data),
    .txs_keep      (txs_keep),
    .txs_last      (txs_last),
    .txs_user      (txs_user),
    .txs_valid     (txs_valid),
    .txs_ready     (txs_ready),
    .tx_frame      (tx_frame)
  );

  // check the configuration requests
  always_ff @(posedge clk) begin
    if (rst_n && reset_mark == 16'hA5C3) begin
      assert (!tcfg_valid || tcfg_table == TABLE_TUNNEL
              || (tcfg_table == TABLE_TEMPLATE && tcfg_index < 12'd128))
        else $error("configuration request outside the builder's tables");
      assert (!(fetch && config_accept))
        else $error("tunnel fetch and configuration access in one cycle");
      assert (!(row_read && config_accept))
        else $error("template row read and configuration access in one cycle");
      assert (!(build_active && response_accept))
        else $error("response accepted while a frame beat is filled");
      assert (!response_accept || !beat_valid || beat_write)
        else $error("response accepted while the beat register is held");
      assert (!(tcfg_rvalid && advance && {beat_index, 5'd0} < {length, 1'b0}))
        else $error("configuration read returned while a beat takes template bytes");
    end
  end

endmodule
