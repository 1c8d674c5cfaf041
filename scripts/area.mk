# Cells, registers and area by unit and by layout stage

# Read the levels of another build with AREA_BUILD, for example release
# 1.2's layouts, and name the run in the TSV with AREA_LABEL
AREA_BUILD ?= $(BUILD)
AREA_LABEL ?= run
AREA_OUT = $(BUILD)/area
AREA = python3 scripts/area_breakdown.py --label $(AREA_LABEL)
AREA_SLICE = --top bfd_slice --rtl $(SLICE_RTL) --settings flow/bfd_slice/setup.tcl --lef $(SRAM_LEFS)
AREA_TOP = --top bfd_top --rtl $(TOP_RTL) --settings flow/bfd_top/setup.tcl \
	--block bfd_slice --block-netlist $(AREA_BUILD)/bfd_slice/synth/synth.v

.PHONY: area area-fails

area:
	@mkdir -p $(AREA_OUT)
	$(AREA) --level bfd_slice --level-dir $(AREA_BUILD)/bfd_slice $(AREA_SLICE) --out $(AREA_OUT)/bfd_slice
	$(AREA) --level $(TOP_CONFIG) --level-dir $(AREA_BUILD)/$(TOP_CONFIG) $(AREA_TOP) --out $(AREA_OUT)/$(TOP_CONFIG)
	awk 'FNR > 1 || NR == 1' $(AREA_OUT)/bfd_slice.tsv $(AREA_OUT)/$(TOP_CONFIG).tsv > $(AREA_OUT)/area_$(TOP_CONFIG).tsv
	@echo "area: tables in $(AREA_OUT)/area_$(TOP_CONFIG).tsv"

# The breakdown must refuse a netlist cell of unknown module, a line of
# the netlist or of the register record it cannot read, a register of a
# unit that the RTL does not hold, a layout cell of no known kind and a
# missing DEF, while it takes the same small inputs without their faults
# and counts the spare cells of a later stage apart
AREA_CASE = $(AREA) --level small --cells tests/cases/area_small_cells.txt $(AREA_SLICE)
AREA_GOOD = --netlist tests/cases/area_small.v --registers tests/cases/area_small_registers.tsv

area-fails:
	@mkdir -p $(BUILD)
	$(call check_refuses,area breakdown,FAIL tests/cases/area_unknown_module.v: unknown module spare_inverter,\
		$(AREA_CASE) --netlist tests/cases/area_unknown_module.v --registers tests/cases/area_small_registers.tsv \
		--synthesis-only)
	$(call check_refuses,area breakdown,FAIL tests/cases/area_unparsed.v line 9: cannot parse,\
		$(AREA_CASE) --netlist tests/cases/area_unparsed.v --registers tests/cases/area_small_registers.tsv \
		--synthesis-only)
	$(call check_refuses,area breakdown,FAIL tests/cases/area_unparsed.tsv line 3,\
		$(AREA_CASE) --netlist tests/cases/area_small.v --registers tests/cases/area_unparsed.tsv --synthesis-only)
	$(call check_refuses,area breakdown,FAIL .* u_spare.cfg_done lies in unit u_spare,\
		$(AREA_CASE) --netlist tests/cases/area_small.v --registers tests/cases/area_unknown_unit.tsv --synthesis-only)
	$(call check_refuses,area breakdown,FAIL tests/cases/area_unknown_cell.def: cell extra_buffer_1,\
		$(AREA_CASE) $(AREA_GOOD) --defs tests/cases/area_small.def tests/cases/area_unknown_cell.def)
	$(call check_refuses,area breakdown,FAIL tests/cases/area_absent.def cannot be read,\
		$(AREA_CASE) $(AREA_GOOD) --defs tests/cases/area_absent.def)
	@echo "area: the small inputs without their faults, which must pass"
	@$(AREA_CASE) $(AREA_GOOD) --defs tests/cases/area_small.def tests/cases/area_small_spares.def \
		> $(BUILD)/area_small.log 2>&1 \
		|| (cat $(BUILD)/area_small.log; echo "area: the breakdown refused the small inputs"; exit 1)
	@grep "^placed .* + spare cells 2$$" $(BUILD)/area_small.log \
		|| (cat $(BUILD)/area_small.log; echo "area: the two spare cells are not counted apart"; exit 1)
	@echo "area: the small inputs pass"

# Both levels synthesized again with the module hierarchy kept, read by
# the same generator, to check the attribution of gates by their fan-out
AREA_HIERARCHY = $(BUILD)/area_hierarchy

area-hierarchy: export SYNTH_KEEP_HIERARCHY = 1
area-hierarchy:
	$(call synthesize,$(AREA_HIERARCHY)/bfd_slice,bfd_slice,$(SLICE_RTL),$(SRAM_LIBS),)
	$(AREA) --level bfd_slice --level-dir $(AREA_HIERARCHY)/bfd_slice $(AREA_SLICE) --synthesis-only \
		--out $(AREA_OUT)/bfd_slice_hierarchy
	$(call synthesize,$(AREA_HIERARCHY)/$(TOP_CONFIG),bfd_top,$(TOP_RTL),$(AREA_BUILD)/bfd_slice/views/bfd_slice_ss.lib,\
		bfd_slice,NUM_SLICES=$(TOP_SLICES))
	$(AREA) --level $(TOP_CONFIG) --level-dir $(AREA_HIERARCHY)/$(TOP_CONFIG) $(AREA_TOP) --synthesis-only \
		--out $(AREA_OUT)/$(TOP_CONFIG)_hierarchy

.PHONY: area-hierarchy
