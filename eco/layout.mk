# Metal-only change of the slice on its base layout, and the engines on
# their base layouts with the changed slice

ECO_SOURCE ?= build/eco/source
ECO_SLICE = $(BUILD)/bfd_slice_eco
ECO_TOP = $(BUILD)/$(TOP_CONFIG)_eco
ECO_SLICE_RTL = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(SLICE_RTL))
# Cell Liberty at SS, SLVT too, which the routed netlist holds from timing repair
ECO_EQUIV_LIBS = $(KIT_CELL_LIBS) $(foreach group,AO_SLVT_SS_nldm_211120.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz \
	OA_SLVT_SS_nldm_211120.lib.gz SIMPLE_SLVT_SS_nldm_211120.lib.gz SEQ_SLVT_SS_nldm_220123.lib,$(KIT_LIB)/asap7sc7p5t_$(group))
ECO_CELL_LEFS = $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: eco-patch-script eco-patch-check eco-slice eco-slice-equiv top-eco

# The patched sources, made again when a patch or a frozen source changes
$(ECO_SOURCE)/applied: $(ECO_PATCHES) $(SLICE_RTL) $(wildcard model/*.sv tb/*.sv tb/engine/*.sv rtl/top/*.sv)
	$(MAKE) --no-print-directory eco-source
	touch $@

# The patched RTL synthesized as the base was
$(ECO_SLICE)/synth/synth.v: $(ECO_SOURCE)/applied constraints/bfd_slice.sdc tools/synth.tcl
	$(call synthesize,$(ECO_SLICE),bfd_slice,$(ECO_SLICE_RTL),$(SRAM_LIBS),)

# The patch's connections, generated from the base slice's final netlist
# and DEF into eco/bfd_slice/patch.tcl; the check fails when the committed
# script differs from what the base gives
eco-patch-script: $(SLICE)/final.def
	python3 eco/bfd_slice/find_patch.py --netlist $(SLICE)/final.v --def $< --liberty $(ECO_EQUIV_LIBS) \
		--out eco/bfd_slice/patch.tcl

$(ECO_SLICE)/patch.tcl: $(SLICE)/final.def eco/bfd_slice/find_patch.py
	mkdir -p $(@D)
	python3 eco/bfd_slice/find_patch.py --netlist $(SLICE)/final.v --def $< --liberty $(ECO_EQUIV_LIBS) --out $@

eco-patch-check: $(ECO_SLICE)/patch.tcl
	@diff -u eco/bfd_slice/patch.tcl $< && echo "eco: the committed patch script is the base's"

# Connections made and broken on the base's final DEF, the touched nets'
# wires taken off, and the nets that keep wires above M4 cut back from
# the pins they lose
$(ECO_SLICE)/patched.def: $(SLICE)/final.def eco/bfd_slice/patch.tcl eco/bfd_slice/apply.tcl eco/cut_wires.py \
		$(ECO_SLICE)/patch.tcl
	$(MAKE) --no-print-directory eco-patch-check
	ECO_BASE_DEF=$(SLICE)/final.def ECO_PATCHED=$(ECO_SLICE) ECO_SCRIPT=eco/bfd_slice/patch.tcl FLOW_RESULTS=$(ECO_SLICE) \
	$(PNR) eco/bfd_slice/apply.tcl -log $(ECO_SLICE)/apply.log > /dev/null 2>&1 || (tail -20 $(ECO_SLICE)/apply.log; exit 1)
	grep -E "^eco:" $(ECO_SLICE)/apply.log
	python3 eco/cut_wires.py --def $(ECO_SLICE)/applied.def --cuts $(ECO_SLICE)/cuts.txt --lef $(ECO_CELL_LEFS) --out $@

# The patch nets routed on M2 to M4 with every other net held
$(ECO_SLICE)/final.def: $(ECO_SLICE)/patched.def $(ECO_ROUTE_SCRIPTS)
	$(call eco_route,$<,$(ECO_SLICE)/patch_nets.txt,$(SLICE)/final.def,$@,$(ECO_SLICE)/cuts.txt)

# Netlist, parasitics and timing of the changed slice
$(ECO_SLICE)/eco.odb: $(ECO_SLICE)/final.def eco/bfd_slice/final.tcl
	FLOW_RESULTS=$(ECO_SLICE) $(PNR) eco/bfd_slice/final.tcl -log $(ECO_SLICE)/final.log > /dev/null 2>&1 \
		|| (tail -20 $(ECO_SLICE)/final.log; exit 1)
	grep -E "^(flow:|worst|tns|hold:)" $(ECO_SLICE)/final.log

$(ECO_SLICE)/views/bfd_slice_%.lib: $(ECO_SLICE)/eco.odb flow/bfd_slice/views.tcl
	FLOW_CORNER=$* FLOW_VIEW_STAGE=eco FLOW_RESULTS=$(ECO_SLICE) \
	$(PNR) flow/bfd_slice/views.tcl -log $(ECO_SLICE)/views_$*.log > /dev/null 2>&1 \
		|| (tail -30 $(ECO_SLICE)/views_$*.log; exit 1)
	grep -E "^flow:" $(ECO_SLICE)/views_$*.log

$(ECO_SLICE)/final.gds: $(ECO_SLICE)/final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $< --out $@ --tech $(KIT_DIR)/KLayout/asap7.lyt \
		--lef $(KIT_LEFS) $(SRAM_LEFS) --gds $(KIT_GDS) --black-box fakeram

eco-slice: $(ECO_SLICE)/final.gds $(ECO_SLICE)/views/bfd_slice_ss.lib $(ECO_SLICE)/views/bfd_slice_ff.lib \
	$(ECO_SLICE)/views/bfd_slice_tt.lib

# Equivalence of the changed slice's netlist with the patched RTL, from
# reset, since the routed netlist is proved from it (tools/README.rst)
$(ECO_SLICE)/equiv/report.json: $(ECO_SLICE)/eco.odb $(ECO_SLICE)/synth/synth.v
	EQUIV_RESET=rst_n=0 $(EQUIV) bfd_slice $(ECO_SLICE)/final.v $(ECO_SLICE)/synth/stages $(ECO_SLICE)/equiv "$(ECO_EQUIV_LIBS) $(SRAM_LIBS)" \
		$(ECO_SLICE_RTL)

eco-slice-equiv: $(ECO_SLICE)/equiv/report.json

# Each engine's base database read again with the changed slice's views:
# its final DEF, netlist and parasitics, and its GDS with the changed
# slice's
$(ECO_TOP)/final.def: $(TOP)/$(TOP_FINAL_STAGE).odb $(ECO_SLICE)/views/bfd_slice_ss.lib \
		$(ECO_SLICE)/views/bfd_slice_ff.lib eco/bfd_top/final.tcl
	mkdir -p $(ECO_TOP)
	FLOW_RESULTS=$(ECO_TOP) FLOW_SLICE_VIEWS=$(ECO_SLICE)/views ECO_BASE_DB=$(TOP)/$(TOP_FINAL_STAGE).odb \
	$(PNR) eco/bfd_top/final.tcl -log $(ECO_TOP)/final.log > /dev/null 2>&1 || (tail -20 $(ECO_TOP)/final.log; exit 1)
	grep -E "^(flow:|worst|tns|hold:)|ANT-000" $(ECO_TOP)/final.log

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(ECO_SLICE)/final.gds flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $< --out $@ --tech $(KIT_DIR)/KLayout/asap7.lyt \
		--lef $(KIT_LEFS) $(ECO_SLICE)/views/bfd_slice.lef --gds $(KIT_GDS) $(ECO_SLICE)/final.gds --black-box fakeram

top-eco: $(ECO_TOP)/final.gds

# The changed slice's abstract and clock latency against the base's, to
# which the engines were balanced
$(ECO_SLICE)/latency_base.log: $(SLICE)/final.def eco/clock_latency.tcl
	mkdir -p $(@D)
	FLOW_RESULTS=$(SLICE) LATENCY_DB=$(SLICE)/$(SLICE_FINAL_STAGE).odb LATENCY_SPEF=$(SLICE)/final.spef \
	$(PNR) eco/clock_latency.tcl -log $@ > /dev/null 2>&1 || (tail -20 $@; exit 1)

$(ECO_SLICE)/latency.log: $(ECO_SLICE)/eco.odb eco/clock_latency.tcl
	FLOW_RESULTS=$(ECO_SLICE) LATENCY_DB=$(ECO_SLICE)/eco.odb LATENCY_SPEF=$(ECO_SLICE)/final.spef \
	$(PNR) eco/clock_latency.tcl -log $@ > /dev/null 2>&1 || (tail -20 $@; exit 1)

eco-compare-views: $(ECO_SLICE)/latency_base.log $(ECO_SLICE)/latency.log $(ECO_SLICE)/views/bfd_slice_ss.lib
	python3 eco/compare_views.py --lef $(SLICE)/views/bfd_slice.lef $(ECO_SLICE)/views/bfd_slice.lef \
		--latency $(ECO_SLICE)/latency_base.log $(ECO_SLICE)/latency.log

.PHONY: eco-compare-views

# The ECO's own checks, each on a bad input: a cut towards a pin that
# the net does not reach, a moved pin and clock latency, and a base
# netlist without the registers that the patch changes
ECO_CASES = $(BUILD)/eco_cases
eco-checks-fails:
	mkdir -p $(ECO_CASES)
	python3 eco/cut_wires.py --def tests/cases/eco_route_base.def --cuts tests/cases/eco_cut_good.txt \
		--lef $(ECO_CELL_LEFS) --out $(ECO_CASES)/cut.def
	$(call check_refuses,cut,cut: FAIL expected one wire end on the pin,\
		python3 eco/cut_wires.py --def tests/cases/eco_route_base.def --cuts tests/cases/eco_cut_wrong_pin.txt \
		--lef $(ECO_CELL_LEFS) --out $(ECO_CASES)/cut_wrong.def)
	$(call check_refuses,view comparison,views: FAIL clock latency,\
		python3 eco/compare_views.py --lef tests/cases/eco_view_base.lef tests/cases/eco_view_moved.lef \
		--latency tests/cases/eco_latency_base.log tests/cases/eco_latency_moved.log)
	$(call check_refuses,patch search,patch: FAIL no cell,\
		python3 eco/bfd_slice/find_patch.py --netlist tests/cases/eco_patch_small.v \
		--def tests/cases/eco_route_base.def --liberty $(ECO_EQUIV_LIBS) --out $(ECO_CASES)/patch.tcl)

.PHONY: eco-checks-fails

# Flat timing of the engine on the changed slice, by the same method and
# with both budget versions' tables
eco-flat-timing:
	$(MAKE) --no-print-directory FLAT_SLICE=$(ECO_SLICE) FLAT_TOP=$(ECO_TOP) FLAT_DIR=$(BUILD)/flat/$(TOP_CONFIG)_eco \
		flat-timing flat-timing-budget1

.PHONY: eco-flat-timing

# Each engine's final DEF after the change against its base's. It stands
# in for sign-off's frozen check, which refuses a start that equals the
# final layout (signoff/pending).
eco-engine-same: $(ECO_TOP)/final.def
	python3 eco/same_layout.py $(TOP)/final.def $(ECO_TOP)/final.def

eco-engine-same-fails:
	$(call check_refuses,layout comparison,same layout: FAIL the final DEF differs,\
		python3 eco/same_layout.py tests/cases/eco_route_base.def tests/cases/eco_route_moved.def)

.PHONY: eco-engine-same eco-engine-same-fails

# Hand-off views of every level after the change, with the patch script
# and its run record, into build/handoff_eco
ECO_HANDOFF ?= build/handoff_eco
eco-handoff:
	$(MAKE) --no-print-directory handoff SLICE=$(ECO_SLICE) TOP=$(ECO_TOP) SLICE_FINAL_STAGE=eco TOP_FINAL_STAGE=eco \
		HANDOFF=$(ECO_HANDOFF)
	mkdir -p $(ECO_HANDOFF)/eco
	cp eco/bfd_slice/patch.tcl runs/eco.rst $(ECO_HANDOFF)/eco/

.PHONY: eco-handoff
