# Scan shift test

include tools/scan_sim.mk

FLOW_HOME ?= /opt/orfs/flow
SCAN_BUILD ?= build/scan
SCAN_TIMEOUT ?= 300
SCAN_MAX_LENGTH ?= 600
SCAN_SLICE_NETLIST ?= build/flow/bfd_slice/5_stitch.v
# The engine's netlist is a prerequisite, read before the Makefile sets
# the configuration, so give it its default here
TOP_CONFIG ?= bfd_top
SCAN_TOP_NETLIST ?= build/flow/$(TOP_CONFIG)/5_stitch.v

# Kit Liberty of every threshold voltage, read for the cell functions only
SCAN_LIBERTY = $(sort $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))
SCAN_MACROS = $(sort $(wildcard models/fakeram*.sv))
SCAN_SCHEDULE ?= tests/scan/scan_schedule_pkg.sv

.PHONY: scan scan-slice scan-top scan-fault scan-assert-fails

# Prepare and run the test: $(1) build folder, $(2) top module, $(3)
# netlists, $(4) PASS, or the start of the FAIL line that a bad input must
# give, $(5) scan_en schedule
define scan_test
	@mkdir -p $(1)
	@test -n "$(SCAN_LIBERTY)" || (echo "SCAN FAIL no kit Liberty under $(FLOW_HOME)"; exit 1)
	@python3 tests/scan/scan_prepare.py prepare --top $(2) $(addprefix --netlist ,$(3)) \
		--max-length $(SCAN_MAX_LENGTH) --output $(1) --liberty $(SCAN_LIBERTY) \
		|| (echo "SCAN FAIL netlist preparation"; exit 1)
	@echo "scan: simulating $(2), log in $(1)/scan.log"
	@rm -f $(1)/scan.status
	@start=$$(date +%s); \
	{ timeout $(SCAN_TIMEOUT) $(SCAN_SIM) $(SCAN_SIM_TOP) scan_tb $(1)/scan_config_pkg.sv $(5) $(1)/scan_cells.v \
		$(SCAN_MACROS) $(3) $(1)/scan_dut.v tests/scan/scan_tb.sv; echo $$? > $(1)/scan.status; } 2>&1 \
		| tee $(1)/scan.log | grep "^scan:"; \
	status=$$(cat $(1)/scan.status); \
	verdict=$$(grep "^SCAN \(PASS\|FAIL\)" $(1)/scan.log | tail -n 1); \
	echo "scan: simulation ended with exit $$status after $$(( $$(date +%s) - start )) s"; \
	if [ -z "$$verdict" ]; then \
		tail -n 10 $(1)/scan.log; \
		verdict="SCAN FAIL no verdict from the bench"; \
	fi; \
	if [ "$(4)" = PASS ]; then \
		echo "$$verdict"; \
		[ "$$status" = 0 ] && [ "$$verdict" = "SCAN PASS" ]; \
	else \
		echo "scan: expected $(4), got: $$verdict"; \
		[ "$$status" != 0 ] && expr "$$verdict" : "$(4)" > /dev/null; \
	fi
endef

# Bring the netlist with its layout stage, which writes it
%/5_stitch.v: %/5_stitch.odb
	@test -f $@ || (echo "SCAN FAIL $@ is missing"; exit 1)

scan: scan-slice scan-top

scan-slice: $(SCAN_SLICE_NETLIST)
	$(call scan_test,$(SCAN_BUILD)/bfd_slice,bfd_slice,$(SCAN_SLICE_NETLIST),PASS,$(SCAN_SCHEDULE))

scan-top: $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST)
	$(call scan_test,$(SCAN_BUILD)/$(TOP_CONFIG),bfd_top,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST),PASS,$(SCAN_SCHEDULE))

# Tie the scan input of one flop in mid-chain to 0 in a copy of the slice
scan-fault: $(SCAN_SLICE_NETLIST)
	@mkdir -p $(SCAN_BUILD)/fault
	@python3 tests/scan/scan_prepare.py cut $(SCAN_SLICE_NETLIST) $(SCAN_BUILD)/fault/5_stitch.v
	$(call scan_test,$(SCAN_BUILD)/fault,bfd_slice,$(SCAN_BUILD)/fault/5_stitch.v,SCAN FAIL chain,$(SCAN_SCHEDULE))

# Raise scan_en three cycles after the start, which the scan_en check must refuse
scan-assert-fails: $(SCAN_SLICE_NETLIST)
	$(call scan_test,$(SCAN_BUILD)/scan_en,bfd_slice,$(SCAN_SLICE_NETLIST),SCAN FAIL scan_en,tests/cases/scan_en_short_lead.sv)
