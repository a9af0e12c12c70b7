# D0's own checks on its final layout: the spare flops' leaves, and the
# free-spare test on laypnr's routed database

.PHONY: d0-spare-leaves d0-free-spares

# Spare flops on gated branches on their nearest clock leaves with room
d0-spare-leaves: $(D0_LAYOUT_DIR)/final.def
	@mkdir -p $(D0_DIR)/checks
	SPARE_FLOP_RULE=ungated_units LAYOUT_FINAL_DEF=$(abspath $<) openroad -no_init -exit checks/spare_leaves.tcl > $(D0_DIR)/checks/spare_leaves.log 2>&1; \
		status=$$?; grep -E '^(pass|FAIL) |^spare leaves:' $(D0_DIR)/checks/spare_leaves.log; \
		test $$status -eq 0 && grep -q '^spare leaves: passed' $(D0_DIR)/checks/spare_leaves.log

# No change has taken a spare yet, so every spare gate and flop must read
# free. The database is laypnr's own, which only laypnr reads.
d0-free-spares: $(D0_DIR)/free_spares/passed

$(D0_DIR)/stamps/free_spares.sha256: $(D0_RESULTS)/6_final.odb FORCE
	$(call layout_stamp,flow/eco.tcl flow/eco_free_test.tcl $(D0_RESULTS)/6_final.odb)

$(D0_DIR)/free_spares/passed: $(D0_DIR)/stamps/free_spares.sha256
	@mkdir -p $(dir $@)
	rm -f $@
	ECO_FREE_DB=$(D0_RESULTS)/6_final.odb ECO_FREE_USED="" \
		$(LAYPNR) -no_init -exit flow/eco_free_test.tcl > $(dir $@)c0.log 2>&1 || { tail -5 $(dir $@)c0.log; exit 1; }
	grep -E '^(spare cells|PASS)' $(dir $@)c0.log
	grep -q '^PASS' $(dir $@)c0.log
	touch $@
