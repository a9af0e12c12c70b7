# E0's own checks on its final layout: the spare flops' leaves, and the
# free-spare test on laypnr's routed database

.PHONY: e0-spare-leaves e0-free-spares

# Spare flops on gated branches on their nearest clock leaves with room
e0-spare-leaves: $(E0_LAYOUT_DIR)/final.def
	@mkdir -p $(E0_DIR)/checks
	SPARE_FLOP_RULE=ungated_units LATE_READ_REGISTERS='RM_IHPSG13_1P_512x*' LAYOUT_FINAL_DEF=$(abspath $<) openroad -no_init -exit checks/spare_leaves.tcl > $(E0_DIR)/checks/spare_leaves.log 2>&1; \
		status=$$?; grep -E '^(pass|FAIL) |^spare leaves:' $(E0_DIR)/checks/spare_leaves.log; \
		test $$status -eq 0 && grep -q '^spare leaves: passed' $(E0_DIR)/checks/spare_leaves.log

# No change has taken a spare yet, so every spare gate and flop must read
# free. The database is laypnr's own, which only laypnr reads.
e0-free-spares: $(E0_DIR)/free_spares/passed

$(E0_DIR)/stamps/free_spares.sha256: $(E0_RESULTS)/6_final.odb FORCE
	$(call layout_stamp,flow/eco.tcl flow/eco_free_test.tcl $(E0_RESULTS)/6_final.odb)

$(E0_DIR)/free_spares/passed: $(E0_DIR)/stamps/free_spares.sha256
	@mkdir -p $(dir $@)
	rm -f $@
	ECO_FREE_DB=$(E0_RESULTS)/6_final.odb ECO_FREE_USED="" \
		$(LAYPNR) -no_init -exit flow/eco_free_test.tcl > $(dir $@)e0.log 2>&1 || { tail -5 $(dir $@)e0.log; exit 1; }
	grep -E '^(spare cells|PASS)' $(dir $@)e0.log
	grep -q '^PASS' $(dir $@)e0.log
	touch $@

# B0's clock plan check at the 512-word memories, on E0's final layout, with
# E0's lateness held between 0.6 and 0.85 ns
.PHONY: e0-clock-plan
e0-clock-plan: $(E0_LAYOUT_DIR)/final.def
	@mkdir -p $(E0_DIR)/checks
	B0_CAPTURE_LATENCY=0.7 CLOCK_PLAN_MACROS='RM_IHPSG13_1P_512x*' CLOCK_PLAN_COUNTS='288 6' CLOCK_PLAN_BAND='0.6 0.85' LAYOUT_DEF=$(abspath $<) LAYOUT_SDC=$(abspath $(E0_SDC)) openroad -no_init -exit -threads 4 checks/clock_plan.tcl > $(E0_DIR)/checks/clock_plan.log 2>&1; \
		status=$$?; sed -n '/^\(parasitics\|FAIL\) /,$$p' $(E0_DIR)/checks/clock_plan.log | grep -v '^  '; \
		test $$status -eq 0 && grep -q '^CLOCK-PLAN PASS' $(E0_DIR)/checks/clock_plan.log \
		|| { grep -q '^CLOCK-PLAN ' $(E0_DIR)/checks/clock_plan.log || tail -n 20 $(E0_DIR)/checks/clock_plan.log; echo "offenders listed in $(E0_DIR)/checks/clock_plan.log"; exit 1; }
