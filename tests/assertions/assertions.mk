# Assertion refusals and the record buffer bound

ASSERT_BUILD ?= $(TESTS_BUILD)/assertions
ASSERT_TIMEOUT ?= 120

ASSERT_BENCH = model/bfd_layout_pkg.sv tests/assertions/assert_slice_tb.sv
ASSERT_BOUND = tests/assertions/record_buffer_bound.sv
ASSERT_TEMPLATE_BENCH = model/bfd_layout_pkg.sv tests/assertions/assert_template_tb.sv
ASSERT_SLICE_BENCH = model/bfd_layout_pkg.sv model/bfd_frame_pkg.sv model/bfd_slice_model_pkg.sv \
	tb/bfd_tb_pkg.sv tb/bfd_slice_tb.sv
ASSERT_TOP_BENCH = model/bfd_layout_pkg.sv model/bfd_frame_pkg.sv model/bfd_slice_model_pkg.sv \
	model/bfd_top_model_pkg.sv tb/bfd_tb_pkg.sv tb/bfd_top_tb.sv
ASSERT_ENGINE_BENCH = model/bfd_layout_pkg.sv model/bfd_frame_pkg.sv tb/engine/bfd_engine_pkg.sv \
	tb/engine/bfd_scoreboard_pkg.sv tb/engine/bfd_engine_tb.sv

ASSERT_REFUSALS = assert-spacing assert-config-outstanding assert-credits-held assert-item-waits \
	assert-reservation-count assert-expiry-reserve assert-issue-after-read assert-issue-undecided \
	assert-taken-twice assert-forward-session assert-buffer-overwritten assert-decision-waits \
	assert-drained-taken assert-taken-empty assert-slot-loaded assert-item-never-waits \
	assert-rearm-queue assert-record-queue assert-bound-queued assert-bound-close assert-buffer-full \
	assert-template-read assert-template-frames assert-template-rows assert-template-quiet assert-queue-fields
ASSERT_SLICE_TESTS = basic hazard fields memories buffer poll hash flood wheel resets backpressure
ASSERT_TOP_TESTS = workload backpressure latency bringup
ASSERT_ENGINE_TESTS = workload order backpressure resets
ASSERT_SLICE_RUNS = $(addprefix assert-bound-slice-,$(ASSERT_SLICE_TESTS))
ASSERT_TOP_RUNS = $(addprefix assert-bound-top-,$(ASSERT_TOP_TESTS))
ASSERT_ENGINE_RUNS = $(addprefix assert-bound-engine-,$(ASSERT_ENGINE_TESTS))
ASSERT_BOUND_RUNS = assert-bound-bench assert-bound-latency assert-bound-template $(ASSERT_SLICE_RUNS) \
	$(ASSERT_TOP_RUNS) $(ASSERT_ENGINE_RUNS)

.PHONY: assert-fails assert-bound assert-close assert-close-items assert-close-engine assert-close-leak \
	$(ASSERT_REFUSALS) $(ASSERT_BOUND_RUNS)

# Run a simulation on a bad input and pass only when it reports the expected assertion:
# $(1) log, $(2) pattern of the assertion's file and message, or its label, $(3) command
define assert_fires
	@mkdir -p $(dir $(1))
	@echo "assertions: running $(notdir $(basename $(1))), which must report: $(strip $(2))"
	@start=$$(date +%s); \
	timeout $(ASSERT_TIMEOUT) $(3) > $(1) 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -Eq "$(strip $(2))" $(1); then \
		grep -Em 1 "$(strip $(2))" $(1); \
		echo "assertions: $(notdir $(basename $(1))) fired as expected in $$(( $$(date +%s) - start )) s"; \
	else \
		tail -n 8 $(1); \
		echo "assertions: $(notdir $(basename $(1))) was not reported (exit $$status), log in $(1)"; exit 1; \
	fi
endef

# Change exactly one line of $(2) in the copy of the RTL in $(1) with the sed script $(3)
define assert_change
	@sed -i "$(strip $(3))" $(1)/$(2)
	@changed=$$(diff $(2) $(1)/$(2) | grep -c '^>'); \
	if [ "$$changed" != 1 ]; then \
		echo "assertions: the change to $(2) touched $$changed lines in $(1), not 1"; exit 1; \
	fi
endef

# Copy the RTL into $(1) and change one line of $(2) with the sed script $(3)
define assert_variant
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp --parents $(TESTS_TOP_RTL) $(1)
	$(call assert_change,$(1),$(2),$(3))
endef

# Run the slice traffic bench on the RTL in folder $(1), with more files or tops in $(2)
assert_bench = $(SIM) $(SIM_OPTIONS) $(SIM_TOP) assert_slice_tb $(2) \
	$(addprefix $(1),$(TESTS_SLICE_RTL)) $(ASSERT_BENCH)

# Bad stimulus at the slice pins
assert-spacing:
	$(call assert_fires,$(ASSERT_BUILD)/spacing.log,sl_rx_in\.sv.*record bus items less than 4 edges apart,\
		$(call assert_bench,,$(SIM_TOP) assert_close_items tests/cases/assert_close_items.sv))

assert-config-outstanding:
	$(call assert_fires,$(ASSERT_BUILD)/config_outstanding.log,\
		sl_rx_in\.sv.*configuration item sent while another one is outstanding,\
		$(call assert_bench,,$(SIM_TOP) assert_config_pair tests/cases/assert_config_pair.sv))

assert-credits-held:
	$(call assert_fires,$(ASSERT_BUILD)/credits_held.log,sl_rx_in\.sv.*more credits held than the sender has,\
		$(call assert_bench,,$(SIM_TOP) assert_no_credit tests/cases/assert_no_credit.sv))

assert-item-waits:
	$(call assert_fires,$(ASSERT_BUILD)/item_waits.log,\
		sl_state_port\.sv.*item waits in the record buffer instead of issuing,\
		$(call assert_bench,,$(SIM_TOP) assert_close_items tests/cases/assert_close_items.sv))

# Copies of the RTL with one change, each run on the slice traffic bench
assert-reservation-count:
	$(call assert_variant,$(ASSERT_BUILD)/reservation_count,rtl/slice/sl_rx_in.sv,\
		/assign credit_reserve /s@= evt_free && (credit_free || credit_topup);@= (credit_free || credit_topup);@)
	$(call assert_fires,$(ASSERT_BUILD)/reservation_count/reservation_count.log,\
		sl_evt\.sv.*event reserved without a free entry,\
		$(call assert_bench,$(ASSERT_BUILD)/reservation_count/))

assert-expiry-reserve:
	$(call assert_variant,$(ASSERT_BUILD)/expiry_reserve,rtl/slice/sl_evt.sv,\
		/assign expiry_grant /s@credit_reserve ? evt_free_two : evt_free;@1'b1;@)
	$(call assert_fires,$(ASSERT_BUILD)/expiry_reserve/expiry_reserve.log,\
		sl_state_port\.sv.*event reserved without a free entry,\
		$(call assert_bench,$(ASSERT_BUILD)/expiry_reserve/))

assert-issue-after-read:
	$(call assert_variant,$(ASSERT_BUILD)/issue_after_read,rtl/slice/sl_state_port.sv,\
		/ && !item_r1 && !item_r2/s@ && !item_r1@@)
	$(call assert_fires,$(ASSERT_BUILD)/issue_after_read/issue_after_read.log,\
		sl_state_port\.sv.*issue on one of the two edges after an expiry read,\
		$(call assert_bench,$(ASSERT_BUILD)/issue_after_read/))

assert-issue-undecided:
	$(call assert_variant,$(ASSERT_BUILD)/issue_undecided,rtl/slice/sl_expiry.sv,\
		/e2_hold *<= r5_busy/s@r5_busy && r5_session == e1_session@1'b1@)
	$(call assert_fires,$(ASSERT_BUILD)/issue_undecided/issue_undecided.log,\
		sl_state_port\.sv.*issue of session [0-9]+ reads while its expiry is undecided,\
		$(call assert_bench,$(ASSERT_BUILD)/issue_undecided/))

assert-taken-twice:
	$(call assert_variant,$(ASSERT_BUILD)/taken_twice,rtl/slice/sl_expiry.sv,\
		/assign buffer_release /s@buffer_valid && buffer_ready && buffer_taken@1'b0@)
	$(call assert_fires,$(ASSERT_BUILD)/taken_twice/taken_twice.log,sl_state_port\.sv.*write buffer taken twice,\
		$(call assert_bench,$(ASSERT_BUILD)/taken_twice/))

assert-forward-session:
	$(call assert_variant,$(ASSERT_BUILD)/forward_session,rtl/slice/sl_expiry.sv,\
		/assign buffer_release /s@ buffer_taken;@ (buffer_taken || buffer_take);@)
	$(call assert_fires,$(ASSERT_BUILD)/forward_session/forward_session.log,\
		sl_state_port\.sv.*R5 forwarding from a write buffer that does not hold the session,\
		$(call assert_bench,$(ASSERT_BUILD)/forward_session/))

# The overwrite needs two guards removed, the read rule and the decision's wait for the buffer
assert-buffer-overwritten:
	$(call assert_variant,$(ASSERT_BUILD)/buffer_overwritten,rtl/slice/sl_state_port.sv,\
		/buffer_stage == 2'd0 && !buffer_taken/s@ && !(buffer_valid && buffer_stage == 2'd0 && !buffer_taken)@@)
	$(call assert_change,$(ASSERT_BUILD)/buffer_overwritten,rtl/slice/sl_expiry.sv,\
		/assign decide /s@ && (!buffer_valid || buffer_drain || buffer_release);@;@)
	$(call assert_fires,$(ASSERT_BUILD)/buffer_overwritten/buffer_overwritten.log,\
		sl_expiry\.sv.*expiry write buffer overwritten,\
		$(call assert_bench,$(ASSERT_BUILD)/buffer_overwritten/))

assert-decision-waits:
	$(call assert_variant,$(ASSERT_BUILD)/decision_waits,rtl/slice/sl_state_port.sv,\
		/buffer_stage == 2'd0 && !buffer_taken/s@ && !(buffer_valid && buffer_stage == 2'd0 && !buffer_taken)@@)
	$(call assert_fires,$(ASSERT_BUILD)/decision_waits/decision_waits.log,\
		sl_expiry\.sv.*expiry decision waits for the write buffer,\
		$(call assert_bench,$(ASSERT_BUILD)/decision_waits/))

assert-drained-taken:
	$(call assert_variant,$(ASSERT_BUILD)/drained_taken,rtl/slice/sl_state_port.sv,\
		/assign buffer_drain /s@ && !buffer_taken@@)
	$(call assert_fires,$(ASSERT_BUILD)/drained_taken/drained_taken.log,\
		sl_expiry\.sv.*taken write buffer drained with a write,\
		$(call assert_bench,$(ASSERT_BUILD)/drained_taken/))

assert-taken-empty:
	$(call assert_variant,$(ASSERT_BUILD)/taken_empty,rtl/slice/sl_state_port.sv,\
		/assign take_hold /s@buffer_valid && @buffer_ready \&\& @)
	$(call assert_fires,$(ASSERT_BUILD)/taken_empty/taken_empty.log,\
		sl_expiry\.sv.*write buffer taken while it holds no word,\
		$(call assert_bench,$(ASSERT_BUILD)/taken_empty/))

assert-slot-loaded:
	$(call assert_variant,$(ASSERT_BUILD)/slot_loaded,rtl/slice/sl_expiry.sv,\
		/assign arm_pending /s@ || buffer_valid;@;@)
	$(call assert_fires,$(ASSERT_BUILD)/slot_loaded/slot_loaded.log,\
		sl_expiry\.sv.*wheel loaded a slot between an expiry.s decision and its re-arm,\
		$(call assert_bench,$(ASSERT_BUILD)/slot_loaded/))

# The wheel's re-arm service stopped, so expiries and STATE writes fill the queue
assert-rearm-queue:
	$(call assert_variant,$(ASSERT_BUILD)/rearm_queue,rtl/slice/sl_wheel.sv,\
		/assign arm_ready /s@arm_count != 3'd0;@1'b0;@)
	$(call assert_fires,$(ASSERT_BUILD)/rearm_queue/rearm_queue.log,sl_wheel\.sv.*re-arm queue overflow,\
		$(call assert_bench,$(ASSERT_BUILD)/rearm_queue/))

# The spine's receive gate without its credit term, run in the latency probe
assert-item-never-waits:
	$(call assert_variant,$(ASSERT_BUILD)/spine_gate,rtl/top/rx_parse.sv,\
		s@assign gate_record = uncharged ? credit_two : credit_one;@assign gate_record = 1'b1;@)
	$(call assert_fires,$(ASSERT_BUILD)/spine_gate/spine_gate.log,u_rec_bank\.item_never_waits,\
		$(SIM) $(SIM_OPTIONS) $(SIM_TOP) latency_tb $(addprefix $(ASSERT_BUILD)/spine_gate/,$(TESTS_TOP_RTL)) \
		tests/latency/latency_tb.sv)

# The spine's receive gate without its record queue term, with a record behind
# punts that wait for the stopped transmit output, which they do only in this copy
assert-record-queue:
	$(call assert_variant,$(ASSERT_BUILD)/record_queue,rtl/top/rx_parse.sv,\
		s@gate_common = !spacing_block \&\& queue_free@gate_common = !spacing_block@)
	$(call assert_change,$(ASSERT_BUILD)/record_queue,rtl/top/cfg_parse.sv,\
		s@assign pt_ready = 1'b1;@assign pt_ready = punt_room;@)
	$(call assert_fires,$(ASSERT_BUILD)/record_queue/record_queue.log,rx_parse\.sv.*record queue overflow,\
		$(SIM) $(SIM_OPTIONS) $(SIM_TOP) assert_punt_wait $(addprefix $(ASSERT_BUILD)/record_queue/,$(TESTS_TOP_RTL)) \
		model/bfd_layout_pkg.sv model/bfd_frame_pkg.sv tests/cases/assert_punt_wait.sv)

# The bound on the RTL that queued records, and on records 3 edges apart
assert-bound-queued:
	$(call assert_fires,$(ASSERT_BUILD)/bound_queued.log,\
		record_buffer_bound\.sv.*record buffer keeps an item past its R4,\
		$(SIM) $(SIM_OPTIONS) $(SIM_TOP) latency_tb $(LATENCY_QUEUED_RTL) tests/latency/latency_tb.sv $(ASSERT_BOUND))

assert-bound-close:
	$(call assert_fires,$(ASSERT_BUILD)/bound_close.log,\
		record_buffer_bound\.sv.*item finds the record buffer full,\
		$(call assert_bench,,$(SIM_TOP) assert_close_items tests/cases/assert_close_items.sv $(ASSERT_BOUND)))

# The slice's own report of an item dropped at the full head
assert-buffer-full:
	$(call assert_fires,$(ASSERT_BUILD)/buffer_full.log,sl_rx_in\.sv.*record buffer full. item [0-9]+ dropped,\
		$(call assert_bench,,$(SIM_TOP) assert_close_items tests/cases/assert_close_items.sv))

# Run the template read bench on the RTL in folder $(1), with more arguments in $(2)
assert_template_bench = $(SIM) $(SIM_OPTIONS) $(SIM_TOP) assert_template_tb $(2) \
	$(addprefix $(1),$(TESTS_SLICE_RTL)) $(ASSERT_TEMPLATE_BENCH)

# The builder grants configuration while the frame's last template beat may still wait, with
# template reads sent while transmits are built and the stream stopped on some cycles
assert-template-read:
	$(call assert_variant,$(ASSERT_BUILD)/template_read,rtl/slice/sl_tx_build.sv,\
		/assign rows_pending_next /s@ <= {1'b0@ < {1'b0@)
	$(call assert_fires,$(ASSERT_BUILD)/template_read/template_read.log,\
		sl_tx_build\.sv.*configuration read returned while a beat takes template bytes,\
		$(call assert_template_bench,$(ASSERT_BUILD)/template_read/))

# The same copy, reported by the bench as frames filled from the row that a read left on the SRAM
assert-template-frames:
	$(call assert_variant,$(ASSERT_BUILD)/template_frames,rtl/slice/sl_tx_build.sv,\
		/assign rows_pending_next /s@ <= {1'b0@ < {1'b0@)
	$(call assert_fires,$(ASSERT_BUILD)/template_frames/template_frames.log,\
		TEMPLATE READS FAIL [0-9]+ of [0-9]+ frames with template bytes not as written,\
		$(call assert_template_bench,$(ASSERT_BUILD)/template_frames/))

# The builder grants configuration whenever no frame is fetched, reported by the bench as reads that
# return a row of the frame
assert-template-rows:
	$(call assert_variant,$(ASSERT_BUILD)/template_rows,rtl/slice/sl_tx_build.sv,\
		/tcfg_ready <= !pending_next/s@ && !rows_pending_next@@)
	$(call assert_fires,$(ASSERT_BUILD)/template_rows/template_rows.log,\
		TEMPLATE READS FAIL [0-9]+ of [0-9]+ TEMPLATE reads not as written,\
		$(call assert_template_bench,$(ASSERT_BUILD)/template_rows/))

# The same bench with the stream never stopped, so that no read meets a moving beat
assert-template-quiet:
	$(call assert_fires,$(ASSERT_BUILD)/template_quiet.log,\
		TEMPLATE READS FAIL 0 reads answered beside a moving beat,\
		$(call assert_template_bench,,+ready_low_percent=0))

# The expiry builds its transmit requests with version 2, which the request queue does not keep
assert-queue-fields:
	$(call assert_variant,$(ASSERT_BUILD)/queue_fields,rtl/slice/sl_expiry.sv,\
		/txq_packet\[REC_VERSION_HI:REC_VERSION_LO\]/s@3'd1;@3'd2;@)
	$(call assert_fires,$(ASSERT_BUILD)/queue_fields/queue_fields.log,\
		sl_tx_queue\.sv.*transmit request with a packet field that the queue does not keep,\
		$(SIM) $(SIM_OPTIONS) $(SIM_TOP) tx_burst_tb $(addprefix $(ASSERT_BUILD)/queue_fields/,$(TESTS_SLICE_RTL)) \
		$(TXBURST_BENCH))

# Records 3 edges apart, run to the end: the slice must report the rule break, and the case must find every
# credit back and a configuration item answered afterwards
# $(1) log, $(2) pass line of the bench, or none, $(3) command
define close_holds
	@mkdir -p $(dir $(1))
	@echo "assertions: running $(notdir $(basename $(1))), which must report the rule break and recover from it"
	@start=$$(date +%s); \
	timeout $(ASSERT_TIMEOUT) $(3) > $(1) 2>&1; status=$$?; \
	grep -E "^(close:|CLOSE FAIL)" $(1); \
	if [ $$status -eq 1 ] && grep -Eq "$(ASSERT_SPACING)" $(1) && grep -qx "CLOSE PASS" $(1) \
		&& ! grep -q "^CLOSE FAIL" $(1) && { [ -z "$(2)" ] || grep -qx "$(2)" $(1); }; then \
		grep -Em 1 "$(ASSERT_SPACING)" $(1); \
		echo "assertions: $(notdir $(basename $(1))) reported the break and recovered in $$(( $$(date +%s) - start )) s"; \
	else \
		tail -n 8 $(1); \
		echo "assertions: $(notdir $(basename $(1))) failed (exit $$status), log in $(1)"; exit 1; \
	fi
endef

ASSERT_SPACING = sl_rx_in\.sv.*record bus items less than 4 edges apart

assert-close-items:
	$(call close_holds,$(ASSERT_BUILD)/close_items.log,ASSERT BENCH PASS,\
		$(call assert_bench,,$(SIM_TOP) assert_close_items tests/cases/assert_close_items.sv))

# The spine's receive gate lets completing beats 3 cycles apart, run in the latency probe until the
# first command after the floods
assert-close-engine:
	$(call assert_variant,$(ASSERT_BUILD)/close_engine,rtl/top/rx_parse.sv,\
		/assign gate_common = /s@!spacing_block \&\& queue_free@!completed_q[0]@)
	$(call close_holds,$(ASSERT_BUILD)/close_engine/close_engine.log,,\
		$(SIM) $(SIM_OPTIONS) $(SIM_TOP) latency_tb $(SIM_TOP) engine_close_items \
		$(addprefix $(ASSERT_BUILD)/close_engine/,$(TESTS_TOP_RTL)) tests/latency/latency_tb.sv tests/cases/engine_close_items.sv)

# The same engine run with dropped items that keep their event reservation, which must strand a credit
assert-close-leak:
	$(call assert_variant,$(ASSERT_BUILD)/close_leak,rtl/top/rx_parse.sv,\
		/assign gate_common = /s@!spacing_block \&\& queue_free@!completed_q[0]@)
	$(call assert_change,$(ASSERT_BUILD)/close_leak,rtl/slice/sl_rx_in.sv,\
		s@evt_cancel_drop <= (result_drop || overflow) && result_reserved;@evt_cancel_drop <= result_drop \&\& result_reserved;@)
	$(call assert_fires,$(ASSERT_BUILD)/close_leak/close_leak.log,CLOSE FAIL credits not back at 4,\
		$(SIM) $(SIM_OPTIONS) $(SIM_TOP) latency_tb $(SIM_TOP) engine_close_items \
		$(addprefix $(ASSERT_BUILD)/close_leak/,$(TESTS_TOP_RTL)) tests/latency/latency_tb.sv tests/cases/engine_close_items.sv)

# The same engine run with every dropped item freeing a configuration credit, the mutant that the
# slice, top and engine benches leave alive (the drop path needs a sender that breaks a rule)
assert-close-config:
	$(call assert_variant,$(ASSERT_BUILD)/close_config,rtl/top/rx_parse.sv,\
		/assign gate_common = /s@!spacing_block \&\& queue_free@!completed_q[0]@)
	$(call assert_change,$(ASSERT_BUILD)/close_config,rtl/slice/sl_rx_in.sv,\
		s@overflow_config <= overflow && result_op != OP_RECORD;@overflow_config <= overflow;@)
	$(call assert_fires,$(ASSERT_BUILD)/close_config/close_config.log,CLOSE FAIL|more credits held than the sender has,\
		$(SIM) $(SIM_OPTIONS) $(SIM_TOP) latency_tb $(SIM_TOP) engine_close_items \
		$(addprefix $(ASSERT_BUILD)/close_config/,$(TESTS_TOP_RTL)) tests/latency/latency_tb.sv tests/cases/engine_close_items.sv)

assert-close: assert-close-items assert-close-engine assert-close-leak assert-close-config
	@echo "assertions: both senders' rule breaks were reported and every credit came back, and a leak was caught"

assert-fails: $(ASSERT_REFUSALS)
	@echo "assertions: all $(words $(ASSERT_REFUSALS)) bad inputs were refused by their assertion"

# Run a bench with the bound and pass only on its pass line and a summary from every slice, each with
# items issued and none that found the buffer full: $(1) log, $(2) pass line, $(3) command
define bound_holds
	@mkdir -p $(dir $(1))
	@echo "assertions: running $(notdir $(basename $(1))) with the record buffer bound"
	@timeout $(ASSERT_TIMEOUT) $(3) > $(1) 2>&1; status=$$?; \
	slices=$$(grep -c "^ASSERT buffer " $(1)); \
	held=$$(grep -c "^ASSERT buffer .*: [1-9][0-9]* items issued, 0 found the buffer full$$" $(1)); \
	if [ $$status -eq 0 ] && grep -qx "$(2)" $(1) && [ $$slices -ne 0 ] && [ $$held = $$slices ]; then \
		grep "^ASSERT buffer" $(1) | sed 's/^ASSERT buffer /assertions: /'; \
	else \
		tail -n 8 $(1); \
		echo "assertions: $(notdir $(basename $(1))) failed (exit $$status, $$held of $$slices slices with items" \
			"and none that found the buffer full), log in $(1)"; \
		exit 1; \
	fi
endef

assert-bound-bench:
	$(call bound_holds,$(ASSERT_BUILD)/bound/bench.log,ASSERT BENCH PASS,$(call assert_bench,,$(ASSERT_BOUND)))

assert-bound-template:
	$(call bound_holds,$(ASSERT_BUILD)/bound/template.log,TEMPLATE READS PASS,\
		$(call assert_template_bench,,$(ASSERT_BOUND)))

assert-bound-latency:
	$(call bound_holds,$(ASSERT_BUILD)/bound/latency.log,LATENCY PASS,\
		$(SIM) $(SIM_OPTIONS) $(SIM_TOP) latency_tb $(TESTS_TOP_RTL) tests/latency/latency_tb.sv $(ASSERT_BOUND))

$(ASSERT_SLICE_RUNS): assert-bound-slice-%:
	$(call bound_holds,$(ASSERT_BUILD)/bound/slice_$*.log,BENCH PASS,\
		$(SIM) $(SIM_OPTIONS) $(SIM_TOP) bfd_slice_tb $(TESTS_SLICE_RTL) $(ASSERT_SLICE_BENCH) $(ASSERT_BOUND) +test=$*)

$(ASSERT_TOP_RUNS): assert-bound-top-%:
	$(call bound_holds,$(ASSERT_BUILD)/bound/top_$*.log,BENCH PASS,\
		$(SIM) $(SIM_OPTIONS) $(SIM_TOP) bfd_top_tb $(TESTS_TOP_RTL) $(ASSERT_TOP_BENCH) $(ASSERT_BOUND) +test=$*)

$(ASSERT_ENGINE_RUNS): assert-bound-engine-%:
	$(call bound_holds,$(ASSERT_BUILD)/bound/engine_$*.log,BENCH PASS,\
		$(SIM) $(SIM_OPTIONS) $(SIM_TOP) bfd_engine_tb $(TESTS_TOP_RTL) $(ASSERT_ENGINE_BENCH) $(ASSERT_BOUND) +test=$*)

assert-bound: $(ASSERT_BOUND_RUNS)
	@echo "assertions: no item found the record buffer full in any run"
