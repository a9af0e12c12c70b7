# A1 stepping: patched sources, synthesis with gatesyn, metal-only ECO steps
# with laypnr on the routed A0, and eqcheck proofs
#
# rtl/ and tb/ stay those of A0. Each change is one patch in eco/ (RTL,
# reference model and testbench), applied in order to a copy under build/a1.
# Each change is one ECO step on the routed database of the step before it,
# the first on the routed A0. A step is a layout variant of its own, with the
# database, DEF, netlist, parasitics and GDS of the stock flow's last steps.
#
#   make a1                       A1 with both changes
#   make a1 A1_CHANGES=segment_short   A1 with SEGMENT_SHORT alone
#
# Stages are redone when the content of their inputs changes (stamps as in
# tools/synth.mk), never after a mere touch.

ECO_ORDER := segment_short meniscus_override
A1_CHANGES ?= $(ECO_ORDER)
A1_STAGES := $(filter $(A1_CHANGES),$(ECO_ORDER))
ifneq ($(A1_STAGES),$(wordlist 1,$(words $(A1_STAGES)),$(ECO_ORDER)))
$(error A1_CHANGES takes segment_short first, then meniscus_override; got "$(A1_CHANGES)")
endif
ifneq ($(sort $(A1_CHANGES)),$(sort $(A1_STAGES)))
$(error A1_CHANGES names an unknown change: "$(A1_CHANGES)")
endif

A1_DIR := build/a1
A1_SRC := $(A1_DIR)/src
A1_RTL_FILES := $(patsubst rtl/%,$(A1_SRC)/rtl/%,$(RTL_FILES))
A1_SYNTH_DIR := $(A1_DIR)/synth
ECO_GATE_LIMIT := 30
# laypnr's router cures antenna faults with metal bridges alone under this
# option, and adds no cell; the hook counts wiring faults after the route.
ECO_ROUTE_ARGS := -bridge_antennas
ECO_ROUTE_HOOK := tools/eco_route_check.tcl
ECO_LANES := 0 1 2 3 4 5 6 7

# Stage variants of the layout, one for each change, in order
ECO_VARIANT_segment_short := eco1_segment_short
ECO_VARIANT_meniscus_override := eco2_meniscus_override
ECO_RESULTS_ROOT := $(LAYOUT_DIR)/results/ihp-sg13g2/ginseng_hdc
ECO_LAST := $(ECO_VARIANT_$(lastword $(A1_STAGES)))

.PHONY: a1 a1-sources a1-synth a1-layout a1-equiv a1-equiv-synth

a1: a1-sources a1-synth a1-layout a1-equiv

# Patched sources
a1-sources: $(A1_SRC)/applied

$(A1_DIR)/stamps/sources.sha256: FORCE
	$(call write_stamp,echo changes $(A1_STAGES),$(RTL_FILES) $(sort $(wildcard tb/*.sv)) $(foreach change,$(A1_STAGES),eco/$(change).patch))

$(A1_SRC)/applied: $(A1_DIR)/stamps/sources.sha256
	rm -rf $(A1_SRC)
	mkdir -p $(A1_SRC)
	cp -r rtl tb $(A1_SRC)/
	for change in $(A1_STAGES); do \
		patch -d $(A1_SRC) -p1 -s --no-backup-if-mismatch < eco/$$change.patch || exit 1; \
	done
	! find $(A1_SRC) -name '*.rej' -o -name '*.orig' | grep .
	echo $(A1_STAGES) > $@

# Synthesis of the patched RTL, for the proofs and the sign-off's files.synth
a1-synth: $(A1_SYNTH_DIR)/$(TOP).v

$(A1_DIR)/stamps/synth.sha256: $(A1_SRC)/applied FORCE
	$(call write_stamp,gatesyn --version,tools/synth.tcl $(SYNTH_SDC) $(A1_RTL_FILES) $(KIT_VIEWS))

$(A1_SYNTH_DIR)/$(TOP).v: $(A1_DIR)/stamps/synth.sha256
	rm -rf $@ $(A1_SYNTH_DIR)/stages
	mkdir -p $(A1_SYNTH_DIR)
	gatesyn tools/synth.tcl $(A1_SYNTH_DIR) $(SYNTH_SDC) $(A1_RTL_FILES) 2> $(A1_SYNTH_DIR)/synth.log || { tail -20 $(A1_SYNTH_DIR)/synth.log; exit 1; }
	test -s $@

# ECO steps
# A step runs its script in the stock flow's environment, under its own
# variant, on a copy of the database before it; then the stock flow's final
# report and GDS steps write the step's DEF, netlist, parasitics and GDS.
ECO_SCRIPTS := flow/config.mk flow/fastroute.tcl flow/eco.tcl $(ECO_ROUTE_HOOK)

define eco_step
$(ECO_RESULTS_ROOT)/$(ECO_VARIANT_$(1))/6_final.gds: $(2) $(A1_DIR)/stamps/$(1).sha256
	@mkdir -p $(ECO_RESULTS_ROOT)/$(ECO_VARIANT_$(1)) $(A1_DIR)/$(1)
	rm -f $(ECO_RESULTS_ROOT)/$(ECO_VARIANT_$(1))/*
	cp $(dir $(2))6_final.odb $(ECO_RESULTS_ROOT)/$(ECO_VARIANT_$(1))/eco_input.odb
	cp $(dir $(2))6_final.sdc $(ECO_RESULTS_ROOT)/$(ECO_VARIANT_$(1))/eco_input.sdc
	ECO_INPUT=eco_input.odb ECO_INPUT_SDC=eco_input.sdc ECO_OUTPUT=eco_output.odb \
	ECO_LOG=$(abspath $(A1_DIR)/$(1)/changes.txt) ECO_POINTS=$(abspath $(A1_DIR)/$(1)/points.txt) \
	ECO_GATE_LIMIT=$(ECO_GATE_LIMIT) ECO_LANES="$(ECO_LANES)" \
	ECO_ROUTE_ARGS="$(ECO_ROUTE_ARGS)" ECO_ROUTE_HOOK=$(abspath $(ECO_ROUTE_HOOK)) \
		$(LAYOUT_FLOW) FLOW_VARIANT=$(ECO_VARIANT_$(1)) run RUN_SCRIPT=$(abspath flow/eco_$(1).tcl) \
		RUN_LOG_NAME_STEM=eco_$(1) > $(A1_DIR)/$(1)/eco.log 2>&1 || { tail -30 $(A1_DIR)/$(1)/eco.log; exit 1; }
	cp $(ECO_RESULTS_ROOT)/$(ECO_VARIANT_$(1))/eco_output.odb $(ECO_RESULTS_ROOT)/$(ECO_VARIANT_$(1))/6_1_fill.odb
	cp $(ECO_RESULTS_ROOT)/$(ECO_VARIANT_$(1))/eco_input.sdc $(ECO_RESULTS_ROOT)/$(ECO_VARIANT_$(1))/6_1_fill.sdc
	cp $(ECO_RESULTS_ROOT)/$(ECO_VARIANT_$(1))/eco_input.sdc $(ECO_RESULTS_ROOT)/$(ECO_VARIANT_$(1))/5_route.sdc
	$(LAYOUT_FLOW) FLOW_VARIANT=$(ECO_VARIANT_$(1)) do-6_final.sdc do-6_report > $(A1_DIR)/$(1)/report.log 2>&1 \
		|| { tail -30 $(A1_DIR)/$(1)/report.log; exit 1; }
	$(LAYOUT_FLOW) FLOW_VARIANT=$(ECO_VARIANT_$(1)) do-gds > $(A1_DIR)/$(1)/gds.log 2>&1 \
		|| { tail -30 $(A1_DIR)/$(1)/gds.log; exit 1; }
	grep -E '(uses [0-9]+ spare|nets rerouted)' $(A1_DIR)/$(1)/changes.txt
	test -s $$@

$(A1_DIR)/stamps/$(1).sha256: $(2) FORCE
	$$(call layout_stamp,$(2) $(ECO_SCRIPTS) flow/eco_$(1).tcl,limit $(ECO_GATE_LIMIT) lanes $(ECO_LANES) route $(ECO_ROUTE_ARGS))
endef

$(eval $(call eco_step,segment_short,$(LAYOUT_RESULTS)/6_final.odb))
$(eval $(call eco_step,meniscus_override,$(ECO_RESULTS_ROOT)/$(ECO_VARIANT_segment_short)/6_final.gds))

# The stock flow writes 6_final.odb with the GDS's inputs
$(LAYOUT_RESULTS)/6_final.odb: $(LAYOUT_RESULTS)/6_final.def

# A1's views under fixed names: those of the last step that A1_CHANGES asks for
A1_VIEWS := $(A1_DIR)/final.def $(A1_DIR)/final.gds $(A1_DIR)/final.v $(A1_DIR)/final.spef $(A1_DIR)/final.odb
a1-layout: $(A1_VIEWS) $(A1_DIR)/final.png

$(A1_DIR)/stamps/views.sha256: $(ECO_RESULTS_ROOT)/$(ECO_LAST)/6_final.gds FORCE
	$(call write_stamp,echo $(ECO_LAST),$(ECO_RESULTS_ROOT)/$(ECO_LAST)/6_final.gds)

$(A1_VIEWS) &: $(A1_DIR)/stamps/views.sha256
	for kind in def gds v spef odb; do cp $(ECO_RESULTS_ROOT)/$(ECO_LAST)/6_final.$$kind $(A1_DIR)/final.$$kind; done

$(A1_DIR)/final.png: $(A1_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $<) LAYOUT_IMAGE=$(abspath $@) LAYOUT_IMAGE_WIDTH=800 \
		openroad -no_init -exit flow/picture.tcl > $(A1_DIR)/final_picture.log 2>&1

# Proofs: the A1 netlist written by the ECO against the patched RTL, and the
# A1 synthesis against it
a1-equiv: $(A1_DIR)/equiv/passed
a1-equiv-synth: $(A1_SYNTH_DIR)/equiv/passed

$(A1_DIR)/stamps/equiv.sha256: $(A1_DIR)/final.v $(A1_SYNTH_DIR)/$(TOP).v FORCE
	$(call write_stamp,eqcheck --version; gatesyn --version,tools/equiv.sh $(A1_DIR)/final.v $(A1_SYNTH_DIR)/$(TOP).v $(A1_RTL_FILES))

$(A1_DIR)/equiv/passed: $(A1_DIR)/stamps/equiv.sha256
	rm -f $@
	tools/equiv.sh layout $(A1_DIR)/final.v $(A1_SYNTH_DIR) $(A1_DIR)/equiv $(A1_RTL_FILES)
	touch $@

$(A1_SYNTH_DIR)/stamps/equiv.sha256: $(A1_SYNTH_DIR)/$(TOP).v FORCE
	$(call write_stamp,eqcheck --version,tools/equiv.sh $(A1_SYNTH_DIR)/$(TOP).v $(A1_SYNTH_DIR)/$(TOP).ref.v)

$(A1_SYNTH_DIR)/equiv/passed: $(A1_SYNTH_DIR)/stamps/equiv.sha256
	rm -f $@
	tools/equiv.sh synthesis $(A1_SYNTH_DIR)/$(TOP).v $(A1_SYNTH_DIR) $(A1_SYNTH_DIR)/equiv
	touch $@

# Timing records of each step: the paths it touched, in the layout before
# and after it, setup at the slow corner and hold at the fast one
.PHONY: a1-timing
a1-timing: $(foreach change,$(A1_STAGES),$(A1_DIR)/$(change)/timing.txt)

ECO_BEFORE_segment_short := $(LAYOUT_RESULTS)/6_final.def
ECO_BEFORE_meniscus_override := $(ECO_RESULTS_ROOT)/$(ECO_VARIANT_segment_short)/6_final.def

define eco_timing
$(A1_DIR)/$(1)/timing.txt: $(ECO_RESULTS_ROOT)/$(ECO_VARIANT_$(1))/6_final.gds flow/eco_timing.tcl
	rm -f $$@ $$@.tmp
	for corner in slow fast; do \
		for label in before after; do \
			def=$$$$([ $$$$label = before ] && echo $(abspath $(ECO_BEFORE_$(1))) || echo $(abspath $(ECO_RESULTS_ROOT)/$(ECO_VARIANT_$(1))/6_final.def)); \
			ECO_TIMING_CORNER=$$$$corner ECO_TIMING_DEF=$$$$def ECO_TIMING_LABEL=$$$$label \
			ECO_TIMING_POINTS=$(abspath $(A1_DIR)/$(1)/points.txt) \
				openroad -no_init -threads 4 -exit flow/eco_timing.tcl > $(A1_DIR)/$(1)/timing_$$$${corner}_$$$$label.log 2>&1 \
				|| { tail -20 $(A1_DIR)/$(1)/timing_$$$${corner}_$$$$label.log; exit 1; }; \
			grep -q '^PASS' $(A1_DIR)/$(1)/timing_$$$${corner}_$$$$label.log || exit 1; \
			grep '^slack ' $(A1_DIR)/$(1)/timing_$$$${corner}_$$$$label.log >> $$@.tmp; \
		done; \
	done
	python3 flow/eco_timing_table.py $$@.tmp > $$@
	rm $$@.tmp
	cat $$@
endef

$(foreach change,$(ECO_ORDER),$(eval $(call eco_timing,$(change))))

# A0's final netlist against rtl/, as A1's is against the patched RTL
.PHONY: a0-equiv
a0-equiv: $(LAYOUT_DIR)/equiv_final/passed

$(LAYOUT_DIR)/stamps/equiv_final.sha256: $(LAYOUT_DIR)/final.v $(SYNTH_NETLIST) FORCE
	$(call write_stamp,eqcheck --version; gatesyn --version,tools/equiv.sh $(LAYOUT_DIR)/final.v $(SYNTH_NETLIST) $(RTL_FILES))

$(LAYOUT_DIR)/equiv_final/passed: $(LAYOUT_DIR)/stamps/equiv_final.sha256
	rm -f $@
	tools/equiv.sh layout $(LAYOUT_DIR)/final.v $(SYNTH_DIR) $(LAYOUT_DIR)/equiv_final $(RTL_FILES)
	touch $@
