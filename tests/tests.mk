# Latency probe and four-state reset check

include tools/sim.mk

TESTS_BUILD ?= build/tests
TESTS_TIMEOUT ?= 120
VERILATOR ?= verilator

TESTS_MODELS = $(sort $(wildcard models/*.sv))
TESTS_COMMON = rtl/common/bfd_pkg.sv $(filter-out rtl/common/bfd_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
TESTS_SLICE_RTL = $(TESTS_MODELS) $(TESTS_COMMON) $(sort $(wildcard rtl/slice/*.sv))
TESTS_TOP_RTL = $(TESTS_SLICE_RTL) $(sort $(wildcard rtl/top/*.sv))

.PHONY: latency latency8 latency-fault latency-queued-fails latency-verilator xcheck xcheck-slice xcheck-top xcheck-top8 \
	xcheck-fault

# The eight-slice engine, bfd_top8, is the same RTL built with this define
TESTS_EIGHT_SLICES = $(call SIM_DEFINE,NUM_SLICES,8)

# Run a bench and pass only on its PASS line: $(1) log, $(2) word, $(3) arguments
define bench_pass
	@mkdir -p $(dir $(1))
	@echo "tests: running $(notdir $(basename $(1)))"
	@start=$$(date +%s); \
	timeout $(TESTS_TIMEOUT) $(3) > $(1) 2>&1; status=$$?; \
	grep -E "^(FIGURE |$(2) FAIL)" $(1); \
	if [ $$status -eq 0 ] && grep -qx "$(2) PASS" $(1) && ! grep -q "$(2) FAIL" $(1); then \
		echo "$(2) PASS $(notdir $(basename $(1))) in $$(( $$(date +%s) - start )) s"; \
	else \
		tail -n 8 $(1); \
		echo "tests: $(notdir $(basename $(1))) failed with exit $$status, log in $(1)"; exit 1; \
	fi
endef

# Run a bench on a bad input and pass only when it fails as expected:
# $(1) log, $(2) expected failure line, $(3) arguments
define bench_fails
	@mkdir -p $(dir $(1))
	@echo "tests: running $(notdir $(basename $(1))), which must fail"
	@timeout $(TESTS_TIMEOUT) $(3) > $(1) 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^$(2)" $(1); then \
		grep -m 3 "^$(2)" $(1); \
		echo "tests: $(notdir $(basename $(1))) failed as expected"; \
	else \
		tail -n 8 $(1); \
		echo "tests: $(notdir $(basename $(1))) was not caught (exit $$status), log in $(1)"; exit 1; \
	fi
endef

# Latency probe on the engine, with six slices and with eight
latency:
	$(call bench_pass,$(TESTS_BUILD)/latency/latency.log,LATENCY,\
		$(SIM) $(SIM_OPTIONS) $(SIM_TOP) latency_tb $(TESTS_TOP_RTL) tests/latency/latency_tb.sv)

latency8:
	$(call bench_pass,$(TESTS_BUILD)/latency/latency8.log,LATENCY,\
		$(SIM) $(SIM_OPTIONS) $(TESTS_EIGHT_SLICES) $(SIM_TOP) latency_tb $(TESTS_TOP_RTL) tests/latency/latency_tb.sv)

latency-verilator:
	@mkdir -p $(TESTS_BUILD)/latency-verilator
	@echo "tests: building latency_tb in Verilator"
	@$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --build-jobs 2 \
		--top-module latency_tb -Mdir $(TESTS_BUILD)/latency-verilator/obj -o latency_tb \
		$(TESTS_TOP_RTL) tests/latency/latency_tb.sv > $(TESTS_BUILD)/latency-verilator/build.log 2>&1 \
		|| (tail -n 20 $(TESTS_BUILD)/latency-verilator/build.log; exit 1)
	$(call bench_pass,$(TESTS_BUILD)/latency-verilator/latency.log,LATENCY,\
		$(TESTS_BUILD)/latency-verilator/obj/latency_tb)

# One more register stage at the slice pins, in a copy of the RTL
LATENCY_FAULT = $(TESTS_BUILD)/latency-fault
latency-fault:
	@rm -rf $(LATENCY_FAULT)
	@mkdir -p $(LATENCY_FAULT)
	@cp --parents $(TESTS_TOP_RTL) $(LATENCY_FAULT)
	@sed -i 's/^module sl_rx_in\b/module sl_rx_in_base/' $(LATENCY_FAULT)/rtl/slice/sl_rx_in.sv
	@grep -q "^module sl_rx_in_base" $(LATENCY_FAULT)/rtl/slice/sl_rx_in.sv \
		|| (echo "tests: sl_rx_in not found in the copy of the RTL"; exit 1)
	$(call bench_fails,$(LATENCY_FAULT)/latency.log,LATENCY FAIL slice_latency_cycles,\
		$(SIM) $(SIM_OPTIONS) $(SIM_TOP) latency_tb $(addprefix $(LATENCY_FAULT)/,$(TESTS_TOP_RTL)) \
		tests/cases/latency_extra_stage.sv tests/latency/latency_tb.sv)

# The RTL before the fixed receive latency, whose records wait in the slice's
# buffer and behind an expiry of their session
LATENCY_QUEUED = tests/cases/latency_queued/rtl
LATENCY_QUEUED_RTL = $(TESTS_MODELS) $(LATENCY_QUEUED)/common/bfd_pkg.sv \
	$(filter-out %/bfd_pkg.sv,$(sort $(wildcard $(LATENCY_QUEUED)/common/*.sv))) \
	$(sort $(wildcard $(LATENCY_QUEUED)/slice/*.sv)) $(sort $(wildcard $(LATENCY_QUEUED)/top/*.sv))

latency-queued-fails:
	$(call bench_fails,$(TESTS_BUILD)/latency-queued/latency_queued.log,LATENCY FAIL slice_latency_cycles,\
		$(SIM) $(SIM_OPTIONS) $(SIM_TOP) latency_tb $(LATENCY_QUEUED_RTL) tests/latency/latency_tb.sv)

# Four-state reset check of one slice and of the engine
xcheck: xcheck-slice xcheck-top

xcheck-slice:
	$(call bench_pass,$(TESTS_BUILD)/xcheck/xcheck_slice.log,XCHECK,\
		$(SIM) $(SIM_OPTIONS) $(SIM_TOP) xcheck_slice_tb $(TESTS_SLICE_RTL) tests/xcheck/xcheck_slice_tb.sv)

xcheck-top:
	$(call bench_pass,$(TESTS_BUILD)/xcheck/xcheck_top.log,XCHECK,\
		$(SIM) $(SIM_OPTIONS) $(SIM_TOP) xcheck_top_tb $(TESTS_TOP_RTL) tests/xcheck/xcheck_top_tb.sv)

xcheck-top8:
	$(call bench_pass,$(TESTS_BUILD)/xcheck/xcheck_top8.log,XCHECK,\
		$(SIM) $(SIM_OPTIONS) $(TESTS_EIGHT_SLICES) $(SIM_TOP) xcheck_top_tb $(TESTS_TOP_RTL) tests/xcheck/xcheck_top_tb.sv)

# An unknown evs_ready while an event is offered must be seen
xcheck-fault:
	$(call bench_fails,$(TESTS_BUILD)/xcheck-fault/xcheck_slice.log,XCHECK FAIL evs_valid,\
		$(SIM) $(SIM_OPTIONS) $(SIM_TOP) xcheck_slice_tb $(SIM_TOP) xcheck_unknown_ready \
		$(TESTS_SLICE_RTL) tests/xcheck/xcheck_slice_tb.sv tests/cases/xcheck_unknown_ready.sv)

LONG_STALL_BENCH = model/bfd_layout_pkg.sv model/bfd_frame_pkg.sv model/bfd_slice_model_pkg.sv \
	tb/bfd_tb_pkg.sv tb/bfd_slice_tb.sv

# A session created after 2^23 ticks of uptime, on one slice: the ramp takes about 25 million
# cycles, too long for the gate-level runs of sign-off's bench list
.PHONY: create-uptime

create-uptime: TESTS_TIMEOUT = 900
create-uptime:
	$(call bench_pass,$(TESTS_BUILD)/create-uptime/create_uptime.log,BENCH,\
		$(SIM) $(SIM_OPTIONS) $(SIM_TOP) bfd_slice_tb $(LONG_STALL_BENCH) $(TESTS_SLICE_RTL) +test=create_uptime)

# A transmit and a detect postponed through a stall of more than 2^23 ticks, on one slice. Every
# slot of each stall holds the postponed session, so a tick comes only every 12 cycles and the
# run takes about 200 million cycles.
.PHONY: long-stall

long-stall: TESTS_TIMEOUT = 2400
long-stall:
	$(call bench_pass,$(TESTS_BUILD)/long-stall/long_stall.log,BENCH,\
		$(SIM) $(SIM_OPTIONS) $(SIM_TOP) bfd_slice_tb $(LONG_STALL_BENCH) $(TESTS_SLICE_RTL) +test=long_stall)

include tests/txburst/txburst.mk

# Engine mutants that survive the engine's own bench, each caught by the
# locked slice bench on a copy of the slice RTL with the same change
SURVIVOR_BUILD = $(TESTS_BUILD)/survivors
SURVIVOR_SLICE_BENCH = model/bfd_layout_pkg.sv model/bfd_frame_pkg.sv model/bfd_slice_model_pkg.sv \
	tb/bfd_tb_pkg.sv tb/bfd_slice_tb.sv

.PHONY: survivor-lookup-check

# The lookup's check compare stuck at 1 (engine runs R17 and R18, survivor 97): a bucket entry whose
# discriminator matches but whose check field does not is taken as a hit
survivor-lookup-check:
	@rm -rf $(SURVIVOR_BUILD)/lookup_check
	@mkdir -p $(SURVIVOR_BUILD)/lookup_check
	@cp --parents $(TESTS_SLICE_RTL) $(SURVIVOR_BUILD)/lookup_check
	@sed -i 's@way0_match && way0_entry\[HASH_CHECK_HI:HASH_CHECK_LO\] == stage_check@way0_match \&\& 1'"'"'b1@' \
		$(SURVIVOR_BUILD)/lookup_check/rtl/slice/sl_lookup.sv
	@changed=$$(diff rtl/slice/sl_lookup.sv $(SURVIVOR_BUILD)/lookup_check/rtl/slice/sl_lookup.sv | grep -c '^>'); \
	if [ "$$changed" != 1 ]; then echo "tests: the mutant touched $$changed lines of sl_lookup.sv, not 1"; exit 1; fi
	@echo "tests: running the slice bench's hash test on the lookup mutant, which must fail"
	@timeout $(TESTS_TIMEOUT) $(SIM) $(SIM_OPTIONS) $(SIM_TOP) bfd_slice_tb \
		$(addprefix $(SURVIVOR_BUILD)/lookup_check/,$(TESTS_SLICE_RTL)) $(SURVIVOR_SLICE_BENCH) +test=hash \
		> $(SURVIVOR_BUILD)/lookup_check/hash.log 2>&1; status=$$?; \
	if [ $$status -ne 124 ] && grep -q "^BENCH FAIL" $(SURVIVOR_BUILD)/lookup_check/hash.log; then \
		grep -m 2 "^ERROR" $(SURVIVOR_BUILD)/lookup_check/hash.log; \
		echo "tests: the lookup mutant was caught"; \
	else \
		tail -n 8 $(SURVIVOR_BUILD)/lookup_check/hash.log; \
		echo "tests: the lookup mutant was not caught (exit $$status)"; exit 1; \
	fi

# Bit 2 of the receive cause taken from the local Init state in place of the
# received AdminDown: the admin tests of the slice and engine benches must
# fail on a copy of the RTL with that change
ENGINE_BENCH = tb/engine/bfd_engine_pkg.sv tb/engine/bfd_scoreboard_pkg.sv tb/engine/bfd_engine_tb.sv

.PHONY: cause-mutant-check

cause-mutant-check:
	@rm -rf $(SURVIVOR_BUILD)/cause && mkdir -p $(SURVIVOR_BUILD)/cause
	@cp --parents $(TESTS_TOP_RTL) $(SURVIVOR_BUILD)/cause
	@patch -d $(SURVIVOR_BUILD)/cause -p1 --forward --fuzz=0 --batch --no-backup-if-mismatch --quiet \
		< tests/cases/eco_cause_mutant.patch || { echo "tests: the cause mutant does not apply"; exit 1; }
	@echo "tests: running the slice bench's admin test on the cause mutant, which must fail"
	@timeout $(TESTS_TIMEOUT) $(SIM) $(SIM_OPTIONS) $(SIM_TOP) bfd_slice_tb \
		$(addprefix $(SURVIVOR_BUILD)/cause/,$(TESTS_SLICE_RTL)) $(SURVIVOR_SLICE_BENCH) +test=admin \
		> $(SURVIVOR_BUILD)/cause/admin.log 2>&1; status=$$?; \
	if [ $$status -ne 124 ] && grep -q "^BENCH FAIL" $(SURVIVOR_BUILD)/cause/admin.log \
		&& grep -q "^ERROR.*cause 3, expected .*cause 4" $(SURVIVOR_BUILD)/cause/admin.log; then \
		grep -m 3 "^ERROR" $(SURVIVOR_BUILD)/cause/admin.log; echo "tests: the cause mutant was caught"; \
	else \
		tail -n 8 $(SURVIVOR_BUILD)/cause/admin.log; echo "tests: the cause mutant was not caught (exit $$status)"; exit 1; \
	fi
	@echo "tests: running the engine bench's admin test on the cause mutant, which must fail"
	@timeout $(TESTS_TIMEOUT) $(SIM) $(SIM_OPTIONS) $(SIM_TOP) bfd_engine_tb \
		$(addprefix $(SURVIVOR_BUILD)/cause/,$(TESTS_TOP_RTL)) $(ENGINE_BENCH) +test=admin \
		> $(SURVIVOR_BUILD)/cause/engine_admin.log 2>&1; status=$$?; \
	if [ $$status -ne 124 ] && grep -qx "BENCH FAIL" $(SURVIVOR_BUILD)/cause/engine_admin.log \
		&& grep -q "ERROR admin: evt_data .*cause 3), expected .*cause 4)" $(SURVIVOR_BUILD)/cause/engine_admin.log; then \
		grep -m 2 "ERROR" $(SURVIVOR_BUILD)/cause/engine_admin.log; echo "tests: the cause mutant was caught on evt_data"; \
	else \
		tail -n 8 $(SURVIVOR_BUILD)/cause/engine_admin.log; \
		echo "tests: the cause mutant was not caught on evt_data (exit $$status)"; exit 1; \
	fi

include tests/mutants_queue.mk
include tests/mutants_notes.mk
