// Slice state memory port

module sl_state_port
  import bfd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         init_busy,
  input  logic [7:0]   init_addr,

  input  logic         head_valid,
  input  logic [1:0]   head_op,
  input  logic [7:0]   head_session,
  input  logic [191:0] head_data,
  input  logic         head_reserved,
  output logic         head_take,

  input  logic         item_r1,
  input  logic         item_r2,

  input  logic         evt_free,
  input  logic         expiry_grant,
  output logic         expiry_read,
  input  logic         arm_room,
  input  logic         cfg_room,

  input  logic         wake_valid,
  input  logic [7:0]   wake_session,
  input  logic [5:0]   wake_slot,
  output logic         wake_take,

  input  logic         expiry_busy,
  input  logic [7:0]   expiry_session,
  input  logic         expiry_decide,
  input  logic         buffer_valid,
  input  logic         buffer_ready,
  input  logic [1:0]   buffer_stage,
  input  logic         buffer_load,
  input  logic         buffer_taken,
  input  logic [7:0]   buffer_session,
  input  logic [127:0] buffer_word,
  input  logic [23:0]  buffer_next_tx,
  input  logic [5:0]   buffer_next_slot,
  input  logic [15:0]  buffer_base_sign,
  input  logic [15:0]  decide_sign,
  output logic         buffer_drain,
  output logic         buffer_take,

  input  logic         issue_at_r6,
  input  logic         write_valid,
  input  logic [7:0]   write_session,
  input  logic [127:0] write_word,
  input  logic [15:0]  write_base_sign,

  output logic         r4_valid,
  output logic [1:0]   r4_kind,
  output logic [1:0]   r4_op,
  output logic [7:0]   r4_session,
  output logic [191:0] r4_data,
  output logic         r4_reserved,
  output logic         r4_forward,
  output logic         r4_late,
  output logic [15:0]  r4_sign,
  output logic [127:0] read_word,

  output logic         e1_valid,
  output logic [7:0]   e1_session,
  output logic [5:0]   e1_slot,
  output logic         e1_reserved,
  output logic [127:0] state_rdata
);

  localparam logic [1:0] KIND_RECORD = 2'd0;
  localparam logic [1:0] KIND_STATE  = 2'd1;
  localparam logic [1:0] KIND_OTHER  = 2'd2;

  localparam int W_NEXT_TX_LO = 89;
  localparam int W_ARMED_LO   = 113;

  // classify the buffer head
  logic [1:0] head_kind;
  logic       head_state_access;
  logic       head_config;

  assign head_config       = head_op != OP_RECORD;
  assign head_kind         = !head_config ? KIND_RECORD
                           : head_data[CFG_TABLE_HI:CFG_TABLE_LO] == TABLE_STATE ? KIND_STATE
                           : KIND_OTHER;
  assign head_state_access = head_kind != KIND_OTHER;

  // space the issues 4 edges apart
  // An item issues at R1 + 3 without waiting. The sender keeps the items 4 edges apart, so the
  // remaining terms only guard a broken sender.
  logic [1:0] issue_age;
  logic       issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_age <= 2'd3;
    end else if (issue) begin
      issue_age <= 2'd0;
    end else if (issue_age != 2'd3) begin
      issue_age <= issue_age + 2'd1;
    end
  end

  assign issue     = head_valid && !init_busy && issue_age == 2'd3 && (!head_config || cfg_room);
  assign head_take = issue;

  // give the free edges to the write buffer, then to expiry reads
  // An expiry yields to the issues. It does not read on the two edges before an issue, so any
  // issue that reads after it comes at or after its decision, and it does not read on the edge
  // after the buffer was loaded, so its decision never waits for the buffer.
  logic       port_owned;
  logic [2:0] expiry_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expiry_age <= 3'd4;
    end else if (expiry_read) begin
      expiry_age <= 3'd0;
    end else if (expiry_age != 3'd4) begin
      expiry_age <= expiry_age + 3'd1;
    end
  end

  assign port_owned   = issue || issue_at_r6;
  assign buffer_drain = buffer_valid && buffer_ready && !buffer_taken && !port_owned;
  assign expiry_read  = wake_valid && !port_owned && !buffer_drain && !init_busy
                     && expiry_age >= 3'd3 && !expiry_busy && arm_room
                     && !(buffer_valid && buffer_session == wake_session)
                     && !item_r1 && !item_r2 && !head_valid
                     && !(buffer_valid && buffer_stage == 2'd0 && !buffer_taken);

  assign wake_take = expiry_read;

  // take the write buffer for an issue of its session
  // The buffer may be loaded on the issue edge itself, so its session is then taken from the
  // deciding expiry.
  logic take_hold;
  logic take_load;

  assign take_hold   = buffer_valid && buffer_session == head_session;
  assign take_load   = buffer_load && expiry_session == head_session;
  assign buffer_take = issue && head_state_access && (take_hold || take_load);

  // drive the state memory
  logic         state_ce;
  logic         state_we;
  logic [7:0]   state_addr;
  logic [127:0] state_wdata;

  always_comb begin
    state_ce    = 1'b0;
    state_we    = 1'b0;
    state_addr  = head_session;
    state_wdata = write_word;
    if (init_busy) begin
      state_ce    = rst_n;
      state_we    = 1'b1;
      state_addr  = init_addr;
      state_wdata = 128'd0;
    end else if (write_valid) begin
      state_ce   = 1'b1;
      state_we   = 1'b1;
      state_addr = write_session;
    end else if (issue && head_state_access) begin
      state_ce = 1'b1;
    end else if (buffer_drain) begin
      state_ce    = 1'b1;
      state_we    = 1'b1;
      state_addr  = buffer_session;
      state_wdata = buffer_word;
    end else if (expiry_read) begin
      state_ce   = 1'b1;
      state_addr = wake_session;
    end
  end

  sram_256x128 u_state_mem (
    .clk   (clk),
    .ce    (state_ce),
    .we    (state_we),
    .addr  (state_addr),
    .wdata (state_wdata),
    .rdata (state_rdata)
  );

  // register the issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r4_valid <= 1'b0;
    end else begin
      r4_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      r4_forward  <= buffer_take;
      r4_late     <= buffer_take && take_load;
      r4_sign     <= take_load ? decide_sign : buffer_base_sign;
      r4_kind     <= head_kind;
      r4_reserved <= head_reserved;
    end
  end

  // pass the buffer head on as the R4 register
  // The record buffer keeps an issued item until R5, so the item needs no copy of its own here.
  assign r4_op      = head_op;
  assign r4_session = head_session;
  assign r4_data    = head_data;

  // take the expiry's word at R5 with the fields that the buffer is still completing
  logic [127:0] forward_word;

  always_comb begin
    forward_word                     = buffer_word;
    forward_word[W_NEXT_TX_LO +: 24] = buffer_next_tx;
    forward_word[W_ARMED_LO +: 6]    = buffer_next_slot;
  end

  assign read_word = r4_forward ? forward_word : state_rdata;

  // register the expiry read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= expiry_read;
    end
  end

  always_ff @(posedge clk) begin
    if (expiry_read) begin
      e1_session  <= wake_session;
      e1_slot     <= wake_slot;
      e1_reserved <= expiry_grant;
    end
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

  // check each write against the word it replaces
  // The memory returns the old word during a write, so a write whose base signature differs
  // from it was built from a word older than the last write of its session.
  logic        check_valid;
  logic [7:0]  check_session;
  logic [15:0] check_sign;
  logic [15:0] old_sign;

  always_comb begin
    old_sign = 16'd0;
    for (int i = 0; i < 8; i++) begin
      old_sign = old_sign ^ state_rdata[16*i +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= !init_busy && (write_valid || buffer_drain);
    end
  end

  always_ff @(posedge clk) begin
    check_session <= write_valid ? write_session : buffer_session;
    check_sign    <= write_valid ? write_base_sign : buffer_base_sign;
  end

  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (!check_valid || old_sign == check_sign)
        else $error("state write of session %0d built from a stale word", check_session);
      assert (!(issue && issue_at_r6))
        else $error("issue collides with the R7 write of the issue ahead");
      assert (!(write_valid && !issue_at_r6))
        else $error("R7 write without an issue at R6");
      assert (!expiry_read || !expiry_grant || evt_free)
        else $error("event reserved without a free entry");
      assert (!(head_valid && !init_busy) || issue)
        else $error("item waits in the record buffer instead of issuing at R1 + 3");
      assert (!(issue && expiry_age <= 3'd1))
        else $error("issue on one of the two edges after an expiry read");
      assert (!(issue && head_state_access && expiry_busy && expiry_session == head_session
                && !expiry_decide))
        else $error("issue of session %0d reads while its expiry is undecided", head_session);
      assert (!(buffer_take && buffer_taken))
        else $error("write buffer taken twice");
      assert (!(r4_valid && r4_forward) || (buffer_valid && buffer_taken && buffer_session == r4_session))
        else $error("R5 forwarding from a write buffer that does not hold the session");
    end
  end

endmodule
