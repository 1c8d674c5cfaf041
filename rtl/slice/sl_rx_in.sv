// Record bus receive front end

module sl_rx_in
  import bfd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rec_valid,
  input  logic [1:0]   rec_op,
  input  logic [7:0]   rec_bucket0,
  input  logic [7:0]   rec_bucket1,
  input  logic [191:0] rec_data,
  // The encapsulation and IP version bits of rec_meta are not used inside the slice.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [27:0]  rec_meta,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         crd_return,

  input  logic         init_busy,
  input  logic [7:0]   init_addr,

  output logic         head_valid,
  output logic [1:0]   head_op,
  output logic [7:0]   head_session,
  output logic [191:0] head_data,
  output logic         head_reserved,
  input  logic         head_take,

  output logic         item_r1,
  output logic         item_r2,

  input  logic         evt_free,
  input  logic         free_cfg,
  output logic         credit_reserve,
  output logic         evt_cancel_drop,

  output logic         lookup_hit,
  output logic         lookup_miss
);

  // enable the checks after a reset
  // From a random start state the staging flops can pulse the staged reset for a
  // few edges before the real reset arrives, while the record bus still carries
  // values from that state. The mark counts low edges behind a fixed prefix and is
  // complete only after the minimum reset of 8 edges, so such a pulse opens no check.
  localparam logic [11:0] MARK_PREFIX = 12'hA5C;
  localparam logic [15:0] MARK_DONE   = {MARK_PREFIX, 4'd8};

  logic [15:0] reset_mark;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (reset_mark[15:4] != MARK_PREFIX)
        reset_mark <= {MARK_PREFIX, 4'd1};
      else if (reset_mark[3:0] < 4'd8)
        reset_mark <= reset_mark + 16'd1;
    end else if (reset_mark != MARK_DONE) begin
      reset_mark <= 16'd0;
    end
  end

  // wait for the memory clear
  logic clear_started;
  logic clear_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_started <= 1'b0;
    end else if (init_busy) begin
      clear_started <= 1'b1;
    end
  end

  assign clear_done = clear_started && !init_busy;

  // register the record bus pins
  logic         pin_valid;
  logic [1:0]   pin_op;
  logic [7:0]   pin_bucket0;
  logic [7:0]   pin_bucket1;
  logic [191:0] pin_data;
  logic [23:0]  pin_check;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= rec_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_op      <= rec_op;
    pin_bucket0 <= rec_bucket0;
    pin_bucket1 <= rec_bucket1;
    pin_data    <= rec_data;
    pin_check   <= rec_meta[META_CHECK_HI:META_CHECK_LO];
  end

  // look up the discriminator
  logic         result_valid;
  logic         result_keep;
  logic [1:0]   result_op;
  logic [7:0]   result_session;
  logic [191:0] result_data;

  sl_lookup u_lookup (
    .clk            (clk),
    .rst_n          (rst_n),
    .init_busy      (init_busy),
    .init_addr      (init_addr),
    .item_valid     (pin_valid),
    .item_op        (pin_op),
    .item_bucket0   (pin_bucket0),
    .item_bucket1   (pin_bucket1),
    .item_data      (pin_data),
    .item_check     (pin_check),
    .result_valid   (result_valid),
    .result_keep    (result_keep),
    .result_op      (result_op),
    .result_session (result_session),
    .result_data    (result_data),
    .stage_busy     (item_r2)
  );

  logic result_drop;
  logic result_reserved;

  assign result_drop = result_valid && !result_keep;
  assign item_r1     = pin_valid;

  // drop a result that finds the head full
  // The head keeps an issued item through R4, where it serves as the R4 register, so a result on
  // the edge of the issue finds it full too. Under the sender's rules the head is always empty
  // when the next result arrives. A result that finds it full is dropped like a lookup miss, and
  // a configuration item also frees its credit here, because it will never send a response.
  logic overflow;
  logic overflow_config;

  assign overflow = result_keep && head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_config <= 1'b0;
    end else begin
      overflow_config <= overflow && result_op != OP_RECORD;
    end
  end

  // count the lookup outcomes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_hit  <= 1'b0;
      lookup_miss <= 1'b0;
    end else begin
      lookup_hit  <= result_keep && result_op == OP_RECORD && !overflow;
      lookup_miss <= (result_drop && result_op == OP_RECORD) || overflow;
    end
  end

  // hold the head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_valid ? !head_take : result_keep;
    end
  end

  // load the head
  // A result is loaded whether it hits or not, so the hit decision stays off the enables of the
  // wide data registers.
  always_ff @(posedge clk) begin
    if (result_valid && !head_valid) begin
      head_op      <= result_op;
      head_session <= result_session;
      head_data    <= result_data;
    end
  end

  // release the reservation of a dropped item
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_cancel_drop <= 1'b0;
    end else begin
      evt_cancel_drop <= (result_drop || overflow) && result_reserved;
    end
  end

  // return credits one per cycle
  // A record's credit is freed at R1 and a configuration item's when its response has been
  // taken. A credit goes back with an event entry reserved for it when one is free, and without
  // one otherwise, except the credit that would give the spine all 4: that one waits here for
  // an entry, so a configuration item always finds a reservation. Four credits wait from reset
  // until the clear has finished.
  logic       free_item;
  logic [2:0] held;
  logic [2:0] held_total;
  logic       credit_free;
  logic       credit_last;
  logic       credit_return;
  logic       credit_topup;
  logic       item_reserved;
  logic [2:0] spine_credits;
  logic [2:0] spine_reserved;

  assign free_item      = pin_valid && pin_op != OP_CFG_WRITE && pin_op != OP_CFG_READ;
  assign held_total     = held + {2'd0, free_item} + {2'd0, free_cfg} + {2'd0, overflow_config};
  assign credit_free    = clear_done && held_total != 3'd0;
  assign credit_last    = pin_valid ? spine_credits == 3'(RECORD_CREDITS) : spine_credits == 3'(RECORD_CREDITS - 1);
  assign credit_return  = credit_free && (evt_free || !credit_last);

  // reserve for a credit at the spine that went back without an entry
  // The top-up waits for an edge without an arrival, so the count of reservations never
  // passes the count of credits.
  assign credit_topup   = !credit_free && !pin_valid && spine_reserved != spine_credits;
  assign credit_reserve = evt_free && (credit_free || credit_topup);

  // take a reservation with each item at R1
  assign item_reserved  = pin_valid && spine_reserved != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held           <= 3'(RECORD_CREDITS);
      crd_return     <= 1'b0;
      spine_credits  <= 3'd0;
      spine_reserved <= 3'd0;
    end else begin
      held           <= held_total - {2'd0, credit_return};
      crd_return     <= credit_return;
      spine_credits  <= spine_credits + {2'd0, credit_return} - {2'd0, pin_valid};
      spine_reserved <= spine_reserved + {2'd0, credit_reserve} - {2'd0, item_reserved};
    end
  end

  // carry the reservation to the buffer head
  always_ff @(posedge clk) begin
    result_reserved <= item_reserved;
  end

  always_ff @(posedge clk) begin
    if (result_valid && !head_valid) begin
      head_reserved <= result_reserved;
    end
  end

  // track the sender's rules
  logic [1:0] item_gap;
  logic       cfg_outstanding;
  logic       item_config;

  assign item_config = pin_valid && (pin_op == OP_CFG_WRITE || pin_op == OP_CFG_READ);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_gap        <= 2'd3;
      cfg_outstanding <= 1'b0;
    end else begin
      if (rec_valid) begin
        item_gap <= 2'd0;
      end else if (item_gap != 2'd3) begin
        item_gap <= item_gap + 2'd1;
      end
      if (item_config) begin
        cfg_outstanding <= 1'b1;
      end else if (free_cfg || overflow_config) begin
        cfg_outstanding <= 1'b0;
      end
    end
  end

  // check the credit rules
  always_ff @(posedge clk) begin
    if (rst_n && reset_mark == MARK_DONE) begin
      assert (!head_take || head_valid)
        else $error("head taken from an empty record buffer");
      assert (!overflow)
        else $error("record buffer full, item %0d dropped", result_session);
      assert (!(rec_valid && item_gap != 2'd3))
        else $error("record bus items less than 4 edges apart");
      assert (!(item_config && cfg_outstanding))
        else $error("configuration item sent while another one is outstanding");
      assert (held_total <= 3'(RECORD_CREDITS))
        else $error("more credits held than the sender has");
      assert (spine_reserved <= spine_credits)
        else $error("more reservations at the sender than credits");
      assert (spine_credits != 3'(RECORD_CREDITS) || spine_reserved != 3'd0)
        else $error("sender holds every credit without a reservation");
      assert ({1'b0, spine_credits} + {1'b0, held_total} <= 4'(RECORD_CREDITS) + {3'd0, pin_valid})
        else $error("more credits at the sender than it was given");
      assert (!(item_config && !item_reserved))
        else $error("configuration item arrived without an event reservation");
    end
  end

endmodule
