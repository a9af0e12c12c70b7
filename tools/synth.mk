# Synthesis and equivalence with gatesyn and eqcheck

TOP := ginseng_hdc
SYNTH_DIR := build/synth
SYNTH_SDC := constraints/func.sdc
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_VIEWS := \
	$(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef \
	$(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef \
	$(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
	/opt/signoff/sdc.tcl
SYNTH_INPUTS := tools/synth.tcl $(SYNTH_SDC) $(RTL_FILES) $(KIT_VIEWS)
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

# Stamps hold the hashes of a stage's inputs and tool version. The recipe
# rewrites a stamp only when that content changes, so a stage is redone after
# a real change and never after a mere touch. Each writer takes a file of its
# own (the shell's PID), because the own checks of the three versions run side
# by side and refresh the same stamps.
define write_stamp
	@mkdir -p $(dir $@)
	@{ $(1); sha256sum $(2); } > $@.new.$$$$ && \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

.PHONY: synth equiv equiv-layout FORCE
FORCE:

synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/$(TOP).sdc

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call write_stamp,gatesyn --version,$(SYNTH_INPUTS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $@ $(SYNTH_DIR)/stages
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(RTL_FILES) 2> $(SYNTH_DIR)/synth.log || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]|PROOF-001' $(SYNTH_DIR)/synth.log || true
	test -s $@

$(SYNTH_DIR)/$(TOP).sdc: $(SYNTH_SDC) $(SYNTH_DIR)/inputs.sha256
	cp $(SYNTH_SDC) $@

# Equivalence of the synthesized netlist with the RTL
EQUIV_DIR := $(SYNTH_DIR)/equiv

equiv: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call write_stamp,eqcheck --version,tools/equiv.sh $(SYNTH_NETLIST) $(SYNTH_DIR)/$(TOP).ref.v $(SYNTH_DIR)/$(TOP).ref.v.boxes)

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha256
	rm -f $@
	tools/equiv.sh synthesis $(SYNTH_NETLIST) $(SYNTH_DIR) $(EQUIV_DIR)
	touch $@

# Equivalence of the layout's netlist, scan held off, with the RTL
LAYOUT_NETLIST ?= build/layout/$(TOP).v
EQUIV_LAYOUT_DIR := build/layout/equiv

equiv-layout: $(EQUIV_LAYOUT_DIR)/passed

$(EQUIV_LAYOUT_DIR)/inputs.sha256: $(LAYOUT_NETLIST) FORCE
	$(call write_stamp,eqcheck --version; gatesyn --version,tools/equiv.sh $(LAYOUT_NETLIST) $(SYNTH_NETLIST) $(RTL_FILES))

$(EQUIV_LAYOUT_DIR)/passed: $(EQUIV_LAYOUT_DIR)/inputs.sha256 $(SYNTH_NETLIST)
	rm -f $@
	tools/equiv.sh layout $(LAYOUT_NETLIST) $(SYNTH_DIR) $(EQUIV_LAYOUT_DIR) $(RTL_FILES)
	touch $@

.PHONY: clean
clean::
	rm -rf $(SYNTH_DIR)/stages $(EQUIV_DIR) $(EQUIV_LAYOUT_DIR)
	rm -f $(SYNTH_DIR)/$(TOP).* $(SYNTH_DIR)/*.txt $(SYNTH_DIR)/synth.log $(SYNTH_DIR)/inputs.sha256
