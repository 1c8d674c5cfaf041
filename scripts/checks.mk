# Layout checks

# Targets of the plan and the specification
SLICE_UTILIZATION ?= 52
UTILIZATION_TOLERANCE ?= 2
CHANNEL_LIMIT ?= 12
SLICE_LEF ?= $(SLICE)/views/bfd_slice.lef

.PHONY: check-slvt check-slvt-fails check-utilization check-utilization-fails check-channels check-channels-fails

# Run a check on a bad input and pass only when it fails with the expected
# fault, so that a crash is not taken for a refusal: $(1) name, $(2)
# expected line, $(3) command
define check_refuses
	@echo "checks: $(1) on a bad input, which must fail"
	@output=$$($(3) 2>&1); status=$$?; echo "$$output"; \
	if [ $$status -ne 0 ] && echo "$$output" | grep -q "^$(2)"; then \
		echo "checks: $(1) refused the bad input"; \
	else \
		echo "checks: $(1) passed a bad input or failed another way (exit $$status)"; exit 1; \
	fi
endef

# SLVT share of the slice, the top's own cells and the whole engine, each
# level from its routed DEF or else its last placed one
check-slvt:
	python3 scripts/slvt_share.py $(SLICE) $(TOP)

check-slvt-fails:
	$(call check_refuses,slvt share,FAIL bfd_slice SLVT share,\
		python3 scripts/slvt_share.py tests/cases/bfd_slice_slvt_heavy.def)
	$(call check_refuses,slvt share,FAIL overall SLVT share,\
		python3 scripts/slvt_share.py tests/cases/bfd_slice_slvt_heavy.def tests/cases/bfd_top_slvt_heavy.def)

# Starting utilization after the scan swap. The plan sets none for the
# top, whose outline follows from the slices, so only its cell density is
# bounded there.
check-utilization:
	@status=0; \
	python3 scripts/start_utilization.py $(SLICE) --settings flow/bfd_slice/setup.tcl \
		--target $(SLICE_UTILIZATION) --tolerance $(UTILIZATION_TOLERANCE) || status=1; \
	python3 scripts/start_utilization.py $(TOP) --settings flow/bfd_top/setup.tcl --lef $(SLICE_LEF) || status=1; \
	exit $$status

check-utilization-fails:
	$(call check_refuses,utilization,FAIL bfd_slice starting utilization,\
		python3 scripts/start_utilization.py tests/cases/bfd_slice_small_outline.def \
		--settings flow/bfd_slice/setup.tcl --target $(SLICE_UTILIZATION) --tolerance $(UTILIZATION_TOLERANCE))

# Slice outline at the starting utilization, from the synthesized
# netlist, with the engines' outlines that follow from it. It fails
# unless the slice settings hold the derived die. SLICE_CELLS scales the
# netlist's cells to a count still to come, and then only derives.
SLICE_CELLS ?=
slice-outline: $(SLICE)/synth/synth.v
	python3 scripts/outline.py $< --settings flow/bfd_slice/setup.tcl \
		$(if $(SLICE_CELLS),--cells $(SLICE_CELLS),--match-settings)

# A slice of 45,000 cells makes both engines larger than their goals, and
# one of release 1.2's 37,445 cells needs another die than the settings'
slice-outline-fails: $(SLICE)/synth/synth.v
	$(call check_refuses,outline,FAIL the 8-slice die,\
		python3 scripts/outline.py $< --settings flow/bfd_slice/setup.tcl --cells 45000)
	$(call check_refuses,outline,FAIL the settings' die,\
		python3 scripts/outline.py $< --settings flow/bfd_slice/setup.tcl --cells 37445 --match-settings)

.PHONY: slice-outline slice-outline-fails

# Channels between the top's slice columns
check-channels:
	python3 scripts/channel_widths.py $(TOP) --lef $(SLICE_LEF) --limit $(CHANNEL_LIMIT)

check-channels-fails:
	$(call check_refuses,channels,FAIL channel between columns,\
		python3 scripts/channel_widths.py tests/cases/bfd_top_wide_channels.def \
		--lef tests/cases/bfd_slice_outline.lef --limit $(CHANNEL_LIMIT))

# Flat timing: the slice alone, then the top with every slice, one mode
# and corner a session. The top's port budgets count from the reference
# register that the engine's hand-off constraints of that mode name, as
# chip integration will time them. FLAT_REFERENCE=flat_mean reads the
# project's constraints instead, whose reference moves to the mean of
# every register in the flat design, slices' included.
FLAT_REFERENCE ?= handoff
FLAT_SLICE ?= $(SLICE)
FLAT_TOP ?= $(TOP)
FLAT_DIR ?= $(BUILD)/flat/$(TOP_CONFIG)$(if $(filter flat_mean,$(FLAT_REFERENCE)),_flat_mean)
FLAT_MODES = func shift
FLAT_CORNERS = ss ff
FLAT_CASES = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)-$(corner)))
ifeq ($(FLAT_REFERENCE),handoff)
flat_constraints = $(HANDOFF_TOP)/$(TOP_CONFIG)_$(1).sdc
else ifeq ($(FLAT_REFERENCE),flat_mean)
flat_constraints = constraints/bfd_top.sdc
else
$(error FLAT_REFERENCE is handoff or flat_mean, not $(FLAT_REFERENCE))
endif

# One flat timing session: $(1) level, $(2) mode, $(3) corner, $(4) log
# name, $(5) more of its environment
define flat_session
	@mkdir -p $(FLAT_DIR)
	FLAT_LEVEL=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_SLICE_DIR=$(FLAT_SLICE) FLAT_TOP_DIR=$(FLAT_TOP) FLAT_OUT=$@ $(5) \
	$(PNR) flow/flat_timing.tcl -log $(FLAT_DIR)/$(4).log > /dev/null 2>&1 || (tail -20 $(FLAT_DIR)/$(4).log; exit 1)
	grep -E "^flat: (reference|flat bfd_top|slice|[0-9]+ ends)" $(FLAT_DIR)/$(4).log
endef

$(FLAT_DIR)/slice-%.tsv: $(FLAT_SLICE)/final.def flow/flat_timing.tcl constraints/bfd_slice.sdc
	$(call flat_session,slice,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),slice-$*)

# The flat sessions of each mode depend on that mode's constraints
define flat_rule
$$(FLAT_DIR)/flat-$(1)-%.tsv: $$(FLAT_SLICE)/final.def $$(FLAT_TOP)/final.def flow/flat_timing.tcl $(call flat_constraints,$(1))
	$$(call flat_session,flat,$(1),$$*,flat-$(1)-$$*,FLAT_SDC=$(call flat_constraints,$(1)))
endef
$(foreach mode,$(FLAT_MODES),$(eval $(call flat_rule,$(mode))))

FLAT_TABLE = python3 scripts/flat_table.py --slices $(TOP_SLICES)

flat-timing: $(foreach case,$(FLAT_CASES),$(FLAT_DIR)/slice-$(case).tsv $(FLAT_DIR)/flat-$(case).tsv)
	$(FLAT_TABLE) $(foreach case,$(FLAT_CASES),$(FLAT_DIR)/slice-$(case).tsv) -- \
		$(foreach case,$(FLAT_CASES),$(FLAT_DIR)/flat-$(case).tsv) > $(FLAT_DIR)/table.txt; \
	status=$$?; cat $(FLAT_DIR)/table.txt; exit $$status

# The same flat runs against the slice alone under budget version 1, the
# plan's, for the hand-off's table of both versions
$(FLAT_DIR)/slice1-%.tsv: $(FLAT_SLICE)/final.def flow/flat_timing.tcl constraints/bfd_slice.sdc
	$(call flat_session,slice,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),slice1-$*,SLICE_BUDGET=1)

flat-timing-budget1: $(foreach case,$(FLAT_CASES),$(FLAT_DIR)/slice1-$(case).tsv $(FLAT_DIR)/flat-$(case).tsv)
	$(FLAT_TABLE) $(foreach case,$(FLAT_CASES),$(FLAT_DIR)/slice1-$(case).tsv) -- \
		$(foreach case,$(FLAT_CASES),$(FLAT_DIR)/flat-$(case).tsv) > $(FLAT_DIR)/table_budget1.txt; \
	status=$$?; cat $(FLAT_DIR)/table_budget1.txt; exit $$status

.PHONY: flat-timing-budget1

# The flat table must refuse an instance more than 20 ps worse than the
# slice alone, an end with negative slack, a missing class, a line it
# cannot read and a missing file
FLAT_CASE_ALONE = tests/cases/flat_slice_alone.tsv

flat-timing-fails:
	$(call check_refuses,flat table,FAIL g_slice\[1\].u_slice record func ss setup: 29.6 ps worse,\
		python3 scripts/flat_table.py --slices 2 $(FLAT_CASE_ALONE) -- tests/cases/flat_slow_instance.tsv)
	$(call check_refuses,flat table,FAIL bfd_top engine_ports func ss setup: -3.40 ps,\
		python3 scripts/flat_table.py --slices 2 $(FLAT_CASE_ALONE) -- tests/cases/flat_negative_end.tsv)
	$(call check_refuses,flat table,FAIL g_slice\[0\].u_slice inside func ss: no row,\
		python3 scripts/flat_table.py --slices 2 $(FLAT_CASE_ALONE) -- tests/cases/flat_missing_class.tsv)
	$(call check_refuses,flat table,FAIL tests/cases/flat_unparsed_line.tsv line 5,\
		python3 scripts/flat_table.py --slices 2 $(FLAT_CASE_ALONE) -- tests/cases/flat_unparsed_line.tsv)
	$(call check_refuses,flat table,FAIL tests/cases/flat_absent.tsv cannot be read,\
		python3 scripts/flat_table.py --slices 2 $(FLAT_CASE_ALONE) -- tests/cases/flat_absent.tsv)

.PHONY: flat-timing flat-timing-fails

# Top DRC markers that lie inside the SRAMs nested in the slices, which
# the top's sign-off run reads as empty cells
DRC_REPORT ?= build/signoff/$(TOP_CONFIG)/drc/violations.txt
DRC_NESTED_RULES ?= M4.W.3
SRAM_VIEW_LEFS = $(foreach sram,fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lef/$(sram).lef)

check-drc-nested:
	python3 scripts/drc_in_black_boxes.py $(DRC_REPORT) --top-def $(TOP)/final.def --slice-def $(SLICE)/final.def \
		--lef $(SRAM_VIEW_LEFS) $(SLICE_LEF) --rule $(DRC_NESTED_RULES)

check-drc-nested-fails:
	$(call check_refuses,nested DRC markers,FAIL M4.W.3 marker,\
		python3 scripts/drc_in_black_boxes.py tests/cases/drc_markers_outside_srams.txt --top-def $(TOP)/final.def \
		--slice-def $(SLICE)/final.def --lef $(SRAM_VIEW_LEFS) $(SLICE_LEF) --rule M4.W.3)

.PHONY: check-drc-nested check-drc-nested-fails

# The verdict of make signoff must refuse a run that is open on a row
# other than a 'tool:' row
.PHONY: verdict-fails
verdict-fails:
	$(call check_refuses,verdict,verdict: FAIL 1 open items,python3 scripts/verdict.py tests/cases/signoff_open_other.json)

# A slice DEF against an earlier one (REFERENCE_DEF): only supply metal
# inside the SRAM footprints may differ
check-slice-def-change:
	python3 scripts/def_compare.py $(REFERENCE_DEF) $(SLICE)/final.def --lef $(SRAM_VIEW_LEFS)

def-compare-fails:
	$(call check_refuses,DEF compare,def compare: FAIL,\
		python3 scripts/def_compare.py tests/cases/def_compare_reference.def tests/cases/def_compare_bad.def \
		--lef tests/cases/def_compare_macro.lef)

.PHONY: check-slice-def-change def-compare-fails
