# Function change of release 1.4

ECO_SOURCE ?= build/eco/source
ECO_PATCHES ?= eco/rtl.patch eco/model.patch eco/slice_bench.patch eco/engine_bench.patch eco/top_bench.patch
ECO_TESTS = $(TESTS_BUILD)/eco

.PHONY: eco-source eco-source-fails eco-mutant-check eco-engine-bench

# Copy the frozen sources and apply every patch to the copy. A hunk that
# needs fuzz or an offset was not made on this base, so it is refused like a
# reject, and a copy that was not patched whole is removed.
eco-source:
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp -r rtl model tb $(ECO_SOURCE)/
	@for file in $(ECO_PATCHES); do \
		echo "eco: applying $$file"; \
		patch -d $(ECO_SOURCE) -p1 --dry-run --forward --fuzz=0 --batch < $$file > $(ECO_SOURCE).log 2>&1; \
		status=$$?; \
		if [ $$status -ne 0 ] || grep -Eq "offset|fuzz" $(ECO_SOURCE).log; then \
			cat $(ECO_SOURCE).log; \
			rm -rf $(ECO_SOURCE); \
			echo "eco: $$file does not apply to the frozen sources"; exit 1; \
		fi; \
		patch -d $(ECO_SOURCE) -p1 --forward --fuzz=0 --batch --no-backup-if-mismatch --quiet < $$file \
			|| { rm -rf $(ECO_SOURCE); echo "eco: $$file failed"; exit 1; }; \
	done
	@echo "eco: patched sources in $(ECO_SOURCE)"

# A patch whose context the frozen model no longer holds must be refused,
# although a plain patch would take it with fuzz
eco-source-fails:
	@mkdir -p $(ECO_TESTS)
	@rm -rf $(ECO_TESTS)/plain && mkdir -p $(ECO_TESTS)/plain && cp -r model $(ECO_TESTS)/plain/
	@patch -d $(ECO_TESTS)/plain -p1 --dry-run < tests/cases/eco_stale.patch | grep "with fuzz" | sed 's/^/eco: a plain patch gives: /' \
		| grep . || { echo "eco: tests/cases/eco_stale.patch is not a patch that needs fuzz"; exit 1; }
	@echo "eco: applying tests/cases/eco_stale.patch, which must be refused"
	@if $(MAKE) --no-print-directory eco-source ECO_SOURCE=$(ECO_TESTS)/stale \
		ECO_PATCHES="eco/rtl.patch tests/cases/eco_stale.patch" > $(ECO_TESTS)/stale.log 2>&1; then \
		tail -n 8 $(ECO_TESTS)/stale.log; echo "eco: the stale patch was applied"; exit 1; \
	elif grep -q "^eco: tests/cases/eco_stale.patch does not apply" $(ECO_TESTS)/stale.log \
		&& [ ! -e $(ECO_TESTS)/stale ]; then \
		grep -E "FAILED|does not apply" $(ECO_TESTS)/stale.log; echo "eco: the stale patch was refused"; \
	else \
		tail -n 8 $(ECO_TESTS)/stale.log; echo "eco: the stale patch failed in another way"; exit 1; \
	fi

# Slice and engine simulations of a patched copy: $(1) the copy
eco_slice_files = $(TESTS_MODELS) $(addprefix $(1)/,$(TESTS_COMMON) $(sort $(wildcard rtl/slice/*.sv)) \
	$(SURVIVOR_SLICE_BENCH))
eco_engine_files = $(TESTS_MODELS) $(addprefix $(1)/,$(TESTS_COMMON) $(sort $(wildcard rtl/slice/*.sv)) \
	$(sort $(wildcard rtl/top/*.sv)) tb/engine/bfd_engine_pkg.sv tb/engine/bfd_scoreboard_pkg.sv tb/engine/bfd_engine_tb.sv)

# Bit 2 of the new cause taken from the local Init state: the admin tests of
# the slice and engine benches must pass on the patched copy and fail on the
# mutant
eco-mutant-check:
	@$(MAKE) --no-print-directory eco-source ECO_SOURCE=$(ECO_TESTS)/good
	@$(MAKE) --no-print-directory eco-source ECO_SOURCE=$(ECO_TESTS)/mutant \
		ECO_PATCHES="$(ECO_PATCHES) tests/cases/eco_cause_mutant.patch"
	$(call bench_pass,$(ECO_TESTS)/patched_admin.log,BENCH,\
		$(SIM) $(SIM_OPTIONS) $(SIM_TOP) bfd_slice_tb $(call eco_slice_files,$(ECO_TESTS)/good) +test=admin)
	@echo "tests: running the slice bench's admin test on the cause mutant, which must fail"
	@timeout $(TESTS_TIMEOUT) $(SIM) $(SIM_OPTIONS) $(SIM_TOP) bfd_slice_tb \
		$(call eco_slice_files,$(ECO_TESTS)/mutant) +test=admin > $(ECO_TESTS)/mutant_admin.log 2>&1; status=$$?; \
	if [ $$status -ne 124 ] && grep -q "^BENCH FAIL" $(ECO_TESTS)/mutant_admin.log \
		&& grep -q "^ERROR.*cause 3, expected .*cause 4" $(ECO_TESTS)/mutant_admin.log; then \
		grep -m 3 "^ERROR" $(ECO_TESTS)/mutant_admin.log; \
		echo "tests: the cause mutant was caught"; \
	else \
		tail -n 8 $(ECO_TESTS)/mutant_admin.log; \
		echo "tests: the cause mutant was not caught (exit $$status)"; exit 1; \
	fi
	@echo "tests: running the engine bench's admin test on the cause mutant, which must fail"
	@timeout $(TESTS_TIMEOUT) $(SIM) $(SIM_OPTIONS) $(SIM_TOP) bfd_engine_tb \
		$(call eco_engine_files,$(ECO_TESTS)/mutant) +test=admin > $(ECO_TESTS)/mutant_engine_admin.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 124 ] && grep -qx "BENCH FAIL" $(ECO_TESTS)/mutant_engine_admin.log \
		&& grep -q "ERROR admin: evt_data .*cause 3), expected .*cause 4)" $(ECO_TESTS)/mutant_engine_admin.log; then \
		grep -m 2 "ERROR" $(ECO_TESTS)/mutant_engine_admin.log; \
		echo "tests: the cause mutant was caught on evt_data"; \
	else \
		tail -n 8 $(ECO_TESTS)/mutant_engine_admin.log; \
		echo "tests: the cause mutant was not caught on evt_data (exit $$status)"; exit 1; \
	fi

# Sign-off runs the engine bench only under coverage and mutants, so every
# test of the patched engine bench runs here at six slices, and the admin
# test at eight
ECO_ENGINE_TESTS = config encaps malformed bringup recovery backpressure resets workload order basic admin

eco-engine-bench:
	@$(MAKE) --no-print-directory eco-source ECO_SOURCE=$(ECO_TESTS)/engine
	@for test in $(ECO_ENGINE_TESTS) admin8; do \
		log=$(ECO_TESTS)/engine_$$test.log; \
		case $$test in \
			admin8) options="$(TESTS_EIGHT_SLICES) +test=admin" ;; \
			*) options="+test=$$test" ;; \
		esac; \
		echo "tests: running the patched engine bench, $$options"; \
		timeout $(TESTS_TIMEOUT) $(SIM) $(SIM_OPTIONS) $(SIM_TOP) bfd_engine_tb \
			$(call eco_engine_files,$(ECO_TESTS)/engine) $$options > $$log 2>&1; status=$$?; \
		if [ $$status -ne 0 ] || ! grep -qx "BENCH PASS" $$log; then \
			tail -n 8 $$log; echo "tests: engine bench $$test failed with exit $$status, log in $$log"; exit 1; \
		fi; \
		echo "BENCH PASS engine_$$test"; \
	done
