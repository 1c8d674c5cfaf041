# Transmit burst of one slice

TXBURST_BUILD ?= $(TESTS_BUILD)/txburst
TXBURST_BENCH = model/bfd_layout_pkg.sv tests/txburst/tx_burst_tb.sv

.PHONY: tx-burst tx-burst-fails

tx-burst:
	$(call bench_pass,$(TXBURST_BUILD)/tx_burst.log,TXBURST,\
		$(SIM) $(SIM_OPTIONS) $(SIM_TOP) tx_burst_tb $(TESTS_SLICE_RTL) $(TXBURST_BENCH))

# The builder treats the output FIFO as full at 5 beats, in a copy of the RTL
TXBURST_FIVE = $(TXBURST_BUILD)/fifo_five
tx-burst-fails:
	@rm -rf $(TXBURST_FIVE)
	@mkdir -p $(TXBURST_FIVE)
	@cp --parents $(TESTS_SLICE_RTL) $(TXBURST_FIVE)
	@sed -i "/assign beat_write /s/occupancy != 4'd8;/occupancy != 4'd5;/" $(TXBURST_FIVE)/rtl/slice/sl_tx_build.sv
	@changed=$$(diff rtl/slice/sl_tx_build.sv $(TXBURST_FIVE)/rtl/slice/sl_tx_build.sv | grep -c '^>'); \
	if [ "$$changed" != 1 ]; then \
		echo "tests: the FIFO change touched $$changed lines of sl_tx_build.sv, not 1"; exit 1; \
	fi
	$(call bench_fails,$(TXBURST_FIVE)/tx_burst.log,TXBURST FAIL [0-9]* frames left later than the stream allows,\
		$(SIM) $(SIM_OPTIONS) $(SIM_TOP) tx_burst_tb $(addprefix $(TXBURST_FIVE)/,$(TESTS_SLICE_RTL)) $(TXBURST_BENCH))
