# Hand-off views from the final layout
#
# The views are written by OpenROAD from the final DEF, since it cannot read
# the router's database. Each view is redone when the content of its inputs
# changes (stamps as in tools/synth.mk), never after a mere touch.

HANDOFF_DIR := build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_LAYOUT := build/layout
HANDOFF_THREADS := 4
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
	/opt/signoff/sdc.tcl
HANDOFF_VIEW_INPUTS := $(HANDOFF_LAYOUT)/final.def constraints/func.sdc flow/handoff.tcl tools/handoff.mk $(HANDOFF_KIT_VIEWS)
HANDOFF_VIEWS := \
	$(HANDOFF_DIR)/ginseng_hdc.gds \
	$(HANDOFF_DIR)/ginseng_hdc.v \
	$(HANDOFF_DIR)/func.sdc \
	$(HANDOFF_DIR)/shift.sdc \
	$(HANDOFF_DIR)/ginseng_hdc.lef \
	$(HANDOFF_DIR)/ginseng_hdc_slow.lib \
	$(HANDOFF_DIR)/ginseng_hdc_typ.lib \
	$(HANDOFF_DIR)/ginseng_hdc_fast.lib \
	$(HANDOFF_DIR)/ginseng_hdc_slow.spef \
	$(HANDOFF_DIR)/ginseng_hdc_fast.spef

define handoff_stamp
	@mkdir -p $(dir $@)
	@{ $(1); sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# One session for each corner, with only that corner's views loaded
define handoff_corner
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_CORNER=$(1) HANDOFF_PARASITICS=$(abspath $(2)) HANDOFF_LEF=$(3) \
	HANDOFF_DEF=$(abspath $(HANDOFF_LAYOUT)/final.def) HANDOFF_SDC=$(abspath $(HANDOFF_WORK)/timing.sdc) \
	HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
		openroad -no_init -threads $(HANDOFF_THREADS) -exit flow/handoff.tcl > $(HANDOFF_WORK)/$(1).log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/$(1).log; exit 1; }
	@! grep -E '^(\[ERROR|Error)|^\[WARNING STA-[0-9]+\].*(not found|matches nothing|no objects)' $(HANDOFF_WORK)/$(1).log
endef

.PHONY: handoff

handoff: $(HANDOFF_WORK)/checked

# Stamps
$(HANDOFF_WORK)/stamps/views.sha256: $(HANDOFF_VIEW_INPUTS) FORCE
	$(call handoff_stamp,openroad -version 2>&1 | head -1,$(HANDOFF_VIEW_INPUTS))

HANDOFF_COPY_STAMPS := $(foreach name,gds netlist func shift,$(HANDOFF_WORK)/stamps/$(name).sha256)

$(HANDOFF_COPY_STAMPS): $(HANDOFF_WORK)/stamps/%.sha256: FORCE
	$(call handoff_stamp,true,$(HANDOFF_SOURCE_$*))

HANDOFF_SOURCE_gds := $(HANDOFF_LAYOUT)/final.gds
HANDOFF_SOURCE_netlist := $(HANDOFF_LAYOUT)/final.v
HANDOFF_SOURCE_func := constraints/func.sdc
HANDOFF_SOURCE_shift := constraints/shift.sdc

$(HANDOFF_WORK)/stamps/gds.sha256: $(HANDOFF_LAYOUT)/final.gds
$(HANDOFF_WORK)/stamps/netlist.sha256: $(HANDOFF_LAYOUT)/final.v

# Layout, final netlist and constraints, as they are
$(HANDOFF_DIR)/ginseng_hdc.gds: $(HANDOFF_WORK)/stamps/gds.sha256
	cp $(HANDOFF_SOURCE_gds) $@

$(HANDOFF_DIR)/ginseng_hdc.v: $(HANDOFF_WORK)/stamps/netlist.sha256
	cp $(HANDOFF_SOURCE_netlist) $@

$(HANDOFF_DIR)/%.sdc: $(HANDOFF_WORK)/stamps/%.sha256
	cp $(HANDOFF_SOURCE_$*) $@

# Constraints for the timing views
# write_timing_model counts the clock port's driving cell into every arc, so
# the views are written without the drivers, which the chip's own netlist
# supplies. With dac_clk declared at its own port, the views gave that port
# arcs from itself, which Liberty readers drop; without the declaration and
# the DAC outputs' delays against it, dac_clk and dac_sample get arcs from
# core_clk, and the chip declares dac_clk at the block's pin as
# constraints/func.sdc does.
$(HANDOFF_WORK)/timing.sdc: $(HANDOFF_WORK)/stamps/views.sha256
	sed -e '/^set_driving_cell/d' -e '/create_generated_clock -name dac_clk/d' \
		-e '/get_clocks dac_clk/d' -e '/-clock dac_clk/d' constraints/func.sdc > $@
	@! grep -v '^#' $@ | grep -q -e set_driving_cell -e dac_clk

# Abstract, timing views and parasitics; the typical parasitics serve its
# timing view only
$(HANDOFF_DIR)/ginseng_hdc_slow.lib $(HANDOFF_DIR)/ginseng_hdc_slow.spef $(HANDOFF_DIR)/ginseng_hdc.lef &: \
		$(HANDOFF_WORK)/stamps/views.sha256 $(HANDOFF_WORK)/timing.sdc
	$(call handoff_corner,slow,$(HANDOFF_DIR)/ginseng_hdc_slow.spef,1)

$(HANDOFF_DIR)/ginseng_hdc_typ.lib: $(HANDOFF_WORK)/stamps/views.sha256 $(HANDOFF_WORK)/timing.sdc
	$(call handoff_corner,typ,$(HANDOFF_WORK)/ginseng_hdc_typ.spef,0)

$(HANDOFF_DIR)/ginseng_hdc_fast.lib $(HANDOFF_DIR)/ginseng_hdc_fast.spef &: \
		$(HANDOFF_WORK)/stamps/views.sha256 $(HANDOFF_WORK)/timing.sdc
	$(call handoff_corner,fast,$(HANDOFF_DIR)/ginseng_hdc_fast.spef,0)

# Every view read back; sizes and figures in the summary
$(HANDOFF_WORK)/checked: $(HANDOFF_VIEWS) flow/handoff_check.tcl
	rm -f $@
	HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_DEF=$(abspath $(HANDOFF_LAYOUT)/final.def) HANDOFF_REPORTS=$(abspath $(HANDOFF_WORK)) \
		openroad -no_init -threads $(HANDOFF_THREADS) -exit flow/handoff_check.tcl > $(HANDOFF_WORK)/check.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/check.log; exit 1; }
	@grep -q '^views: all read back' $(HANDOFF_WORK)/check.log
	@{ grep -E '^(abstract|timing view [a-z]+|parasitics [a-z]+|views):' $(HANDOFF_WORK)/check.log; \
	  cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_VIEWS)) | awk '{print $$5, $$9}'; } | tee $(HANDOFF_WORK)/summary.txt
	@touch $@
