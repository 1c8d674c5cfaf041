// Transmit checksum pipeline

module sl_tx_sum (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic         beat_last,
  input  logic [255:0] beat_data,
  input  logic [15:0]  header_mask,
  input  logic         header_outer,
  input  logic [15:0]  udp_mask,
  input  logic [9:0]   frame_tag,

  output logic         patch_valid,
  output logic [9:0]   patch_tag,
  output logic [2:0][15:0] patch_value
);

  // Pseudo-header protocol 17 plus UDP length 32, the same for IPv4 and IPv6.
  localparam logic [23:0] UDP_PSEUDO = 24'h000031;

  // take the masked words in network order
  logic [15:0][15:0] header_word;
  logic [15:0][15:0] udp_word;

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      header_word[w] = header_mask[w] ? {beat_data[16*w +: 8], beat_data[16*w+8 +: 8]} : 16'd0;
      udp_word[w]    = udp_mask[w] ? {beat_data[16*w +: 8], beat_data[16*w+8 +: 8]} : 16'd0;
    end
  end

  // add groups of four words
  logic [3:0][17:0] header_group;
  logic [3:0][17:0] udp_group;
  logic             group_valid;
  logic             group_last;
  logic             group_outer;
  logic [9:0]       group_tag;
  logic             group_clk;

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    for (int g = 0; g < 4; g++) begin
      header_group[g] <= 18'(header_word[4*g]) + 18'(header_word[4*g+1])
                       + 18'(header_word[4*g+2]) + 18'(header_word[4*g+3]);
      udp_group[g]    <= 18'(udp_word[4*g]) + 18'(udp_word[4*g+1])
                       + 18'(udp_word[4*g+2]) + 18'(udp_word[4*g+3]);
    end
    group_outer <= header_outer;
    group_tag   <= frame_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_last  <= 1'b0;
    end else begin
      group_valid <= beat_valid;
      group_last  <= beat_valid && beat_last;
    end
  end

  // accumulate the frame
  logic [19:0]     header_beat;
  logic [19:0]     udp_beat;
  logic [23:0]     outer_sum;
  logic [23:0]     inner_sum;
  logic [23:0]     udp_sum;
  logic            frame_start;
  logic            sum_done;
  logic [9:0]      sum_tag;

  assign header_beat = 20'(header_group[0]) + 20'(header_group[1])
                     + 20'(header_group[2]) + 20'(header_group[3]);
  assign udp_beat    = 20'(udp_group[0]) + 20'(udp_group[1])
                     + 20'(udp_group[2]) + 20'(udp_group[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_start <= 1'b1;
      sum_done    <= 1'b0;
    end else begin
      if (group_valid) begin
        frame_start <= group_last;
      end
      sum_done <= group_last;
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid) begin
      outer_sum <= (frame_start ? 24'd0 : outer_sum) + (group_outer ? 24'(header_beat) : 24'd0);
      inner_sum <= (frame_start ? 24'd0 : inner_sum) + (group_outer ? 24'd0 : 24'(header_beat));
      udp_sum   <= (frame_start ? UDP_PSEUDO : udp_sum) + 24'(udp_beat);
    end
    if (group_last) begin
      sum_tag <= group_tag;
    end
  end

  // fold the end-around carries and complement the sums
  // A computed UDP checksum of zero is sent as all ones (RFC 768).
  logic [2:0][16:0] fold;
  logic [2:0][15:0] checksum;

  assign fold[0] = 17'(outer_sum[15:0]) + 17'(outer_sum[23:16]);
  assign fold[1] = 17'(inner_sum[15:0]) + 17'(inner_sum[23:16]);
  assign fold[2] = 17'(udp_sum[15:0]) + 17'(udp_sum[23:16]);

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      checksum[k] = ~(fold[k][15:0] + 16'(fold[k][16]));
    end
    if (checksum[2] == 16'd0) begin
      checksum[2] = 16'hFFFF;
    end
  end

  assign patch_valid = sum_done;
  assign patch_tag   = sum_tag;
  assign patch_value = checksum;

endmodule
