# Hand-off views

HANDOFF ?= build/handoff
HANDOFF_SLICE = $(HANDOFF)/bfd_slice
HANDOFF_LOGS ?= $(HANDOFF)/logs
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift
SLICE_BUDGETS = 1 2

# Name the routed levels through a "." in the path, which make takes for
# another file than the layout rules' own. It then compares their times
# but never rebuilds a layout stage for the hand-off, and stops where one
# is missing.
SLICE_ROUTED = $(SLICE)/.
TOP_ROUTED = $(TOP)/.

# The engine's folder and files take the configuration's name (bfd_top8
# and so on), while the module, the LEF macro and the Liberty cell inside
# stay bfd_top. Each configuration has a manifest of its own.
HANDOFF_TOP = $(HANDOFF)/$(TOP_CONFIG)
HANDOFF_MANIFEST = $(HANDOFF)/MANIFEST$(if $(filter-out bfd_top,$(TOP_CONFIG)),_$(TOP_CONFIG)).txt
ifneq ($(TOP_CONFIG),bfd_top)
TOP_NAMING = Its files are named $(TOP_CONFIG), and the module, the LEF macro and the Liberty cell in them are bfd_top.
endif

SLICE_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/bfd_slice_$(corner).lib)
SLICE_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/bfd_slice_$(corner).spef)
SLICE_SDCS = $(foreach mode,$(HANDOFF_MODES),$(foreach budget,$(SLICE_BUDGETS),$(HANDOFF_SLICE)/bfd_slice_$(mode)_budget$(budget).sdc))
TOP_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/$(TOP_CONFIG)_$(corner).lib)
TOP_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/$(TOP_CONFIG)_$(corner).spef)
TOP_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/$(TOP_CONFIG)_$(mode).sdc)

HANDOFF_VIEWS = $(HANDOFF_SLICE)/bfd_slice.gds $(HANDOFF_SLICE)/bfd_slice.lef $(SLICE_LIBS) \
	$(HANDOFF_SLICE)/bfd_slice.v $(SLICE_SPEFS) $(SLICE_SDCS) \
	$(HANDOFF_TOP)/$(TOP_CONFIG).gds $(HANDOFF_TOP)/$(TOP_CONFIG).lef $(TOP_LIBS) \
	$(HANDOFF_TOP)/$(TOP_CONFIG).v $(TOP_SPEFS) $(TOP_SDCS)
HANDOFF_SCRIPTS = flow/handoff/constraints.tcl flow/handoff/check_constraints.tcl flow/lib.tcl flow/kit.tcl

.PHONY: handoff handoff-sdc-fails handoff-views-fails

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
# parasitics, and fail on any message: $(1) level, $(2) its hand-off
# folder, $(3) SDC, $(4) log, $(5) slack of the writing session or nothing
define check_constraints
(HANDOFF_LEVEL=$(1) HANDOFF_VIEWS=$(2) HANDOFF_SLICE_VIEWS=$(HANDOFF_SLICE) HANDOFF_SDC=$(3) \
	HANDOFF_SLACK=$(5) $(PNR) flow/handoff/check_constraints.tcl -log $(4) > /dev/null 2>&1; status=$$?; \
	grep -E "^sdc:" $(4); [ $$status -eq 0 ] || grep -q "^sdc: FAIL" $(4) || tail -5 $(4); exit $$status)
endef

# Read one engine view in a fresh session, and fail on any message and on
# pins that differ from the hand-off netlist's ports: $(1) view, $(2) log
define check_views
(HANDOFF_LEVEL=bfd_top HANDOFF_VIEW=$(1) HANDOFF_NETLIST=$(HANDOFF_TOP)/$(TOP_CONFIG).v \
	HANDOFF_SLICE_VIEWS=$(HANDOFF_SLICE) $(PNR) flow/handoff/check_views.tcl -log $(2) > /dev/null 2>&1; status=$$?; \
	grep -E "^views:" $(2); [ $$status -eq 0 ] || grep -q "^views: FAIL" $(2) || tail -5 $(2); exit $$status)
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
# make slice-views writes them. Each session works in a folder of its own
# that links the routed slice, so that the layout's own views, which the
# engine's synthesis depends on, keep their dates.
SLICE_VIEW_WORK = $(HANDOFF_LOGS)/bfd_slice_views

$(SLICE_LIBS): $(HANDOFF_SLICE)/bfd_slice_%.lib: $(SLICE_ROUTED)/$(SLICE_FINAL_STAGE).odb $(SLICE_ROUTED)/final.spef \
		flow/bfd_slice/views.tcl constraints/bfd_slice.sdc
	@mkdir -p $(@D) $(SLICE_VIEW_WORK)_$*
	ln -sf $(abspath $(SLICE))/$(SLICE_FINAL_STAGE).odb $(abspath $(SLICE))/final.spef $(SLICE_VIEW_WORK)_$*/
	FLOW_CORNER=$* FLOW_VIEW_STAGE=$(SLICE_FINAL_STAGE) FLOW_RESULTS=$(SLICE_VIEW_WORK)_$* \
	$(PNR) flow/bfd_slice/views.tcl -log $(SLICE_VIEW_WORK)_$*/views.log > /dev/null 2>&1 \
		|| (tail -30 $(SLICE_VIEW_WORK)_$*/views.log; exit 1)
	grep -E "^flow:" $(SLICE_VIEW_WORK)_$*/views.log
	cp $(SLICE_VIEW_WORK)_$*/views/bfd_slice_$*.lib $@

# The abstract comes from the slow corner's session
$(HANDOFF_SLICE)/bfd_slice.lef: $(HANDOFF_SLICE)/bfd_slice_ss.lib
	cp $(SLICE_VIEW_WORK)_ss/views/bfd_slice.lef $@

# Slice constraints by mode and budget version (func_budget2 and so on)
$(SLICE_SDCS): $(HANDOFF_SLICE)/bfd_slice_%.sdc: $(SLICE_ROUTED)/$(SLICE_FINAL_STAGE).odb $(SLICE_ROUTED)/final.spef \
		constraints/bfd_slice.sdc flow/bfd_slice/setup.tcl $(HANDOFF_SCRIPTS) $(HANDOFF_SLICE)/bfd_slice.v $(SLICE_SPEFS)
	$(call write_constraints,bfd_slice,$(SLICE),$(SLICE_FINAL_STAGE),$(word 1,$(subst _, ,$*)),$(subst budget,,$(word 2,$(subst _, ,$*))))
	@$(call check_constraints,bfd_slice,$(HANDOFF_SLICE),$@,$(HANDOFF_LOGS)/bfd_slice_$*_check.log,$(HANDOFF_LOGS)/bfd_slice_$*.slack)

# The engine's GDS contains the slice's own, so it must be the newer one
$(HANDOFF_TOP)/$(TOP_CONFIG).gds: $(TOP_ROUTED)/final.gds $(SLICE_ROUTED)/final.gds
	@if [ $(SLICE_ROUTED)/final.gds -nt $(TOP_ROUTED)/final.gds ]; then \
		echo "handoff: the $(TOP_CONFIG) GDS is older than the slice's, so make top-final first"; exit 1; \
	fi
	$(copy_view)

$(HANDOFF_TOP)/$(TOP_CONFIG).v: $(TOP_ROUTED)/final.v
	$(copy_view)

$(TOP_SPEFS): $(HANDOFF_TOP)/$(TOP_CONFIG)_%.spef: $(TOP_ROUTED)/final.spef
	$(copy_view)

# Engine timing views, each corner in a session of its own with the
# slice's hand-off view of that corner, then read back alone
TOP_VIEW_WORK = $(HANDOFF_LOGS)/$(TOP_CONFIG)_views

$(TOP_LIBS): $(HANDOFF_TOP)/$(TOP_CONFIG)_%.lib: $(TOP_ROUTED)/$(TOP_FINAL_STAGE).odb $(TOP_ROUTED)/final.spef \
		flow/bfd_top/views.tcl flow/bfd_top/setup.tcl flow/lib.tcl flow/kit.tcl constraints/bfd_top.sdc \
		flow/handoff/check_views.tcl $(HANDOFF_SLICE)/bfd_slice_%.lib $(HANDOFF_SLICE)/bfd_slice.lef $(HANDOFF_TOP)/$(TOP_CONFIG).v
	@mkdir -p $(@D) $(TOP_VIEW_WORK)
	FLOW_CORNER=$* FLOW_VIEW_STAGE=$(TOP_FINAL_STAGE) FLOW_RESULTS=$(TOP) FLOW_SLICE_VIEWS=$(HANDOFF_SLICE) \
	FLOW_VIEW_NAME=$(TOP_CONFIG) FLOW_VIEWS=$(TOP_VIEW_WORK) \
	$(PNR) flow/bfd_top/views.tcl -log $(TOP_VIEW_WORK)/views_$*.log > /dev/null 2>&1 \
		|| (tail -30 $(TOP_VIEW_WORK)/views_$*.log; exit 1)
	grep -E "^flow:" $(TOP_VIEW_WORK)/views_$*.log
	cp $(TOP_VIEW_WORK)/$(TOP_CONFIG)_$*.lib $@
	@$(call check_views,$@,$(HANDOFF_LOGS)/$(TOP_CONFIG)_$*_lib_check.log)

# The engine's abstract comes from the slow corner's session
$(HANDOFF_TOP)/$(TOP_CONFIG).lef: $(HANDOFF_TOP)/$(TOP_CONFIG)_ss.lib
	cp $(TOP_VIEW_WORK)/$(TOP_CONFIG).lef $@
	@$(call check_views,$@,$(HANDOFF_LOGS)/$(TOP_CONFIG)_lef_check.log)

# Engine constraints by mode, timed with the hand-off slice views
$(TOP_SDCS): $(HANDOFF_TOP)/$(TOP_CONFIG)_%.sdc: $(TOP_ROUTED)/$(TOP_FINAL_STAGE).odb $(TOP_ROUTED)/final.spef \
		constraints/bfd_top.sdc flow/bfd_top/setup.tcl $(HANDOFF_SCRIPTS) $(HANDOFF_TOP)/$(TOP_CONFIG).v $(TOP_SPEFS) \
		$(HANDOFF_SLICE)/bfd_slice.lef $(SLICE_LIBS)
	$(call write_constraints,bfd_top,$(TOP),$(TOP_FINAL_STAGE),$*,)
	@$(call check_constraints,bfd_top,$(HANDOFF_TOP),$@,$(HANDOFF_LOGS)/$(TOP_CONFIG)_$*_check.log,$(HANDOFF_LOGS)/$(TOP_CONFIG)_$*.slack)

# Check every view and list it with its size and the commit
handoff: $(HANDOFF_VIEWS)
	@rm -f $(HANDOFF_MANIFEST)
	@empty=0; for view in $^; do \
		if [ ! -s $$view ]; then echo "handoff: $$view is empty"; empty=1; fi; \
	done; [ $$empty -eq 0 ]
	@commit=$$(git rev-parse HEAD) || exit 1; \
	if [ -n "$$(git status --porcelain)" ]; then commit="$$commit (modified)"; fi; \
	{ \
		echo "Syros-BFD hand-off views"; \
		echo; \
		echo "Commit: $$commit"; \
		echo "Routed databases: bfd_slice $(SLICE_FINAL_STAGE), $(TOP_CONFIG) $(TOP_FINAL_STAGE)"; \
		echo "Engine: $(TOP_CONFIG), $(TOP_SLICES) slices.$(if $(TOP_NAMING), $(TOP_NAMING))"; \
		echo "The SPEF files of the three corners hold one extraction, because the kit's extraction rules have a single model."; \
		echo "The engine's Liberty views are of functional mode and take each slice by its own Liberty view of the same corner."; \
		echo; \
		printf "%12s  %s\n" Bytes File; \
		for view in $(patsubst $(HANDOFF)/%,%,$^); do \
			printf "%12d  %s\n" $$(stat -c %s $(HANDOFF)/$$view) $$view; \
		done; \
	} > $(HANDOFF_MANIFEST)
	@cat $(HANDOFF_MANIFEST)

# The standalone check must refuse an SDC that names a missing port
handoff-sdc-fails: $(HANDOFF_SLICE)/bfd_slice.v $(SLICE_SPEFS)
	@mkdir -p $(HANDOFF_LOGS)
	$(call check_refuses,standalone SDC check,sdc: FAIL .*not found,\
		$(call check_constraints,bfd_slice,$(HANDOFF_SLICE),tests/cases/bfd_slice_missing_port.sdc,$(HANDOFF_LOGS)/missing_port_check.log,))

# The view check must refuse an engine abstract without one of its ports,
# made here from the hand-off abstract
handoff-views-fails: $(HANDOFF_TOP)/$(TOP_CONFIG).lef $(HANDOFF_TOP)/$(TOP_CONFIG).v
	@mkdir -p $(HANDOFF_LOGS)
	awk '$$0 == "  PIN rx_tdata[7]" { skip = 1 } !skip { print } $$0 == "  END rx_tdata[7]" { skip = 0 }' $< \
		> $(HANDOFF_LOGS)/$(TOP_CONFIG)_missing_pin.lef
	$(call check_refuses,engine view check,views: FAIL port rx_tdata\[7\] has no pin,\
		$(call check_views,$(HANDOFF_LOGS)/$(TOP_CONFIG)_missing_pin.lef,$(HANDOFF_LOGS)/$(TOP_CONFIG)_missing_pin_check.log))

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
