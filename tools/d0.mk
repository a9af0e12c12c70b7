# D0, the low-power grade: C0's function, outline and pins with clock gates
# for power. Synthesis with gatesyn, layout with laypnr on the stock OpenROAD
# flow scripts, eqcheck proofs.
#
#   make d0            sources, synthesis and its proofs (against D0's RTL and
#                      against B1's), layout to GDS, and the proof of the
#                      final netlist
#   make d0-layout     the layout through placement, with its reports,
#                      picture and floorplan check
#   make d0-final      the layout to GDS
#
# D0's sources are B1's (rtl/ and tb/ with every change of eco/ but D0's)
# with eco/d0_power.patch applied last, in a copy under build/d0/src.
# Synthesis and layout read A0's functional constraints. The layout runs A0's
# stages (tools/layout.mk) in build/d0/layout with the settings and hooks of
# flow/d0/ and C0's. Stages are redone when the content of their inputs
# changes, never after a mere touch.

D0_CHANGE := d0_power
D0_DIR := build/d0
D0_SRC := $(D0_DIR)/src
D0_RTL_FILES := $(patsubst rtl/%,$(D0_SRC)/rtl/%,$(RTL_FILES))
D0_SDC := constraints/func.sdc
D0_SYNTH_DIR := $(D0_DIR)/synth
D0_LAYOUT_DIR := $(D0_DIR)/layout
D0_RESULTS := $(D0_LAYOUT_DIR)/results/ihp-sg13g2/ginseng_hdc/base
D0_SIGNOFF_CONFIG := signoff/ginseng_hdc_d0.toml
# Hooks by the stage that runs them: C0's, with D0's own where it has one
D0_FLOORPLAN_SCRIPTS := $(sort $(C0_FLOORPLAN_SCRIPTS) $(wildcard flow/d0/macros*.tcl))
D0_PLACE_SCRIPTS := $(sort $(C0_PLACE_SCRIPTS) $(wildcard flow/d0/place*.tcl))
D0_CTS_SCRIPTS := $(sort $(C0_CTS_SCRIPTS) $(wildcard flow/d0/cts*.tcl))

D0_LAYOUT_VARS := LAYOUT_DIR=$(D0_LAYOUT_DIR) \
	LAYOUT_NETLIST_IN=$(D0_SYNTH_DIR)/$(TOP).v \
	LAYOUT_SDC=$(D0_SDC) \
	LAYOUT_CONFIG=flow/d0/config.mk \
	LAYOUT_CONFIG_FILES="flow/config.mk flow/c0/config.mk flow/d0/config.mk" \
	LAYOUT_FLOORPLAN_EXTRA="$(D0_FLOORPLAN_SCRIPTS)" \
	LAYOUT_PLACE_EXTRA="$(D0_PLACE_SCRIPTS)" \
	LAYOUT_CTS_EXTRA="$(D0_CTS_SCRIPTS)" \
	LAYOUT_SIGNOFF_CONFIG=$(D0_SIGNOFF_CONFIG)

.PHONY: d0 d0-sources d0-synth d0-equiv-synth d0-equiv-b1 d0-layout d0-final d0-equiv d0-early d0-check d0-grt

d0: d0-sources d0-synth d0-equiv-synth d0-equiv-b1 d0-layout d0-final d0-equiv

# Sources: B1's, then D0's change
d0-sources: $(D0_SRC)/applied

$(D0_DIR)/stamps/sources.sha256: FORCE
	$(call write_stamp,echo changes $(ECO_ORDER) $(B1_CHANGE) $(D0_CHANGE),$(RTL_FILES) $(sort $(wildcard tb/*.sv)) $(foreach change,$(ECO_ORDER) $(B1_CHANGE) $(D0_CHANGE),eco/$(change).patch))

$(D0_SRC)/applied: $(D0_DIR)/stamps/sources.sha256
	rm -rf $(D0_SRC)
	mkdir -p $(D0_SRC)
	cp -r rtl tb $(D0_SRC)/
	for change in $(ECO_ORDER) $(B1_CHANGE) $(D0_CHANGE); do \
		patch -d $(D0_SRC) -p1 -s --no-backup-if-mismatch < eco/$$change.patch || exit 1; \
	done
	! find $(D0_SRC) -name '*.rej' -o -name '*.orig' | grep .
	echo $(ECO_ORDER) $(B1_CHANGE) $(D0_CHANGE) > $@

# Synthesis of D0's RTL against A0's constraints, and its proof
d0-synth: $(D0_SYNTH_DIR)/$(TOP).v

$(D0_DIR)/stamps/synth.sha256: $(D0_SRC)/applied FORCE
	$(call write_stamp,gatesyn --version,tools/synth.tcl $(D0_SDC) $(D0_RTL_FILES) $(KIT_VIEWS))

$(D0_SYNTH_DIR)/$(TOP).v: $(D0_DIR)/stamps/synth.sha256
	rm -rf $@ $(D0_SYNTH_DIR)/stages
	mkdir -p $(D0_SYNTH_DIR)
	gatesyn tools/synth.tcl $(D0_SYNTH_DIR) $(D0_SDC) $(D0_RTL_FILES) 2> $(D0_SYNTH_DIR)/synth.log || { tail -20 $(D0_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]|PROOF-001' $(D0_SYNTH_DIR)/synth.log || true
	test -s $@

d0-equiv-synth: $(D0_SYNTH_DIR)/equiv/passed

$(D0_SYNTH_DIR)/stamps/equiv.sha256: $(D0_SYNTH_DIR)/$(TOP).v FORCE
	$(call write_stamp,eqcheck --version,tools/equiv.sh $(D0_SYNTH_DIR)/$(TOP).v $(D0_SYNTH_DIR)/$(TOP).ref.v)

$(D0_SYNTH_DIR)/equiv/passed: $(D0_SYNTH_DIR)/stamps/equiv.sha256
	rm -f $@
	tools/equiv.sh synthesis $(D0_SYNTH_DIR)/$(TOP).v $(D0_SYNTH_DIR) $(D0_SYNTH_DIR)/equiv
	touch $@

# Layout through placement with its reports and checks, then to GDS
d0-layout: d0-synth
	$(MAKE) --no-print-directory $(D0_LAYOUT_VARS) layout

d0-final: d0-synth
	$(MAKE) --no-print-directory $(D0_LAYOUT_VARS) layout-final

d0-early: d0-synth
	$(MAKE) --no-print-directory $(D0_LAYOUT_VARS) layout-early

d0-check: d0-synth
	$(MAKE) --no-print-directory $(D0_LAYOUT_VARS) layout-check

# Global route alone, to judge a change before detailed routing
d0-grt: d0-synth
	$(MAKE) --no-print-directory $(D0_LAYOUT_VARS) $(D0_RESULTS)/5_1_grt.odb

# Proof of the final netlist against D0's RTL
d0-equiv: $(D0_DIR)/equiv/passed

$(D0_DIR)/stamps/equiv.sha256: $(D0_LAYOUT_DIR)/final.v $(D0_SYNTH_DIR)/$(TOP).v FORCE
	$(call write_stamp,eqcheck --version; gatesyn --version,tools/equiv.sh $(D0_LAYOUT_DIR)/final.v $(D0_SYNTH_DIR)/$(TOP).v $(D0_RTL_FILES))

$(D0_DIR)/equiv/passed: $(D0_DIR)/stamps/equiv.sha256
	rm -f $@
	tools/equiv.sh layout $(D0_LAYOUT_DIR)/final.v $(D0_SYNTH_DIR) $(D0_DIR)/equiv $(D0_RTL_FILES)
	touch $@

# Proof of D0's synthesized netlist against B1's RTL (C0's reference), clock
# gates standing for enables: with the proof of that netlist against D0's
# RTL, it shows that D0's RTL loads every register of B1's on the same edges
# with the same values
d0-equiv-b1: $(D0_DIR)/equiv_b1/passed

$(D0_DIR)/stamps/equiv_b1.sha256: $(D0_SYNTH_DIR)/$(TOP).v $(C0_SYNTH_DIR)/$(TOP).v FORCE
	$(call write_stamp,eqcheck --version,tools/equiv.sh $(D0_SYNTH_DIR)/$(TOP).v $(C0_SYNTH_DIR)/$(TOP).ref.v)

$(D0_DIR)/equiv_b1/passed: $(D0_DIR)/stamps/equiv_b1.sha256
	rm -f $@
	tools/equiv.sh reference $(D0_SYNTH_DIR)/$(TOP).v $(C0_SYNTH_DIR) $(D0_DIR)/equiv_b1
	touch $@

# Power at a layout stage, before detailed routing: the bench's workload on
# the stage's netlist in poppy, then the power at the typical corner with the
# platform's wire estimate (flow/power_estimate.tcl), by unit and by kind
# (flow/power_breakdown.py). make d0-estimate D0_STAGE=3_place, 4_cts or
# 6_final; c0-estimate measures C0's stages the same way.
D0_STAGE ?= 4_cts

# $(1): revision, $(2): its layout results, $(3): its RTL files, $(4): its bench
define stage_estimate
.PHONY: $(1)-estimate
$(1)-estimate: build/$(1)/estimate/$$(D0_STAGE)/breakdown.txt

build/$(1)/estimate/%/stage.def: $(2)/%.odb
	@mkdir -p $$(dir $$@)
	echo 'read_db $$<; write_def $$@; write_verilog -remove_cells {sg13g2_fill* sg13g2_decap* sg13g2_antennanp} $$(dir $$@)stage.v' > $$(dir $$@)write.tcl
	$$(LAYPNR) -no_init -exit $$(dir $$@)write.tcl > $$(dir $$@)write.log 2>&1 || { tail -5 $$(dir $$@)write.log; exit 1; }

build/$(1)/estimate/%/workload.vcd: build/$(1)/estimate/%/stage.def
	poppy sim +define+FUNCTIONAL -nospecify --threads 4 $$(KIT_SIM_MODELS) $$(firstword $(3)) $$(dir $$@)stage.v \
		$(4)/ginseng_model.sv $(4)/ginseng_hdc_tb.sv --top ginseng_hdc_tb -vcd $$@ +test=workload +period_ns=7.272 \
		> $$(dir $$@)workload_sim.log 2>&1 || { tail -5 $$(dir $$@)workload_sim.log; rm -f $$@; exit 1; }
	@grep -q '^BENCH PASS' $$(dir $$@)workload_sim.log || { rm -f $$@; tail -5 $$(dir $$@)workload_sim.log; exit 1; }
	# The timer's VCD reader stops at a real value whose identifier starts
	# with '#'; the real variables are the bench's own, so they go
	sed -i '/^r/d' $$@

build/$(1)/estimate/%/breakdown.txt: build/$(1)/estimate/%/workload.vcd flow/power_estimate.tcl flow/power_breakdown.py
	LAYOUT_DEF=$$(abspath $$(dir $$@)stage.def) LAYOUT_SDC=$$(abspath constraints/func.sdc) ACTIVITY=$$(abspath $$<) \
		PARASITICS=estimate POWER_TABLE=$$(abspath $$(dir $$@)instances.tsv) \
		openroad -no_init -exit flow/power_estimate.tcl > $$(dir $$@)power.log 2>&1 || { tail -5 $$(dir $$@)power.log; exit 1; }
	grep -E '^(power|FAIL)' $$(dir $$@)power.log
	python3 flow/power_breakdown.py $$(dir $$@)instances.tsv > $$@.tmp && mv $$@.tmp $$@
	cat $$@
endef

# Kept for a second look at the stage
.SECONDARY: $(foreach rev,c0 d0,build/$(rev)/estimate/$(D0_STAGE)/stage.def build/$(rev)/estimate/$(D0_STAGE)/workload.vcd)

$(eval $(call stage_estimate,d0,$(D0_RESULTS),$(D0_RTL_FILES),$(D0_SRC)/tb))
$(eval $(call stage_estimate,c0,$(C0_RESULTS),$(C0_RTL_FILES),$(B1_SRC)/tb))
