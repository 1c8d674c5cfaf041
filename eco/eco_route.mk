# Patch net routing with every other net held

ECO_TECH_LEF = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef

# Scripts that a rule calling eco_route depends on
ECO_ROUTE_SCRIPTS = eco/def_wiring.py eco/hold_nets.py eco/splice_def.py eco/compare_held.py \
	eco/route_patch.tcl eco/check_route.tcl flow/kit.tcl

# Route the patch nets of a patched DEF on M2 to M4 in a scratch design in
# which every other net is special, splice their wiring into the patched
# DEF, check it with the router's rule check and compare it with the base:
# $(1) patched DEF, $(2) file of patch nets, $(3) base DEF, $(4) output DEF,
# $(5) the file of nets cut back from a pin they lose, if any.
# The scratch files and logs go beside the output.
define eco_route
	python3 eco/hold_nets.py $(1) $(2) --lef $(ECO_TECH_LEF) --rule-spacing-layers M4 --out $(basename $(4)).scratch.def
	ECO_SCRATCH_DEF=$(basename $(4)).scratch.def ECO_ROUTED_DEF=$(basename $(4)).routed.def \
	$(PNR) eco/route_patch.tcl -log $(basename $(4)).route.log > /dev/null 2>&1 \
		|| (grep -E "^(eco route|Error)" $(basename $(4)).route.log; tail -5 $(basename $(4)).route.log; exit 1)
	grep -E "^eco route:" $(basename $(4)).route.log
	python3 eco/splice_def.py $(1) $(basename $(4)).routed.def $(2) --lef $(ECO_TECH_LEF) --top-layer M4 \
		--out $(basename $(4)).spliced.def
	ECO_CHECK_DEF=$(basename $(4)).spliced.def \
	$(PNR) eco/check_route.tcl -log $(basename $(4)).check.log > /dev/null 2>&1 \
		|| (grep -E "^(eco check|Error)" $(basename $(4)).check.log; tail -5 $(basename $(4)).check.log; exit 1)
	grep -E "^eco check:" $(basename $(4)).check.log
	python3 eco/compare_held.py $(3) $(basename $(4)).spliced.def $(2) --lef $(ECO_TECH_LEF) --floor M5 $(if $(5),--cut $(5))
	mv $(basename $(4)).spliced.def $(4)
endef

# The same by variables, for a DEF at hand:
# make eco-route PATCHED_DEF=... PATCH_NETS=... BASE_DEF=... OUT_DEF=...
eco-route:
	$(if $(and $(PATCHED_DEF),$(PATCH_NETS),$(BASE_DEF),$(OUT_DEF)),,$(error eco-route needs PATCHED_DEF PATCH_NETS BASE_DEF and OUT_DEF))
	mkdir -p $(dir $(OUT_DEF))
	$(call eco_route,$(PATCHED_DEF),$(PATCH_NETS),$(BASE_DEF),$(OUT_DEF))

# The splice, the comparison and the rule check each refuse a bad input:
# a patch net routed on M5, a held net moved and an M5 wire changed, and a
# patch wire across a held one
ECO_ROUTE_CASES = $(BUILD)/eco_route_cases
eco-route-fails:
	mkdir -p $(ECO_ROUTE_CASES)
	$(call check_refuses,splice,splice: FAIL q1 has wiring on M5 above M4,\
		python3 eco/splice_def.py tests/cases/eco_route_patched.def tests/cases/eco_route_above.def \
		tests/cases/eco_route_nets.txt --lef $(ECO_TECH_LEF) --out $(ECO_ROUTE_CASES)/above.def)
	$(call check_refuses,comparison,compare: FAIL held net n3 changed its wiring,\
		python3 eco/compare_held.py tests/cases/eco_route_base.def tests/cases/eco_route_moved.def \
		tests/cases/eco_route_nets.txt --lef $(ECO_TECH_LEF))
	$(call check_refuses,comparison,compare: FAIL M5 and above: 0 shapes lost and 2 gained,\
		python3 eco/compare_held.py tests/cases/eco_route_base.def tests/cases/eco_route_moved.def \
		tests/cases/eco_route_nets.txt --lef $(ECO_TECH_LEF))
	$(call check_refuses,rule check,eco check: FAIL,\
		env ECO_CHECK_DEF=$(ECO_ROUTE_CASES)/short.def $(PNR) eco/check_route.tcl)

$(ECO_ROUTE_CASES)/short.def: tests/cases/eco_route_short.def
	mkdir -p $(@D)
	cp $< $@

eco-route-fails: $(ECO_ROUTE_CASES)/short.def

.PHONY: eco-route eco-route-fails
