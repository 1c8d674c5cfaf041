// Slice receive update

module sl_rx_update
  import bfd_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              r4_valid,
  input  logic [1:0]        r4_kind,
  input  logic [1:0]        r4_op,
  input  logic [7:0]        r4_session,
  input  logic [191:0]      r4_data,
  input  logic              r4_reserved,
  input  logic              r4_forward,
  input  logic              r4_late,
  input  logic [15:0]       r4_sign,
  input  logic [127:0]      read_word,
  input  logic [7:0]        read_profiles,
  input  logic [5:0]        buffer_next_slot,

  input  logic [23:0]       now,
  input  logic [23:0]       now_next,
  input  logic              tick,
  input  logic [23:0]       wheel_base,
  input  logic              wheel_load,
  input  logic [5:0]        backlog,
  input  logic [5:0]        backlog_next,
  input  logic [15:0][23:0] profile_rx_ticks,

  output logic              r5_busy,
  output logic [7:0]        r5_session,
  output logic              r6_busy,
  output logic [7:0]        r6_session,
  output logic              issue_at_r6,

  output logic              write_valid,
  output logic [7:0]        write_session,
  output logic [127:0]      write_word,
  output logic [15:0]       write_base_sign,

  output logic              done_valid,
  output logic [127:0]      done_word,

  output logic              evt_push_a,
  output logic [12:0]       evt_data_a,
  output logic              evt_cancel_a,

  output logic              arm_a_valid,
  output logic [7:0]        arm_a_session,
  output logic [5:0]        arm_a_slot,
  output logic [5:0]        arm_a_base,

  input  logic [7:0]        expiry_session,
  output logic [1:0]        expiry_note,
  input  logic              note_clear,

  output logic              count_ignored
);

  localparam logic [1:0] KIND_RECORD = 2'd0;
  localparam logic [1:0] KIND_STATE  = 2'd1;
  localparam logic [1:0] KIND_OTHER  = 2'd2;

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

  // event causes
  localparam logic [2:0] CAUSE_RECEIVE = 3'd0;
  localparam logic [2:0] CAUSE_CONFIG  = 3'd2;
  localparam logic [2:0] CAUSE_REMOTE  = 3'd3;
  localparam logic [2:0] CAUSE_ADMIN   = 3'd4;

  // remote signals noted while no event entry was free
  localparam logic [1:0] NOTE_NONE  = 2'd0;
  localparam logic [1:0] NOTE_DOWN  = 2'd1;
  localparam logic [1:0] NOTE_ADMIN = 2'd2;

  // compare the local and remote intervals
  // The profile fields come from the memory even when the word is forwarded from the
  // expiry's write buffer, because an expiry never changes them. That keeps the forward
  // multiplexer off the path through the profile table.
  logic [3:0]  read_profile;
  logic [3:0]  read_prev;
  logic [23:0] rx_profile;
  logic [23:0] rx_prev;
  logic [23:0] remote_tx;

  assign read_profile = read_profiles[3:0];
  assign read_prev    = read_profiles[7:4];
  assign rx_profile   = profile_rx_ticks[read_profile];
  assign rx_prev      = profile_rx_ticks[read_prev];
  assign remote_tx    = r4_data[REC_MIN_TX_LO +: 24];

  // register R5
  logic         r5_valid;
  logic [1:0]   r5_kind;
  logic [1:0]   r5_op;
  logic [191:0] r5_data;
  logic         r5_reserved;
  logic [127:0] r5_word;
  logic [23:0]  r5_rx_profile;
  logic [23:0]  r5_rx_prev;
  logic         r5_profile_ge_prev;
  logic         r5_profile_ge_remote;
  logic         r5_prev_ge_remote;
  logic [15:0]  r5_base_sign;
  logic         r5_late;
  logic         r5_taken;
  logic [1:0]   r5_note;
  logic [15:0]  read_sign;
  logic [1:0]   note [256];

  always_comb begin
    read_sign = 16'd0;
    for (int i = 0; i < 8; i++) begin
      read_sign = read_sign ^ read_word[16*i +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r5_valid <= 1'b0;
      r5_late  <= 1'b0;
      r5_taken <= 1'b0;
    end else begin
      r5_valid <= r4_valid;
      r5_late  <= r4_valid && r4_late;
      r5_taken <= r4_valid && r4_forward;
    end
  end

  always_ff @(posedge clk) begin
    r5_kind              <= r4_kind;
    r5_op                <= r4_op;
    r5_session           <= r4_session;
    r5_data              <= r4_data;
    r5_reserved          <= r4_reserved;
    r5_note              <= note[r4_session];
    r5_word              <= read_word;
    r5_rx_profile        <= rx_profile;
    r5_rx_prev           <= rx_prev;
    r5_profile_ge_prev   <= rx_profile >= rx_prev;
    r5_profile_ge_remote <= rx_profile >= remote_tx;
    r5_prev_ge_remote    <= rx_prev >= remote_tx;
    r5_base_sign         <= r4_forward ? r4_sign : read_sign;
  end

  assign r5_busy = r5_valid && r5_kind != KIND_OTHER;

  // decode the word and the record
  logic        word_enable;
  logic [1:0]  word_state;
  logic [4:0]  word_diag;
  logic        word_poll;
  logic        word_final;
  logic [23:0] word_next_tx;
  logic [3:0]  word_profile;
  logic [1:0]  record_state;
  logic        record_poll;
  logic        record_final;
  logic [7:0]  record_mult;

  assign word_enable  = r5_word[W_ENABLE];
  assign word_state   = r5_word[W_STATE_LO +: 2];
  assign word_diag    = r5_word[W_DIAG_LO +: 5];
  assign word_poll    = r5_word[W_POLL];
  assign word_final   = r5_word[W_FINAL];
  assign word_next_tx = r5_word[W_NEXT_TX_LO +: 24];
  assign word_profile = r5_word[W_PROFILE_LO +: 4];
  // A noted session takes its records as if they carried the noted state.
  logic noted;

  assign noted        = r5_note != NOTE_NONE && (word_state == STATE_INIT || word_state == STATE_UP);
  assign record_state = !noted ? r5_data[REC_STATE_HI:REC_STATE_LO]
                      : r5_note == NOTE_ADMIN ? STATE_ADMIN_DOWN : STATE_DOWN;
  assign record_poll  = r5_data[REC_POLL];
  assign record_final = r5_data[REC_FINAL];
  assign record_mult  = r5_data[REC_MULT_HI:REC_MULT_LO];

  // run the RFC 5880 section 6.8.6 state machine
  logic [1:0] rx_state;
  logic [4:0] rx_diag;
  logic       rx_changed;
  logic       rx_to_down;
  logic       rx_applies;
  logic       rx_poll;
  logic       rx_kept;
  logic       rx_defer;
  logic [1:0] rx_note;

  always_comb begin
    rx_state = word_state;
    rx_diag  = word_diag;
    case (word_state)
      STATE_DOWN: begin
        if (record_state == STATE_DOWN) begin
          rx_state = STATE_INIT;
        end else if (record_state == STATE_INIT) begin
          rx_state = STATE_UP;
        end
      end
      STATE_INIT: begin
        if (record_state == STATE_ADMIN_DOWN) begin
          rx_state = STATE_DOWN;
          rx_diag  = DIAG_NEIGHBOR_DOWN;
        end else if (record_state != STATE_DOWN) begin
          rx_state = STATE_UP;
        end
      end
      STATE_UP: begin
        if (record_state == STATE_ADMIN_DOWN || record_state == STATE_DOWN) begin
          rx_state = STATE_DOWN;
          rx_diag  = DIAG_NEIGHBOR_DOWN;
        end
      end
      default: begin
      end
    endcase
  end

  assign rx_applies = word_enable && word_state != STATE_ADMIN_DOWN;
  assign rx_changed = rx_state != word_state;
  assign rx_to_down = rx_changed && rx_state == STATE_DOWN;
  assign rx_poll    = word_poll && !record_final;

  // apply a state change that has no event entry without the change
  // The packet still counts for the deadline, and a change to Down is noted, because the
  // remote can fall silent after it.
  assign rx_kept    = rx_applies && (r5_reserved || !rx_changed);
  assign rx_defer   = rx_applies && !r5_reserved && rx_changed;

  always_comb begin
    rx_note = r5_note;
    if (rx_kept && rx_changed) begin
      rx_note = NOTE_NONE;
    end else if (rx_defer && r5_note == NOTE_NONE && rx_to_down) begin
      rx_note = record_state == STATE_ADMIN_DOWN ? NOTE_ADMIN : NOTE_DOWN;
    end
  end

  // select the agreed interval
  logic [23:0] r5_remote_tx;
  logic [23:0] agreed;

  assign r5_remote_tx = r5_data[REC_MIN_TX_LO +: 24];

  always_comb begin
    if (rx_poll && !r5_profile_ge_prev) begin
      agreed = r5_prev_ge_remote ? r5_rx_prev : r5_remote_tx;
    end else begin
      agreed = r5_profile_ge_remote ? r5_rx_profile : r5_remote_tx;
    end
  end

  // split the detect-time product
  // The two partial products are added in the next stage together with now, so the product
  // never goes through a carry chain of its own.
  logic [27:0] product_low;
  logic [27:0] product_high;
  logic [11:0] product_small;
  logic        small_operands;

  assign product_low    = 28'(record_mult[3:0] * agreed);
  assign product_high   = 28'(record_mult[7:4] * agreed);
  assign product_small  = 12'(record_mult[5:0] * agreed[5:0]);
  assign small_operands = agreed[23:6] == 18'd0 && record_mult[7:6] == 2'd0;

  // apply a STATE write
  logic [1:0]   config_mode;
  logic         config_write;
  logic         config_index_ok;
  logic [127:0] config_data;
  logic [3:0]   config_profile;
  logic [127:0] config_word;
  logic         config_event;

  assign config_mode     = r5_data[CFG_AUX_LO +: 2];
  assign config_write    = r5_op == OP_CFG_WRITE;
  assign config_index_ok = r5_data[CFG_INDEX_HI -: 4] == 4'd0;
  assign config_data     = r5_data[CFG_DATA_HI:CFG_DATA_LO];
  assign config_profile  = config_data[W_PROFILE_LO +: 4];
  assign config_event    = config_mode == 2'd0 && config_data[W_STATE_LO +: 2] != word_state;

  always_comb begin
    config_word = r5_word;
    case (config_mode)
      // The control plane cannot read now, so a write gives both times as offsets from it
      2'd0: begin
        config_word                      = config_data;
        config_word[W_NEXT_TX_LO +: 24]  = now_next + config_data[W_NEXT_TX_LO +: 24];
        config_word[W_DEADLINE_LO +: 24] = now_next + config_data[W_DEADLINE_LO +: 24];
      end
      2'd1: begin
        if (config_profile != word_profile) begin
          config_word[W_PROFILE_LO +: 4] = config_profile;
          if (word_state == STATE_UP && !word_poll) begin
            config_word[W_PREV_LO +: 4]     = word_profile;
            config_word[W_POLL]             = 1'b1;
            config_word[W_NEXT_TX_LO +: 24] = now_next;
          end else if (word_state != STATE_UP) begin
            config_word[W_PREV_LO +: 4] = config_profile;
            config_word[W_POLL]         = 1'b0;
          end
        end
      end
      2'd2: begin
        config_word[W_REMOTE_LO +: 32]   = config_data[W_REMOTE_LO +: 32];
        config_word[W_DEADLINE_LO +: 24] = now_next + config_data[W_DEADLINE_LO +: 24];
      end
      default: begin
      end
    endcase
  end

  // build the record's word
  logic [127:0] record_word;
  logic         record_next_now;

  assign record_next_now = rx_changed && !rx_defer || record_poll;

  always_comb begin
    record_word                     = r5_word;
    record_word[W_STATE_LO +: 2]    = rx_defer ? word_state : rx_state;
    record_word[W_DIAG_LO +: 5]     = rx_defer ? word_diag : rx_diag;
    record_word[W_POLL]             = rx_poll && !(rx_to_down && !rx_defer);
    record_word[W_FINAL]            = word_final || record_poll;
    record_word[W_REMOTE_LO +: 32]  = r5_data[REC_MY_DISC_HI:REC_MY_DISC_LO];
    record_word[W_MIN_RX_LO +: 23]  = r5_data[REC_MIN_RX_LO +: 23];
    if (record_next_now) begin
      record_word[W_NEXT_TX_LO +: 24] = now_next;
    end
  end

  // measure the transmit wake against W at R7
  // W and now can step at R6, so both distances are formed from the flops for either case
  // and chosen afterwards. A distance that wraps past 2^23 is taken from the sign of
  // next_tx - now, so a far transmit time never reads as one already due.
  logic [23:0] tx_from_base_same;
  logic [23:0] tx_from_base_step;
  logic        tx_ahead_same;
  logic        tx_ahead_step;
  logic [23:0] tx_from_base;
  logic        tx_ahead;
  logic [5:0]  slot_next;
  logic [5:0]  offset_tx;
  logic        tx_in_range;
  logic [5:0]  slot_tx;

  assign tx_from_base_same = word_next_tx - wheel_base;
  assign tx_from_base_step = word_next_tx + ~wheel_base;
  assign tx_ahead_same     = 24'(word_next_tx - now) < 24'h800000;
  assign tx_ahead_step     = 24'(word_next_tx + ~now) < 24'h800000;
  assign tx_from_base      = wheel_load ? tx_from_base_step : tx_from_base_same;
  assign tx_ahead          = tick ? tx_ahead_step : tx_ahead_same;
  assign slot_next         = wheel_base[5:0] + {5'd0, wheel_load};

  always_comb begin
    tx_in_range = 1'b0;
    if (record_next_now) begin
      offset_tx   = backlog_next == 6'd0 ? 6'd1 : backlog_next;
      tx_in_range = backlog_next != 6'd0 && backlog_next != 6'd63;
    end else if (tx_ahead && tx_from_base[23]) begin
      offset_tx = 6'd63;
    end else if (tx_from_base[23] || tx_from_base == 24'd0) begin
      offset_tx = 6'd1;
    end else if (tx_from_base >= 24'd63) begin
      offset_tx = 6'd63;
    end else begin
      offset_tx   = tx_from_base[5:0];
      tx_in_range = 1'b1;
    end
  end

  // An offset inside its clamp lands on the target's own slot, so no adder follows it.
  always_comb begin
    if (tx_in_range) begin
      slot_tx = record_next_now ? now_next[5:0] : word_next_tx[5:0];
    end else if (offset_tx == 6'd1) begin
      slot_tx = slot_next + 6'd1;
    end else begin
      slot_tx = slot_next - 6'd1;
    end
  end

  // register R6
  logic         r6_valid;
  logic         r6_record;
  logic         r6_write;
  logic         r6_ignored;
  logic         r6_reserved;
  logic         r6_event;
  logic [1:0]   r6_event_state;
  logic [2:0]   r6_event_cause;
  logic         r6_arm_config;
  logic [127:0] r6_word;
  logic [27:0]  r6_product_low;
  logic [27:0]  r6_product_high;
  logic         r6_small;
  logic [5:0]   r6_small_value;
  logic [5:0]   r6_offset_tx;
  logic [5:0]   r6_slot_tx;
  logic [5:0]   r6_armed;
  logic         r6_taken;
  logic         r6_deadline_used;
  logic [15:0]  r6_base_sign;
  logic         r6_state_kind;
  logic         r6_arm_soon;
  logic [1:0]   r6_note;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r6_valid <= 1'b0;
      r6_taken <= 1'b0;
    end else begin
      r6_valid <= r5_valid;
      r6_taken <= r5_valid && r5_taken;
    end
  end

  // take armed_slot as it stands after R6
  // A word taken from the write buffer on its load edge gets armed_slot one cycle late, from
  // the buffer's slot logic.
  logic [5:0] armed_next;

  always_comb begin
    if (r5_kind == KIND_STATE && config_write && config_index_ok && config_mode == 2'd0) begin
      armed_next = config_data[W_ARMED_LO +: 6];
    end else if (r5_late) begin
      armed_next = buffer_next_slot;
    end else begin
      armed_next = r5_word[W_ARMED_LO +: 6];
    end
  end

  always_ff @(posedge clk) begin
    r6_session        <= r5_session;
    r6_state_kind     <= r5_kind != KIND_OTHER;
    r6_record         <= r5_kind == KIND_RECORD;
    r6_reserved       <= r5_reserved;
    r6_product_low    <= product_low;
    r6_product_high   <= product_high;
    r6_small          <= small_operands && product_small[11:6] == 6'd0;
    r6_small_value    <= product_small[5:0];
    r6_offset_tx      <= offset_tx;
    r6_slot_tx        <= slot_tx;
    r6_armed          <= armed_next;
    r6_deadline_used  <= (rx_defer ? word_state : rx_state) != STATE_DOWN
                      || r5_data[REC_MY_DISC_HI:REC_MY_DISC_LO] != 32'd0;
    r6_base_sign      <= r5_base_sign;
    if (r5_kind == KIND_RECORD) begin
      r6_write       <= rx_applies;
      r6_ignored     <= !rx_kept;
      r6_arm_soon    <= rx_defer && rx_note != NOTE_NONE;
      r6_note        <= rx_note;
      r6_event       <= rx_kept && rx_changed;
      r6_event_state <= rx_state;
      if (!rx_to_down) begin
        r6_event_cause <= CAUSE_RECEIVE;
      end else if (record_state == STATE_ADMIN_DOWN) begin
        r6_event_cause <= CAUSE_ADMIN;
      end else begin
        r6_event_cause <= CAUSE_REMOTE;
      end
      r6_arm_config  <= 1'b0;
      r6_word        <= rx_applies ? record_word : r5_word;
    end else begin
      r6_arm_soon    <= 1'b0;
      r6_note        <= r5_kind == KIND_STATE && config_write && config_index_ok && config_mode == 2'd0
                      ? NOTE_NONE : r5_note;
      r6_write       <= r5_kind == KIND_STATE && config_write && config_index_ok && config_mode != 2'd3;
      r6_ignored     <= 1'b0;
      r6_event       <= r5_kind == KIND_STATE && config_write && config_index_ok && config_event;
      r6_event_state <= config_data[W_STATE_LO +: 2];
      r6_event_cause <= CAUSE_CONFIG;
      r6_arm_config  <= r5_kind == KIND_STATE && config_write && config_index_ok && config_mode != 2'd3
                     && config_word[W_ENABLE];
      r6_word        <= r5_kind == KIND_STATE && config_write && config_index_ok ? config_word : r5_word;
    end
  end

  assign r6_busy     = r6_valid && r6_state_kind;
  assign issue_at_r6 = r6_valid;

  // add the saturated product to now
  logic        product_saturated;
  logic [23:0] deadline_sum;
  logic [23:0] deadline_max;
  logic [23:0] deadline;

  assign product_saturated = {r6_product_high, 4'd0} + {4'd0, r6_product_low} > 32'(INTERVAL_MAX);
  assign deadline_sum      = now + {r6_product_high[19:0], 4'd0} + r6_product_low[23:0];
  assign deadline_max      = now + 24'(INTERVAL_MAX);
  assign deadline          = product_saturated ? deadline_max : deadline_sum;

  // measure the detect wake against W at R7
  // Inside the clamp the wake lands on the deadline's own slot, because W + B is now.
  logic [6:0] small_from_base;
  logic [5:0] offset_deadline;
  logic [5:0] slot_deadline;
  logic [5:0] armed_distance;
  logic       tx_nearer;
  logic       deadline_nearer;
  logic       rearm;
  logic [5:0] record_slot;

  assign small_from_base = {1'b0, r6_small_value} + {1'b0, backlog};

  always_comb begin
    if (!r6_small || small_from_base >= 7'd63) begin
      offset_deadline = 6'd63;
      slot_deadline   = wheel_base[5:0] - 6'd1;
    end else if (small_from_base == 7'd0) begin
      offset_deadline = 6'd1;
      slot_deadline   = wheel_base[5:0] + 6'd1;
    end else begin
      offset_deadline = small_from_base[5:0];
      slot_deadline   = deadline_sum[5:0];
    end
  end

  // measure armed_slot against W at R7
  // The distance 0 is the slot being scanned, which counts as nearest.
  assign armed_distance  = r6_armed - wheel_base[5:0];
  assign tx_nearer       = armed_distance != 6'd0 && r6_offset_tx < armed_distance;
  assign deadline_nearer = armed_distance != 6'd0 && offset_deadline < armed_distance;
  assign rearm           = tx_nearer || (r6_deadline_used && deadline_nearer);
  assign record_slot     = r6_deadline_used && offset_deadline < r6_offset_tx ? slot_deadline : r6_slot_tx;

  // finish the word at R7
  logic [5:0] config_slot;

  assign config_slot = wheel_base[5:0] + 6'd1;

  always_comb begin
    write_word                  = r6_word;
    write_word[W_ARMED_LO +: 6] = r6_armed;
    if (r6_record && r6_write) begin
      write_word[W_DEADLINE_LO +: 24] = deadline;
      if (r6_arm_soon) begin
        write_word[W_ARMED_LO +: 6] = config_slot;
      end else if (rearm) begin
        write_word[W_ARMED_LO +: 6] = record_slot;
      end
    end else if (r6_arm_config) begin
      write_word[W_ARMED_LO +: 6] = config_slot;
    end
  end

  // An item that has taken the write buffer writes even when it changes nothing itself,
  // because the buffer is released without a write.
  assign write_valid     = r6_valid && (r6_write || r6_taken);
  assign write_session   = r6_session;
  assign write_base_sign = r6_base_sign;

  // issue the re-arm on the write edge
  assign arm_a_valid   = r6_valid && r6_write && (r6_record ? rearm || r6_arm_soon : r6_arm_config);
  assign arm_a_session = r6_session;
  assign arm_a_slot    = r6_record && !r6_arm_soon ? record_slot : config_slot;
  assign arm_a_base    = wheel_base[5:0];

  // use or release the event reservation
  assign evt_push_a    = r6_valid && r6_event;
  assign evt_data_a    = {r6_session, r6_event_state, r6_event_cause};
  assign evt_cancel_a  = r6_valid && r6_reserved && !r6_event;
  assign count_ignored = r6_valid && r6_record && r6_ignored;

  // keep the notes
  // An item writes its session's note on its R7 edge, and an expiry that takes its session
  // Down clears it on its decision edge. Both never fall on one session at one edge.
  always_ff @(posedge clk) begin
    for (int n = 0; n < 256; n++) begin
      if (!rst_n) begin
        note[n] <= NOTE_NONE;
      end else if (note_clear && expiry_session == 8'(n)) begin
        note[n] <= NOTE_NONE;
      end else if (r6_valid && r6_state_kind && r6_session == 8'(n)) begin
        note[n] <= r6_note;
      end
    end
  end

  assign expiry_note = note[expiry_session];

  // keep the word left by R7
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= r6_valid && r6_state_kind;
    end
  end

  always_ff @(posedge clk) begin
    done_word <= write_word;
  end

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

  // check the pipeline rules
  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (!(r6_valid && r6_event) || r6_reserved)
        else $error("event raised without a reservation");
      assert (!(r6_valid && r6_record && r6_write) || r6_word[W_ENABLE])
        else $error("record applied to a disabled session");
      assert (!(r6_valid && !r6_record) || r6_reserved)
        else $error("configuration item without an event reservation");
      assert (!(note_clear && r6_valid && r6_state_kind && r6_session == expiry_session))
        else $error("note written by an item and an expiry on one edge");
    end
  end

endmodule
