# Command queue mutants

QUEUE_BENCH = model/bfd_layout_pkg.sv model/bfd_frame_pkg.sv model/bfd_slice_model_pkg.sv \
	model/bfd_top_model_pkg.sv tb/bfd_tb_pkg.sv tb/bfd_top_tb.sv

# Run a top bench test on a mutant copy at six and at eight slices, and pass only when both runs
# fail with the expected error: $(1) copy folder, $(2) test, $(3) start of the expected error
define queue_mutant_fails
	@for slices in 6 8; do \
		log=$(1)/$(2)_$$slices.log; \
		echo "tests: running the top bench test $(2) at $$slices slices on $(notdir $(1)), which must fail"; \
		timeout $(TESTS_TIMEOUT) $(SIM) $(SIM_OPTIONS) $(call SIM_DEFINE,NUM_SLICES,$$slices) $(SIM_TOP) bfd_top_tb \
			$(addprefix $(1)/,$(TESTS_TOP_RTL)) $(QUEUE_BENCH) +test=$(2) > $$log 2>&1; status=$$?; \
		if [ $$status -ne 124 ] && grep -qx "BENCH FAIL.*" $$log && grep -q "^ERROR.*$(3)" $$log; then \
			grep -m 1 "^ERROR.*$(3)" $$log; \
		else \
			tail -n 8 $$log; echo "tests: $(notdir $(1)) was not caught at $$slices slices (exit $$status)"; exit 1; \
		fi; \
	done
	@echo "tests: $(notdir $(1)) was caught at six and eight slices"
endef

# Copy the RTL and change lines of one file: $(1) copy folder, $(2) file, $(3) sed arguments,
# $(4) number of lines that they must change
define queue_mutant_copy
	@rm -rf $(1) && mkdir -p $(1)
	@cp --parents $(TESTS_TOP_RTL) $(1)
	@sed -i $(3) $(1)/$(2)
	@changed=$$(diff $(2) $(1)/$(2) | grep -c '^>'); \
	if [ "$$changed" != $(4) ]; then echo "tests: the mutant touched $$changed lines of $(2), not $(4)"; exit 1; fi
endef

.PHONY: survivor-held-check queue-full-check queue-read-check

# u_rx_parse.held_q stuck at 1 (engine runs R36 and R37): a waiting slice command may launch on the
# first edge at which its slice holds all its credits, without the cycle of held records before it,
# so a frame completes on the edge before the launch
survivor-held-check:
	$(call queue_mutant_copy,$(SURVIVOR_BUILD)/held,rtl/top/rx_parse.sv,'s/held_q <= hold_records;/held_q <= 1'"'"'b1;/',1)
	$(call queue_mutant_fails,$(SURVIVOR_BUILD)/held,launch_gap,launch_gap: trial .* no gap of 11)

# A configuration frame that finds the command queue full is taken all the same: its completing
# beat transfers while four commands wait, and the command waits outside the queue
queue-full-check:
	$(call queue_mutant_copy,$(SURVIVOR_BUILD)/queue_full,rtl/top/rx_parse.sv,'s/assign config_idle = !cf_pending && !command_full;/assign config_idle = !cf_pending;/',1)
	$(call queue_mutant_fails,$(SURVIVOR_BUILD)/queue_full,fifth_command,fifth_command: .* frames completed during the stall)

# A top command that waits at the head of the queue keeps its command in place of its response and
# is answered with the register values of the edge on which it leaves
queue-read-check:
	$(call queue_mutant_copy,$(SURVIVOR_BUILD)/read_late,rtl/top/cfg_parse.sv,\
		-e 's/assign built_command = entry\[build_entry\]\[215:0\];/assign built_command = entry[build ? build_entry : head][215:0];/' \
		-e 's/end else if (build && !execute && build_entry == 2'"'"'(e)) begin/end else if (1'"'"'b0) begin/' \
		-e 's/lf_payload <= entry\[head\];/lf_payload <= lane_order(response);/',3)
	$(call queue_mutant_fails,$(SURVIVOR_BUILD)/read_late,queue_read,queue_read: read 0 of records_forwarded returned)
