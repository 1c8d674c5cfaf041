// Transmit beat fill

module sl_tx_fill (
  input  logic [2:0]   beat_index,
  input  logic [255:0] row_data,
  input  logic [15:0][15:0] tail_word,

  input  logic [1:0]   kind,
  input  logic         vlan,
  input  logic [7:0]   length,
  input  logic [7:0]   inner_offset,
  input  logic         inner_ipv6,
  input  logic [2:0]   last_beat,
  input  logic [86:2]  fields,

  output logic [255:0] beat_data,
  output logic         beat_last,
  output logic [3:0]   beat_words,
  output logic [15:0]  header_mask,
  output logic         header_outer,
  output logic [15:0]  udp_mask
);

  // locate the fixed headers
  logic       vxlan;
  logic       outer_ipv6;
  logic [7:0] outer_offset;
  logic [7:0] udp_offset;
  logic [7:0] frame_length;

  assign vxlan        = kind[1];
  assign outer_ipv6   = kind[0];
  assign outer_offset = vlan ? 8'd18 : 8'd14;
  assign udp_offset   = outer_offset + (outer_ipv6 ? 8'd40 : 8'd20);
  assign frame_length = length + 8'd32;

  // derive the outer lengths
  logic [7:0] outer_length;
  logic [7:0] outer_payload;
  logic [7:0] outer_udp_length;

  assign outer_length     = frame_length - outer_offset;
  assign outer_payload    = outer_length - 8'd40;
  assign outer_udp_length = frame_length - udp_offset;

  // split the per-session fields
  logic [2:0]       label_count;
  logic [3:0][19:0] label;
  logic [23:0]      vni;
  logic [31:0]      destination;
  logic [15:0]      source_port;

  assign label_count = fields[84:82];
  assign label[0]    = fields[81:62];
  assign label[1]    = fields[61:42];
  assign label[2]    = fields[41:22];
  assign label[3]    = fields[21:2];
  assign vni         = fields[86:63];
  assign destination = fields[62:31];
  assign source_port = fields[30:15];

  // fill each 16-bit word in network order
  logic [15:0][15:0] word;

  always_comb begin
    header_mask = '0;
    udp_mask    = '0;
    for (int w = 0; w < 16; w++) begin
      logic [7:0] offset;

      offset  = {beat_index, 5'(2 * w)};
      word[w] = {row_data[16*w +: 8], row_data[16*w+8 +: 8]};

      // overwrite the outermost labels
      if (!vxlan) begin
        for (int k = 0; k < 4; k++) begin
          if (3'(k) < label_count) begin
            if (offset == outer_offset + 8'(4 * k)) begin
              word[w] = label[k][19:4];
            end
            if (offset == outer_offset + 8'(4 * k + 2)) begin
              word[w][15:12] = label[k][3:0];
            end
          end
        end
      end

      // overwrite the outer IP, UDP and VXLAN fields
      if (vxlan && !outer_ipv6) begin
        if (offset == outer_offset + 8'd2) begin
          word[w] = {8'd0, outer_length};
        end
        if (offset == outer_offset + 8'd16) begin
          word[w] = destination[31:16];
        end
        if (offset == outer_offset + 8'd18) begin
          word[w] = destination[15:0];
        end
      end
      if (vxlan && outer_ipv6 && offset == outer_offset + 8'd4) begin
        word[w] = {8'd0, outer_payload};
      end
      if (vxlan) begin
        if (offset == udp_offset) begin
          word[w] = source_port;
        end
        if (offset == udp_offset + 8'd4) begin
          word[w] = {8'd0, outer_udp_length};
        end
        if (offset == udp_offset + 8'd6) begin
          word[w] = 16'd0;
        end
        if (offset == udp_offset + 8'd12) begin
          word[w] = vni[23:8];
        end
        if (offset == udp_offset + 8'd14) begin
          word[w][15:8] = vni[7:0];
        end
      end

      // write the innermost IP length
      if (!inner_ipv6 && offset == inner_offset + 8'd2) begin
        word[w] = 16'd52;
      end
      if (inner_ipv6 && offset == inner_offset + 8'd4) begin
        word[w] = 16'd32;
      end

      // append the UDP header and control packet
      if (offset >= length) begin
        word[w] = offset < frame_length ? tail_word[w] : 16'd0;
      end

      // mark the words of each checksum
      if (vxlan && !outer_ipv6 && offset >= outer_offset && offset < outer_offset + 8'd20
          && offset != outer_offset + 8'd10) begin
        header_mask[w] = 1'b1;
      end
      if (!inner_ipv6 && offset >= inner_offset && offset < length
          && offset != inner_offset + 8'd10) begin
        header_mask[w] = 1'b1;
      end
      if (offset >= inner_offset + (inner_ipv6 ? 8'd8 : 8'd12) && offset < frame_length) begin
        udp_mask[w] = 1'b1;
      end
    end
  end

  // pack the bytes and describe the beat
  always_comb begin
    for (int w = 0; w < 16; w++) begin
      beat_data[16*w +: 16] = {word[w][7:0], word[w][15:8]};
    end
  end

  assign beat_last    = beat_index == last_beat;
  assign beat_words   = length[4:1] - 4'd1;
  assign header_outer = vxlan && beat_index < 3'd2;

endmodule
