# Static IR drop of the top with the slices' current at their pins

IR_DIR = $(BUILD)/ir
IR_SIGNOFF ?= build/signoff
IR_INPUTS = --slice-def $(SLICE)/final.def --slice-lef $(SLICE)/views/bfd_slice.lef \
	--top-power $(IR_SIGNOFF)/bfd_top/power/instances.tsv \
	--slice-power $(IR_SIGNOFF)/bfd_slice/power/instances.tsv \
	--slice-limits signoff/bfd_slice.limits.toml --sources signoff/bfd_top_power.toml

# One thread keeps numpy's vector products from spinning every core
IR_RUN = OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 python3 scripts/ir_drop.py

.PHONY: check-ir check-ir-fails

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
