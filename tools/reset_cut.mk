# Core reset swept across clock edges with unequal wire delays, in poppy
#
#   make reset-cut                                  AHB crossing and sample memories on rtl/
#   make reset-cut RESET_CUT_SRC=build/d0/src/rtl   the same on D0's sources, after make d0-sources
#
# Logs go to build/reset_cut/NAME, where NAME is rtl or the level (d0, e0, e1).

RESET_CUT_SRC ?= rtl
RESET_CUT_NAME ?= $(notdir $(patsubst %/rtl,%,$(patsubst %/src/rtl,%,$(RESET_CUT_SRC))))
RESET_CUT_DIR ?= build/reset_cut/$(RESET_CUT_NAME)
RESET_CUT_CELLS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
RESET_CUT_SIM := timeout 600 poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps +define+FUNCTIONAL
RESET_CUT_AHB_FILES := $(addprefix $(RESET_CUT_SRC)/,sync_2ff.sv reset_sync.sv clock_gate.sv ahb_slave.sv reg_crossing.sv)

.PHONY: reset-cut reset-cut-ahb reset-cut-sample

reset-cut: reset-cut-ahb reset-cut-sample

# A crossing with a core_reset_ahb_n port is compiled with CORE_RESET_AHB_PORT.
reset-cut-ahb:
	@mkdir -p $(RESET_CUT_DIR)
	@test -f $(RESET_CUT_SRC)/reg_crossing.sv || { echo "reset-cut-ahb: no $(RESET_CUT_SRC)/reg_crossing.sv" >&2; exit 1; }
	port=$$(grep -q core_reset_ahb_n $(RESET_CUT_SRC)/reg_crossing.sv && echo +define+CORE_RESET_AHB_PORT); \
	$(RESET_CUT_SIM) $$port $(RESET_CUT_CELLS) $(RESET_CUT_AHB_FILES) tb/reset_cut_ahb_tb.sv \
		--top reset_cut_ahb_tb > $(RESET_CUT_DIR)/ahb.log 2>&1; \
	status=$$?; grep -E '^RESET-CUT-AHB (PASS|FAIL)' $(RESET_CUT_DIR)/ahb.log; \
	test $$status -eq 0 && grep -q '^RESET-CUT-AHB PASS' $(RESET_CUT_DIR)/ahb.log \
		|| { tail -20 $(RESET_CUT_DIR)/ahb.log; exit 1; }

# The package first, and the stand-ins in place of the RTL's SRAM wrappers
reset-cut-sample:
	@mkdir -p $(RESET_CUT_DIR)
	@test -f $(RESET_CUT_SRC)/ginseng_hdc.sv || { echo "reset-cut-sample: no $(RESET_CUT_SRC)/ginseng_hdc.sv" >&2; exit 1; }
	files=$$(ls $(RESET_CUT_SRC)/*.sv | grep -v -E '/(ginseng_pkg|sram_[0-9]+x[0-9]+)\.sv$$'); \
	$(RESET_CUT_SIM) $(RESET_CUT_CELLS) $(RESET_CUT_SRC)/ginseng_pkg.sv $$files tb/reset_cut_sram.sv tb/reset_cut_sample_tb.sv \
		--top reset_cut_sample_tb > $(RESET_CUT_DIR)/sample.log 2>&1; \
	status=$$?; grep -E '^RESET-CUT-SAMPLE (PASS|FAIL)' $(RESET_CUT_DIR)/sample.log; \
	test $$status -eq 0 && grep -q '^RESET-CUT-SAMPLE PASS' $(RESET_CUT_DIR)/sample.log \
		|| { tail -20 $(RESET_CUT_DIR)/sample.log; exit 1; }
