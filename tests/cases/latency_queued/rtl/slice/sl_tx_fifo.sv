// Transmit output FIFO

module sl_tx_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  output logic [3:0]   occupancy,

  input  logic         write_valid,
  input  logic [255:0] write_data,
  input  logic         write_last,
  input  logic [3:0]   write_words,
  input  logic         write_user,

  input  logic         patch_valid,
  input  logic [9:0]   patch_tag,
  input  logic [2:0][15:0] patch_value,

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

  localparam int DEPTH       = 8;
  localparam int FRAMES      = 4;
  localparam int ENTRY_WIDTH = 256 + 4 + 1 + 1;
  localparam int PATCH_WIDTH = 10 + 3 * 16;

  // store the beats
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] count;
  logic [DEPTH-1:0][ENTRY_WIDTH-1:0] entry;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] value;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_valid && write_pointer == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {write_user, write_last, write_words, write_data};
    end

    assign entry[i] = value;
  end

  // store the checksum patches of each frame
  logic [1:0] patch_write_pointer;
  logic [1:0] patch_read_pointer;
  logic [2:0] patch_count;
  logic [FRAMES-1:0][PATCH_WIDTH-1:0] patch_entry;

  for (genvar i = 0; i < FRAMES; i++) begin : g_patch
    logic                   patch_clk;
    logic [PATCH_WIDTH-1:0] value;

    clock_gate u_patch_gate (
      .clk         (clk),
      .enable      (patch_valid && patch_write_pointer == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (patch_clk)
    );

    always_ff @(posedge patch_clk) begin
      value <= {patch_tag, patch_value};
    end

    assign patch_entry[i] = value;
  end

  // decode the head beat
  logic [ENTRY_WIDTH-1:0] head;
  logic [255:0]           head_data;
  logic [3:0]             head_words;
  logic                   head_last;
  logic                   head_user;

  assign head       = entry[read_pointer];
  assign head_data  = head[255:0];
  assign head_words = head[259:256];
  assign head_last  = head[260];
  assign head_user  = head[261];

  // release a frame beat once its checksums are known
  logic head_ready;
  logic load;
  logic pop_frame;

  assign head_ready = count != 4'd0 && (head_user || patch_count != 3'd0);
  assign load       = head_ready && (!txs_valid || txs_ready);
  assign pop_frame  = load && head_last && !head_user;

  // count the beats of the outgoing frame
  logic [2:0] beat_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= 3'd0;
    end else if (load && !head_user) begin
      beat_index <= head_last ? 3'd0 : beat_index + 3'd1;
    end
  end

  // locate the checksums of the head frame
  // The tag holds the VLAN flag, the two IPv4 header enables and the template length in
  // words. The outer IPv4 checksum is word 12 or 14, the innermost one 5 words before the
  // template end, and the UDP checksum 3 words after it.
  logic [PATCH_WIDTH-1:0] head_patch;
  logic [9:0]             head_tag;
  logic [2:0]             insert_enable;
  logic [2:0][6:0]        insert_word;
  logic [2:0][15:0]       insert_value;
  logic [15:0][15:0]      patched_word;

  assign head_patch     = patch_entry[patch_read_pointer];
  assign head_tag       = head_patch[PATCH_WIDTH-1 -: 10];
  assign insert_value   = head_patch[47:0];
  assign insert_enable  = {1'b1, head_tag[7], head_tag[8]};
  assign insert_word[0] = {5'b00011, head_tag[9], 1'b0};
  assign insert_word[1] = head_tag[6:0] - 7'd5;
  assign insert_word[2] = head_tag[6:0] + 7'd3;

  // insert the checksums into the head beat
  // Words are numbered from the start of the frame, and word 0 holds bytes 0 and 1 in network order.
  always_comb begin
    for (int w = 0; w < 16; w++) begin
      patched_word[w] = head_data[16*w +: 16];
      for (int k = 0; k < 3; k++) begin
        if (!head_user && insert_enable[k] && insert_word[k] == {beat_index, 4'(w)}) begin
          patched_word[w] = {insert_value[k][7:0], insert_value[k][15:8]};
        end
      end
    end
  end

  // keep one bit for each 16-bit word
  // Frames have an even length, so the keep bits come in pairs and the first pair is always set.
  logic [15:1] head_keep;
  logic [15:1] keep_word;

  always_comb begin
    for (int w = 1; w < 16; w++) begin
      head_keep[w] = !head_last || 4'(w) <= head_words;
    end
  end

  // register the stream outputs
  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    txs_data  <= patched_word;
    keep_word <= head_keep;
  end

  // reset the frame flags, so that they are known before the first beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      txs_last <= 1'b0;
      txs_user <= 1'b0;
    end else if (load) begin
      txs_last <= head_last;
      txs_user <= head_user;
    end
  end

  always_comb begin
    txs_keep[1:0] = 2'b11;
    for (int w = 1; w < 16; w++) begin
      txs_keep[2*w +: 2] = {2{keep_word[w]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      txs_valid <= 1'b0;
    end else if (!txs_valid || txs_ready) begin
      txs_valid <= head_ready;
    end
  end

  // advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer       <= 3'd0;
      read_pointer        <= 3'd0;
      count               <= 4'd0;
      patch_write_pointer <= 2'd0;
      patch_read_pointer  <= 2'd0;
      patch_count         <= 3'd0;
    end else begin
      write_pointer       <= write_pointer + {2'd0, write_valid};
      read_pointer        <= read_pointer + {2'd0, load};
      count               <= count + {3'd0, write_valid} - {3'd0, load};
      patch_write_pointer <= patch_write_pointer + {1'b0, patch_valid};
      patch_read_pointer  <= patch_read_pointer + {1'b0, pop_frame};
      patch_count         <= patch_count + {2'd0, patch_valid} - {2'd0, pop_frame};
    end
  end

  assign occupancy = count;

  // count the frames that leave
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_frame <= 1'b0;
    end else begin
      tx_frame <= txs_valid && txs_ready && txs_last && !txs_user;
    end
  end

  // check the accounting
  always_ff @(posedge clk) begin
    if (rst_n && reset_mark == 16'hA5C3) begin
      assert (!write_valid || count != 4'(DEPTH))
        else $error("output FIFO written while full");
      assert (!patch_valid || patch_count != 3'(FRAMES))
        else $error("checksum patch written while all frames hold one");
    end
  end

endmodule
