// Slice timer wheel

module sl_wheel
  import bfd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         init_busy,
  input  logic [7:0]   init_addr,

  input  logic         tick,

  output logic [23:0]  now,
  output logic [23:0]  now_next,
  output logic [23:0]  wheel_base,
  output logic         wheel_load,
  output logic [5:0]   backlog,
  output logic [5:0]   backlog_next,
  output logic [23:0]  backlog_count,
  output logic         backlog_error,

  input  logic         arm_a_valid,
  input  logic [7:0]   arm_a_session,
  input  logic [5:0]   arm_a_slot,
  input  logic [5:0]   arm_a_base,
  input  logic         arm_b_valid,
  input  logic [7:0]   arm_b_session,
  input  logic [5:0]   arm_b_slot,
  input  logic [5:0]   arm_b_base,
  output logic         arm_room,
  input  logic         arm_pending,

  output logic         wake_valid,
  output logic [7:0]   wake_session,
  output logic [5:0]   wake_slot,
  input  logic         wake_take,

  input  logic         wcfg_valid,
  input  logic [5:0]   wcfg_slot,
  output logic         wcfg_rvalid,
  output logic [255:0] wcfg_rdata
);

  localparam int ARM_DEPTH = 3;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_LOAD,
    ENGINE_FILL,
    ENGINE_READ
  } engine_t;

  // count ticks
  // The incremented copies are kept in registers and stepped from themselves, so the next
  // values of now, W and B are a multiplexer away from the flops.
  logic [23:0] now_plus_one;
  logic [23:0] base_plus_one;
  logic [23:0] backlog_plus_one;
  logic [23:0] backlog_minus_one;
  logic [23:0] backlog_count_next;
  logic        backlog_up;
  logic        backlog_down;
  logic        load_fire;

  assign backlog_up         = tick && !load_fire;
  assign backlog_down       = load_fire && !tick;
  assign backlog_count_next = backlog_up ? backlog_plus_one : backlog_down ? backlog_minus_one : backlog_count;
  assign now_next           = tick ? now_plus_one : now;
  assign wheel_load         = load_fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now               <= 24'd0;
      now_plus_one      <= 24'd1;
      wheel_base        <= 24'd0;
      base_plus_one     <= 24'd1;
      backlog_count     <= 24'd0;
      backlog_plus_one  <= 24'd1;
      backlog_minus_one <= 24'hFFFFFF;
    end else begin
      now        <= now_next;
      wheel_base <= load_fire ? base_plus_one : wheel_base;
      if (tick) begin
        now_plus_one <= now_plus_one + 24'd1;
      end
      if (load_fire) begin
        base_plus_one <= base_plus_one + 24'd1;
      end
      backlog_count <= backlog_count_next;
      if (backlog_up) begin
        backlog_plus_one  <= backlog_plus_one + 24'd1;
        backlog_minus_one <= backlog_count;
      end else if (backlog_down) begin
        backlog_plus_one  <= backlog_count;
        backlog_minus_one <= backlog_minus_one - 24'd1;
      end
    end
  end

  // saturate the backlog for the re-arm offsets
  // The saturated copies of B + 1 and B - 1 are registered too, so the next saturated value
  // is a multiplexer away from the flops.
  logic [5:0] backlog_plus_saturated;
  logic [5:0] backlog_minus_saturated;

  function automatic logic [5:0] saturate(input logic [23:0] value);
    return value[23:6] != 18'd0 ? 6'd63 : value[5:0];
  endfunction

  assign backlog_next = backlog_up ? backlog_plus_saturated : backlog_down ? backlog_minus_saturated : backlog;

  // flag a slot waiting to load
  logic backlog_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backlog_any <= 1'b0;
    end else begin
      backlog_any <= backlog_count_next != 24'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backlog                 <= 6'd0;
      backlog_plus_saturated  <= 6'd1;
      backlog_minus_saturated <= 6'd63;
    end else begin
      backlog <= backlog_next;
      if (backlog_up) begin
        backlog_plus_saturated  <= saturate(backlog_plus_one + 24'd1);
        backlog_minus_saturated <= saturate(backlog_count);
      end else if (backlog_down) begin
        backlog_plus_saturated  <= saturate(backlog_count);
        backlog_minus_saturated <= saturate(backlog_minus_one - 24'd1);
      end
    end
  end

  // flag ticks that leave the backlog at 32 or more
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backlog_error <= 1'b0;
    end else begin
      backlog_error <= tick && backlog_count_next >= 24'd32;
    end
  end

  // queue the re-arms
  logic [ARM_DEPTH-1:0][7:0] arm_session;
  logic [ARM_DEPTH-1:0][5:0] arm_slot;
  logic [ARM_DEPTH-1:0][5:0] arm_base;
  logic [2:0]                arm_count;
  logic [2:0]                arm_count_next;
  logic [1:0]                arm_index_a;
  logic [1:0]                arm_index_b;
  logic                      arm_pop;

  assign arm_count_next = arm_count + {2'd0, arm_a_valid} + {2'd0, arm_b_valid} - {2'd0, arm_pop};
  assign arm_index_a    = arm_count[1:0] - {1'b0, arm_pop};
  assign arm_index_b    = arm_index_a + {1'b0, arm_a_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_count <= 3'd0;
      arm_room  <= 1'b1;
    end else begin
      arm_count <= arm_count_next;
      arm_room  <= arm_count_next <= 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (arm_pop) begin
      arm_session[ARM_DEPTH-2:0] <= arm_session[ARM_DEPTH-1:1];
      arm_slot[ARM_DEPTH-2:0]    <= arm_slot[ARM_DEPTH-1:1];
      arm_base[ARM_DEPTH-2:0]    <= arm_base[ARM_DEPTH-1:1];
    end
    if (arm_a_valid) begin
      arm_session[arm_index_a] <= arm_a_session;
      arm_slot[arm_index_a]    <= arm_a_slot;
      arm_base[arm_index_a]    <= arm_a_base;
    end
    if (arm_b_valid) begin
      arm_session[arm_index_b] <= arm_b_session;
      arm_slot[arm_index_b]    <= arm_b_slot;
      arm_base[arm_index_b]    <= arm_b_base;
    end
  end

  // decode the head re-arm
  // A re-arm whose slot was loaded after its offset was taken belongs to the scan that is
  // running. Loads wait while a re-arm is queued, so at most one load can come between.
  logic [7:0]   head_session;
  logic [5:0]   head_slot;
  logic [5:0]   head_base;
  logic [255:0] head_bit;
  logic         head_in_scan;

  assign head_session = arm_session[0];
  assign head_slot    = arm_slot[0];
  assign head_base    = arm_base[0];
  assign head_bit     = 256'd1 << head_session;
  assign head_in_scan = head_slot == wheel_base[5:0] && head_base != wheel_base[5:0];

  // hold the pending word
  logic         pend_valid;
  logic [5:0]   pend_slot;
  logic [255:0] pend_word;
  logic         pend_hit;

  assign pend_hit = pend_valid && pend_slot == head_slot;

  // choose the memory operation
  engine_t engine;
  logic    scan_empty;
  logic    arm_ready;
  logic    arm_merge;
  logic    arm_scan;
  logic    pend_write_back;
  logic    arm_read;
  logic    config_read;
  logic    clear_row;
  logic    config_pending;

  assign clear_row       = init_busy && rst_n && init_addr[7:6] == 2'd0;
  assign load_fire       = engine == ENGINE_IDLE && !init_busy && scan_empty && !wake_valid
                        && backlog_any && arm_count == 3'd0 && !arm_pending;
  assign arm_ready       = engine == ENGINE_IDLE && !init_busy && !load_fire && arm_count != 3'd0;
  assign arm_scan        = arm_ready && head_in_scan;
  assign arm_merge       = arm_ready && !head_in_scan && pend_hit;
  assign pend_write_back = arm_ready && !head_in_scan && !pend_hit && pend_valid;
  assign arm_read        = arm_ready && !head_in_scan && !pend_valid;
  assign config_read     = engine == ENGINE_IDLE && !init_busy && !load_fire && arm_count == 3'd0
                        && config_pending;
  assign arm_pop         = arm_scan || arm_merge || engine == ENGINE_FILL;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine <= ENGINE_IDLE;
    end else if (load_fire) begin
      engine <= ENGINE_LOAD;
    end else if (arm_read) begin
      engine <= ENGINE_FILL;
    end else if (config_read) begin
      engine <= ENGINE_READ;
    end else begin
      engine <= ENGINE_IDLE;
    end
  end

  // drive the wheel memory
  logic         wheel_ce;
  logic         wheel_we;
  logic [5:0]   wheel_addr;
  logic [255:0] wheel_wdata;
  logic [255:0] wheel_rdata;

  always_comb begin
    wheel_ce    = 1'b0;
    wheel_we    = 1'b0;
    wheel_addr  = head_slot;
    wheel_wdata = 256'd0;
    if (clear_row) begin
      wheel_ce   = 1'b1;
      wheel_we   = 1'b1;
      wheel_addr = init_addr[5:0];
    end else if (load_fire) begin
      wheel_ce   = 1'b1;
      wheel_we   = 1'b1;
      wheel_addr = base_plus_one[5:0];
    end else if (pend_write_back) begin
      wheel_ce    = 1'b1;
      wheel_we    = 1'b1;
      wheel_addr  = pend_slot;
      wheel_wdata = pend_word;
    end else if (arm_read) begin
      wheel_ce = 1'b1;
    end else if (config_read) begin
      wheel_ce   = 1'b1;
      wheel_addr = wcfg_slot;
    end
  end

  sram_64x256 u_wheel_mem (
    .clk   (clk),
    .ce    (wheel_ce),
    .we    (wheel_we),
    .addr  (wheel_addr),
    .wdata (wheel_wdata),
    .rdata (wheel_rdata)
  );

  // update the pending word behind its own clock gate
  logic         pend_load;
  logic         pend_taken;
  logic         pend_clk;
  logic [255:0] pend_word_next;

  assign pend_load      = engine == ENGINE_FILL || arm_merge;
  assign pend_taken     = engine == ENGINE_LOAD && pend_valid && pend_slot == wheel_base[5:0];
  assign pend_word_next = engine == ENGINE_FILL ? wheel_rdata | head_bit : pend_word | head_bit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
    end else if (engine == ENGINE_FILL) begin
      pend_valid <= 1'b1;
    end else if (pend_write_back || pend_taken) begin
      pend_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (engine == ENGINE_FILL) begin
      pend_slot <= head_slot;
    end
  end

  clock_gate u_pend_gate (
    .clk         (clk),
    .enable      (pend_load),
    .test_enable (scan_en),
    .gated_clk   (pend_clk)
  );

  always_ff @(posedge pend_clk) begin
    pend_word <= pend_word_next;
  end

  // update the scan register behind its own clock gate
  // A load takes the pending word when it names the loaded slot, so no re-arm is lost there.
  logic         scan_load;
  logic         scan_change;
  logic         scan_clk;
  logic [255:0] scan_word;
  logic [255:0] scan_word_next;
  logic [255:0] take_bit;
  logic [255:0] scan_arm_bit;

  assign take_bit     = 256'd1 << wake_session;
  assign scan_arm_bit = arm_scan ? head_bit : 256'd0;
  assign scan_load    = engine == ENGINE_LOAD;
  assign scan_change  = scan_load || wake_take || arm_scan || !rst_n;

  always_comb begin
    if (!rst_n) begin
      scan_word_next = 256'd0;
    end else if (scan_load) begin
      scan_word_next = wheel_rdata | (pend_taken ? pend_word : 256'd0);
    end else begin
      scan_word_next = (scan_word & ~(wake_take ? take_bit : 256'd0)) | scan_arm_bit;
    end
  end

  clock_gate u_scan_gate (
    .clk         (clk),
    .enable      (scan_change),
    .test_enable (scan_en),
    .gated_clk   (scan_clk)
  );

  always_ff @(posedge scan_clk) begin
    scan_word <= scan_word_next;
  end

  // The empty flag is registered from the next word, so loads are decided from flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_empty <= 1'b1;
    end else if (scan_change) begin
      scan_empty <= scan_word_next == 256'd0;
    end
  end

  // find the lowest session due
  // Sixteen groups of sixteen keep the encoder to two short levels. The wake is withheld for
  // one cycle after each take, so the register never offers a session that has left.
  logic [15:0]      group_any;
  logic [15:0][3:0] group_low;
  logic [3:0]       first_group;
  logic [7:0]       first_session;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = scan_word[16*g +: 16] != 16'd0;
      group_low[g] = 4'd0;
      for (int b = 15; b >= 0; b--) begin
        if (scan_word[16*g + b]) begin
          group_low[g] = 4'(b);
        end
      end
    end
    first_group = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        first_group = 4'(g);
      end
    end
    first_session = {first_group, group_low[first_group]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_valid <= 1'b0;
    end else begin
      wake_valid <= !scan_empty && !wake_take;
    end
  end

  always_ff @(posedge clk) begin
    wake_session <= first_session;
  end

  assign wake_slot = wheel_base[5:0];

  // serve configuration reads
  // The read returns the memory word merged with the pending word, never the scan register.
  logic       config_busy;
  logic [5:0] config_slot;

  assign config_pending = wcfg_valid && !config_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_busy <= 1'b0;
    end else if (config_read) begin
      config_busy <= 1'b1;
    end else if (!wcfg_valid) begin
      config_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (config_read) begin
      config_slot <= wcfg_slot;
    end
  end

  assign wcfg_rvalid = engine == ENGINE_READ;
  assign wcfg_rdata  = wheel_rdata | (pend_valid && pend_slot == config_slot ? pend_word : 256'd0);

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

  // track each session's live bit for the checks
  // A session is tracked from the re-arm that sets its bit until the wake from that slot. The
  // load of a tracked session's slot must bring its bit into the scan register.
  logic [255:0]      tracked;
  logic [255:0][5:0] tracked_slot;
  logic [5:0]        loaded_slot;

  assign loaded_slot = wheel_base[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracked <= 256'd0;
    end else begin
      if (wake_take && tracked[wake_session] && tracked_slot[wake_session] == wake_slot) begin
        tracked[wake_session] <= 1'b0;
      end
      if (arm_pop) begin
        tracked[head_session]      <= 1'b1;
        tracked_slot[head_session] <= head_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on) begin
      if (scan_load) begin
        for (int s = 0; s < 256; s++) begin
          assert (!(tracked[s] && tracked_slot[s] == loaded_slot) || scan_word_next[s])
            else $error("wheel lost the armed bit of session %0d in slot %0d", s, loaded_slot);
        end
      end
      assert (!wake_take || wake_valid)
        else $error("wake taken while none is offered");
      assert (!wake_take || scan_word[wake_session])
        else $error("wake of session %0d has no bit in the scan register", wake_session);
      assert (backlog_next == saturate(backlog_count_next))
        else $error("saturated backlog copy out of step");
      assert (arm_count_next <= 3'(ARM_DEPTH))
        else $error("re-arm queue overflow");
      assert (!arm_ready || head_in_scan || head_slot != wheel_base[5:0])
        else $error("re-arm into the slot being scanned");
      assert (!arm_ready || 6'(wheel_base[5:0] - head_base) <= 6'd1)
        else $error("more than one slot loaded while a re-arm was queued");
    end
  end

endmodule
