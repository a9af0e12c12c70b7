# Hand-off views and reports of A0, A1, B0, B1, C0, D0, E0 and E1
#
# make handoff-views writes each revision's views and scan chain order and
# reads them back, with no sign-off run. make handoff adds the sign-off,
# idle-power and IR reports of each revision and the base-layer XORs, so it
# runs after the sign-off runs and the own checks of every revision.
# HANDOFF_REVISIONS=a0 limits either target to A0, and HANDOFF_REVISIONS=b0
# or c0 to that revision (with A0's abstract, which both are held to).
#
# The views are written by OpenROAD from each revision's final DEF, since it
# cannot read the router's database. Each view is redone when the content of
# its inputs changes (stamps as in tools/synth.mk), never after a mere touch.

HANDOFF_DIR := build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_THREADS := 4
HANDOFF_REVISIONS ?= a0 a1 b0 b1 c0 d0 e0 e1
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_KIT_VIEWS := \
	$(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef \
	$(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(HANDOFF_PLATFORM)/rcx_patterns.rules \
	$(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(wildcard $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x*_c2_bm_bist.lef) \
	$(wildcard $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x*_c2_bm_bist_*.lib) \
	$(wildcard $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_512x*_c2_bm_bist.lef) \
	$(wildcard $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x*_c2_bm_bist_*.lib) \
	/opt/signoff/sdc.tcl
HANDOFF_VIEW_INPUTS := flow/handoff.tcl tools/handoff.mk $(HANDOFF_KIT_VIEWS)
HANDOFF_SCAN_INPUTS := flow/scan_order.tcl flow/scan.tcl
HANDOFF_VIEW_NAMES := ginseng_hdc.gds ginseng_hdc.v func.sdc shift.sdc ginseng_hdc.lef \
	ginseng_hdc_slow.lib ginseng_hdc_typ.lib ginseng_hdc_fast.lib \
	ginseng_hdc_slow.spef ginseng_hdc_fast.spef scan_chains.txt

# Each revision's final layout, functional constraints, sign-off run and
# idle-power log, the revision that it is held to, and what is compared with
# that one: the abstract's outline, pins and pin order, the timing views'
# pins, arcs and tables, and the scan order. A1 is A0 in other metal and is
# held to all three. B0 is a layout of its own in A0's footprint and is held
# to the abstract alone. C0 is a layout of its own in a smaller outline, with
# its pins at other places, and is held to A0's ports, pin sides and pin
# order alone. D0 is a layout of its own in C0's footprint and is held to
# C0's abstract. E0 is a layout of its own in its own outline and is held to
# D0's ports, pin sides and pin order alone. E1 is E0 in other metal and is
# held to all three of E0's.
HANDOFF_LAYOUT_a0 := build/layout
HANDOFF_LAYOUT_a1 := build/a1
HANDOFF_LAYOUT_b0 := build/b0/layout
HANDOFF_LAYOUT_b1 := build/b1
HANDOFF_LAYOUT_c0 := build/c0/layout
HANDOFF_LAYOUT_d0 := build/d0/layout
HANDOFF_LAYOUT_e0 := build/e0/layout
HANDOFF_LAYOUT_e1 := build/e1
HANDOFF_FUNC_SDC_a0 := constraints/func.sdc
HANDOFF_FUNC_SDC_a1 := constraints/func.sdc
HANDOFF_FUNC_SDC_b0 := constraints/b0_func.sdc
HANDOFF_FUNC_SDC_b1 := constraints/b0_func.sdc
HANDOFF_FUNC_SDC_c0 := constraints/func.sdc
HANDOFF_FUNC_SDC_d0 := constraints/func.sdc
HANDOFF_FUNC_SDC_e0 := constraints/func.sdc
HANDOFF_FUNC_SDC_e1 := constraints/func.sdc
HANDOFF_SIGNOFF_a0 ?= build/signoff/ginseng_hdc
HANDOFF_SIGNOFF_a1 ?= build/signoff/ginseng_hdc_a1
HANDOFF_SIGNOFF_b0 ?= build/signoff/ginseng_hdc_b0
HANDOFF_SIGNOFF_b1 ?= build/signoff/ginseng_hdc_b1
HANDOFF_SIGNOFF_c0 ?= build/signoff/ginseng_hdc_c0
HANDOFF_SIGNOFF_d0 ?= build/signoff/ginseng_hdc_d0
HANDOFF_SIGNOFF_e0 ?= build/signoff/ginseng_hdc_e0
HANDOFF_SIGNOFF_e1 ?= build/signoff/ginseng_hdc_e1
HANDOFF_IDLE_POWER_a0 ?= build/power/idle_power.log
HANDOFF_IDLE_POWER_a1 ?= build/a1/power/idle_power.log
HANDOFF_IDLE_POWER_b0 ?= build/b0/power/idle_power.log
HANDOFF_IDLE_POWER_b1 ?= build/b1/power/idle_power.log
HANDOFF_IDLE_POWER_c0 ?= build/c0/power/idle_power.log
HANDOFF_IDLE_POWER_d0 ?= build/d0/power/idle_power.log
HANDOFF_IDLE_POWER_e0 ?= build/e0/power/idle_power.log
HANDOFF_IDLE_POWER_e1 ?= build/e1/power/idle_power.log
HANDOFF_REFERENCE_a0 :=
HANDOFF_REFERENCE_a1 := a0
HANDOFF_REFERENCE_b0 := a0
HANDOFF_REFERENCE_b1 := b0
HANDOFF_REFERENCE_c0 := a0
HANDOFF_REFERENCE_d0 := c0
HANDOFF_REFERENCE_e0 := d0
HANDOFF_REFERENCE_e1 := e0
HANDOFF_COMPARE_a1 := abstract timing scan
HANDOFF_COMPARE_b0 := abstract
HANDOFF_COMPARE_b1 := abstract timing scan
HANDOFF_COMPARE_c0 := ports
HANDOFF_COMPARE_d0 := abstract
HANDOFF_COMPARE_e0 := ports
HANDOFF_COMPARE_e1 := abstract timing scan
HANDOFF_REFERENCE_VIEWS_a1 := $(HANDOFF_VIEW_NAMES)
HANDOFF_REFERENCE_VIEWS_b0 := ginseng_hdc.lef
HANDOFF_REFERENCE_VIEWS_b1 := $(HANDOFF_VIEW_NAMES)
HANDOFF_REFERENCE_VIEWS_c0 := ginseng_hdc.lef
HANDOFF_REFERENCE_VIEWS_d0 := ginseng_hdc.lef
HANDOFF_REFERENCE_VIEWS_e0 := ginseng_hdc.lef
HANDOFF_REFERENCE_VIEWS_e1 := $(HANDOFF_VIEW_NAMES)

# Constraints that the timing views are written with, one file for each
# functional SDC
HANDOFF_TIMING_SDC_a0 := $(HANDOFF_WORK)/timing.sdc
HANDOFF_TIMING_SDC_a1 := $(HANDOFF_WORK)/timing.sdc
HANDOFF_TIMING_SDC_b0 := $(HANDOFF_WORK)/b0/timing.sdc
HANDOFF_TIMING_SDC_b1 := $(HANDOFF_WORK)/b0/timing.sdc
HANDOFF_TIMING_SDC_c0 := $(HANDOFF_WORK)/timing.sdc
HANDOFF_TIMING_SDC_d0 := $(HANDOFF_WORK)/timing.sdc
HANDOFF_TIMING_SDC_e0 := $(HANDOFF_WORK)/timing.sdc
HANDOFF_TIMING_SDC_e1 := $(HANDOFF_WORK)/timing.sdc

define handoff_stamp
	@mkdir -p $(dir $@)
	@{ $(1); sha256sum $(2); } > $@.new.$$$$ && \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

# One session for each corner, with only that corner's views loaded
# (revision, corner, parasitics file, 1 where the abstract is written)
define handoff_corner
	@mkdir -p $(HANDOFF_WORK)/$(1)
	HANDOFF_CORNER=$(2) HANDOFF_PARASITICS=$(abspath $(3)) HANDOFF_LEF=$(4) \
	HANDOFF_DEF=$(abspath $(HANDOFF_LAYOUT_$(1))/final.def) HANDOFF_SDC=$(abspath $(HANDOFF_TIMING_SDC_$(1))) \
	HANDOFF_DIR=$(abspath $(HANDOFF_DIR)/$(1)) \
		openroad -no_init -threads $(HANDOFF_THREADS) -exit flow/handoff.tcl > $(HANDOFF_WORK)/$(1)/$(2).log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/$(1)/$(2).log; exit 1; }
	@! grep -E '^(\[ERROR|Error)|^\[WARNING STA-[0-9]+\].*(not found|matches nothing|no objects)' $(HANDOFF_WORK)/$(1)/$(2).log
endef

.PHONY: handoff handoff-views

handoff-views: $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF_WORK)/$(revision)/checked)

# Each XOR needs both revisions
HANDOFF_XOR := $(if $(filter a0,$(HANDOFF_REVISIONS)),$(if $(filter a1,$(HANDOFF_REVISIONS)),$(HANDOFF_DIR)/base_layer_xor.txt)) \
	$(if $(filter b0,$(HANDOFF_REVISIONS)),$(if $(filter b1,$(HANDOFF_REVISIONS)),$(HANDOFF_DIR)/b1_base_layer_xor.txt)) \
	$(if $(filter e0,$(HANDOFF_REVISIONS)),$(if $(filter e1,$(HANDOFF_REVISIONS)),$(HANDOFF_DIR)/e1_base_layer_xor.txt))

handoff: handoff-views $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF_WORK)/$(revision)/reports.txt) $(HANDOFF_XOR)
	@for revision in $(HANDOFF_REVISIONS); do \
		echo "== $$revision"; cat $(HANDOFF_WORK)/$$revision/summary.txt $(HANDOFF_WORK)/$$revision/reports.txt; \
	done
	@$(if $(strip $(HANDOFF_XOR)),grep -E '^(pass|FAIL) ' $(HANDOFF_XOR),true)

# Constraints for the timing views, from a functional SDC
# write_timing_model counts the clock port's driving cell into every arc, so
# the views are written without the drivers, which the chip's own netlist
# supplies. With dac_clk declared at its own port, the views gave that port
# arcs from itself, which Liberty readers drop; without the declaration and
# the DAC outputs' delays against it, dac_clk and dac_sample get arcs from
# core_clk, and the chip declares dac_clk at the block's pin as
# constraints/func.sdc does.
define handoff_timing_sdc

$(dir $(1))stamps/timing_sdc.sha256: FORCE
	$$(call handoff_stamp,true,$(2) tools/handoff.mk)

$(1): $(dir $(1))stamps/timing_sdc.sha256
	sed -e '/^set_driving_cell/d' -e '/create_generated_clock -name dac_clk/d' \
		-e '/get_clocks dac_clk/d' -e '/-clock dac_clk/d' $(2) > $$@
	@! grep -v '^#' $$@ | grep -q -e set_driving_cell -e dac_clk

endef

$(eval $(call handoff_timing_sdc,$(HANDOFF_WORK)/timing.sdc,constraints/func.sdc))
$(eval $(call handoff_timing_sdc,$(HANDOFF_WORK)/b0/timing.sdc,constraints/b0_func.sdc))

# Views, order and reports of one revision
define handoff_revision

# Stamps
$(HANDOFF_WORK)/$(1)/stamps/views.sha256: $(HANDOFF_LAYOUT_$(1))/final.def $(HANDOFF_FUNC_SDC_$(1)) $(HANDOFF_VIEW_INPUTS) FORCE
	$$(call handoff_stamp,openroad -version 2>&1 | head -1,$(HANDOFF_LAYOUT_$(1))/final.def $(HANDOFF_FUNC_SDC_$(1)) $(HANDOFF_VIEW_INPUTS))

$(HANDOFF_WORK)/$(1)/stamps/scan.sha256: $(HANDOFF_LAYOUT_$(1))/final.def FORCE
	$$(call handoff_stamp,openroad -version 2>&1 | head -1,$(HANDOFF_LAYOUT_$(1))/final.def $(HANDOFF_SCAN_INPUTS))

HANDOFF_SOURCE_$(1)_gds := $(HANDOFF_LAYOUT_$(1))/final.gds
HANDOFF_SOURCE_$(1)_netlist := $(HANDOFF_LAYOUT_$(1))/final.v
HANDOFF_SOURCE_$(1)_func := $(HANDOFF_FUNC_SDC_$(1))
HANDOFF_SOURCE_$(1)_shift := constraints/shift.sdc

$(foreach name,gds netlist func shift,$(HANDOFF_WORK)/$(1)/stamps/$(name).sha256): $(HANDOFF_WORK)/$(1)/stamps/%.sha256: FORCE
	$$(call handoff_stamp,true,$$(HANDOFF_SOURCE_$(1)_$$*))

$(HANDOFF_WORK)/$(1)/stamps/gds.sha256: $(HANDOFF_LAYOUT_$(1))/final.gds
$(HANDOFF_WORK)/$(1)/stamps/netlist.sha256: $(HANDOFF_LAYOUT_$(1))/final.v

# Layout, final netlist and constraints, as they are
$(HANDOFF_DIR)/$(1)/ginseng_hdc.gds: $(HANDOFF_WORK)/$(1)/stamps/gds.sha256
	@mkdir -p $$(dir $$@)
	cp $$(HANDOFF_SOURCE_$(1)_gds) $$@

$(HANDOFF_DIR)/$(1)/ginseng_hdc.v: $(HANDOFF_WORK)/$(1)/stamps/netlist.sha256
	@mkdir -p $$(dir $$@)
	cp $$(HANDOFF_SOURCE_$(1)_netlist) $$@

$(HANDOFF_DIR)/$(1)/%.sdc: $(HANDOFF_WORK)/$(1)/stamps/%.sha256
	@mkdir -p $$(dir $$@)
	cp $$(HANDOFF_SOURCE_$(1)_$$*) $$@

# Abstract, timing views and parasitics; the typical parasitics serve its
# timing view only
$(HANDOFF_DIR)/$(1)/ginseng_hdc_slow.lib $(HANDOFF_DIR)/$(1)/ginseng_hdc_slow.spef $(HANDOFF_DIR)/$(1)/ginseng_hdc.lef &: \
		$(HANDOFF_WORK)/$(1)/stamps/views.sha256 $(HANDOFF_TIMING_SDC_$(1))
	$$(call handoff_corner,$(1),slow,$(HANDOFF_DIR)/$(1)/ginseng_hdc_slow.spef,1)

$(HANDOFF_DIR)/$(1)/ginseng_hdc_typ.lib: $(HANDOFF_WORK)/$(1)/stamps/views.sha256 $(HANDOFF_TIMING_SDC_$(1))
	$$(call handoff_corner,$(1),typ,$(HANDOFF_WORK)/$(1)/ginseng_hdc_typ.spef,0)

$(HANDOFF_DIR)/$(1)/ginseng_hdc_fast.lib $(HANDOFF_DIR)/$(1)/ginseng_hdc_fast.spef &: \
		$(HANDOFF_WORK)/$(1)/stamps/views.sha256 $(HANDOFF_TIMING_SDC_$(1))
	$$(call handoff_corner,$(1),fast,$(HANDOFF_DIR)/$(1)/ginseng_hdc_fast.spef,0)

# Scan chain order, every flop from scan_in to scan_out
$(HANDOFF_DIR)/$(1)/scan_chains.txt: $(HANDOFF_WORK)/$(1)/stamps/scan.sha256
	@mkdir -p $$(dir $$@)
	SCAN_ORDER_DEF=$(HANDOFF_LAYOUT_$(1))/final.def SCAN_ORDER_REVISION=$(1) SCAN_ORDER_FILE=$(abspath $$@) \
		openroad -no_init -threads $(HANDOFF_THREADS) -exit flow/scan_order.tcl > $(HANDOFF_WORK)/$(1)/scan_order.log 2>&1 \
		|| { grep '^FAIL' $(HANDOFF_WORK)/$(1)/scan_order.log || tail -20 $(HANDOFF_WORK)/$(1)/scan_order.log; exit 1; }
	test -s $$@

# Every view read back, and held to the reference revision's; sizes and
# figures in the summary
$(HANDOFF_WORK)/$(1)/checked: $(addprefix $(HANDOFF_DIR)/$(1)/,$(HANDOFF_VIEW_NAMES)) flow/handoff_check.tcl \
		$(if $(HANDOFF_REFERENCE_$(1)),$(addprefix $(HANDOFF_DIR)/$(HANDOFF_REFERENCE_$(1))/,$(HANDOFF_REFERENCE_VIEWS_$(1))))
	rm -f $$@
	HANDOFF_DIR=$(abspath $(HANDOFF_DIR)/$(1)) HANDOFF_DEF=$(abspath $(HANDOFF_LAYOUT_$(1))/final.def) \
	HANDOFF_REPORTS=$(abspath $(HANDOFF_WORK)/$(1)) \
	HANDOFF_REFERENCE=$(if $(HANDOFF_REFERENCE_$(1)),$(abspath $(HANDOFF_DIR)/$(HANDOFF_REFERENCE_$(1)))) \
	HANDOFF_COMPARE="$(HANDOFF_COMPARE_$(1))" \
		openroad -no_init -threads $(HANDOFF_THREADS) -exit flow/handoff_check.tcl > $(HANDOFF_WORK)/$(1)/check.log 2>&1 \
		|| { grep '^FAIL' $(HANDOFF_WORK)/$(1)/check.log || tail -20 $(HANDOFF_WORK)/$(1)/check.log; exit 1; }
	@grep -q '^views: all read back' $(HANDOFF_WORK)/$(1)/check.log
	@{ grep -E '^(abstract|ports|timing view [a-z]+|scan order|sram test pins|parasitics [a-z]+|views)' $(HANDOFF_WORK)/$(1)/check.log; \
	  grep '^chain ' $(HANDOFF_DIR)/$(1)/scan_chains.txt; \
	  cd $(HANDOFF_DIR)/$(1) && ls -l $(HANDOFF_VIEW_NAMES) | awk '{print $$$$5, $$$$9}'; } | tee $(HANDOFF_WORK)/$(1)/summary.txt
	@touch $$@

# Sign-off, idle-power and IR reports, copied only from a sign-off run made
# on the present layout
$(HANDOFF_WORK)/$(1)/reports.txt: $(HANDOFF_LAYOUT_$(1))/final.def flow/handoff_reports.py FORCE
	@mkdir -p $$(dir $$@)
	@rm -f $$@
	@python3 flow/handoff_reports.py --run $(HANDOFF_SIGNOFF_$(1)) --layout $(HANDOFF_LAYOUT_$(1))/final.def \
		--idle-power $(HANDOFF_IDLE_POWER_$(1)) --out $(HANDOFF_DIR)/$(1)/reports > $$@.new \
		|| { cat $$@.new; rm -f $$@.new; \
		     echo "make handoff: the reports of $(1) are not ready (sign-off run $(HANDOFF_SIGNOFF_$(1)), idle-power log $(HANDOFF_IDLE_POWER_$(1)))" >&2; \
		     exit 1; }
	@mv $$@.new $$@

endef

$(foreach revision,a0 a1 b0 b1 c0 d0 e0 e1,$(eval $(call handoff_revision,$(revision))))

# Base-layer XOR of A1 against A0, from make base-layer-xor, which compares
# the final GDS files that the hand-off copies
$(HANDOFF_DIR)/base_layer_xor.txt: build/a1/base_layer_xor.txt $(HANDOFF_DIR)/a0/ginseng_hdc.gds $(HANDOFF_DIR)/a1/ginseng_hdc.gds
	cmp -s $(HANDOFF_LAYOUT_a0)/final.gds $(HANDOFF_DIR)/a0/ginseng_hdc.gds && cmp -s $(HANDOFF_LAYOUT_a1)/final.gds $(HANDOFF_DIR)/a1/ginseng_hdc.gds \
		|| { echo "make handoff: the XOR compared other GDS files than the hand-off holds" >&2; exit 1; }
	cp $< $@

# Base-layer XOR of B1 against B0, from make b1-base-layer-xor
$(HANDOFF_DIR)/b1_base_layer_xor.txt: build/b1/base_layer_xor.txt $(HANDOFF_DIR)/b0/ginseng_hdc.gds $(HANDOFF_DIR)/b1/ginseng_hdc.gds
	cmp -s $(HANDOFF_LAYOUT_b0)/final.gds $(HANDOFF_DIR)/b0/ginseng_hdc.gds && cmp -s $(HANDOFF_LAYOUT_b1)/final.gds $(HANDOFF_DIR)/b1/ginseng_hdc.gds \
		|| { echo "make handoff: the XOR compared other GDS files than the hand-off holds" >&2; exit 1; }
	cp $< $@

# Base-layer XOR of E1 against E0, from make e1-base-layer-xor
$(HANDOFF_DIR)/e1_base_layer_xor.txt: build/e1/base_layer_xor.txt $(HANDOFF_DIR)/e0/ginseng_hdc.gds $(HANDOFF_DIR)/e1/ginseng_hdc.gds
	cmp -s $(HANDOFF_LAYOUT_e0)/final.gds $(HANDOFF_DIR)/e0/ginseng_hdc.gds && cmp -s $(HANDOFF_LAYOUT_e1)/final.gds $(HANDOFF_DIR)/e1/ginseng_hdc.gds \
		|| { echo "make handoff: the XOR compared other GDS files than the hand-off holds" >&2; exit 1; }
	cp $< $@
