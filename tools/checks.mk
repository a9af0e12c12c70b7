# Own checks that the sign-off command does not make, run by the simulator

KIT_SIM_MODELS = \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(if $(filter e0 e1,$(REV)),$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v)

.PHONY: reset-x

# No control output unknown after reset, four-state, on the RTL
reset-x: $(REV_OUT)/checks/reset_x.log

$(REV_OUT)/checks/reset_x.log: $(REV_SOURCES) $(REV_TB)/reset_x_tb.sv $(REV_RTL)
	@mkdir -p $(dir $@)
	poppy sim +define+FUNCTIONAL $(KIT_SIM_MODELS) $(REV_RTL) $(REV_TB)/reset_x_tb.sv --top reset_x_tb > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	@grep -q '^RESET-X PASS' $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

.PHONY: scan-shift

# Shift through every chain of the final netlist at 25 MHz. The run takes its
# delays from an SDF of the final layout at the slow corner, so that clock
# skew and hold on the shift paths are simulated, not assumed. Failed timing
# checks turn the flop's output unknown, which the testbench catches.
SCAN_NETLIST ?= $(REV_NETLIST)
SCAN_DIR ?= $(REV_OUT)/scan
SCAN_SPEF = $(REV_SPEF)

scan-shift: $(REV_LAYOUT)
	@mkdir -p $(SCAN_DIR)
	SCAN_NETLIST=$(abspath $(SCAN_NETLIST)) SCAN_SPEF=$(abspath $(SCAN_SPEF)) SCAN_DIR=$(abspath $(SCAN_DIR)) \
		openroad -no_init -exit -threads 4 checks/scan_chains.tcl > $(SCAN_DIR)/chains.log 2>&1; \
		status=$$?; grep -E '^(pass|FAIL) ' $(SCAN_DIR)/chains.log; \
		test $$status -eq 0 && grep -q '^pass  every scan chain traced' $(SCAN_DIR)/chains.log || { tail -5 $(SCAN_DIR)/chains.log; exit 1; }
	poppy sim --threads 4 --violations error +define+FUNCTIONAL $(KIT_SIM_MODELS) $(SCAN_NETLIST) tb/scan_shift_tb.sv \
		-I $(SCAN_DIR) --top scan_shift_tb -sdf max:scan_shift_tb.dut=$(SCAN_DIR)/final.sdf > $(SCAN_DIR)/shift.log 2>&1 \
		|| { cat $(SCAN_DIR)/shift.log; exit 1; }
	@grep -E '^chain [0-9]+:' $(SCAN_DIR)/shift.log
	@grep -q '^SCAN-SHIFT PASS' $(SCAN_DIR)/shift.log || { cat $(SCAN_DIR)/shift.log; exit 1; }

# Gate-level activity of the final netlist for the idle power check, with the
# core clocked at the revision's period (POWER_DIR and the period are the
# revision's, from the Makefile)
$(POWER_DIR)/%.vcd: $(REV_NETLIST) $(REV_TB)/ginseng_model.sv $(REV_TB)/ginseng_hdc_tb.sv
	@mkdir -p $(dir $@)
	poppy sim +define+FUNCTIONAL -nospecify --threads 4 $(KIT_SIM_MODELS) $(firstword $(REV_RTL)) $(REV_NETLIST) $(REV_TB)/ginseng_model.sv $(REV_TB)/ginseng_hdc_tb.sv --top ginseng_hdc_tb -vcd $@ +test=$* +period_ns=$(REV_CORE_PERIOD) > $(POWER_DIR)/$*_sim.log 2>&1 || { cat $(POWER_DIR)/$*_sim.log; exit 1; }
	@grep -q '^BENCH PASS' $(POWER_DIR)/$*_sim.log || { cat $(POWER_DIR)/$*_sim.log; exit 1; }
