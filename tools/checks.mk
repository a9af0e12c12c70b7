# Own checks that the sign-off command does not make, run by the simulator

KIT_SIM_MODELS = \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v

.PHONY: reset-x

# No control output unknown after reset, four-state, on the RTL
reset-x: build/checks/reset_x.log

build/checks/reset_x.log: tb/reset_x_tb.sv $(RTL_FILES)
	@mkdir -p $(dir $@)
	poppy sim +define+FUNCTIONAL $(KIT_SIM_MODELS) $(RTL_FILES) tb/reset_x_tb.sv --top reset_x_tb > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	@grep -q '^RESET-X PASS' $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
