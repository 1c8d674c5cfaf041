# Hand-off views

HANDOFF ?= build/handoff
HANDOFF_SLICE = $(HANDOFF)/bfd_slice
HANDOFF_TOP = $(HANDOFF)/bfd_top
HANDOFF_LOGS = $(BUILD)/handoff
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift
SLICE_BUDGETS = 1 2

# Name the routed levels through a "." in the path, which make takes for
# another file than the layout rules' own. It then compares their times
# but never rebuilds a layout stage for the hand-off, and stops where one
# is missing.
SLICE_ROUTED = $(SLICE)/.
TOP_ROUTED = $(TOP)/.

SLICE_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/bfd_slice_$(corner).lib)
SLICE_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/bfd_slice_$(corner).spef)
SLICE_SDCS = $(foreach mode,$(HANDOFF_MODES),$(foreach budget,$(SLICE_BUDGETS),$(HANDOFF_SLICE)/bfd_slice_$(mode)_budget$(budget).sdc))
TOP_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/bfd_top_$(corner).spef)
TOP_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/bfd_top_$(mode).sdc)

HANDOFF_VIEWS = $(HANDOFF_SLICE)/bfd_slice.gds $(HANDOFF_SLICE)/bfd_slice.lef $(SLICE_LIBS) \
	$(HANDOFF_SLICE)/bfd_slice.v $(SLICE_SPEFS) $(SLICE_SDCS) \
	$(HANDOFF_TOP)/bfd_top.gds $(HANDOFF_TOP)/bfd_top.v $(TOP_SPEFS) $(TOP_SDCS)
HANDOFF_SCRIPTS = flow/handoff/constraints.tcl flow/handoff/check_constraints.tcl flow/lib.tcl flow/kit.tcl

.PHONY: handoff handoff-sdc-fails

# Copy a routed view
define copy_view
	@mkdir -p $(@D)
	cp $< $@
endef

# Write one mode's constraints from the routed level as plain commands:
# $(1) level, $(2) level folder, $(3) stage, $(4) mode, $(5) budget
# version or nothing
define write_constraints
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	HANDOFF_LEVEL=$(1) HANDOFF_STAGE=$(3) HANDOFF_MODE=$(4) HANDOFF_BUDGET=$(5) HANDOFF_SDC=$@ \
	HANDOFF_SLACK=$(HANDOFF_LOGS)/$(basename $(notdir $@)).slack FLOW_RESULTS=$(2) FLOW_SLICE_VIEWS=$(HANDOFF_SLICE) \
	$(PNR) flow/handoff/constraints.tcl -log $(HANDOFF_LOGS)/$(basename $(notdir $@)).log > /dev/null 2>&1 \
		|| (grep -E "^(constraint|Error)" $(HANDOFF_LOGS)/$(basename $(notdir $@)).log; \
		tail -5 $(HANDOFF_LOGS)/$(basename $(notdir $@)).log; exit 1)
	grep -E "^handoff:" $(HANDOFF_LOGS)/$(basename $(notdir $@)).log
endef

# Read one SDC in a fresh session with the hand-off netlist and
# parasitics, and fail on any message: $(1) level, $(2) SDC, $(3) log,
# $(4) slack of the writing session or nothing
define check_constraints
(HANDOFF_LEVEL=$(1) HANDOFF_VIEWS=$(HANDOFF)/$(1) HANDOFF_SLICE_VIEWS=$(HANDOFF_SLICE) HANDOFF_SDC=$(2) \
	HANDOFF_SLACK=$(4) $(PNR) flow/handoff/check_constraints.tcl -log $(3) > /dev/null 2>&1; status=$$?; \
	grep -E "^sdc:" $(3); [ $$status -eq 0 ] || grep -q "^sdc: FAIL" $(3) || tail -5 $(3); exit $$status)
endef

# Slice layout and netlist
$(HANDOFF_SLICE)/bfd_slice.gds: $(SLICE_ROUTED)/final.gds
	$(copy_view)

$(HANDOFF_SLICE)/bfd_slice.v: $(SLICE_ROUTED)/final.v
	$(copy_view)

# The kit's extraction rules hold a single model, so every corner gets
# the same parasitics
$(SLICE_SPEFS): $(HANDOFF_SLICE)/bfd_slice_%.spef: $(SLICE_ROUTED)/final.spef
	$(copy_view)

# Slice timing views, each corner in a session of its own, written as
# make slice-views writes them
$(SLICE_LIBS): $(HANDOFF_SLICE)/bfd_slice_%.lib: $(SLICE_ROUTED)/$(SLICE_FINAL_STAGE).odb $(SLICE_ROUTED)/final.spef \
		flow/bfd_slice/views.tcl constraints/bfd_slice.sdc
	@mkdir -p $(@D)
	FLOW_CORNER=$* FLOW_VIEW_STAGE=$(SLICE_FINAL_STAGE) FLOW_RESULTS=$(SLICE) \
	$(PNR) flow/bfd_slice/views.tcl -log $(SLICE)/views_$*.log > /dev/null 2>&1 \
		|| (tail -30 $(SLICE)/views_$*.log; exit 1)
	grep -E "^flow:" $(SLICE)/views_$*.log
	cp $(SLICE)/views/bfd_slice_$*.lib $@

# The abstract comes from the slow corner's session
$(HANDOFF_SLICE)/bfd_slice.lef: $(HANDOFF_SLICE)/bfd_slice_ss.lib
	cp $(SLICE)/views/bfd_slice.lef $@

# Slice constraints by mode and budget version (func_budget2 and so on)
$(SLICE_SDCS): $(HANDOFF_SLICE)/bfd_slice_%.sdc: $(SLICE_ROUTED)/$(SLICE_FINAL_STAGE).odb $(SLICE_ROUTED)/final.spef \
		constraints/bfd_slice.sdc flow/bfd_slice/setup.tcl $(HANDOFF_SCRIPTS) $(HANDOFF_SLICE)/bfd_slice.v $(SLICE_SPEFS)
	$(call write_constraints,bfd_slice,$(SLICE),$(SLICE_FINAL_STAGE),$(word 1,$(subst _, ,$*)),$(subst budget,,$(word 2,$(subst _, ,$*))))
	@$(call check_constraints,bfd_slice,$@,$(HANDOFF_LOGS)/bfd_slice_$*_check.log,$(HANDOFF_LOGS)/bfd_slice_$*.slack)

# The engine's GDS contains the slice's own, so it must be the newer one
$(HANDOFF_TOP)/bfd_top.gds: $(TOP_ROUTED)/final.gds $(SLICE_ROUTED)/final.gds
	@if [ $(SLICE_ROUTED)/final.gds -nt $(TOP_ROUTED)/final.gds ]; then \
		echo "handoff: the engine's GDS is older than the slice's, so make top-final first"; exit 1; \
	fi
	$(copy_view)

$(HANDOFF_TOP)/bfd_top.v: $(TOP_ROUTED)/final.v
	$(copy_view)

$(TOP_SPEFS): $(HANDOFF_TOP)/bfd_top_%.spef: $(TOP_ROUTED)/final.spef
	$(copy_view)

# Engine constraints by mode, timed with the hand-off slice views
$(TOP_SDCS): $(HANDOFF_TOP)/bfd_top_%.sdc: $(TOP_ROUTED)/$(TOP_FINAL_STAGE).odb $(TOP_ROUTED)/final.spef \
		constraints/bfd_top.sdc flow/bfd_top/setup.tcl $(HANDOFF_SCRIPTS) $(HANDOFF_TOP)/bfd_top.v $(TOP_SPEFS) \
		$(HANDOFF_SLICE)/bfd_slice.lef $(SLICE_LIBS)
	$(call write_constraints,bfd_top,$(TOP),$(TOP_FINAL_STAGE),$*,)
	@$(call check_constraints,bfd_top,$@,$(HANDOFF_LOGS)/bfd_top_$*_check.log,$(HANDOFF_LOGS)/bfd_top_$*.slack)

# Check every view and list it with its size and the commit
handoff: $(HANDOFF_VIEWS)
	@rm -f $(HANDOFF)/MANIFEST.txt
	@empty=0; for view in $^; do \
		if [ ! -s $$view ]; then echo "handoff: $$view is empty"; empty=1; fi; \
	done; [ $$empty -eq 0 ]
	@commit=$$(git rev-parse HEAD) || exit 1; \
	if [ -n "$$(git status --porcelain)" ]; then commit="$$commit (modified)"; fi; \
	{ \
		echo "Syros-BFD hand-off views"; \
		echo; \
		echo "Commit: $$commit"; \
		echo "Routed databases: bfd_slice $(SLICE_FINAL_STAGE), bfd_top $(TOP_FINAL_STAGE)"; \
		echo "The SPEF files of the three corners hold one extraction, because the kit's extraction rules have a single model."; \
		echo; \
		printf "%12s  %s\n" Bytes File; \
		for view in $(patsubst $(HANDOFF)/%,%,$^); do \
			printf "%12d  %s\n" $$(stat -c %s $(HANDOFF)/$$view) $$view; \
		done; \
	} > $(HANDOFF)/MANIFEST.txt
	@cat $(HANDOFF)/MANIFEST.txt

# The standalone check must refuse an SDC that names a missing port
handoff-sdc-fails: $(HANDOFF_SLICE)/bfd_slice.v $(SLICE_SPEFS)
	@mkdir -p $(HANDOFF_LOGS)
	$(call check_refuses,standalone SDC check,sdc: FAIL .*not found,\
		$(call check_constraints,bfd_slice,tests/cases/bfd_slice_missing_port.sdc,$(HANDOFF_LOGS)/missing_port_check.log,))

# Clock insertion delay and SRAM clock lead of the routed slice, one
# corner a session
CLOCK_REPORT = $(HANDOFF)/clock_report.txt
CLOCK_PARTS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/clock_$(corner).txt)

.PHONY: clock-report

$(CLOCK_PARTS): $(HANDOFF_LOGS)/clock_%.txt: $(SLICE_ROUTED)/$(SLICE_FINAL_STAGE).odb $(SLICE_ROUTED)/final.spef \
		flow/handoff/clock_report.tcl constraints/bfd_slice.sdc flow/bfd_slice/setup.tcl
	@mkdir -p $(@D)
	CLOCK_CORNER=$* CLOCK_STAGE=$(SLICE_FINAL_STAGE) CLOCK_OUT=$@ FLOW_RESULTS=$(SLICE) \
	$(PNR) flow/handoff/clock_report.tcl -log $(HANDOFF_LOGS)/clock_$*.log > /dev/null 2>&1 \
		|| (grep -E "^(constraint|Error)" $(HANDOFF_LOGS)/clock_$*.log; tail -5 $(HANDOFF_LOGS)/clock_$*.log; exit 1)
	grep -E "^clock:" $(HANDOFF_LOGS)/clock_$*.log

$(CLOCK_REPORT): $(CLOCK_PARTS)
	@mkdir -p $(@D)
	@{ \
		echo "bfd_slice clock arrivals, routed $(SLICE_FINAL_STAGE), func mode, extracted parasitics"; \
		echo "Arrivals are midway between early and late, from the clk port."; \
		echo; \
		cat $^; \
	} > $@
	@cat $@

clock-report: $(CLOCK_REPORT)
