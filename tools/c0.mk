# C0, the cost-down derivative: B1's function at A0's clock (137.5 MHz) in a
# smaller outline. Synthesis with gatesyn, layout with laypnr on the stock
# OpenROAD flow scripts, eqcheck proofs.
#
#   make c0            sources, synthesis and its proof, layout to GDS, and
#                      the proof of the final netlist
#   make c0-layout     the layout through placement, with its reports,
#                      picture and floorplan check
#   make c0-final      the layout to GDS
#
# C0's sources are B1's (rtl/ and tb/ with every change of eco/ applied, in
# build/b1/src). Synthesis and layout read A0's functional constraints. The
# layout runs A0's stages (tools/layout.mk) in build/c0/layout with the
# settings and hooks of flow/c0/. Stages are redone when the content of
# their inputs changes, never after a mere touch.

C0_DIR := build/c0
C0_RTL_FILES := $(B1_RTL_FILES)
C0_SDC := constraints/func.sdc
C0_SYNTH_DIR := $(C0_DIR)/synth
C0_LAYOUT_DIR := $(C0_DIR)/layout
C0_RESULTS := $(C0_LAYOUT_DIR)/results/ihp-sg13g2/ginseng_hdc/base
C0_SIGNOFF_CONFIG := signoff/ginseng_hdc_c0.toml
# C0's own hooks, by the stage that runs them: floorplan (macros*, pins*),
# placement (place*, spare*), the clock tree (cts*)
C0_FLOORPLAN_SCRIPTS := $(sort $(wildcard flow/c0/macros*.tcl flow/c0/pins*.tcl flow/c0/pdn*.tcl))
C0_PLACE_SCRIPTS := $(sort $(wildcard flow/c0/place*.tcl flow/c0/spare*.tcl flow/b0/spares.tcl flow/b0/ties.tcl))
C0_CTS_SCRIPTS := $(sort $(wildcard flow/c0/cts*.tcl))

# The layout's make variables for C0
C0_LAYOUT_VARS := LAYOUT_DIR=$(C0_LAYOUT_DIR) \
	LAYOUT_NETLIST_IN=$(C0_SYNTH_DIR)/$(TOP).v \
	LAYOUT_SDC=$(C0_SDC) \
	LAYOUT_CONFIG=flow/c0/config.mk \
	LAYOUT_CONFIG_FILES="flow/config.mk flow/c0/config.mk" \
	LAYOUT_FLOORPLAN_EXTRA="$(C0_FLOORPLAN_SCRIPTS)" \
	LAYOUT_PLACE_EXTRA="$(C0_PLACE_SCRIPTS)" \
	LAYOUT_CTS_EXTRA="$(C0_CTS_SCRIPTS)" \
	LAYOUT_SIGNOFF_CONFIG=$(C0_SIGNOFF_CONFIG)

.PHONY: c0 c0-sources c0-synth c0-equiv-synth c0-layout c0-final c0-equiv c0-early c0-check c0-grt c0-function

c0: c0-sources c0-synth c0-equiv-synth c0-layout c0-final c0-equiv

# Sources: B1's
c0-sources: b1-sources

# Synthesis of B1's RTL against A0's constraints, and its proof
c0-synth: $(C0_SYNTH_DIR)/$(TOP).v

$(C0_DIR)/stamps/synth.sha256: $(B1_SRC)/applied FORCE
	$(call write_stamp,gatesyn --version,tools/synth.tcl $(C0_SDC) $(C0_RTL_FILES) $(KIT_VIEWS))

$(C0_SYNTH_DIR)/$(TOP).v: $(C0_DIR)/stamps/synth.sha256
	rm -rf $@ $(C0_SYNTH_DIR)/stages
	mkdir -p $(C0_SYNTH_DIR)
	gatesyn tools/synth.tcl $(C0_SYNTH_DIR) $(C0_SDC) $(C0_RTL_FILES) 2> $(C0_SYNTH_DIR)/synth.log || { tail -20 $(C0_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]|PROOF-001' $(C0_SYNTH_DIR)/synth.log || true
	test -s $@

c0-equiv-synth: $(C0_SYNTH_DIR)/equiv/passed

$(C0_SYNTH_DIR)/stamps/equiv.sha256: $(C0_SYNTH_DIR)/$(TOP).v FORCE
	$(call write_stamp,eqcheck --version,tools/equiv.sh $(C0_SYNTH_DIR)/$(TOP).v $(C0_SYNTH_DIR)/$(TOP).ref.v)

$(C0_SYNTH_DIR)/equiv/passed: $(C0_SYNTH_DIR)/stamps/equiv.sha256
	rm -f $@
	tools/equiv.sh synthesis $(C0_SYNTH_DIR)/$(TOP).v $(C0_SYNTH_DIR) $(C0_SYNTH_DIR)/equiv
	touch $@

# Layout through placement with its reports and checks, then to GDS
c0-layout: c0-synth
	$(MAKE) --no-print-directory $(C0_LAYOUT_VARS) layout

c0-final: c0-synth
	$(MAKE) --no-print-directory $(C0_LAYOUT_VARS) layout-final

c0-early: c0-synth
	$(MAKE) --no-print-directory $(C0_LAYOUT_VARS) layout-early

c0-check: c0-synth
	$(MAKE) --no-print-directory $(C0_LAYOUT_VARS) layout-check

# Global route alone, to judge a floorplan before detailed routing
c0-grt: c0-synth
	$(MAKE) --no-print-directory $(C0_LAYOUT_VARS) $(C0_RESULTS)/5_1_grt.odb

# Proof of the final netlist against B1's RTL
c0-equiv: $(C0_DIR)/equiv/passed

$(C0_DIR)/stamps/equiv.sha256: $(C0_LAYOUT_DIR)/final.v $(C0_SYNTH_DIR)/$(TOP).v FORCE
	$(call write_stamp,eqcheck --version; gatesyn --version,tools/equiv.sh $(C0_LAYOUT_DIR)/final.v $(C0_SYNTH_DIR)/$(TOP).v $(C0_RTL_FILES))

$(C0_DIR)/equiv/passed: $(C0_DIR)/stamps/equiv.sha256
	rm -f $@
	tools/equiv.sh layout $(C0_LAYOUT_DIR)/final.v $(C0_SYNTH_DIR) $(C0_DIR)/equiv $(C0_RTL_FILES)
	touch $@

# Guides of a global route, for flow/c0/channel_demand.py
$(C0_DIR)/demand/a0.guide: $(LAYOUT_RESULTS)/5_1_grt.odb
	@mkdir -p $(dir $@)
	echo 'read_db $<; write_guides $@' > $(C0_DIR)/demand/write_a0_guides.tcl
	$(LAYPNR) -no_init -exit $(C0_DIR)/demand/write_a0_guides.tcl > $(C0_DIR)/demand/write_a0_guides.log 2>&1

$(C0_DIR)/demand/c0.guide: $(C0_RESULTS)/5_1_grt.odb
	@mkdir -p $(dir $@)
	echo 'read_db $<; write_guides $@' > $(C0_DIR)/demand/write_c0_guides.tcl
	$(LAYPNR) -no_init -exit $(C0_DIR)/demand/write_c0_guides.tcl > $(C0_DIR)/demand/write_c0_guides.log 2>&1
