# Spare cells of the placed levels

# Spares make up about 1% of each level's placed cells, and the slice has
# a cluster within about 35 um of every standard cell. The share may lie
# between half and twice its aim.
SPARE_MAX_DISTANCE ?= 35
SPARE_SHARE ?= --min-share 0.5 --max-share 2
SPARE_OUT = $(BUILD)/spare
SPARE = python3 scripts/spare_report.py

.PHONY: spare-report spare-report-slice spare-report-top spare-left spare-report-fails

spare-report: spare-report-slice spare-report-top

spare-report-slice: $(SLICE)/6_detail.odb
	$(SPARE) $(SLICE)/6_detail.def --max-distance $(SPARE_MAX_DISTANCE) $(SPARE_SHARE) --tsv $(SPARE_OUT)/bfd_slice.tsv

spare-report-top: $(TOP)/6_detail.odb
	$(SPARE) $(TOP)/6_detail.def $(SPARE_SHARE) --tsv $(SPARE_OUT)/$(TOP_CONFIG).tsv

# Spares used by a metal-only change and those left, from its final DEF
SPARE_LEFT_DEF ?= $(BUILD)/bfd_slice_eco/final.def
SPARE_LEFT_TSV ?= $(SPARE_OUT)/bfd_slice_eco_left.tsv

spare-left:
	$(SPARE) $(SPARE_LEFT_DEF) --used --tsv $(SPARE_LEFT_TSV)

# The report must refuse a DEF without spares, a missing DEF or LEF, a net
# that it cannot read, a spare gate that drives a net, a cluster without
# one of its kinds, a cell too far from every cluster, too large a share,
# an unreadable name, a master of another kind, a tied clock, an open scan
# enable and an open input of a used spare. It must take a small level
# with two clusters, and the same level after a change in metal in its
# used mode.
SPARE_CASE = tests/cases/spare_clusters.def

spare-report-fails:
	$(call check_refuses,spare report,FAIL tests/cases/spare_none.def: no spare cell,\
		$(SPARE) tests/cases/spare_none.def)
	$(call check_refuses,spare report,FAIL no LEF tests/cases/spare_absent.lef,\
		$(SPARE) $(SPARE_CASE) --lef tests/cases/spare_absent.lef)
	$(call check_refuses,spare report,FAIL tests/cases/spare_unparsed.def:59: unreadable net,\
		$(SPARE) tests/cases/spare_unparsed.def)
	$(call check_refuses,spare report,FAIL tests/cases/spare_absent.def is neither,\
		$(SPARE) tests/cases/spare_absent.def)
	$(call check_refuses,spare report,FAIL spare_rows_00_nand2: output Y drives _2_ A,\
		$(SPARE) tests/cases/spare_loaded_output.def)
	$(call check_refuses,spare report,FAIL cluster chb_00: no xor2,\
		$(SPARE) tests/cases/spare_missing_kind.def)
	$(call check_refuses,spare report,FAIL coverage: _7_ is 57.8 um from the nearest cluster,\
		$(SPARE) tests/cases/spare_coverage_hole.def --max-distance $(SPARE_MAX_DISTANCE))
	$(call check_refuses,spare report,FAIL share: 78.788% of the placed standard cells,\
		$(SPARE) $(SPARE_CASE) $(SPARE_SHARE))
	$(call check_refuses,spare report,FAIL spare_rows_0_inv: the name does not read,\
		$(SPARE) tests/cases/spare_bad_names.def)
	$(call check_refuses,spare report,FAIL spare_chb_00_nor2: NAND2xp5_ASAP7_75t_R is a nand2 spare,\
		$(SPARE) tests/cases/spare_bad_names.def)
	$(call check_refuses,spare report,FAIL spare_rows_00_flop: CLK is tied to spare_rows_00_tielo,\
		$(SPARE) tests/cases/spare_flop_faults.def)
	$(call check_refuses,spare report,FAIL spare_chb_00_flop: SE is not connected,\
		$(SPARE) tests/cases/spare_flop_faults.def)
	$(call check_refuses,spare report,FAIL spare_rows_00_nand2: input A is on net _10_,\
		$(SPARE) tests/cases/spare_used.def)
	$(call check_refuses,spare report,FAIL spare_rows_00_inv: input A is not connected,\
		$(SPARE) tests/cases/spare_used_open.def --used)
	@mkdir -p $(SPARE_OUT)
	@echo "spare: the small level and its changed copy, which must pass"
	@$(SPARE) $(SPARE_CASE) --max-distance $(SPARE_MAX_DISTANCE) > $(SPARE_OUT)/small.log 2>&1 \
		|| (cat $(SPARE_OUT)/small.log; echo "spare: the report refused the small level"; exit 1)
	@$(SPARE) tests/cases/spare_used.def --used --tsv $(SPARE_OUT)/small_used.tsv > $(SPARE_OUT)/small_used.log 2>&1 \
		|| (cat $(SPARE_OUT)/small_used.log; echo "spare: the report refused the changed level"; exit 1)
	@grep -E "^(spare: [0-9]+ used|used |total )" $(SPARE_OUT)/small_used.log
	@grep -qx "spare: 2 used" $(SPARE_OUT)/small_used.log \
		|| (echo "spare: the report did not find the two used spares"; exit 1)
	@echo "spare: the small level and its changed copy pass"
