# Syros-BFD implementation

FLOW_THREADS ?= 8
BUILD ?= build/flow
export FLOW_THREADS
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include tests/tests.mk
include tests/scan/scan.mk
include tests/assertions/assertions.mk

.DELETE_ON_ERROR:

# Kit views for synthesis: slow corner, RVT and LVT, macros last
KIT_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_CELL_LIBS = $(foreach vt,RVT LVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(KIT_LIB)/asap7sc7p5t_$(group)))
SRAM_LIBS = $(KIT_LIB)/fakeram_256x128.lib $(KIT_LIB)/fakeram_256x64.lib $(KIT_LIB)/fakeram7_64x256.lib
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

COMMON_RTL = rtl/common/bfd_pkg.sv $(filter-out rtl/common/bfd_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
SLICE_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL ?= $(SLICE_RTL) $(sort $(wildcard rtl/top/*.sv))

# Engine configuration: the released six-slice engine bfd_top, or the
# eight-slice bfd_top8, both from the same RTL and the same slice
TOP_CONFIG ?= bfd_top
TOP_SLICES_bfd_top = 6
TOP_SLICES_bfd_top8 = 8
TOP_SLICES = $(TOP_SLICES_$(TOP_CONFIG))
ifeq ($(TOP_SLICES),)
$(error unknown engine configuration $(TOP_CONFIG))
endif
export FLOW_SLICES = $(TOP_SLICES)

# The eight-slice engine's top-* targets as top8-*, as in make top8-final
# or top8-power; other targets take TOP_CONFIG=bfd_top8
top8-%:
	$(MAKE) TOP_CONFIG=bfd_top8 top-$*

SLICE = $(BUILD)/bfd_slice
TOP = $(BUILD)/$(TOP_CONFIG)

.PHONY: signoff slice-final top-final slice top slice-synth top-synth slice-views slice-equiv slice-early top-early \
	check-floorplan check-floorplan-fails check-design-fails ci images clean-slice clean-top

slice: $(SLICE)/6_detail.odb
top: $(TOP)/6_detail.odb

# Synthesis of one level: $(1) build folder, $(2) top, $(3) RTL, $(4) more
# Liberty, $(5) black boxes, $(6) defines
define synthesize
	mkdir -p $(1)/synth
	SYNTH_TOP=$(2) SYNTH_OUT=$(1)/synth SYNTH_DEFINES="$(6)" SYNTH_THREADS=$(FLOW_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LIBS="$(KIT_CELL_LIBS) $(4)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_BLACKBOXES="$(5)" \
	SYNTH_FILES="$(3)" SYNTH_SDC=constraints/$(2).sdc SIGNOFF_SDC_DIR=/opt/signoff \
	$(SYNTH) > $(1)/synth/synth.log 2>&1 || (tail -20 $(1)/synth/synth.log; exit 1)
	grep -E "FLOW-040|^cells|^registers|^area|worst slack" $(1)/synth/synth.log
endef

$(SLICE)/synth/synth.v: $(SLICE_RTL) constraints/bfd_slice.sdc tools/synth.tcl
	$(call synthesize,$(SLICE),bfd_slice,$(SLICE_RTL),$(SRAM_LIBS),)

$(TOP)/synth/synth.v: $(TOP_RTL) constraints/bfd_top.sdc tools/synth.tcl $(SLICE)/views/bfd_slice_ss.lib
	$(call synthesize,$(TOP),bfd_top,$(TOP_RTL),$(SLICE)/views/bfd_slice_ss.lib,bfd_slice,NUM_SLICES=$(TOP_SLICES))

slice-synth: $(SLICE)/synth/synth.v
top-synth: $(TOP)/synth/synth.v

# Layout stages, each a target that starts from the database of the one
# before: $(1) level, $(2) stage, $(3) the stage before, $(4) script
LEVEL_DIR_bfd_slice = $(SLICE)
LEVEL_DIR_bfd_top = $(TOP)
FLOW_SLICE_VIEWS = $(SLICE)/views
export FLOW_SLICE_VIEWS

define stage
$$(LEVEL_DIR_$(1))/$(2).odb: $(3) flow/$(1)/$(4).tcl flow/$(1)/setup.tcl flow/lib.tcl flow/kit.tcl constraints/$(1).sdc \
		$(FLOW_STAGE_SETTINGS)
	FLOW_RESULTS=$$(LEVEL_DIR_$(1)) FLOW_NETLIST=$$(LEVEL_DIR_$(1))/synth/synth.v \
	$$(PNR) flow/$(1)/$(4).tcl -log $$(LEVEL_DIR_$(1))/$(2).log > /dev/null 2>&1 \
		|| (grep -E "^(check|Error)" $$(LEVEL_DIR_$(1))/$(2).log; tail -5 $$(LEVEL_DIR_$(1))/$(2).log; exit 1)
	grep -E "^(flow|floorplan|check):" $$(LEVEL_DIR_$(1))/$(2).log
endef

$(foreach level,bfd_slice bfd_top,$(eval $(call stage,$(level),1_floorplan,$$(LEVEL_DIR_$(level))/synth/synth.v,floorplan)))
$(foreach level,bfd_slice bfd_top,$(eval $(call stage,$(level),2_pdn,$$(LEVEL_DIR_$(level))/1_floorplan.odb,pdn)))
$(foreach level,bfd_slice bfd_top,$(eval $(call stage,$(level),3_scan,$$(LEVEL_DIR_$(level))/2_pdn.odb,scan_swap)))
$(foreach level,bfd_slice bfd_top,$(eval $(call stage,$(level),4_global,$$(LEVEL_DIR_$(level))/3_scan.odb,global_place)))
$(foreach level,bfd_slice bfd_top,$(eval $(call stage,$(level),4_spare,$$(LEVEL_DIR_$(level))/4_global.odb,spares)))
$(foreach level,bfd_slice bfd_top,$(eval $(call stage,$(level),5_stitch,$$(LEVEL_DIR_$(level))/4_spare.odb,scan_stitch)))
$(foreach level,bfd_slice bfd_top,$(eval $(call stage,$(level),6_detail,$$(LEVEL_DIR_$(level))/5_stitch.odb,detail_place)))
$(foreach level,bfd_slice bfd_top,$(eval $(call stage,$(level),7_clock,$$(LEVEL_DIR_$(level))/6_detail.odb,clock)))
$(foreach level,bfd_slice bfd_top,$(eval $(call stage,$(level),8_route,$$(LEVEL_DIR_$(level))/7_clock.odb,route)))
$(foreach level,bfd_slice bfd_top,$(eval $(call stage,$(level),9_eco,$$(LEVEL_DIR_$(level))/8_route.odb,eco)))

# The top's ECO stage also runs the tools' repair on extracted wires
$(TOP)/9_eco.odb: $(FLOW_ROUTED_REPAIR)

# Stage targets by name: slice-floorplan, top-global and so on
STAGE_NAMES = floorplan:1_floorplan pdn:2_pdn scan:3_scan global:4_global spare:4_spare stitch:5_stitch detail:6_detail \
	clock:7_clock route:8_route eco:9_eco
$(foreach pair,$(STAGE_NAMES),$(eval slice-$(word 1,$(subst :, ,$(pair))): $(SLICE)/$(word 2,$(subst :, ,$(pair))).odb))
$(foreach pair,$(STAGE_NAMES),$(eval top-$(word 1,$(subst :, ,$(pair))): $(TOP)/$(word 2,$(subst :, ,$(pair))).odb))
.PHONY: $(foreach pair,$(STAGE_NAMES),slice-$(word 1,$(subst :, ,$(pair))) top-$(word 1,$(subst :, ,$(pair))))

# Hand-off of a routed level: netlist, final DEF and parasitics, then the
# GDS with the kit's cell layouts. The SRAMs have no layout and stay
# black boxes.
SLICE_FINAL_STAGE ?= 9_eco
TOP_FINAL_STAGE ?= 9_eco
KIT_DIR = $(FLOW_HOME)/platforms/asap7
KIT_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS = $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SRAM_LEFS = $(KIT_DIR)/lef/fakeram_256x128.lef $(KIT_DIR)/lef/fakeram_256x64.lef $(KIT_DIR)/lef/fakeram7_64x256.lef

$(SLICE)/final.def: $(SLICE)/$(SLICE_FINAL_STAGE).odb flow/bfd_slice/final.tcl
	FLOW_FINAL_STAGE=$(SLICE_FINAL_STAGE) FLOW_RESULTS=$(SLICE) \
	$(PNR) flow/bfd_slice/final.tcl -log $(SLICE)/final.log > /dev/null 2>&1 || (tail -20 $(SLICE)/final.log; exit 1)
	grep -E "^(flow:|worst|tns)|ANT-000" $(SLICE)/final.log

$(SLICE)/final.gds: $(SLICE)/final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $< --out $@ --tech $(KIT_DIR)/KLayout/asap7.lyt \
		--lef $(KIT_LEFS) $(SRAM_LEFS) --gds $(KIT_GDS) --black-box fakeram

slice-final: $(SLICE)/final.gds

$(TOP)/final.def: $(TOP)/$(TOP_FINAL_STAGE).odb flow/bfd_top/final.tcl
	FLOW_FINAL_STAGE=$(TOP_FINAL_STAGE) FLOW_RESULTS=$(TOP) \
	$(PNR) flow/bfd_top/final.tcl -log $(TOP)/final.log > /dev/null 2>&1 || (tail -20 $(TOP)/final.log; exit 1)
	grep -E "^(flow:|worst|tns)|ANT-000" $(TOP)/final.log

# The top's GDS takes each slice from the slice's own GDS
$(TOP)/final.gds: $(TOP)/final.def $(SLICE)/final.gds flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $< --out $@ --tech $(KIT_DIR)/KLayout/asap7.lyt \
		--lef $(KIT_LEFS) $(SLICE)/views/bfd_slice.lef --gds $(KIT_GDS) $(SLICE)/final.gds --black-box fakeram

top-final: $(TOP)/final.gds

# Feed points of the top's supply under the chip's pads, for sign-off's
# drop analysis, from the routed top (a committed, generated file)
top-power: $(TOP)/final.def
	python3 scripts/feed_points.py $< --out signoff/$(TOP_CONFIG)_power.toml

.PHONY: top-power

# Slice abstract for the top, one session a corner, from a driving-cell
# free SDC, timed with the extracted parasitics
$(SLICE)/views/bfd_slice_%.lib: $(SLICE)/final.def flow/bfd_slice/views.tcl
	FLOW_CORNER=$* FLOW_VIEW_STAGE=$(SLICE_FINAL_STAGE) FLOW_RESULTS=$(SLICE) \
	$(PNR) flow/bfd_slice/views.tcl -log $(SLICE)/views_$*.log > /dev/null 2>&1 \
		|| (tail -30 $(SLICE)/views_$*.log; exit 1)
	grep -E "^flow:" $(SLICE)/views_$*.log

slice-views: $(SLICE)/views/bfd_slice_ss.lib $(SLICE)/views/bfd_slice_ff.lib $(SLICE)/views/bfd_slice_tt.lib

# Layout pictures from the DEF of the last stage
$(BUILD)/%.png: $(BUILD)/%/6_detail.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/$*/6_detail.def IMAGE_PNG=$@ IMAGE_RESOLUTION=0.2 \
	IMAGE_LEFS="$(if $(filter bfd_top%,$*),$(SLICE)/views/bfd_slice.lef)" openroad -no_init -exit flow/image.tcl > $(BUILD)/$*_image.log 2>&1

# The placed top, with the slices by their abstract
$(TOP)/$(TOP_CONFIG).png: $(TOP)/6_detail.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TOP)/6_detail.def IMAGE_PNG=$@ IMAGE_RESOLUTION=0.2 \
	IMAGE_LEFS=$(SLICE)/views/bfd_slice.lef openroad -no_init -exit flow/image.tcl > $(TOP)/image.log 2>&1

images: $(BUILD)/bfd_slice.png $(TOP)/$(TOP_CONFIG).png

# Small pictures of the placed levels for runs/ and the README
runs/bfd_slice_placed.png: $(SLICE)/6_detail.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(SLICE)/6_detail.def IMAGE_PNG=$@ IMAGE_RESOLUTION=0.25 \
	IMAGE_LEFS= openroad -no_init -exit flow/image.tcl > $(SLICE)/runs_image.log 2>&1

runs/$(TOP_CONFIG)_placed.png: $(TOP)/6_detail.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TOP)/6_detail.def IMAGE_PNG=$@ IMAGE_RESOLUTION=0.6 \
	IMAGE_LEFS=$(SLICE)/views/bfd_slice.lef openroad -no_init -exit flow/image.tcl > $(TOP)/runs_image.log 2>&1

runs/bfd_slice_routed.png: $(SLICE)/final.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(SLICE)/final.def IMAGE_PNG=$@ IMAGE_RESOLUTION=0.25 \
	IMAGE_LEFS= openroad -no_init -exit flow/image.tcl > $(SLICE)/routed_image.log 2>&1

runs/$(TOP_CONFIG)_routed.png: $(TOP)/final.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TOP)/final.def IMAGE_PNG=$@ IMAGE_RESOLUTION=0.6 \
	IMAGE_LEFS=$(SLICE)/views/bfd_slice.lef openroad -no_init -exit flow/image.tcl > $(TOP)/routed_image.log 2>&1

run-images: runs/bfd_slice_placed.png runs/$(TOP_CONFIG)_placed.png runs/bfd_slice_routed.png runs/$(TOP_CONFIG)_routed.png

# Equivalence of the stitched slice netlist with the RTL
$(SLICE)/equiv/report.json: $(SLICE)/5_stitch.odb
	$(EQUIV) bfd_slice $(SLICE)/5_stitch.v $(SLICE)/synth/stages $(SLICE)/equiv "$(KIT_CELL_LIBS) $(SRAM_LIBS)" $(SLICE_RTL)

slice-equiv: $(SLICE)/equiv/report.json

# Early sign-off: the slice on its placed DEF, the top on its netlist
slice-early: $(SLICE)/5_stitch.odb
	signoff run signoff/bfd_slice.toml --early $(SLICE)/5_stitch.def

top-early: $(TOP)/synth/synth.v slice-views
	signoff run signoff/$(TOP_CONFIG).toml --early $(TOP)/synth/synth.v

# The same on the placed top
top-early-placed: $(TOP)/6_detail.odb
	signoff run signoff/$(TOP_CONFIG).toml --early $(TOP)/6_detail.def

.PHONY: top-early-placed

# Floorplan and scan targets, and the check's own failure on a bad floorplan
check-floorplan: $(SLICE)/6_detail.odb
	python3 scripts/check_floorplan.py $(SLICE)/6_detail.def

check-floorplan-fails:
	mkdir -p $(BUILD)
	@if python3 scripts/check_floorplan.py tests/cases/bfd_slice_bad_floorplan.def > $(BUILD)/bad_floorplan.log; then \
		echo "floorplan check passed a bad floorplan"; exit 1; \
	else \
		grep -c FAIL $(BUILD)/bad_floorplan.log | xargs echo "floorplan check: bad floorplan refused, faults:"; \
	fi

# The design check's own failure on a damaged slice
check-design-fails: $(SLICE)/6_detail.odb
	FLOW_RESULTS=$(SLICE) $(PNR) tests/design_check_faults.tcl -log $(SLICE)/design_check_faults.log > /dev/null 2>&1 \
		|| (grep -E "^(test|check)" $(SLICE)/design_check_faults.log; exit 1)
	grep -E "^test:" $(SLICE)/design_check_faults.log

# Flow checks for every landing
ci:
	scripts/ci.sh

# Every level from a clean build to GDS, through sign-off and the
# project's checks; outside CI
signoff:
	scripts/signoff.sh

clean-slice:
	rm -rf $(SLICE)

clean-top:
	rm -rf $(TOP)

include scripts/handoff.mk
include scripts/checks.mk
include scripts/area.mk
include scripts/spare.mk
include scripts/ir.mk
