# E0, the 2,560-nozzle derivative: D0's function for a head of 2,560 nozzles
# on 512-word memories, in its own outline. Synthesis with gatesyn, layout
# with laypnr on the stock OpenROAD flow scripts, eqcheck proofs.
#
#   make e0            sources, synthesis and its proofs (against E0's RTL,
#                      and E0 built for 1,280 nozzles against D0's RTL),
#                      layout to GDS, and the proof of the final netlist
#   make e0-layout     the layout through placement, with its reports,
#                      picture and floorplan check
#   make e0-final      the layout to GDS
#
# E0's sources are D0's with eco/e0_size.patch applied last, in a copy under
# build/e0/src. A second copy, build/e0/src1280, holds the same sources with
# the head set back to 1,280 nozzles, the one line that the patch sets. The
# layout runs A0's stages (tools/layout.mk) in build/e0/layout with the
# settings and hooks of flow/e0/, D0's and C0's.

E0_CHANGE := e0_size
E0_DIR := build/e0
E0_SRC := $(E0_DIR)/src
E0_SRC_1280 := $(E0_DIR)/src1280
E0_WRAPPERS := sram_512x16.sv sram_512x64.sv
E0_RTL_NAMES := $(patsubst rtl/%,%,$(RTL_FILES))
E0_RTL_NAMES := $(patsubst sram_256x64.sv,sram_256x64.sv $(E0_WRAPPERS),$(E0_RTL_NAMES))
E0_RTL_FILES := $(addprefix $(E0_SRC)/rtl/,$(E0_RTL_NAMES))
E0_RTL_FILES_1280 := $(addprefix $(E0_SRC_1280)/rtl/,$(E0_RTL_NAMES))
E0_SDC := constraints/func.sdc
E0_SYNTH_DIR := $(E0_DIR)/synth
E0_SYNTH_DIR_1280 := $(E0_DIR)/synth1280
E0_LAYOUT_DIR := $(E0_DIR)/layout
E0_RESULTS := $(E0_LAYOUT_DIR)/results/ihp-sg13g2/ginseng_hdc/base
E0_SIGNOFF_CONFIG := signoff/ginseng_hdc_e0.toml
E0_MACROS := RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
E0_MACROS_1280 := RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
E0_MACRO_VIEWS := $(foreach macro,$(E0_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib $(KIT_REF)/sg13g2_sram/lef/$(macro).lef)
# Hooks by the stage that runs them: D0's and C0's, with E0's floorplan in
# place of theirs, E0's spare hooks, and the clock plan at the 512-word
# memories from placement on
E0_FLOORPLAN_SCRIPTS := $(sort $(filter-out flow/c0/macros.tcl,$(C0_FLOORPLAN_SCRIPTS)) $(wildcard flow/e0/macros*.tcl))
E0_PLACE_SCRIPTS := $(sort $(D0_PLACE_SCRIPTS) $(wildcard flow/e0/place*.tcl flow/e0/spare*.tcl flow/e0/clock_plan*.tcl))
E0_CTS_SCRIPTS := $(sort $(D0_CTS_SCRIPTS) $(wildcard flow/e0/pre_cts*.tcl flow/e0/clock_plan*.tcl flow/e0/cts*.tcl) flow/b0/port_buffers.tcl)
E0_CTS_ARGS := -sink_clustering_size 8 -max_skew 0.15 -latency_as_skew

E0_LAYOUT_VARS := LAYOUT_DIR=$(E0_LAYOUT_DIR) \
	LAYOUT_NETLIST_IN=$(E0_SYNTH_DIR)/$(TOP).v \
	LAYOUT_SDC=$(E0_SDC) \
	LAYOUT_CONFIG=flow/e0/config.mk \
	LAYOUT_CONFIG_FILES="flow/config.mk flow/c0/config.mk flow/d0/config.mk flow/e0/config.mk" \
	LAYOUT_FLOORPLAN_EXTRA="$(E0_FLOORPLAN_SCRIPTS)" \
	LAYOUT_PLACE_EXTRA="$(E0_PLACE_SCRIPTS)" \
	LAYOUT_CTS_EXTRA="$(E0_CTS_SCRIPTS)" \
	LAYOUT_SIGNOFF_CONFIG=$(E0_SIGNOFF_CONFIG) \
	LAYOUT_CTS_ARGS="$(E0_CTS_ARGS)"

.PHONY: e0 e0-sources e0-synth e0-equiv-synth e0-equiv-d0 e0-layout e0-final e0-equiv e0-early e0-check e0-grt

e0: e0-sources e0-synth e0-equiv-synth e0-equiv-d0 e0-layout e0-final e0-equiv

# Sources: D0's, then E0's change; and the same at 1,280 nozzles
e0-sources: $(E0_SRC)/applied $(E0_SRC_1280)/applied

$(E0_DIR)/stamps/sources.sha256: FORCE
	$(call write_stamp,echo changes $(ECO_ORDER) $(B1_CHANGE) $(D0_CHANGE) $(E0_CHANGE),$(RTL_FILES) $(sort $(wildcard tb/*.sv)) $(foreach change,$(ECO_ORDER) $(B1_CHANGE) $(D0_CHANGE) $(E0_CHANGE),eco/$(change).patch))

$(E0_SRC)/applied: $(E0_DIR)/stamps/sources.sha256
	rm -rf $(E0_SRC)
	mkdir -p $(E0_SRC)
	cp -r rtl tb $(E0_SRC)/
	for change in $(ECO_ORDER) $(B1_CHANGE) $(D0_CHANGE) $(E0_CHANGE); do \
		patch -d $(E0_SRC) -p1 -s --no-backup-if-mismatch < eco/$$change.patch || exit 1; \
	done
	! find $(E0_SRC) -name '*.rej' -o -name '*.orig' | grep .
	echo $(ECO_ORDER) $(B1_CHANGE) $(D0_CHANGE) $(E0_CHANGE) > $@

# The head's size stands on one line of the package; the copy must differ
# from E0's sources in that line alone
$(E0_SRC_1280)/applied: $(E0_SRC)/applied
	rm -rf $(E0_SRC_1280)
	cp -r $(E0_SRC) $(E0_SRC_1280)
	sed -i 's/^\(  localparam int NOZZLES = \)2560;$$/\11280;/' $(E0_SRC_1280)/rtl/ginseng_pkg.sv
	test "$$(diff $(E0_SRC)/rtl/ginseng_pkg.sv $(E0_SRC_1280)/rtl/ginseng_pkg.sv | grep -c '^[<>]')" -eq 2
	test "$$(diff -r $(E0_SRC) $(E0_SRC_1280) | grep -c '^[<>]')" -eq 2
	echo 1280 > $@

# Synthesis of E0's RTL against A0's constraints, and its proof
e0-synth: $(E0_SYNTH_DIR)/$(TOP).v

$(E0_DIR)/stamps/synth.sha256: $(E0_SRC)/applied FORCE
	$(call write_stamp,gatesyn --version,tools/synth.tcl $(E0_SDC) $(E0_RTL_FILES) $(KIT_VIEWS) $(E0_MACRO_VIEWS))

$(E0_SYNTH_DIR)/$(TOP).v: $(E0_DIR)/stamps/synth.sha256
	rm -rf $@ $(E0_SYNTH_DIR)/stages
	mkdir -p $(E0_SYNTH_DIR)
	SYNTH_MACROS="$(E0_MACROS)" gatesyn tools/synth.tcl $(E0_SYNTH_DIR) $(E0_SDC) $(E0_RTL_FILES) 2> $(E0_SYNTH_DIR)/synth.log || { tail -20 $(E0_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]|PROOF-001' $(E0_SYNTH_DIR)/synth.log || true
	test -s $@

e0-equiv-synth: $(E0_SYNTH_DIR)/equiv/passed

$(E0_SYNTH_DIR)/stamps/equiv.sha256: $(E0_SYNTH_DIR)/$(TOP).v FORCE
	$(call write_stamp,eqcheck --version,tools/equiv.sh $(E0_SYNTH_DIR)/$(TOP).v $(E0_SYNTH_DIR)/$(TOP).ref.v)

$(E0_SYNTH_DIR)/equiv/passed: $(E0_SYNTH_DIR)/stamps/equiv.sha256
	rm -f $@
	EQUIV_MACROS="$(E0_MACROS)" tools/equiv.sh synthesis $(E0_SYNTH_DIR)/$(TOP).v $(E0_SYNTH_DIR) $(E0_SYNTH_DIR)/equiv
	touch $@

# Proof that the change only sizes: E0's RTL built for 1,280 nozzles,
# synthesized, against D0's RTL
e0-equiv-d0: $(E0_DIR)/equiv_d0/passed

$(E0_DIR)/stamps/synth1280.sha256: $(E0_SRC_1280)/applied FORCE
	$(call write_stamp,gatesyn --version,tools/synth.tcl $(E0_SDC) $(E0_RTL_FILES_1280) $(KIT_VIEWS))

$(E0_SYNTH_DIR_1280)/$(TOP).v: $(E0_DIR)/stamps/synth1280.sha256
	rm -rf $@ $(E0_SYNTH_DIR_1280)/stages
	mkdir -p $(E0_SYNTH_DIR_1280)
	SYNTH_MACROS="$(E0_MACROS_1280)" gatesyn tools/synth.tcl $(E0_SYNTH_DIR_1280) $(E0_SDC) $(E0_RTL_FILES_1280) 2> $(E0_SYNTH_DIR_1280)/synth.log || { tail -20 $(E0_SYNTH_DIR_1280)/synth.log; exit 1; }
	test -s $@

$(E0_DIR)/stamps/equiv_d0.sha256: $(E0_SYNTH_DIR_1280)/$(TOP).v $(D0_SYNTH_DIR)/$(TOP).v FORCE
	$(call write_stamp,eqcheck --version,tools/equiv.sh $(E0_SYNTH_DIR_1280)/$(TOP).v $(D0_SYNTH_DIR)/$(TOP).ref.v)

$(E0_DIR)/equiv_d0/passed: $(E0_DIR)/stamps/equiv_d0.sha256
	rm -f $@
	tools/equiv.sh reference $(E0_SYNTH_DIR_1280)/$(TOP).v $(D0_SYNTH_DIR) $(E0_DIR)/equiv_d0
	touch $@

# Layout through placement with its reports and checks, then to GDS
e0-layout: e0-synth
	$(MAKE) --no-print-directory $(E0_LAYOUT_VARS) layout

e0-final: e0-synth
	$(MAKE) --no-print-directory $(E0_LAYOUT_VARS) layout-final

e0-early: e0-synth
	$(MAKE) --no-print-directory $(E0_LAYOUT_VARS) layout-early

e0-check: e0-synth
	$(MAKE) --no-print-directory $(E0_LAYOUT_VARS) layout-check

# Global route alone, to judge a change before detailed routing
e0-grt: e0-synth
	$(MAKE) --no-print-directory $(E0_LAYOUT_VARS) $(E0_RESULTS)/5_1_grt.odb

# Proof of the final netlist against E0's RTL
e0-equiv: $(E0_DIR)/equiv/passed

$(E0_DIR)/stamps/equiv.sha256: $(E0_LAYOUT_DIR)/final.v $(E0_SYNTH_DIR)/$(TOP).v FORCE
	$(call write_stamp,eqcheck --version; gatesyn --version,tools/equiv.sh $(E0_LAYOUT_DIR)/final.v $(E0_SYNTH_DIR)/$(TOP).v $(E0_RTL_FILES))

$(E0_DIR)/equiv/passed: $(E0_DIR)/stamps/equiv.sha256
	rm -f $@
	EQUIV_MACROS="$(E0_MACROS)" tools/equiv.sh layout $(E0_LAYOUT_DIR)/final.v $(E0_SYNTH_DIR) $(E0_DIR)/equiv $(E0_RTL_FILES)
	touch $@
