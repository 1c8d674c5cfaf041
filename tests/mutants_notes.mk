# Mutants of the remote notes

.PHONY: survivor-note-clear-check survivor-note-one-check survivor-note-session-check \
	survivor-note-reset-equivalent survivor-note-reset-probe-fails

NOTE_SURVIVORS = $(SURVIVOR_BUILD)/notes
NOTE_SLICE_ENTRY = +test=buffer +event_stall +note_admin +note_down +note_order

# The note clear's session compare inverted (engine runs R36 and R37, g_slice[2] and g_slice[7]): an
# expiry that takes its session Down keeps that session's note and clears every other one. The patch
# puts the change in the slice that NOTE_MUTANT_SLICE names, and in the slice bench's own slice.
survivor-note-clear-check:
	@rm -rf $(NOTE_SURVIVORS)/clear && mkdir -p $(NOTE_SURVIVORS)/clear
	@cp --parents $(TESTS_TOP_RTL) $(NOTE_SURVIVORS)/clear
	@patch -d $(NOTE_SURVIVORS)/clear -p1 --forward --fuzz=0 --batch --no-backup-if-mismatch --quiet \
		< tests/cases/note_clear_mutant.patch || { echo "tests: the note clear mutant does not apply"; exit 1; }
	@echo "tests: running the slice bench's note entry on the note clear mutant, which must fail"
	@log=$(NOTE_SURVIVORS)/clear/slice.log; \
	timeout $(TESTS_TIMEOUT) $(SIM) $(SIM_OPTIONS) $(SIM_TOP) bfd_slice_tb \
		$(addprefix $(NOTE_SURVIVORS)/clear/,$(TESTS_SLICE_RTL)) $(SURVIVOR_SLICE_BENCH) $(NOTE_SLICE_ENTRY) \
		> $$log 2>&1; status=$$?; \
	if [ $$status -ne 124 ] && grep -q "^BENCH FAIL" $$log && grep -q "^ERROR.*note_order: .*cause 1" $$log; then \
		grep -m 2 "^ERROR" $$log; echo "tests: the slice bench caught the note clear mutant"; \
	else \
		tail -n 8 $$log; echo "tests: the slice bench missed the note clear mutant (exit $$status)"; exit 1; \
	fi
	@for size in 6 8; do \
		for slice in $$(seq 0 $$((size - 1))); do \
			log=$(NOTE_SURVIVORS)/clear/engine$${size}_slice$$slice.log; \
			echo "tests: running the engine bench's notes test, $$size slices, the mutant in g_slice[$$slice]"; \
			timeout $(TESTS_TIMEOUT) $(SIM) $(SIM_OPTIONS) $(call SIM_DEFINE,NUM_SLICES,$$size) \
				$(call SIM_DEFINE,NOTE_MUTANT_SLICE,$$slice) $(SIM_TOP) bfd_engine_tb \
				$(addprefix $(NOTE_SURVIVORS)/clear/,$(TESTS_TOP_RTL)) $(ENGINE_BENCH) +test=notes > $$log 2>&1; \
			status=$$?; \
			if [ $$status -ne 124 ] && grep -qx "BENCH FAIL" $$log && grep -q "ERROR notes: slice $$slice:" $$log; then \
				grep -m 1 "ERROR notes" $$log; \
			else \
				tail -n 8 $$log; echo "tests: the mutant in g_slice[$$slice] was not caught (exit $$status)"; exit 1; \
			fi; \
		done; \
	done
	@echo "tests: running the notes test on the patched copy with no slice changed, which must pass"
	$(call bench_pass,$(NOTE_SURVIVORS)/clear/engine6_none.log,BENCH,\
		$(SIM) $(SIM_OPTIONS) $(call SIM_DEFINE,NOTE_MUTANT_SLICE,8) $(SIM_TOP) bfd_engine_tb \
		$(addprefix $(NOTE_SURVIVORS)/clear/,$(TESTS_TOP_RTL)) $(ENGINE_BENCH) +test=notes)
	@echo "tests: the note clear mutant was caught in every slice of both engines"

# One unrolled compare of the note clear inverted, as sign-off draws it (R36 and R37, session 66 of
# g_slice[2]): session n keeps its note when its own expiry takes it Down, and loses it whenever another
# session's expiry does. The clear mutant's patch picks the slice, and a define picks the session.
# Each run is size:slice:session, the first from NOTE_ONE_SLICES, NOTE_ONE_SLICE and NOTE_ONE_SESSION.
NOTE_ONE_SLICES ?= 6
NOTE_ONE_SLICE ?= 2
NOTE_ONE_SESSION ?= 66
NOTE_ONE_MORE = 6:0:0 6:5:255 6:1:240 6:3:25 8:7:137 8:4:0
NOTE_ENGINE_ENTRY = +test=notes +every_session

survivor-note-one-check:
	@rm -rf $(NOTE_SURVIVORS)/one && mkdir -p $(NOTE_SURVIVORS)/one
	@cp --parents $(TESTS_TOP_RTL) $(NOTE_SURVIVORS)/one
	@patch -d $(NOTE_SURVIVORS)/one -p1 --forward --fuzz=0 --batch --no-backup-if-mismatch --quiet \
		< tests/cases/note_clear_mutant.patch || { echo "tests: the note clear mutant does not apply"; exit 1; }
	@sed -i "s/(NOTE_MUTANT ? expiry_session != 8'(n)/(NOTE_MUTANT \&\& n == \`NOTE_MUTANT_SESSION ? expiry_session != 8'(n)/" \
		$(NOTE_SURVIVORS)/one/rtl/slice/sl_rx_update.sv
	@changed=$$(grep -c "NOTE_MUTANT && n == \`NOTE_MUTANT_SESSION ? expiry_session != 8'(n) : expiry_session == 8'(n)" \
		$(NOTE_SURVIVORS)/one/rtl/slice/sl_rx_update.sv); \
	if [ "$$changed" != 1 ]; then echo "tests: the one-session change matched $$changed lines, not 1"; exit 1; fi
	@for run in $(NOTE_ONE_SLICES):$(NOTE_ONE_SLICE):$(NOTE_ONE_SESSION) $(NOTE_ONE_MORE); do \
		size=$${run%%:*}; slice=$${run#*:}; slice=$${slice%%:*}; session=$${run##*:}; \
		log=$(NOTE_SURVIVORS)/one/engine$${size}_slice$${slice}_session$$session.log; \
		echo "tests: running $(NOTE_ENGINE_ENTRY) at $$size slices, session $$session of g_slice[$$slice] changed"; \
		timeout $(TESTS_TIMEOUT) $(SIM) $(SIM_OPTIONS) $(call SIM_DEFINE,NUM_SLICES,$$size) \
			$(call SIM_DEFINE,NOTE_MUTANT_SLICE,$$slice) $(call SIM_DEFINE,NOTE_MUTANT_SESSION,$$session) \
			$(SIM_TOP) bfd_engine_tb $(addprefix $(NOTE_SURVIVORS)/one/,$(TESTS_TOP_RTL)) $(ENGINE_BENCH) \
			$(NOTE_ENGINE_ENTRY) > $$log 2>&1; \
		status=$$?; \
		if [ $$status -ne 124 ] && grep -qx "BENCH FAIL" $$log \
			&& grep -q "ERROR note_sessions: slice $$slice session $$session:" $$log; then \
			grep -m 1 "ERROR note_sessions" $$log; \
		else \
			tail -n 8 $$log; echo "tests: session $$session of g_slice[$$slice] was not caught (exit $$status)"; exit 1; \
		fi; \
	done
	@echo "tests: running the entry at eight slices on the copy with no slice changed, which must pass"
	$(call bench_pass,$(NOTE_SURVIVORS)/one/engine8_none.log,BENCH,\
		$(SIM) $(SIM_OPTIONS) $(TESTS_EIGHT_SLICES) $(call SIM_DEFINE,NOTE_MUTANT_SLICE,8) \
		$(call SIM_DEFINE,NOTE_MUTANT_SESSION,0) $(SIM_TOP) bfd_engine_tb \
		$(addprefix $(NOTE_SURVIVORS)/one/,$(TESTS_TOP_RTL)) $(ENGINE_BENCH) $(NOTE_ENGINE_ENTRY))
	@echo "tests: the one-session note clear mutant was caught in every run"

# Two clear mutants that note_many missed, since it takes session 0 Down first and every other
# session in one slot after it: an expiry's Down that also clears the notes of every lower session,
# and a note of session 0 that its Down never clears
NOTE_SESSION_MUTANTS = lower session0

survivor-note-session-check:
	@for mutant in $(NOTE_SESSION_MUTANTS); do \
		copy=$(NOTE_SURVIVORS)/$$mutant; \
		rm -rf $$copy && mkdir -p $$copy && cp --parents $(TESTS_SLICE_RTL) $$copy || exit 1; \
		case $$mutant in \
			lower) change="s/expiry_session == 8'(n)) begin/expiry_session >= 8'(n)) begin/" ;; \
			session0) change="s/expiry_session == 8'(n)) begin/expiry_session == 8'(n) \&\& n != 0) begin/" ;; \
		esac; \
		sed -i "$$change" $$copy/rtl/slice/sl_rx_update.sv; \
		changed=$$(diff rtl/slice/sl_rx_update.sv $$copy/rtl/slice/sl_rx_update.sv | grep -c '^>'); \
		if [ "$$changed" != 1 ]; then echo "tests: the $$mutant mutant touched $$changed lines, not 1"; exit 1; fi; \
		echo "tests: running the slice bench's note entry on the $$mutant mutant, which must fail"; \
		timeout $(TESTS_TIMEOUT) $(SIM) $(SIM_OPTIONS) $(SIM_TOP) bfd_slice_tb \
			$(addprefix $$copy/,$(TESTS_SLICE_RTL)) $(SURVIVOR_SLICE_BENCH) $(NOTE_SLICE_ENTRY) > $$copy/slice.log 2>&1; \
		status=$$?; \
		if [ $$status -ne 124 ] && grep -q "^BENCH FAIL" $$copy/slice.log && grep -q "^ERROR.*note_order:" $$copy/slice.log; then \
			grep -m 2 "^ERROR" $$copy/slice.log; echo "tests: the $$mutant mutant was caught"; \
		else \
			tail -n 8 $$copy/slice.log; echo "tests: the $$mutant mutant was not caught (exit $$status)"; exit 1; \
		fi; \
	done

# The notes' reset value inverted (engine run R36, g_slice[7]) is not seen at the ports: a note acts
# only on an enabled session in Init or Up, and the full STATE write that enables a session after reset
# also clears its note. The patch adds a probe that reports a note of 3 read by an item or an expiry of
# an enabled session, and the benches must pass with the probe silent.
NOTE_RESET_SLICE_RUNS = +test=resets,+test=basic +admin,+test=hazard +remote_clear,$(NOTE_SLICE_ENTRY),\
	+test=backpressure +note_up +note_write +note_many
NOTE_RESET_ENGINE_RUNS = notes resets backpressure admin

survivor-note-reset-equivalent:
	@rm -rf $(NOTE_SURVIVORS)/reset && mkdir -p $(NOTE_SURVIVORS)/reset
	@cp --parents $(TESTS_TOP_RTL) $(NOTE_SURVIVORS)/reset
	@patch -d $(NOTE_SURVIVORS)/reset -p1 --forward --fuzz=0 --batch --no-backup-if-mismatch --quiet \
		< tests/cases/note_reset_mutant.patch || { echo "tests: the note reset mutant does not apply"; exit 1; }
	@entries="$(NOTE_RESET_SLICE_RUNS)"; IFS=','; run=0; \
	for entry in $$entries; do \
		entry=$${entry# }; run=$$((run + 1)); log=$(NOTE_SURVIVORS)/reset/slice$$run.log; \
		echo "tests: running the slice bench, $$entry, on the note reset mutant"; \
		unset IFS; \
		timeout $(TESTS_TIMEOUT) $(SIM) $(SIM_OPTIONS) $(SIM_TOP) bfd_slice_tb \
			$(addprefix $(NOTE_SURVIVORS)/reset/,$(TESTS_SLICE_RTL)) $(SURVIVOR_SLICE_BENCH) $$entry > $$log 2>&1; \
		status=$$?; IFS=','; \
		if [ $$status -ne 0 ] || ! grep -qx "BENCH PASS" $$log || grep -q "note probe" $$log; then \
			grep -m 3 "note probe\|^ERROR" $$log; echo "tests: slice run $$run saw the reset note (exit $$status)"; exit 1; \
		fi; \
	done
	@for test in $(NOTE_RESET_ENGINE_RUNS); do \
		log=$(NOTE_SURVIVORS)/reset/engine8_$$test.log; \
		echo "tests: running the engine bench's $$test test at eight slices on the note reset mutant"; \
		timeout $(TESTS_TIMEOUT) $(SIM) $(SIM_OPTIONS) $(TESTS_EIGHT_SLICES) $(SIM_TOP) bfd_engine_tb \
			$(addprefix $(NOTE_SURVIVORS)/reset/,$(TESTS_TOP_RTL)) $(ENGINE_BENCH) +test=$$test > $$log 2>&1; \
		status=$$?; \
		if [ $$status -ne 0 ] || ! grep -qx "BENCH PASS" $$log || grep -q "note probe" $$log; then \
			grep -m 3 "note probe\|ERROR" $$log; echo "tests: engine test $$test saw the reset note (exit $$status)"; exit 1; \
		fi; \
	done
	@echo "tests: no run read the reset note on an enabled session"

# The probe on a copy whose full STATE write keeps the note, so the reset note reaches enabled sessions
survivor-note-reset-probe-fails:
	@rm -rf $(NOTE_SURVIVORS)/reset_probe && mkdir -p $(NOTE_SURVIVORS)/reset_probe
	@cp --parents $(TESTS_SLICE_RTL) $(NOTE_SURVIVORS)/reset_probe
	@patch -d $(NOTE_SURVIVORS)/reset_probe -p1 --forward --fuzz=0 --batch --no-backup-if-mismatch --quiet \
		< tests/cases/note_reset_mutant.patch || { echo "tests: the note reset mutant does not apply"; exit 1; }
	@sed -i 's/^                      ? NOTE_NONE : r5_note;/                      ? r5_note : r5_note;/' \
		$(NOTE_SURVIVORS)/reset_probe/rtl/slice/sl_rx_update.sv
	@grep -q "? r5_note : r5_note;" $(NOTE_SURVIVORS)/reset_probe/rtl/slice/sl_rx_update.sv \
		|| { echo "tests: the full write's note clear was not found"; exit 1; }
	$(call bench_fails,$(NOTE_SURVIVORS)/reset_probe/slice.log,ERROR.*note probe,\
		$(SIM) $(SIM_OPTIONS) $(SIM_TOP) bfd_slice_tb $(addprefix $(NOTE_SURVIVORS)/reset_probe/,$(TESTS_SLICE_RTL)) \
		$(SURVIVOR_SLICE_BENCH) $(NOTE_SLICE_ENTRY))
