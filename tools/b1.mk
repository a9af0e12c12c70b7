# B1, the metal-only respin of B0: B0's sources with the DRY_DOWNGRADE patch,
# synthesis with gatesyn for the proofs, metal-only ECO steps with laypnr on
# B0's routed database, and eqcheck proofs
#
#   make b1            sources, synthesis and its proof, the free-spare test,
#                      B0 to GDS, both ECO steps, and the proof of B1's netlist
#
# B1's sources are rtl/ and tb/ with A1's two patches and then B1's
# (eco/dry_downgrade.patch), in a copy under build/b1. Each change is one
# ECO step on the routed database of the step before it, the first on B0's,
# as A1's steps are on A0's (tools/eco.mk). A step runs under a variant of
# its own in B0's layout folder. Stages are redone when the content of their
# inputs changes, never after a mere touch.

B1_CHANGE := dry_downgrade
B1_DIR := build/b1
B1_SRC := $(B1_DIR)/src
B1_RTL_FILES := $(patsubst rtl/%,$(B1_SRC)/rtl/%,$(RTL_FILES))
B1_SYNTH_DIR := $(B1_DIR)/synth
B1_ORDER := dry_downgrade_bit dry_downgrade_lanes
B1_RESULTS_ROOT := $(B0_LAYOUT_DIR)/results/ihp-sg13g2/ginseng_hdc
B1_VARIANT_dry_downgrade_bit := b1_eco1_dry_downgrade_bit
B1_VARIANT_dry_downgrade_lanes := b1_eco2_dry_downgrade_lanes
B1_LAST := $(B1_VARIANT_dry_downgrade_lanes)

# The stock flow with B0's settings
B1_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/b0/config.mk) \
	WORK_HOME=$(abspath $(B0_LAYOUT_DIR)) \
	SDC_FILE=$(abspath $(B0_SDC)) \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(LAYOUT_THREADS) \
	CTS_ARGS="$(B0_CTS_ARGS)"

.PHONY: b1 b1-sources b1-synth b1-equiv-synth b1-layout b1-equiv b1-free-spares b1-timing b1-base-layer-xor

b1: b1-sources b1-synth b1-equiv-synth
	$(MAKE) --no-print-directory b0-final
	$(MAKE) --no-print-directory a1-layout
	$(MAKE) --no-print-directory b1-free-spares b1-layout b1-equiv

# Sources: A1's changes, then B1's
b1-sources: $(B1_SRC)/applied

$(B1_DIR)/stamps/sources.sha256: FORCE
	$(call write_stamp,echo changes $(ECO_ORDER) $(B1_CHANGE),$(RTL_FILES) $(sort $(wildcard tb/*.sv)) $(foreach change,$(ECO_ORDER) $(B1_CHANGE),eco/$(change).patch))

$(B1_SRC)/applied: $(B1_DIR)/stamps/sources.sha256
	rm -rf $(B1_SRC)
	mkdir -p $(B1_SRC)
	cp -r rtl tb $(B1_SRC)/
	for change in $(ECO_ORDER) $(B1_CHANGE); do \
		patch -d $(B1_SRC) -p1 -s --no-backup-if-mismatch < eco/$$change.patch || exit 1; \
	done
	! find $(B1_SRC) -name '*.rej' -o -name '*.orig' | grep .
	echo $(ECO_ORDER) $(B1_CHANGE) > $@

# Synthesis of the patched RTL against B0's constraints, for the proofs and
# the sign-off's files.synth
b1-synth: $(B1_SYNTH_DIR)/$(TOP).v

$(B1_DIR)/stamps/synth.sha256: $(B1_SRC)/applied FORCE
	$(call write_stamp,gatesyn --version,tools/synth.tcl $(B0_SDC) $(B1_RTL_FILES) $(KIT_VIEWS))

$(B1_SYNTH_DIR)/$(TOP).v: $(B1_DIR)/stamps/synth.sha256
	rm -rf $@ $(B1_SYNTH_DIR)/stages
	mkdir -p $(B1_SYNTH_DIR)
	gatesyn tools/synth.tcl $(B1_SYNTH_DIR) $(B0_SDC) $(B1_RTL_FILES) 2> $(B1_SYNTH_DIR)/synth.log || { tail -20 $(B1_SYNTH_DIR)/synth.log; exit 1; }
	test -s $@

b1-equiv-synth: $(B1_SYNTH_DIR)/equiv/passed

$(B1_SYNTH_DIR)/stamps/equiv.sha256: $(B1_SYNTH_DIR)/$(TOP).v FORCE
	$(call write_stamp,eqcheck --version,tools/equiv.sh $(B1_SYNTH_DIR)/$(TOP).v $(B1_SYNTH_DIR)/$(TOP).ref.v)

$(B1_SYNTH_DIR)/equiv/passed: $(B1_SYNTH_DIR)/stamps/equiv.sha256
	rm -f $@
	tools/equiv.sh synthesis $(B1_SYNTH_DIR)/$(TOP).v $(B1_SYNTH_DIR) $(B1_SYNTH_DIR)/equiv
	touch $@

# Free-spare test of the ECO steps, ahead of B1's first step: on A1's final
# database every spare that A1's changes list reads used and every other one
# free, and on B0's every spare reads free
b1-free-spares: $(B1_DIR)/free_spares/passed

$(B1_DIR)/stamps/free_spares.sha256: $(A1_DIR)/final.odb $(B0_RESULTS)/6_final.odb FORCE
	$(call layout_stamp,flow/eco.tcl flow/eco_free_test.tcl $(A1_DIR)/final.odb $(B0_RESULTS)/6_final.odb $(foreach change,$(ECO_ORDER),$(A1_DIR)/$(change)/changes.txt))

$(B1_DIR)/free_spares/passed: $(B1_DIR)/stamps/free_spares.sha256
	@mkdir -p $(dir $@)
	rm -f $@
	ECO_FREE_DB=$(A1_DIR)/final.odb ECO_FREE_USED="$(foreach change,$(ECO_ORDER),$(A1_DIR)/$(change)/changes.txt)" \
		$(LAYPNR) -no_init -exit flow/eco_free_test.tcl > $(dir $@)/a1.log 2>&1 || { tail -5 $(dir $@)/a1.log; exit 1; }
	ECO_FREE_DB=$(B0_RESULTS)/6_final.odb ECO_FREE_USED="" \
		$(LAYPNR) -no_init -exit flow/eco_free_test.tcl > $(dir $@)/b0.log 2>&1 || { tail -5 $(dir $@)/b0.log; exit 1; }
	grep -h -E '^(spare cells|PASS)' $(dir $@)/a1.log $(dir $@)/b0.log
	grep -q '^PASS' $(dir $@)/a1.log && grep -q '^PASS' $(dir $@)/b0.log
	touch $@

# ECO steps, as A1's (tools/eco.mk), with B0's settings
B1_SCRIPTS := flow/config.mk flow/b0/config.mk flow/fastroute.tcl flow/eco.tcl $(ECO_ROUTE_HOOK)

define b1_step
$(B1_RESULTS_ROOT)/$(B1_VARIANT_$(1))/6_final.gds: $(2) $(B1_DIR)/stamps/$(1).sha256 | $(3)
	@mkdir -p $(B1_RESULTS_ROOT)/$(B1_VARIANT_$(1)) $(B1_DIR)/$(1)
	rm -f $(B1_RESULTS_ROOT)/$(B1_VARIANT_$(1))/*
	cp $(dir $(2))6_final.odb $(B1_RESULTS_ROOT)/$(B1_VARIANT_$(1))/eco_input.odb
	cp $(dir $(2))6_final.sdc $(B1_RESULTS_ROOT)/$(B1_VARIANT_$(1))/eco_input.sdc
	ECO_INPUT=eco_input.odb ECO_INPUT_SDC=eco_input.sdc ECO_OUTPUT=eco_output.odb \
	ECO_LOG=$(abspath $(B1_DIR)/$(1)/changes.txt) ECO_POINTS=$(abspath $(B1_DIR)/$(1)/points.txt) \
	ECO_GATE_LIMIT=$(ECO_GATE_LIMIT) ECO_LANES="$(ECO_LANES)" \
	ECO_ROUTE_ARGS="$(ECO_ROUTE_ARGS)" ECO_ROUTE_HOOK=$(abspath $(ECO_ROUTE_HOOK)) \
		$(B1_FLOW) FLOW_VARIANT=$(B1_VARIANT_$(1)) run RUN_SCRIPT=$(abspath flow/eco_$(1).tcl) \
		RUN_LOG_NAME_STEM=eco_$(1) > $(B1_DIR)/$(1)/eco.log 2>&1 || { tail -30 $(B1_DIR)/$(1)/eco.log; exit 1; }
	cp $(B1_RESULTS_ROOT)/$(B1_VARIANT_$(1))/eco_output.odb $(B1_RESULTS_ROOT)/$(B1_VARIANT_$(1))/6_1_fill.odb
	cp $(B1_RESULTS_ROOT)/$(B1_VARIANT_$(1))/eco_input.sdc $(B1_RESULTS_ROOT)/$(B1_VARIANT_$(1))/6_1_fill.sdc
	cp $(B1_RESULTS_ROOT)/$(B1_VARIANT_$(1))/eco_input.sdc $(B1_RESULTS_ROOT)/$(B1_VARIANT_$(1))/5_route.sdc
	$(B1_FLOW) FLOW_VARIANT=$(B1_VARIANT_$(1)) do-6_final.sdc do-6_report > $(B1_DIR)/$(1)/report.log 2>&1 \
		|| { tail -30 $(B1_DIR)/$(1)/report.log; exit 1; }
	$(B1_FLOW) FLOW_VARIANT=$(B1_VARIANT_$(1)) do-gds > $(B1_DIR)/$(1)/gds.log 2>&1 \
		|| { tail -30 $(B1_DIR)/$(1)/gds.log; exit 1; }
	grep -E '(uses [0-9]+ spare|nets rerouted)' $(B1_DIR)/$(1)/changes.txt
	test -s $$@

$(B1_DIR)/stamps/$(1).sha256: $(2) FORCE
	$$(call layout_stamp,$(2) $(B1_SCRIPTS) flow/eco_$(1).tcl,limit $(ECO_GATE_LIMIT) lanes $(ECO_LANES) route $(ECO_ROUTE_ARGS))
endef

$(eval $(call b1_step,dry_downgrade_bit,$(B0_RESULTS)/6_final.odb,$(B1_DIR)/free_spares/passed))
$(eval $(call b1_step,dry_downgrade_lanes,$(B1_RESULTS_ROOT)/$(B1_VARIANT_dry_downgrade_bit)/6_final.gds))

# B1's views under fixed names
B1_VIEWS := $(B1_DIR)/final.def $(B1_DIR)/final.gds $(B1_DIR)/final.v $(B1_DIR)/final.spef $(B1_DIR)/final.odb
b1-layout: $(B1_VIEWS) $(B1_DIR)/final.png

$(B1_DIR)/stamps/views.sha256: $(B1_RESULTS_ROOT)/$(B1_LAST)/6_final.gds FORCE
	$(call write_stamp,echo $(B1_LAST),$(B1_RESULTS_ROOT)/$(B1_LAST)/6_final.gds)

$(B1_VIEWS) &: $(B1_DIR)/stamps/views.sha256
	for kind in def gds v spef odb; do cp $(B1_RESULTS_ROOT)/$(B1_LAST)/6_final.$$kind $(B1_DIR)/final.$$kind; done

$(B1_DIR)/final.png: $(B1_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $<) LAYOUT_IMAGE=$(abspath $@) LAYOUT_IMAGE_WIDTH=800 \
		openroad -no_init -exit flow/picture.tcl > $(B1_DIR)/final_picture.log 2>&1

# Proof of B1's netlist against the patched RTL
b1-equiv: $(B1_DIR)/equiv/passed

$(B1_DIR)/stamps/equiv.sha256: $(B1_DIR)/final.v $(B1_SYNTH_DIR)/$(TOP).v FORCE
	$(call write_stamp,eqcheck --version; gatesyn --version,tools/equiv.sh $(B1_DIR)/final.v $(B1_SYNTH_DIR)/$(TOP).v $(B1_RTL_FILES))

$(B1_DIR)/equiv/passed: $(B1_DIR)/stamps/equiv.sha256
	rm -f $@
	tools/equiv.sh layout $(B1_DIR)/final.v $(B1_SYNTH_DIR) $(B1_DIR)/equiv $(B1_RTL_FILES)
	touch $@

# Timing records of each step, as A1's, against B0's constraints
b1-timing: $(foreach step,$(B1_ORDER),$(B1_DIR)/$(step)/timing.txt)

B1_BEFORE_dry_downgrade_bit := $(B0_RESULTS)/6_final.def
B1_BEFORE_dry_downgrade_lanes := $(B1_RESULTS_ROOT)/$(B1_VARIANT_dry_downgrade_bit)/6_final.def

define b1_timing
$(B1_DIR)/$(1)/timing.txt: $(B1_RESULTS_ROOT)/$(B1_VARIANT_$(1))/6_final.gds flow/eco_timing.tcl flow/eco_timing_table.py
	rm -f $$@ $$@.tmp
	for corner in slow fast; do \
		for label in before after; do \
			def=$$$$([ $$$$label = before ] && echo $(abspath $(B1_BEFORE_$(1))) || echo $(abspath $(B1_RESULTS_ROOT)/$(B1_VARIANT_$(1))/6_final.def)); \
			ECO_TIMING_SDC=$(abspath $(B0_SDC)) ECO_TIMING_CORNER=$$$$corner ECO_TIMING_DEF=$$$$def ECO_TIMING_LABEL=$$$$label \
			ECO_TIMING_POINTS=$(abspath $(B1_DIR)/$(1)/points.txt) \
				openroad -no_init -threads 4 -exit flow/eco_timing.tcl > $(B1_DIR)/$(1)/timing_$$$${corner}_$$$$label.log 2>&1 \
				|| { tail -20 $(B1_DIR)/$(1)/timing_$$$${corner}_$$$$label.log; exit 1; }; \
			grep -q '^PASS' $(B1_DIR)/$(1)/timing_$$$${corner}_$$$$label.log || exit 1; \
			grep '^slack ' $(B1_DIR)/$(1)/timing_$$$${corner}_$$$$label.log >> $$@.tmp; \
		done; \
	done
	python3 flow/eco_timing_table.py $$@.tmp > $$@
	rm $$@.tmp
	cat $$@
endef

$(foreach step,$(B1_ORDER),$(eval $(call b1_timing,$(step))))

# Every layer up to Cont of B1's GDS equal to B0's
b1-base-layer-xor: $(B1_DIR)/base_layer_xor.txt

$(B1_DIR)/base_layer_xor.txt: $(B0_LAYOUT_DIR)/final.gds $(B1_DIR)/final.gds checks/base_layer_xor.py
	$(PYTHON_KLAYOUT) checks/base_layer_xor.py $(B0_LAYOUT_DIR)/final.gds $(B1_DIR)/final.gds --names B0 B1 --report $@.tmp > $(B1_DIR)/base_layer_xor.log 2>&1 \
		|| { tail -30 $(B1_DIR)/base_layer_xor.log; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	tail -3 $(B1_DIR)/base_layer_xor.log

# B0's clock plan and spare-leaf checks, on B1's final layout
.PHONY: b1-clock-plan b1-spare-leaves

b1-clock-plan: $(B1_DIR)/final.def
	@mkdir -p $(B1_DIR)/checks
	LAYOUT_DEF=$(abspath $<) LAYOUT_SDC=$(abspath $(B0_SDC)) openroad -no_init -exit -threads 4 checks/clock_plan.tcl > $(B1_DIR)/checks/clock_plan.log 2>&1; \
		status=$$?; sed -n '/^\(parasitics\|FAIL\) /,$$p' $(B1_DIR)/checks/clock_plan.log | grep -v '^  '; \
		test $$status -eq 0 && grep -q '^CLOCK-PLAN PASS' $(B1_DIR)/checks/clock_plan.log \
		|| { grep -q '^CLOCK-PLAN ' $(B1_DIR)/checks/clock_plan.log || tail -n 20 $(B1_DIR)/checks/clock_plan.log; echo "offenders listed in $(B1_DIR)/checks/clock_plan.log"; exit 1; }

b1-spare-leaves: $(B1_DIR)/final.def
	@mkdir -p $(B1_DIR)/checks
	LAYOUT_FINAL_DEF=$(abspath $<) openroad -no_init -exit checks/spare_leaves.tcl > $(B1_DIR)/checks/spare_leaves.log 2>&1; \
		status=$$?; grep -E '^(pass|FAIL) |^spare leaves:' $(B1_DIR)/checks/spare_leaves.log; \
		test $$status -eq 0 && grep -q '^spare leaves: passed' $(B1_DIR)/checks/spare_leaves.log

# Picture of the nets that B1's changes added, for the run record
$(B1_DIR)/changed_nets.png: $(B1_DIR)/final.def flow/picture_nets.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $<) LAYOUT_IMAGE=$(abspath $@) LAYOUT_IMAGE_WIDTH=800 \
		PICTURE_NETS="b1_* $$(grep -o 'the bit is [^,]*' $(B1_DIR)/dry_downgrade_lanes/changes.txt | cut -d' ' -f4)" \
		openroad -gui -no_init -exit flow/picture_nets.tcl > $(B1_DIR)/changed_nets.log 2>&1 || { tail -5 $(B1_DIR)/changed_nets.log; exit 1; }
	test -s $@

# Reach of the spares that B1's changes left free, on B0's placement (B1's
# own, by the frozen check) with the cells that the changes took counting as
# cells: a figure for the next metal change, which B0's rule for the
# clusters does not hold B1 to. Fails only if the check does not run through.
.PHONY: b1-free-reach
b1-free-reach: b1-layout
	$(MAKE) --no-print-directory $(B0_LAYOUT_VARS) $(B0_LAYOUT_DIR)/floorplan.def $(B0_LAYOUT_DIR)/placed.def
	@mkdir -p $(B1_DIR)/checks
	SPARES_FREE_ONLY=1 SPARES_TAKEN="$$(sed -n 's/.* uses [0-9]* spare cells: //p' $(foreach step,$(B1_ORDER),$(B1_DIR)/$(step)/changes.txt) | tr -d ,)" \
	LAYOUT_CONFIG=flow/b0/config.mk LAYOUT_FLOORPLAN_DEF=$(abspath $(B0_LAYOUT_DIR)/floorplan.def) \
		LAYOUT_PLACED_DEF=$(abspath $(B0_LAYOUT_DIR)/placed.def) openroad -no_init -exit checks/floorplan_check.tcl \
		> $(B1_DIR)/checks/free_reach.log 2>&1 || true
	grep -E 'spare|full cluster|^floorplan check' $(B1_DIR)/checks/free_reach.log
	grep -q '^floorplan check' $(B1_DIR)/checks/free_reach.log

# B1 with DRY_DOWNGRADE clear is B0: the patched RTL with the bit held at 0
# in place of its register, synthesized and proved equal to B0's RTL
B1_CLEAR_DIR := $(B1_DIR)/clear
B1_CLEAR_RTL_FILES := $(patsubst rtl/%,$(B1_CLEAR_DIR)/src/rtl/%,$(RTL_FILES))
.PHONY: b1-clear-equiv
b1-clear-equiv: $(B1_CLEAR_DIR)/equiv/passed

$(B1_CLEAR_DIR)/stamps/inputs.sha256: $(B1_SRC)/applied $(B0_SRC)/applied FORCE
	$(call write_stamp,gatesyn --version; eqcheck --version,tools/b1.mk tools/synth.tcl tools/equiv.sh $(B0_SDC) $(B1_RTL_FILES) $(B0_RTL_FILES) $(KIT_VIEWS))

$(B1_CLEAR_DIR)/equiv/passed: $(B1_CLEAR_DIR)/stamps/inputs.sha256
	rm -rf $(B1_CLEAR_DIR)/src $(B1_CLEAR_DIR)/synth $@
	mkdir -p $(B1_CLEAR_DIR)/src $(B1_CLEAR_DIR)/synth
	cp -r $(B1_SRC)/rtl $(B1_CLEAR_DIR)/src/
	perl -0pi -e 's/always_ff \@\(posedge core_clk or negedge core_rst_n\) begin\s*if \(!core_rst_n\) begin\s*cfg_dry_downgrade <= [^;]*;\s*end else if [^\n]*\n\s*cfg_dry_downgrade <= reg_wdata\[12\];\s*end\s*end/assign cfg_dry_downgrade = 1\x27b0;/' \
		$(B1_CLEAR_DIR)/src/rtl/core_regs.sv
	grep -q "^  assign cfg_dry_downgrade = 1'b0;" $(B1_CLEAR_DIR)/src/rtl/core_regs.sv
	! grep -q "cfg_dry_downgrade <=" $(B1_CLEAR_DIR)/src/rtl/core_regs.sv
	gatesyn tools/synth.tcl $(B1_CLEAR_DIR)/synth $(B0_SDC) $(B1_CLEAR_RTL_FILES) 2> $(B1_CLEAR_DIR)/synth/synth.log || { tail -20 $(B1_CLEAR_DIR)/synth/synth.log; exit 1; }
	tools/equiv.sh layout $(B1_CLEAR_DIR)/synth/$(TOP).v $(B1_CLEAR_DIR)/synth $(B1_CLEAR_DIR)/equiv $(B0_RTL_FILES)
	touch $@

# The lanes' assertions of B1's bench (behind LANE_ASSERTIONS, since they
# name the RTL's lanes, which the netlist runs do not have), on the patched
# RTL in poppy: the directed run and the workload with the bit set
.PHONY: b1-lane-assertions
b1-lane-assertions: $(B1_DIR)/assertions/passed

$(B1_DIR)/stamps/assertions.sha256: $(B1_SRC)/applied FORCE
	$(call write_stamp,poppy --version,$(B1_RTL_FILES) $(B1_SRC)/tb/ginseng_model.sv $(B1_SRC)/tb/ginseng_hdc_tb.sv $(KIT_SIM_MODELS))

$(B1_DIR)/assertions/passed: $(B1_DIR)/stamps/assertions.sha256
	@mkdir -p $(dir $@)
	rm -f $@
	for test in b1 b1_workload; do \
		poppy sim +define+FUNCTIONAL +define+LANE_ASSERTIONS $(KIT_SIM_MODELS) $(B1_RTL_FILES) \
			$(B1_SRC)/tb/ginseng_model.sv $(B1_SRC)/tb/ginseng_hdc_tb.sv --top ginseng_hdc_tb +test=$$test +period_ns=6.06 \
			> $(dir $@)/$$test.log 2>&1 || { grep -m5 -E 'ERROR|FAIL' $(dir $@)/$$test.log; tail -3 $(dir $@)/$$test.log; exit 1; }; \
		grep -q '^BENCH PASS' $(dir $@)/$$test.log && grep -E '^lane assertions:' $(dir $@)/$$test.log || exit 1; \
	done
	touch $@
