# B0, the 165 MHz grade: A1's sources, synthesis with gatesyn against the
# faster constraints, a layout of its own with laypnr, and eqcheck proofs
#
#   make b0            sources, synthesis and its proof, layout to GDS, and
#                      the proof of the final netlist
#   make b0-layout     the layout alone (placement reports and checks too)
#
# B0's sources are rtl/ and tb/ with every change of eco/ applied in order,
# as make a1 applies them, in a copy of their own under build/b0. Its layout
# runs the same stages as A0's (tools/layout.mk) in build/b0/layout, with
# B0's constraints and the settings and hooks of flow/b0/. Stages are redone
# when the content of their inputs changes, never after a mere touch.

B0_DIR := build/b0
B0_SRC := $(B0_DIR)/src
B0_RTL_FILES := $(patsubst rtl/%,$(B0_SRC)/rtl/%,$(RTL_FILES))
B0_SDC := constraints/b0_func.sdc
B0_SYNTH_DIR := $(B0_DIR)/synth
B0_LAYOUT_DIR := $(B0_DIR)/layout
B0_RESULTS := $(B0_LAYOUT_DIR)/results/ihp-sg13g2/ginseng_hdc/base
# B0's own hooks, by the stage that runs them: placement (place*, spare*,
# tie*), the clock tree (pre_cts, clock_plan, port*, macro*, cts*)
B0_PLACE_SCRIPTS := $(sort $(wildcard flow/b0/place*.tcl flow/b0/spare*.tcl flow/b0/tie*.tcl))
B0_CTS_SCRIPTS := $(sort $(wildcard flow/b0/pre_cts*.tcl flow/b0/clock_plan*.tcl flow/b0/port*.tcl flow/b0/macro*.tcl flow/b0/cts*.tcl))
B0_CTS_ARGS := -sink_clustering_size 8 -max_skew 0.15 -latency_as_skew

# The layout's make variables for B0
B0_LAYOUT_VARS := LAYOUT_DIR=$(B0_LAYOUT_DIR) \
	LAYOUT_NETLIST_IN=$(B0_SYNTH_DIR)/$(TOP).v \
	LAYOUT_SDC=$(B0_SDC) \
	LAYOUT_CONFIG=flow/b0/config.mk \
	LAYOUT_CONFIG_FILES="flow/config.mk flow/b0/config.mk" \
	LAYOUT_FLOORPLAN_EXTRA="flow/b0/macros.tcl" \
	LAYOUT_PLACE_EXTRA="$(B0_PLACE_SCRIPTS)" \
	LAYOUT_CTS_EXTRA="$(B0_CTS_SCRIPTS)" \
	LAYOUT_SIGNOFF_CONFIG=signoff/ginseng_hdc_b0.toml \
	LAYOUT_CTS_ARGS="$(B0_CTS_ARGS)"

.PHONY: b0 b0-sources b0-synth b0-equiv-synth b0-layout b0-final b0-equiv b0-early

b0: b0-sources b0-synth b0-equiv-synth b0-layout b0-final b0-equiv

# Sources: every change, in order
b0-sources: $(B0_SRC)/applied

$(B0_DIR)/stamps/sources.sha256: FORCE
	$(call write_stamp,echo changes $(ECO_ORDER),$(RTL_FILES) $(sort $(wildcard tb/*.sv)) $(foreach change,$(ECO_ORDER),eco/$(change).patch))

$(B0_SRC)/applied: $(B0_DIR)/stamps/sources.sha256
	rm -rf $(B0_SRC)
	mkdir -p $(B0_SRC)
	cp -r rtl tb $(B0_SRC)/
	for change in $(ECO_ORDER); do \
		patch -d $(B0_SRC) -p1 -s --no-backup-if-mismatch < eco/$$change.patch || exit 1; \
	done
	! find $(B0_SRC) -name '*.rej' -o -name '*.orig' | grep .
	echo $(ECO_ORDER) > $@

# Synthesis against B0's constraints, and its proof
b0-synth: $(B0_SYNTH_DIR)/$(TOP).v

$(B0_DIR)/stamps/synth.sha256: $(B0_SRC)/applied FORCE
	$(call write_stamp,gatesyn --version,tools/synth.tcl $(B0_SDC) $(B0_RTL_FILES) $(KIT_VIEWS))

$(B0_SYNTH_DIR)/$(TOP).v: $(B0_DIR)/stamps/synth.sha256
	rm -rf $@ $(B0_SYNTH_DIR)/stages
	mkdir -p $(B0_SYNTH_DIR)
	gatesyn tools/synth.tcl $(B0_SYNTH_DIR) $(B0_SDC) $(B0_RTL_FILES) 2> $(B0_SYNTH_DIR)/synth.log || { tail -20 $(B0_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]|PROOF-001' $(B0_SYNTH_DIR)/synth.log || true
	test -s $@

b0-equiv-synth: $(B0_SYNTH_DIR)/equiv/passed

$(B0_SYNTH_DIR)/stamps/equiv.sha256: $(B0_SYNTH_DIR)/$(TOP).v FORCE
	$(call write_stamp,eqcheck --version,tools/equiv.sh $(B0_SYNTH_DIR)/$(TOP).v $(B0_SYNTH_DIR)/$(TOP).ref.v)

$(B0_SYNTH_DIR)/equiv/passed: $(B0_SYNTH_DIR)/stamps/equiv.sha256
	rm -f $@
	tools/equiv.sh synthesis $(B0_SYNTH_DIR)/$(TOP).v $(B0_SYNTH_DIR) $(B0_SYNTH_DIR)/equiv
	touch $@

# Layout through placement with its reports and checks, then to GDS
b0-layout: b0-synth
	$(MAKE) --no-print-directory $(B0_LAYOUT_VARS) layout

b0-final: b0-synth
	$(MAKE) --no-print-directory $(B0_LAYOUT_VARS) layout-final

b0-early: b0-synth
	$(MAKE) --no-print-directory $(B0_LAYOUT_VARS) layout-early

# Proof of the final netlist against B0's RTL
b0-equiv: $(B0_DIR)/equiv/passed

$(B0_DIR)/stamps/equiv.sha256: $(B0_LAYOUT_DIR)/final.v $(B0_SYNTH_DIR)/$(TOP).v FORCE
	$(call write_stamp,eqcheck --version; gatesyn --version,tools/equiv.sh $(B0_LAYOUT_DIR)/final.v $(B0_SYNTH_DIR)/$(TOP).v $(B0_RTL_FILES))

$(B0_DIR)/equiv/passed: $(B0_DIR)/stamps/equiv.sha256
	rm -f $@
	tools/equiv.sh layout $(B0_LAYOUT_DIR)/final.v $(B0_SYNTH_DIR) $(B0_DIR)/equiv $(B0_RTL_FILES)
	touch $@

# Clock plan at the memories, on the final layout at the slow corner
B0_CLOCK_PLAN_LOG := $(B0_DIR)/checks/clock_plan.log

.PHONY: b0-clock-plan

b0-clock-plan: $(B0_LAYOUT_DIR)/final.def
	@mkdir -p $(dir $(B0_CLOCK_PLAN_LOG))
	LAYOUT_DEF=$(abspath $<) LAYOUT_SDC=$(abspath $(B0_SDC)) openroad -no_init -exit -threads 4 checks/clock_plan.tcl > $(B0_CLOCK_PLAN_LOG) 2>&1; \
		status=$$?; sed -n '/^\(parasitics\|FAIL\) /,$$p' $(B0_CLOCK_PLAN_LOG) | grep -v '^  '; \
		test $$status -eq 0 && grep -q '^CLOCK-PLAN PASS' $(B0_CLOCK_PLAN_LOG) \
		|| { grep -q '^CLOCK-PLAN ' $(B0_CLOCK_PLAN_LOG) || tail -n 20 $(B0_CLOCK_PLAN_LOG); echo "offenders listed in $(B0_CLOCK_PLAN_LOG)"; exit 1; }

# Spare flops on their nearest clock leaves with room, on the final layout
.PHONY: b0-spare-leaves

b0-spare-leaves: $(B0_LAYOUT_DIR)/final.def
	@mkdir -p $(B0_DIR)/checks
	LAYOUT_FINAL_DEF=$(abspath $<) openroad -no_init -exit checks/spare_leaves.tcl > $(B0_DIR)/checks/spare_leaves.log 2>&1; \
		status=$$?; grep -E '^(pass|FAIL) |^spare leaves:' $(B0_DIR)/checks/spare_leaves.log; \
		test $$status -eq 0 && grep -q '^spare leaves: passed' $(B0_DIR)/checks/spare_leaves.log
