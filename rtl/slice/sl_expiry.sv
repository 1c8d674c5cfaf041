// Slice expiry decision and write buffer

module sl_expiry
  import bfd_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              e1_valid,
  input  logic [7:0]        e1_session,
  input  logic [5:0]        e1_slot,
  input  logic              e1_reserved,
  input  logic [127:0]      state_rdata,

  input  logic              r5_busy,
  input  logic [7:0]        r5_session,
  input  logic              r6_busy,
  input  logic [7:0]        r6_session,
  input  logic [127:0]      write_word,

  input  logic [23:0]       now,
  input  logic [23:0]       wheel_base,
  input  logic [15:0][23:0] profile_tx_ticks,
  input  logic [15:0][31:0] profile_tx_us,
  input  logic [15:0][31:0] profile_rx_us,
  input  logic [15:0][7:0]  profile_mult,
  input  logic [23:0]       down_tx_ticks,

  output logic              expiry_busy,
  output logic [7:0]        expiry_session,
  output logic              expiry_decide,
  input  logic [1:0]        expiry_note,
  output logic              note_clear,

  output logic              buffer_valid,
  output logic              buffer_ready,
  output logic [1:0]        buffer_stage,
  output logic              buffer_load,
  output logic              buffer_taken,
  output logic [7:0]        buffer_session,
  output logic [127:0]      buffer_word,
  output logic [23:0]       buffer_next_tx,
  output logic [5:0]        buffer_next_slot,
  output logic [15:0]       buffer_base_sign,
  output logic [15:0]       decide_sign,
  input  logic              buffer_drain,
  input  logic              buffer_take,

  input  logic              txq_ready,
  output logic              txq_valid,
  output logic [7:0]        txq_session,
  output logic [191:0]      txq_packet,

  output logic              evt_push_b,
  output logic [12:0]       evt_data_b,
  output logic              evt_cancel_b,

  output logic              arm_b_valid,
  output logic [7:0]        arm_b_session,
  output logic [5:0]        arm_b_slot,
  output logic [5:0]        arm_b_base,
  output logic              arm_pending,

  output logic              count_room,
  output logic              count_detect
);

  // state word fields
  localparam int W_ENABLE      = 0;
  localparam int W_STATE_LO    = 1;
  localparam int W_DIAG_LO     = 3;
  localparam int W_POLL        = 8;
  localparam int W_FINAL       = 9;
  localparam int W_REMOTE_LO   = 10;
  localparam int W_MIN_RX_LO   = 42;
  localparam int W_DEADLINE_LO = 65;
  localparam int W_NEXT_TX_LO  = 89;
  localparam int W_ARMED_LO    = 113;
  localparam int W_PROFILE_LO  = 119;
  localparam int W_PREV_LO     = 123;

  localparam logic [2:0]  CAUSE_DETECT = 3'd1;
  localparam logic [2:0]  CAUSE_REMOTE = 3'd3;
  localparam logic [2:0]  CAUSE_ADMIN  = 3'd4;
  localparam logic [1:0]  NOTE_NONE    = 2'd0;
  localparam logic [1:0]  NOTE_ADMIN   = 2'd2;
  localparam logic [23:0] LFSR_SEED    = 24'hA5A5A5;
  localparam logic [31:0] DOWN_TX_US   = 32'd1000000;

  // hold the word at E2
  // An expiry that read during an issue of its session waits here for the word that the
  // issue leaves at R7, and the issue is applied first. The R7 word is taken from the write
  // data on the R7 edge itself, so that E3 follows R7 by one edge.
  logic         e2_valid;
  logic         e2_hold;
  logic [7:0]   e2_session;
  logic [5:0]   e2_slot;
  logic         e2_reserved;
  logic [127:0] e2_word;
  logic         e2_take_r7;
  logic         e2_reload;
  logic         decide;

  logic         buffer_release;

  assign e2_take_r7 = r6_busy && r6_session == e1_session;
  assign e2_reload  = e2_valid && e2_hold && r6_busy && r6_session == e2_session;
  assign decide     = e2_valid && !e2_hold && (!buffer_valid || buffer_drain || buffer_release);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
      e2_hold  <= 1'b0;
    end else if (e1_valid) begin
      e2_valid <= 1'b1;
      e2_hold  <= r5_busy && r5_session == e1_session;
    end else begin
      if (decide) begin
        e2_valid <= 1'b0;
      end
      if (e2_reload) begin
        e2_hold <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (e1_valid) begin
      e2_session  <= e1_session;
      e2_slot     <= e1_slot;
      e2_reserved <= e1_reserved;
      e2_word     <= e2_take_r7 ? write_word : state_rdata;
    end else if (e2_reload) begin
      e2_word <= write_word;
    end
  end

  assign expiry_busy    = e2_valid;
  assign expiry_session = e2_session;
  assign expiry_decide  = decide;

  // decode the word
  logic        word_enable;
  logic [1:0]  word_state;
  logic        word_poll;
  logic        word_final;
  logic [22:0] word_min_rx;
  logic [23:0] word_deadline;
  logic [23:0] word_next_tx;
  logic [5:0]  word_armed;
  logic [3:0]  word_profile;
  logic [3:0]  word_prev;

  assign word_enable   = e2_word[W_ENABLE];
  assign word_state    = e2_word[W_STATE_LO +: 2];
  assign word_poll     = e2_word[W_POLL];
  assign word_final    = e2_word[W_FINAL];
  assign word_min_rx   = e2_word[W_MIN_RX_LO +: 23];
  assign word_deadline = e2_word[W_DEADLINE_LO +: 24];
  assign word_next_tx  = e2_word[W_NEXT_TX_LO +: 24];
  assign word_armed    = e2_word[W_ARMED_LO +: 6];
  assign word_profile  = e2_word[W_PROFILE_LO +: 4];
  assign word_prev     = e2_word[W_PREV_LO +: 4];

  // decide detect and transmit
  logic        deadline_come;
  logic        next_tx_come;
  logic        live;
  logic        detect_due;
  logic        noted;
  logic        detect_go;
  logic        detect_blocked;
  logic        remote_known;
  logic        remote_clear;
  logic        tx_allowed;
  logic        tx_due;
  logic        tx_go;
  logic        tx_blocked;
  logic        no_send;
  logic        room_rearm;

  assign deadline_come  = 24'(now - word_deadline) < 24'h800000;
  assign next_tx_come   = 24'(now - word_next_tx) < 24'h800000;
  assign live           = word_enable && word_armed == e2_slot;
  // A noted remote signal takes the session Down like a detect, with the signal's cause.
  assign noted          = (word_state == STATE_INIT || word_state == STATE_UP) && expiry_note != NOTE_NONE;
  assign detect_due     = (word_state == STATE_INIT || word_state == STATE_UP) && deadline_come || noted;
  assign detect_go      = detect_due && e2_reserved;
  assign detect_blocked = detect_due && !e2_reserved;
  assign remote_known   = e2_word[W_REMOTE_LO +: 32] != 32'd0;
  assign remote_clear   = word_state == STATE_DOWN && remote_known && deadline_come;
  assign tx_due         = !detect_blocked && (detect_go || next_tx_come);
  assign tx_go          = tx_due && tx_allowed && txq_ready;
  assign tx_blocked     = tx_due && tx_allowed && !txq_ready;
  assign no_send        = tx_due && !tx_allowed;
  assign room_rearm     = detect_blocked || tx_blocked;

  // apply the detect to the early fields
  logic [1:0]   new_state;
  logic         new_poll;
  logic         sent_final;
  logic [31:0]  new_remote;
  logic [127:0] early_word;

  assign new_state  = detect_go ? STATE_DOWN : word_state;
  assign new_poll   = word_poll && !detect_go;
  assign sent_final = word_final && !detect_go;
  assign new_remote = detect_go && !noted || remote_clear ? 32'd0 : e2_word[W_REMOTE_LO +: 32];

  // send a Final whatever the remote's min RX
  // Only periodic frames stop while remote_min_rx is 0.
  assign tx_allowed = word_min_rx != 23'd0 || sent_final;

  always_comb begin
    early_word                     = e2_word;
    early_word[W_STATE_LO +: 2]    = new_state;
    early_word[W_POLL]             = new_poll;
    early_word[W_FINAL]            = sent_final && !tx_go;
    early_word[W_REMOTE_LO +: 32]  = new_remote;
    if (detect_go) begin
      early_word[W_DIAG_LO +: 5]      = noted ? DIAG_NEIGHBOR_DOWN : DIAG_DETECT_EXPIRY;
      early_word[W_NEXT_TX_LO +: 24]  = now;
    end
    // Bring a postponed time up to now, so that it cannot fall 2^23 ticks behind
    // during a long stall and then read as ahead.
    if (detect_blocked && deadline_come) begin
      early_word[W_DEADLINE_LO +: 24] = now;
    end
    if (room_rearm && next_tx_come) begin
      early_word[W_NEXT_TX_LO +: 24] = now;
    end
  end

  // select the transmit interval
  // While a poll runs the smaller desired min TX of both profiles is used, and in every
  // state but Up the slice's down interval.
  logic [23:0] tx_profile;
  logic [23:0] tx_prev;
  logic [23:0] remote_min_rx;
  logic        profile_le_prev;
  logic        profile_ge_rx;
  logic        prev_ge_rx;
  logic        down_ge_rx;
  logic [23:0] interval;

  assign tx_profile      = profile_tx_ticks[word_profile];
  assign tx_prev         = profile_tx_ticks[word_prev];
  assign remote_min_rx   = {1'b0, word_min_rx};
  assign profile_le_prev = tx_profile <= tx_prev;
  assign profile_ge_rx   = tx_profile >= remote_min_rx;
  assign prev_ge_rx      = tx_prev >= remote_min_rx;
  assign down_ge_rx      = down_tx_ticks >= remote_min_rx;

  always_comb begin
    if (new_state != STATE_UP) begin
      interval = down_ge_rx ? down_tx_ticks : remote_min_rx;
    end else if (new_poll && !profile_le_prev) begin
      interval = prev_ge_rx ? tx_prev : remote_min_rx;
    end else begin
      interval = profile_ge_rx ? tx_profile : remote_min_rx;
    end
  end

  // build the varying fields of the control packet
  logic [REC_DIAG_HI:REC_FINAL]           packet_flags;
  logic [REC_YOUR_DISC_HI:REC_MIN_RX_LO]  packet_fields;
  logic                                   up_after;

  assign up_after      = new_state == STATE_UP;
  assign packet_flags  = {detect_go ? (noted ? DIAG_NEIGHBOR_DOWN : DIAG_DETECT_EXPIRY) : e2_word[W_DIAG_LO +: 5], new_state,
                          new_poll && !sent_final, sent_final};
  assign packet_fields = {new_remote, up_after ? profile_tx_us[word_profile] : DOWN_TX_US,
                          profile_rx_us[word_profile]};

  // step the jitter LFSR for every frame requested
  logic [23:0] lfsr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lfsr <= LFSR_SEED;
    end else if (decide && live && tx_go) begin
      lfsr <= {lfsr[22:0], lfsr[23] ^ lfsr[22] ^ lfsr[21] ^ lfsr[16]};
    end
  end

  // register the frame request and the event
  logic [2:0] event_cause;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      txq_valid    <= 1'b0;
      evt_push_b   <= 1'b0;
      evt_cancel_b <= 1'b0;
      count_room   <= 1'b0;
      count_detect <= 1'b0;
    end else begin
      txq_valid    <= decide && live && tx_go;
      evt_push_b   <= decide && live && detect_go;
      evt_cancel_b <= decide && e2_reserved && !(live && detect_go);
      count_room   <= decide && live && room_rearm;
      count_detect <= decide && live && detect_go && !noted;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      event_cause <= !noted ? CAUSE_DETECT : expiry_note == NOTE_ADMIN ? CAUSE_ADMIN : CAUSE_REMOTE;
    end
  end

  assign note_clear = decide && live && detect_go;

  // Only the varying packet fields are registered, and the constant ones are driven here.
  logic [REC_DIAG_HI:REC_FINAL]          request_flags;
  logic [REC_MULT_HI:REC_MULT_LO]        request_mult;
  logic [REC_YOUR_DISC_HI:REC_MIN_RX_LO] request_fields;

  always_ff @(posedge clk) begin
    if (decide) begin
      txq_session    <= e2_session;
      request_flags  <= packet_flags;
      request_mult   <= profile_mult[word_profile];
      request_fields <= packet_fields;
    end
  end

  always_comb begin
    txq_packet                                 = 192'd0;
    txq_packet[REC_VERSION_HI:REC_VERSION_LO]  = 3'd1;
    txq_packet[REC_DIAG_HI:REC_FINAL]          = request_flags;
    txq_packet[REC_CPI]                        = 1'b1;
    txq_packet[REC_MULT_HI:REC_MULT_LO]        = request_mult;
    txq_packet[REC_LENGTH_HI:REC_LENGTH_LO]    = 8'd24;
    txq_packet[REC_YOUR_DISC_HI:REC_MIN_RX_LO] = request_fields;
  end

  assign evt_data_b = {txq_session, STATE_DOWN, event_cause};

  // load the write buffer at E3
  // The buffer finishes next_tx and the re-arm slot in the two cycles after E3 and drains
  // only then. A receive of the session that takes the buffer writes its word instead, and
  // the buffer is then released without a write.
  logic [23:0]  buffer_now;
  logic [23:0]  buffer_base;
  logic [22:0]  buffer_lfsr;
  logic         buffer_tx_go;
  logic         buffer_no_send;
  logic         buffer_room;
  logic         buffer_deadline_used;
  logic         buffer_mult_one;
  logic [23:0]  buffer_interval;

  assign buffer_load = decide && live;

  always_comb begin
    decide_sign = 16'd0;
    for (int i = 0; i < 8; i++) begin
      decide_sign = decide_sign ^ e2_word[16*i +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
      buffer_stage <= 2'd0;
    end else if (buffer_load) begin
      buffer_valid <= 1'b1;
      buffer_stage <= 2'd0;
    end else begin
      if (buffer_drain || buffer_release) begin
        buffer_valid <= 1'b0;
      end
      if (buffer_valid && buffer_stage != 2'd2) begin
        buffer_stage <= buffer_stage + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_taken <= 1'b0;
    end else if (buffer_load) begin
      buffer_taken <= buffer_take;
    end else if (buffer_release) begin
      buffer_taken <= 1'b0;
    end else if (buffer_take) begin
      buffer_taken <= 1'b1;
    end
  end

  assign buffer_ready   = buffer_stage == 2'd2;
  assign buffer_release = buffer_valid && buffer_ready && buffer_taken;

  // hold the slot loads from the wake to the expiry's re-arm
  // W then stays at the woken slot until the wake is found stale or its re-arm reaches the
  // wheel, so no decided re-arm can miss its slot and a receive always measures the wake's
  // slot at distance 0.
  assign arm_pending = e1_valid || e2_valid || buffer_valid;

  always_ff @(posedge clk) begin
    if (buffer_load) begin
      buffer_session         <= e2_session;
      buffer_now             <= now;
      buffer_base            <= wheel_base;
      buffer_lfsr            <= lfsr[22:0];
      buffer_tx_go           <= tx_go;
      buffer_no_send         <= no_send;
      buffer_room            <= room_rearm;
      buffer_deadline_used   <= new_state == STATE_INIT || new_state == STATE_UP
                             || (new_state == STATE_DOWN && new_remote != 32'd0);
      buffer_mult_one        <= profile_mult[word_profile] == 8'd1;
      buffer_interval        <= interval;
      buffer_base_sign       <= decide_sign;
    end
  end

  // take the jitter off the interval
  // Both jitter forms are subtracted as inverted operands of one four-operand sum, so no
  // carry chain runs before the final one. The constant completes both negations, and at
  // multiplier 1 it is one less when the interval is not a multiple of 8, which rounds the
  // eighth up.
  logic [23:0] eighth;
  logic [23:0] sixteenth;
  logic [23:0] quarter;
  logic [23:0] lfsr_mask;
  logic [23:0] operand_c;
  logic [23:0] operand_d;
  logic        eighth_rounded;
  logic [1:0]  negate_carry;
  logic [23:0] next_tx;

  assign eighth         = buffer_interval >> 3;
  assign sixteenth      = buffer_interval >> 4;
  assign quarter        = buffer_interval >> 2;
  assign lfsr_mask      = {1'b0, buffer_lfsr};
  assign operand_c      = buffer_mult_one ? ~eighth : ~(quarter & lfsr_mask);
  assign operand_d      = buffer_mult_one ? ~(sixteenth & lfsr_mask) : 24'hFFFFFF;
  assign eighth_rounded = buffer_mult_one && buffer_interval[2:0] != 3'd0;
  assign negate_carry   = {!eighth_rounded, eighth_rounded};

  always_comb begin
    if (buffer_tx_go) begin
      next_tx = buffer_now + buffer_interval + operand_c + operand_d + {22'd0, negate_carry};
    end else if (buffer_no_send) begin
      next_tx = buffer_now + buffer_interval;
    end else begin
      next_tx = buffer_word[W_NEXT_TX_LO +: 24];
    end
  end

  // measure the wake against W and now taken at E3
  // A distance that wraps past 2^23 is taken from the sign of the distance to now.
  logic [23:0] tx_from_base;
  logic        tx_ahead;
  logic [23:0] deadline_from_base;
  logic        deadline_ahead;
  logic [5:0]  offset_tx;
  logic [5:0]  offset_deadline;
  logic [5:0]  slot;

  function automatic logic [5:0] clamp_offset(input logic [23:0] from_base, input logic ahead);
    if (ahead && from_base[23]) begin
      return 6'd63;
    end else if (from_base[23] || from_base == 24'd0) begin
      return 6'd1;
    end else if (from_base >= 24'd63) begin
      return 6'd63;
    end else begin
      return from_base[5:0];
    end
  endfunction

  // An offset inside its clamp lands on the target's own slot, so no adder follows it.
  function automatic logic [5:0] wake_slot(input logic [5:0] offset, input logic [5:0] target, input logic [5:0] base);
    if (offset == 6'd1) begin
      return base + 6'd1;
    end else if (offset == 6'd63) begin
      return base - 6'd1;
    end else begin
      return target;
    end
  endfunction

  assign tx_from_base       = buffer_word[W_NEXT_TX_LO +: 24] - buffer_base;
  assign tx_ahead           = 24'(buffer_word[W_NEXT_TX_LO +: 24] - buffer_now) < 24'h800000;
  assign deadline_from_base = buffer_word[W_DEADLINE_LO +: 24] - buffer_base;
  assign deadline_ahead     = 24'(buffer_word[W_DEADLINE_LO +: 24] - buffer_now) < 24'h800000;
  assign offset_tx          = clamp_offset(tx_from_base, tx_ahead);
  assign offset_deadline    = clamp_offset(deadline_from_base, deadline_ahead);

  always_comb begin
    if (buffer_room) begin
      slot = buffer_base[5:0] + 6'd1;
    end else if (buffer_deadline_used && offset_deadline < offset_tx) begin
      slot = wake_slot(offset_deadline, buffer_word[W_DEADLINE_LO +: 6], buffer_base[5:0]);
    end else begin
      slot = wake_slot(offset_tx, buffer_word[W_NEXT_TX_LO +: 6], buffer_base[5:0]);
    end
  end

  // offer the fields as they are completed to a receive that takes the buffer
  assign buffer_next_tx   = buffer_stage == 2'd0 ? next_tx : buffer_word[W_NEXT_TX_LO +: 24];
  assign buffer_next_slot = buffer_stage == 2'd1 ? slot : buffer_word[W_ARMED_LO +: 6];

  // finish the buffered word
  always_ff @(posedge clk) begin
    if (buffer_load) begin
      buffer_word <= early_word;
    end else if (buffer_valid && buffer_stage == 2'd0) begin
      buffer_word[W_NEXT_TX_LO +: 24] <= next_tx;
    end else if (buffer_valid && buffer_stage == 2'd1) begin
      buffer_word[W_ARMED_LO +: 6] <= slot;
    end
  end

  // issue the re-arm with the write or the release
  assign arm_b_valid   = buffer_drain || buffer_release;
  assign arm_b_session = buffer_session;
  assign arm_b_slot    = buffer_word[W_ARMED_LO +: 6];
  assign arm_b_base    = buffer_base[5:0];

  // enable the checks once a reset has been seen
  // A random start state can hold any value until the staged reset arrives, so the checks
  // wait for a mark that only the reset writes.
  logic [15:0] reset_mark;
  logic        checks_on;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_mark <= 16'hA5C3;
    end
  end

  assign checks_on = rst_n && reset_mark == 16'hA5C3;

  // check the buffer rules
  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (!(buffer_load && buffer_valid && !buffer_drain && !buffer_release))
        else $error("expiry write buffer overwritten");
      assert (!buffer_drain || buffer_ready)
        else $error("expiry write buffer drained before it was complete");
      assert (!txq_valid || txq_ready)
        else $error("transmit request without room");
      assert (!(e1_valid && e2_valid))
        else $error("second expiry read while one is held at E2");
      assert (!(decide && live && detect_go) || e2_reserved)
        else $error("detect event without a reservation");
      assert (!(e2_valid && !e2_hold && buffer_valid && !buffer_drain && !buffer_release))
        else $error("expiry decision waits for the write buffer");
      assert (!(buffer_drain && buffer_taken))
        else $error("taken write buffer drained with a write");
      assert (!buffer_take || buffer_valid || buffer_load)
        else $error("write buffer taken while it holds no word");
      assert (!arm_b_valid || arm_b_base == wheel_base[5:0])
        else $error("wheel loaded a slot between an expiry's decision and its re-arm");
    end
  end

endmodule
