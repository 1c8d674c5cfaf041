# Static IR drop of the top with the slices' current at their pins

IR_DIR = $(BUILD)/ir/$(TOP_CONFIG)
IR_SIGNOFF ?= build/signoff
IR_SLICE_INPUTS = --slice-def $(SLICE)/final.def --slice-lef $(SLICE)/views/bfd_slice.lef \
	--slice-power $(IR_SIGNOFF)/bfd_slice/power/instances.tsv --slice-limits signoff/bfd_slice.limits.toml
IR_INPUTS = $(IR_SLICE_INPUTS) --top-power $(IR_SIGNOFF)/$(TOP_CONFIG)/power/instances.tsv \
	--sources signoff/$(TOP_CONFIG)_power.toml

# One thread keeps numpy's vector products from spinning every core
IR_RUN = OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 python3 scripts/ir_drop.py

.PHONY: check-ir check-ir-fails check-ir-floorplan check-ir-floorplan-fails

check-ir:
	@mkdir -p $(IR_DIR)/check
	@$(IR_RUN) --top-def $(TOP)/final.def $(IR_INPUTS) --out $(IR_DIR)/check > $(IR_DIR)/check/ir.log; \
	status=$$?; cat $(IR_DIR)/check/ir.log; exit $$status

# The same grid without the via stacks over one slice must be refused
check-ir-fails:
	@mkdir -p $(IR_DIR)/fails
	python3 tests/cases/bfd_top_without_stacks.py $(TOP)/final.def --lef $(SLICE)/views/bfd_slice.lef \
		--instance "g_slice[0].u_slice" --out $(IR_DIR)/fails/bfd_top_without_stacks.def
	$(call check_refuses,ir drop,FAIL bfd_top VDD: g_slice\[0\].u_slice draws,\
		$(IR_RUN) --top-def $(IR_DIR)/fails/bfd_top_without_stacks.def $(IR_INPUTS) --out $(IR_DIR)/fails)

# The floorplan's grid before the layout, with the slices' current alone
# and feed points written from that grid. IR_LOAD=centre puts each
# slice's current on its centre line instead, as the sign-off run loads a
# hardened block, and reports the node where that run reads the slice.
IR_LOAD ?= pins
IR_FLOORPLAN = $(IR_DIR)/floorplan$(if $(filter-out pins,$(IR_LOAD)),-$(IR_LOAD))

check-ir-floorplan: $(TOP)/2_pdn.odb
	@mkdir -p $(IR_FLOORPLAN)
	python3 scripts/feed_points.py $(TOP)/2_pdn.def --out $(IR_FLOORPLAN)/power.toml
	@$(IR_RUN) --top-def $(TOP)/2_pdn.def $(IR_SLICE_INPUTS) --slices-only --sources $(IR_FLOORPLAN)/power.toml \
		--slice-load $(IR_LOAD) --out $(IR_FLOORPLAN) > $(IR_FLOORPLAN)/ir.log; status=$$?; cat $(IR_FLOORPLAN)/ir.log; \
		exit $$status

check-ir-floorplan-fails: $(TOP)/2_pdn.odb
	@mkdir -p $(IR_FLOORPLAN)/fails
	python3 scripts/feed_points.py $(TOP)/2_pdn.def --out $(IR_FLOORPLAN)/fails/power.toml
	python3 tests/cases/bfd_top_without_stacks.py $(TOP)/2_pdn.def --lef $(SLICE)/views/bfd_slice.lef \
		--instance "g_slice[0].u_slice" --out $(IR_FLOORPLAN)/fails/bfd_top_without_stacks.def
	$(call check_refuses,ir drop on the floorplan grid,FAIL bfd_top VDD: g_slice\[0\].u_slice draws,\
		$(IR_RUN) --top-def $(IR_FLOORPLAN)/fails/bfd_top_without_stacks.def $(IR_SLICE_INPUTS) --slices-only \
		--sources $(IR_FLOORPLAN)/fails/power.toml --out $(IR_FLOORPLAN)/fails)
