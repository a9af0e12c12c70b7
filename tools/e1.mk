# E1, the metal-only respin of E0: E0's sources with eco/e1_status.patch,
# synthesis with gatesyn for the proofs, metal-only ECO steps with laypnr on
# E0's routed database, and eqcheck proofs
#
#   make e1            sources, synthesis and its proof, the free-spare test,
#                      E0 to GDS, both ECO steps, and the proof of E1's netlist
#
# E1's sources are E0's with eco/e1_status.patch applied last, in a copy
# under build/e1. Each change is one ECO step on the routed database of the
# step before it, the first on E0's, as B1's are on B0's (tools/b1.mk). A
# step runs under a variant of its own in E0's layout folder. Stages are
# redone when the content of their inputs changes, never after a mere touch.

E1_CHANGE := e1_status
E1_DIR := build/e1
E1_SRC := $(E1_DIR)/src
E1_RTL_FILES := $(addprefix $(E1_SRC)/rtl/,$(E0_RTL_NAMES))
E1_SYNTH_DIR := $(E1_DIR)/synth
E1_ORDER := clamped metal_revision
E1_RESULTS_ROOT := $(E0_LAYOUT_DIR)/results/ihp-sg13g2/ginseng_hdc
E1_VARIANT_clamped := e1_eco1_clamped
E1_VARIANT_metal_revision := e1_eco2_metal_revision
E1_LAST := $(E1_VARIANT_metal_revision)
E1_SIGNOFF_CONFIG := signoff/ginseng_hdc_e1.toml
E1_CHANGES_BEFORE := $(ECO_ORDER) $(B1_CHANGE) $(D0_CHANGE) $(E0_CHANGE)

# The stock flow with E0's settings
E1_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/e0/config.mk) \
	WORK_HOME=$(abspath $(E0_LAYOUT_DIR)) \
	SDC_FILE=$(abspath $(E0_SDC)) \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(LAYOUT_THREADS) \
	CTS_ARGS="$(E0_CTS_ARGS)"

.PHONY: e1 e1-sources e1-synth e1-equiv-synth e1-layout e1-equiv e1-free-spares e1-timing e1-base-layer-xor

e1: e1-sources e1-synth e1-equiv-synth
	$(MAKE) --no-print-directory e0-final
	$(MAKE) --no-print-directory e1-free-spares e1-layout e1-equiv

# Sources: E0's changes, then E1's
e1-sources: $(E1_SRC)/applied

$(E1_DIR)/stamps/sources.sha256: FORCE
	$(call write_stamp,echo changes $(E1_CHANGES_BEFORE) $(E1_CHANGE),$(RTL_FILES) $(sort $(wildcard tb/*.sv)) $(foreach change,$(E1_CHANGES_BEFORE) $(E1_CHANGE),eco/$(change).patch))

$(E1_SRC)/applied: $(E1_DIR)/stamps/sources.sha256
	rm -rf $(E1_SRC)
	mkdir -p $(E1_SRC)
	cp -r rtl tb $(E1_SRC)/
	for change in $(E1_CHANGES_BEFORE) $(E1_CHANGE); do \
		patch -d $(E1_SRC) -p1 -s --no-backup-if-mismatch < eco/$$change.patch || exit 1; \
	done
	! find $(E1_SRC) -name '*.rej' -o -name '*.orig' | grep .
	echo $(E1_CHANGES_BEFORE) $(E1_CHANGE) > $@

# Synthesis of the patched RTL against E0's constraints, for the proofs and
# the sign-off's files.synth
e1-synth: $(E1_SYNTH_DIR)/$(TOP).v

$(E1_DIR)/stamps/synth.sha256: $(E1_SRC)/applied FORCE
	$(call write_stamp,gatesyn --version,tools/synth.tcl $(E0_SDC) $(E1_RTL_FILES) $(KIT_VIEWS) $(E0_MACRO_VIEWS))

$(E1_SYNTH_DIR)/$(TOP).v: $(E1_DIR)/stamps/synth.sha256
	rm -rf $@ $(E1_SYNTH_DIR)/stages
	mkdir -p $(E1_SYNTH_DIR)
	SYNTH_MACROS="$(E0_MACROS)" gatesyn tools/synth.tcl $(E1_SYNTH_DIR) $(E0_SDC) $(E1_RTL_FILES) 2> $(E1_SYNTH_DIR)/synth.log || { tail -20 $(E1_SYNTH_DIR)/synth.log; exit 1; }
	test -s $@

e1-equiv-synth: $(E1_SYNTH_DIR)/equiv/passed

$(E1_SYNTH_DIR)/stamps/equiv.sha256: $(E1_SYNTH_DIR)/$(TOP).v FORCE
	$(call write_stamp,eqcheck --version,tools/equiv.sh $(E1_SYNTH_DIR)/$(TOP).v $(E1_SYNTH_DIR)/$(TOP).ref.v)

$(E1_SYNTH_DIR)/equiv/passed: $(E1_SYNTH_DIR)/stamps/equiv.sha256
	rm -f $@
	EQUIV_MACROS="$(E0_MACROS)" tools/equiv.sh synthesis $(E1_SYNTH_DIR)/$(TOP).v $(E1_SYNTH_DIR) $(E1_SYNTH_DIR)/equiv
	touch $@

# Free-spare test ahead of E1's first step: on E0's final database every
# spare reads free
e1-free-spares: $(E1_DIR)/free_spares/passed

$(E1_DIR)/stamps/free_spares.sha256: $(E0_RESULTS)/6_final.odb FORCE
	$(call layout_stamp,flow/eco.tcl flow/eco_free_test.tcl $(E0_RESULTS)/6_final.odb)

$(E1_DIR)/free_spares/passed: $(E1_DIR)/stamps/free_spares.sha256
	@mkdir -p $(dir $@)
	rm -f $@
	ECO_FREE_DB=$(E0_RESULTS)/6_final.odb ECO_FREE_USED="" \
		$(LAYPNR) -no_init -exit flow/eco_free_test.tcl > $(dir $@)/e0.log 2>&1 || { tail -5 $(dir $@)/e0.log; exit 1; }
	grep -h -E '^(spare cells|PASS)' $(dir $@)/e0.log
	grep -q '^PASS' $(dir $@)/e0.log
	touch $@

# ECO steps, as B1's, with E0's settings
E1_SCRIPTS := flow/config.mk flow/c0/config.mk flow/d0/config.mk flow/e0/config.mk flow/fastroute.tcl flow/eco.tcl flow/eco_reach.tcl $(ECO_ROUTE_HOOK)

define e1_step
$(E1_RESULTS_ROOT)/$(E1_VARIANT_$(1))/6_final.gds: $(2) $(E1_DIR)/stamps/$(1).sha256 | $(3)
	@mkdir -p $(E1_RESULTS_ROOT)/$(E1_VARIANT_$(1)) $(E1_DIR)/$(1)
	rm -f $(E1_RESULTS_ROOT)/$(E1_VARIANT_$(1))/*
	cp $(dir $(2))6_final.odb $(E1_RESULTS_ROOT)/$(E1_VARIANT_$(1))/eco_input.odb
	cp $(dir $(2))6_final.sdc $(E1_RESULTS_ROOT)/$(E1_VARIANT_$(1))/eco_input.sdc
	ECO_INPUT=eco_input.odb ECO_INPUT_SDC=eco_input.sdc ECO_OUTPUT=eco_output.odb \
	ECO_LOG=$(abspath $(E1_DIR)/$(1)/changes.txt) ECO_POINTS=$(abspath $(E1_DIR)/$(1)/points.txt) \
	ECO_GATE_LIMIT=$(ECO_GATE_LIMIT) \
	ECO_ROUTE_ARGS="$(ECO_ROUTE_ARGS)" ECO_ROUTE_HOOK=$(abspath $(ECO_ROUTE_HOOK)) \
		$(E1_FLOW) FLOW_VARIANT=$(E1_VARIANT_$(1)) run RUN_SCRIPT=$(abspath flow/eco_$(1).tcl) \
		RUN_LOG_NAME_STEM=eco_$(1) > $(E1_DIR)/$(1)/eco.log 2>&1 || { tail -30 $(E1_DIR)/$(1)/eco.log; exit 1; }
	cp $(E1_RESULTS_ROOT)/$(E1_VARIANT_$(1))/eco_output.odb $(E1_RESULTS_ROOT)/$(E1_VARIANT_$(1))/6_1_fill.odb
	cp $(E1_RESULTS_ROOT)/$(E1_VARIANT_$(1))/eco_input.sdc $(E1_RESULTS_ROOT)/$(E1_VARIANT_$(1))/6_1_fill.sdc
	cp $(E1_RESULTS_ROOT)/$(E1_VARIANT_$(1))/eco_input.sdc $(E1_RESULTS_ROOT)/$(E1_VARIANT_$(1))/5_route.sdc
	$(E1_FLOW) FLOW_VARIANT=$(E1_VARIANT_$(1)) do-6_final.sdc do-6_report > $(E1_DIR)/$(1)/report.log 2>&1 \
		|| { tail -30 $(E1_DIR)/$(1)/report.log; exit 1; }
	$(E1_FLOW) FLOW_VARIANT=$(E1_VARIANT_$(1)) do-gds > $(E1_DIR)/$(1)/gds.log 2>&1 \
		|| { tail -30 $(E1_DIR)/$(1)/gds.log; exit 1; }
	grep -E '(uses [0-9]+ spare|nets rerouted)' $(E1_DIR)/$(1)/changes.txt
	test -s $$@

$(E1_DIR)/stamps/$(1).sha256: $(2) FORCE
	$$(call layout_stamp,$(2) $(E1_SCRIPTS) flow/eco_$(1).tcl,limit $(ECO_GATE_LIMIT) route $(ECO_ROUTE_ARGS))
endef

$(eval $(call e1_step,clamped,$(E0_RESULTS)/6_final.odb,$(E1_DIR)/free_spares/passed))
$(eval $(call e1_step,metal_revision,$(E1_RESULTS_ROOT)/$(E1_VARIANT_clamped)/6_final.gds))

# E1's views under fixed names
E1_VIEWS := $(E1_DIR)/final.def $(E1_DIR)/final.gds $(E1_DIR)/final.v $(E1_DIR)/final.spef $(E1_DIR)/final.odb
e1-layout: $(E1_VIEWS) $(E1_DIR)/final.png

$(E1_DIR)/stamps/views.sha256: $(E1_RESULTS_ROOT)/$(E1_LAST)/6_final.gds FORCE
	$(call write_stamp,echo $(E1_LAST),$(E1_RESULTS_ROOT)/$(E1_LAST)/6_final.gds)

$(E1_VIEWS) &: $(E1_DIR)/stamps/views.sha256
	for kind in def gds v spef odb; do cp $(E1_RESULTS_ROOT)/$(E1_LAST)/6_final.$$kind $(E1_DIR)/final.$$kind; done

$(E1_DIR)/final.png: $(E1_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $<) LAYOUT_IMAGE=$(abspath $@) LAYOUT_IMAGE_WIDTH=800 \
		openroad -no_init -exit flow/picture.tcl > $(E1_DIR)/final_picture.log 2>&1

# Proof of E1's netlist against the patched RTL
e1-equiv: $(E1_DIR)/equiv/passed

$(E1_DIR)/stamps/equiv.sha256: $(E1_DIR)/final.v $(E1_SYNTH_DIR)/$(TOP).v FORCE
	$(call write_stamp,eqcheck --version; gatesyn --version,tools/equiv.sh $(E1_DIR)/final.v $(E1_SYNTH_DIR)/$(TOP).v $(E1_RTL_FILES))

$(E1_DIR)/equiv/passed: $(E1_DIR)/stamps/equiv.sha256
	rm -f $@
	EQUIV_MACROS="$(E0_MACROS)" tools/equiv.sh layout $(E1_DIR)/final.v $(E1_SYNTH_DIR) $(E1_DIR)/equiv $(E1_RTL_FILES)
	touch $@

# Timing records of each step, as B1's, against E0's constraints
e1-timing: $(foreach step,$(E1_ORDER),$(E1_DIR)/$(step)/timing.txt) $(E1_DIR)/clamped/clock_pin.txt

# The CLAMPED flops' clock pins, against the sinks near them in the tree
$(E1_DIR)/clamped/clock_pin.txt: $(E1_RESULTS_ROOT)/$(E1_VARIANT_clamped)/6_final.gds flow/eco_clock_pin.tcl
	rm -f $@ $@.tmp
	flops=$$(sed -n 's/^bit flop [0-9] \([^ ]*\) .*/\1/p' $(E1_DIR)/clamped/changes.txt); test $$(echo $$flops | wc -w) -eq 4 || exit 1; \
	for corner in slow fast; do \
		ECO_TIMING_SDC=$(abspath $(E0_SDC)) ECO_TIMING_CORNER=$$corner ECO_TIMING_DEF=$(abspath $(E1_RESULTS_ROOT)/$(E1_VARIANT_clamped)/6_final.def) \
		ECO_CLOCK_FLOPS="$$flops" openroad -no_init -threads 4 -exit flow/eco_clock_pin.tcl > $(E1_DIR)/clamped/clock_pin_$$corner.log 2>&1 \
			|| { tail -20 $(E1_DIR)/clamped/clock_pin_$$corner.log; exit 1; }; \
		grep -q '^PASS' $(E1_DIR)/clamped/clock_pin_$$corner.log || exit 1; \
		grep '^clock ' $(E1_DIR)/clamped/clock_pin_$$corner.log >> $@.tmp; \
	done
	mv $@.tmp $@
	cat $@

E1_BEFORE_clamped := $(E0_RESULTS)/6_final.def
E1_BEFORE_metal_revision := $(E1_RESULTS_ROOT)/$(E1_VARIANT_clamped)/6_final.def

define e1_timing
$(E1_DIR)/$(1)/timing.txt: $(E1_RESULTS_ROOT)/$(E1_VARIANT_$(1))/6_final.gds flow/eco_timing.tcl flow/eco_timing_table.py
	rm -f $$@ $$@.tmp
	for corner in slow fast; do \
		for label in before after; do \
			def=$$$$([ $$$$label = before ] && echo $(abspath $(E1_BEFORE_$(1))) || echo $(abspath $(E1_RESULTS_ROOT)/$(E1_VARIANT_$(1))/6_final.def)); \
			ECO_TIMING_SDC=$(abspath $(E0_SDC)) ECO_TIMING_CORNER=$$$$corner ECO_TIMING_DEF=$$$$def ECO_TIMING_LABEL=$$$$label \
			ECO_TIMING_POINTS=$(abspath $(E1_DIR)/$(1)/points.txt) \
				openroad -no_init -threads 4 -exit flow/eco_timing.tcl > $(E1_DIR)/$(1)/timing_$$$${corner}_$$$$label.log 2>&1 \
				|| { tail -20 $(E1_DIR)/$(1)/timing_$$$${corner}_$$$$label.log; exit 1; }; \
			grep -q '^PASS' $(E1_DIR)/$(1)/timing_$$$${corner}_$$$$label.log || exit 1; \
			grep '^slack ' $(E1_DIR)/$(1)/timing_$$$${corner}_$$$$label.log >> $$@.tmp; \
		done; \
	done
	python3 flow/eco_timing_table.py $$@.tmp > $$@
	rm $$@.tmp
	cat $$@
endef

$(foreach step,$(E1_ORDER),$(eval $(call e1_timing,$(step))))

# Every layer up to Cont of E1's GDS equal to E0's
e1-base-layer-xor: $(E1_DIR)/base_layer_xor.txt

$(E1_DIR)/base_layer_xor.txt: $(E0_LAYOUT_DIR)/final.gds $(E1_DIR)/final.gds checks/base_layer_xor.py
	$(PYTHON_KLAYOUT) checks/base_layer_xor.py $(E0_LAYOUT_DIR)/final.gds $(E1_DIR)/final.gds --names E0 E1 --report $@.tmp > $(E1_DIR)/base_layer_xor.log 2>&1 \
		|| { tail -30 $(E1_DIR)/base_layer_xor.log; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	tail -3 $(E1_DIR)/base_layer_xor.log

# E0's clock plan and spare-leaf checks, with E0's settings, on E1's final
# layout
.PHONY: e1-clock-plan e1-spare-leaves

e1-clock-plan: $(E1_DIR)/final.def
	@mkdir -p $(E1_DIR)/checks
	B0_CAPTURE_LATENCY=0.7 CLOCK_PLAN_MACROS='RM_IHPSG13_1P_512x*' CLOCK_PLAN_COUNTS='288 6' CLOCK_PLAN_BAND='0.6 0.85' LAYOUT_DEF=$(abspath $<) LAYOUT_SDC=$(abspath $(E0_SDC)) openroad -no_init -exit -threads 4 checks/clock_plan.tcl > $(E1_DIR)/checks/clock_plan.log 2>&1; \
		status=$$?; sed -n '/^\(parasitics\|FAIL\) /,$$p' $(E1_DIR)/checks/clock_plan.log | grep -v '^  '; \
		test $$status -eq 0 && grep -q '^CLOCK-PLAN PASS' $(E1_DIR)/checks/clock_plan.log \
		|| { grep -q '^CLOCK-PLAN ' $(E1_DIR)/checks/clock_plan.log || tail -n 20 $(E1_DIR)/checks/clock_plan.log; echo "offenders listed in $(E1_DIR)/checks/clock_plan.log"; exit 1; }

e1-spare-leaves: $(E1_DIR)/final.def
	@mkdir -p $(E1_DIR)/checks
	SPARE_FLOP_RULE=ungated_units LATE_READ_REGISTERS='RM_IHPSG13_1P_512x*' LAYOUT_FINAL_DEF=$(abspath $<) openroad -no_init -exit checks/spare_leaves.tcl > $(E1_DIR)/checks/spare_leaves.log 2>&1; \
		status=$$?; grep -E '^(pass|FAIL) |^spare leaves:' $(E1_DIR)/checks/spare_leaves.log; \
		test $$status -eq 0 && grep -q '^spare leaves: passed' $(E1_DIR)/checks/spare_leaves.log

# Picture of the nets that E1's changes added, for the run record
$(E1_DIR)/changed_nets.png: $(E1_DIR)/final.def flow/picture_nets.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $<) LAYOUT_IMAGE=$(abspath $@) LAYOUT_IMAGE_WIDTH=800 \
		PICTURE_NETS="e1_* $$(sed -n 's/^bit flop [0-9] \([^ ]*\) .*/\1/p' $(E1_DIR)/clamped/changes.txt)" \
		openroad -gui -no_init -exit flow/picture_nets.tcl > $(E1_DIR)/changed_nets.log 2>&1 || { tail -5 $(E1_DIR)/changed_nets.log; exit 1; }
	test -s $@

# E1 with the new read bits masked is E0: the patched RTL with STATUS[15:12]
# and CONFIG[11:8] read as 0, synthesized and proved equal to E0's RTL. The
# same with CONFIG[8] left unmasked must fail (E1_MASK_KEEP=revision).
E1_MASK_DIR := $(E1_DIR)/masked$(if $(E1_MASK_KEEP),_$(E1_MASK_KEEP))
E1_MASK_RTL_FILES := $(addprefix $(E1_MASK_DIR)/src/rtl/,$(E0_RTL_NAMES))
.PHONY: e1-masked-equiv
e1-masked-equiv: $(E1_MASK_DIR)/equiv/passed

$(E1_MASK_DIR)/stamps/inputs.sha256: $(E1_SRC)/applied $(E0_SRC)/applied FORCE
	$(call write_stamp,gatesyn --version; eqcheck --version; echo keep $(E1_MASK_KEEP),tools/e1.mk tools/synth.tcl tools/equiv.sh $(E0_SDC) $(E1_RTL_FILES) $(E0_RTL_FILES) $(KIT_VIEWS))

$(E1_MASK_DIR)/equiv/passed: $(E1_MASK_DIR)/stamps/inputs.sha256
	rm -rf $(E1_MASK_DIR)/src $(E1_MASK_DIR)/synth $@
	mkdir -p $(E1_MASK_DIR)/src $(E1_MASK_DIR)/synth
	cp -r $(E1_SRC)/rtl $(E1_MASK_DIR)/src/
	sed -i 's/^\(        register_value\[15:12\] = \)clamped;$$/\14'\''d0;/' $(E1_MASK_DIR)/src/rtl/core_regs.sv
	grep -q "^        register_value\[15:12\] = 4'd0;" $(E1_MASK_DIR)/src/rtl/core_regs.sv
	sed -i 's/^\(        register_value\[11:8\] = \)METAL_REVISION;$$/\1$(if $(filter revision,$(E1_MASK_KEEP)),4'\''d1,4'\''d0);/' $(E1_MASK_DIR)/src/rtl/core_regs.sv
	grep -q "^        register_value\[11:8\] = 4'd[01];" $(E1_MASK_DIR)/src/rtl/core_regs.sv
	SYNTH_MACROS="$(E0_MACROS)" gatesyn tools/synth.tcl $(E1_MASK_DIR)/synth $(E0_SDC) $(E1_MASK_RTL_FILES) 2> $(E1_MASK_DIR)/synth/synth.log || { tail -20 $(E1_MASK_DIR)/synth/synth.log; exit 1; }
	EQUIV_MACROS="$(E0_MACROS)" tools/equiv.sh layout $(E1_MASK_DIR)/synth/$(TOP).v $(E1_MASK_DIR)/synth $(E1_MASK_DIR)/equiv $(E0_RTL_FILES)
	touch $@

# Reach of the spares that E1's changes left free, on E0's placement (E1's
# own, by the frozen check) with the cells that the changes took counting as
# cells: the three figures for the next metal change. E0's rule holds each
# to 80 um; over it the check reports and fails, and this target prints the
# figures and fails only if the check does not run through.
.PHONY: e1-free-reach
e1-free-reach: e1-layout
	$(MAKE) --no-print-directory $(E0_LAYOUT_VARS) $(E0_LAYOUT_DIR)/floorplan.def $(E0_LAYOUT_DIR)/placed.def
	@mkdir -p $(E1_DIR)/checks
	SPARES_FREE_ONLY=1 SPARES_TAKEN="$$(sed -n 's/.* uses [0-9]* spare cells: //p' $(foreach step,$(E1_ORDER),$(E1_DIR)/$(step)/changes.txt) | tr -d ,)" \
	LAYOUT_CONFIG=flow/e0/config.mk LAYOUT_FLOORPLAN_DEF=$(abspath $(E0_LAYOUT_DIR)/floorplan.def) \
		LAYOUT_PLACED_DEF=$(abspath $(E0_LAYOUT_DIR)/placed.def) openroad -no_init -exit checks/floorplan_check.tcl \
		> $(E1_DIR)/checks/free_reach.log 2>&1 || true
	grep -E 'spare|full cluster|^floorplan check' $(E1_DIR)/checks/free_reach.log
	grep -q '^floorplan check' $(E1_DIR)/checks/free_reach.log
