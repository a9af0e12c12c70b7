# Layout with laypnr on the stock OpenROAD flow scripts
#
# The layout's own settings and scripts are in flow/. This include runs them
# stage by stage. A stage is redone when the content of its inputs changes
# (stamps as in tools/synth.mk), never after a mere touch, because the stock
# makefile itself would redo every stage on each call.

LAYOUT_DIR := build/layout
DESIGN_TOP := ginseng_hdc
LAYOUT_NETLIST_IN ?= build/synth/ginseng_hdc.v
LAYOUT_SDC ?= constraints/func.sdc
# Settings of the layout, and every file that they read, for the stamps; a
# grade with its own settings and hooks names them here (tools/b0.mk)
LAYOUT_CONFIG ?= flow/config.mk
LAYOUT_CONFIG_FILES ?= flow/config.mk
LAYOUT_FLOORPLAN_EXTRA ?=
LAYOUT_PLACE_EXTRA ?=
LAYOUT_CTS_EXTRA ?=
LAYOUT_GRT_EXTRA ?=
LAYOUT_ROUTE_EXTRA ?=
LAYOUT_SIGNOFF_CONFIG ?= signoff/ginseng_hdc.toml
LAYOUT_THREADS := 8
LAYOUT_RESULTS := $(LAYOUT_DIR)/results/ihp-sg13g2/ginseng_hdc/base
LAYOUT_LOGS := $(LAYOUT_DIR)/logs/ihp-sg13g2/ginseng_hdc/base
LAYOUT_REPORTS := $(LAYOUT_DIR)/summary
LAYPNR := /usr/local/bin/laypnr

# laypnr's tree builder spends skew on data paths unless -max_skew bounds it,
# and port registers must stay near the mean arrival. Its arguments replace
# the flow's CTS_CLUSTER_SIZE, which they repeat. It also needs no
# CTS_BUF_DISTANCE on this kit: one of 100 um deepened the tree to 36 levels
# and 2.5 ns.
LAYOUT_CTS_ARGS ?= -sink_clustering_size 8 -max_skew 0.15

LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(LAYOUT_CONFIG)) \
	WORK_HOME=$(abspath $(LAYOUT_DIR)) \
	SDC_FILE=$(abspath $(LAYOUT_SDC)) \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(LAYOUT_THREADS) \
	CTS_ARGS="$(LAYOUT_CTS_ARGS)"

# Runs a stage's step of the stock flow and records its time
define layout_step
	@mkdir -p $(LAYOUT_REPORTS)
	@start=$$(date +%s); \
	$(LAYOUT_FLOW) $(1) > $(LAYOUT_DIR)/$(2).log 2>&1 || { tail -40 $(LAYOUT_DIR)/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(LAYOUT_REPORTS)/run_times.txt
endef

define layout_stamp
	@mkdir -p $(dir $@)
	@{ $(LAYPNR) -version 2>&1 | head -1; $(if $(2),echo '$(2)';) sha256sum $(1); } > $@.new.$$$$ && \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

FLOORPLAN_SCRIPTS := $(LAYOUT_CONFIG_FILES) flow/tracks.tcl flow/fastroute.tcl flow/floorplan.tcl flow/scan.tcl flow/clock_gates.tcl \
	flow/macros.tcl flow/pins.tcl flow/pdn.tcl $(LAYOUT_FLOORPLAN_EXTRA)
PLACE_SCRIPTS := $(LAYOUT_CONFIG_FILES) flow/place.tcl flow/scan.tcl flow/spares.tcl $(LAYOUT_PLACE_EXTRA)
REPORT_SCRIPTS := flow/report.tcl
CTS_SCRIPTS := $(LAYOUT_CONFIG_FILES) flow/cts.tcl $(LAYOUT_SDC) $(LAYOUT_CTS_EXTRA)
GLOBAL_ROUTE_SCRIPTS := $(LAYOUT_CONFIG_FILES) flow/fastroute.tcl flow/global_route.tcl $(LAYOUT_GRT_EXTRA)
ROUTE_SCRIPTS := $(LAYOUT_CONFIG_FILES) flow/decaps.tcl $(LAYOUT_ROUTE_EXTRA)

.PHONY: layout layout-floorplan layout-place layout-report layout-picture layout-check layout-early FORCE
.PHONY: layout-cts layout-route layout-final

layout: layout-place layout-picture layout-report layout-check
layout-floorplan: $(LAYOUT_DIR)/floorplan.def
layout-place: $(LAYOUT_DIR)/placed.def
layout-report: $(LAYOUT_REPORTS)/placed.passed
layout-picture: $(LAYOUT_DIR)/placed.png
layout-cts: $(LAYOUT_RESULTS)/4_cts.odb
layout-route: $(LAYOUT_RESULTS)/5_route.odb
layout-final: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.png

# Netlist and constraints
$(LAYOUT_DIR)/stamps/synth.sha256: $(LAYOUT_NETLIST_IN) FORCE
	$(call layout_stamp,$(LAYOUT_NETLIST_IN) $(LAYOUT_SDC) $(LAYOUT_CONFIG_FILES))

# The stock flow takes the netlist from its own synthesis results, so the
# netlist and constraints are copied there under its names.
$(LAYOUT_RESULTS)/1_synth.odb: $(LAYOUT_DIR)/stamps/synth.sha256
	@mkdir -p $(LAYOUT_RESULTS)
	cp $(LAYOUT_NETLIST_IN) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(call layout_step,do-1_synth,1_synth)
	@test -s $(LAYOUT_LOGS)/1_synth.log
	@! grep -E '^\[WARNING STA-[0-9]+\].*(not found|matches nothing|no objects|does nothing)' $(LAYOUT_LOGS)/1_synth.log

# Floorplan: outline, scan flops, macros, pins, grid
$(LAYOUT_DIR)/stamps/floorplan.sha256: FORCE
	$(call layout_stamp,$(FLOORPLAN_SCRIPTS))

$(LAYOUT_RESULTS)/2_floorplan.odb: $(LAYOUT_RESULTS)/1_synth.odb $(LAYOUT_DIR)/stamps/floorplan.sha256
	$(call layout_step,do-floorplan,2_floorplan)

# Placement: global placement, spares, chains, repair, legalization
$(LAYOUT_DIR)/stamps/place.sha256: FORCE
	$(call layout_stamp,$(PLACE_SCRIPTS))

$(LAYOUT_RESULTS)/3_place.odb: $(LAYOUT_RESULTS)/2_floorplan.odb $(LAYOUT_DIR)/stamps/place.sha256
	$(call layout_step,do-place,3_place)

# Clock tree, and the timing repair on it
$(LAYOUT_DIR)/stamps/cts.sha256: FORCE
	$(call layout_stamp,$(CTS_SCRIPTS),$(LAYOUT_CTS_ARGS))

$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_RESULTS)/3_place.odb $(LAYOUT_DIR)/stamps/cts.sha256
	$(call layout_step,do-cts,4_cts)

# Global route, repairs on its wires, antenna repair
$(LAYOUT_DIR)/stamps/global_route.sha256: FORCE
	$(call layout_stamp,$(GLOBAL_ROUTE_SCRIPTS))

$(LAYOUT_RESULTS)/5_1_grt.odb: $(LAYOUT_RESULTS)/4_cts.odb $(LAYOUT_DIR)/stamps/global_route.sha256
	$(call layout_step,do-5_1_grt,5_1_grt)
	@cat $(LAYOUT_DIR)/reports/ihp-sg13g2/ginseng_hdc/base/global_route_summary.txt

# Detailed route, and its own check of the rules
# The router ends with the markers that it could not clear in its report;
# the stage fails on any.
LAYOUT_ROUTE_DRC := $(LAYOUT_DIR)/reports/ihp-sg13g2/ginseng_hdc/base/5_route_drc.rpt

$(LAYOUT_DIR)/stamps/route.sha256: FORCE
	$(call layout_stamp,$(ROUTE_SCRIPTS))

$(LAYOUT_RESULTS)/5_2_route.odb: $(LAYOUT_RESULTS)/5_1_grt.odb $(LAYOUT_DIR)/stamps/route.sha256
	$(call layout_step,do-5_2_route,5_2_route)
	@count=$$(grep -c 'violation type' $(LAYOUT_ROUTE_DRC) || true); \
	echo "detailed route: $$count markers" | tee $(LAYOUT_REPORTS)/route.txt; \
	test "$$count" -eq 0 || { rm -f $@; exit 1; }

# Fill cells, then the final database, DEF, netlist and extracted reports
$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_RESULTS)/5_2_route.odb $(LAYOUT_DIR)/stamps/route.sha256
	$(call layout_step,do-5_3_fillcell do-5_route do-5_route.sdc,5_3_fillcell)

$(LAYOUT_RESULTS)/6_final.def: $(LAYOUT_RESULTS)/5_route.odb $(LAYOUT_DIR)/stamps/route.sha256
	$(call layout_step,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report,6_report)

# GDS with the memories' layouts merged in
$(LAYOUT_RESULTS)/6_final.gds: $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_DIR)/stamps/route.sha256
	$(call layout_step,do-gds,6_gds)

# Final views under fixed names, for sign-off and hand-off
$(LAYOUT_DIR)/final.def: $(LAYOUT_RESULTS)/6_final.def
	cp $< $@

$(LAYOUT_DIR)/final.v: $(LAYOUT_RESULTS)/6_final.def
	cp $(LAYOUT_RESULTS)/6_final.v $@

$(LAYOUT_DIR)/final.gds: $(LAYOUT_RESULTS)/6_final.gds
	cp $< $@

$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $<) LAYOUT_IMAGE=$(abspath $@) LAYOUT_IMAGE_WIDTH=800 \
		openroad -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/final_picture.log 2>&1

# Views for the open tools, which cannot read the router's database
$(LAYOUT_DIR)/floorplan.def: $(LAYOUT_RESULTS)/2_floorplan.odb
	echo 'read_db $<; write_def $@' > $(LAYOUT_DIR)/write_floorplan.tcl
	$(LAYPNR) -exit $(LAYOUT_DIR)/write_floorplan.tcl > $(LAYOUT_DIR)/write_floorplan.log 2>&1

$(LAYOUT_DIR)/placed.def: $(LAYOUT_RESULTS)/3_place.odb
	echo 'read_db $<; write_def $@; write_verilog -remove_cells {sg13g2_fill* sg13g2_decap*} $(LAYOUT_DIR)/ginseng_hdc.v' \
		> $(LAYOUT_DIR)/write_placed.tcl
	$(LAYPNR) -exit $(LAYOUT_DIR)/write_placed.tcl > $(LAYOUT_DIR)/write_placed.log 2>&1

# The placed netlist, written together with the placed DEF. Its own rule
# makes the layout's equivalence check wait for a placement of the present
# netlist instead of reading an older one.
$(LAYOUT_DIR)/$(DESIGN_TOP).v: $(LAYOUT_DIR)/placed.def
	@test -s $@

# Timing at the slow corner, supply and macro checks, global route
$(LAYOUT_DIR)/stamps/report.sha256: FORCE
	$(call layout_stamp,$(REPORT_SCRIPTS))

$(LAYOUT_REPORTS)/placed.passed: $(LAYOUT_RESULTS)/3_place.odb $(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/stamps/report.sha256
	rm -f $@
	$(call layout_step,run RUN_SCRIPT=$(abspath flow/report.tcl) RUN_LOG_NAME_STEM=3_6_report \
		LAYOUT_SUMMARY=$(abspath $(LAYOUT_REPORTS)),3_6_report)
	@cat $(LAYOUT_REPORTS)/placed.txt
	@touch $@

# Picture of the placed block
$(LAYOUT_DIR)/placed.png: $(LAYOUT_DIR)/placed.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $<) LAYOUT_IMAGE=$(abspath $@) \
		openroad -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1

# Floorplan and scan targets
layout-check: $(LAYOUT_DIR)/floorplan.def $(LAYOUT_DIR)/placed.def
	LAYOUT_FLOORPLAN_DEF=$(abspath $(LAYOUT_DIR)/floorplan.def) LAYOUT_PLACED_DEF=$(abspath $(LAYOUT_DIR)/placed.def) \
		openroad -no_init -exit checks/floorplan_check.tcl

# Constraints and taps before routing
layout-early: $(LAYOUT_DIR)/placed.def
	signoff run $(LAYOUT_SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/placed.def --out $(LAYOUT_DIR)/signoff_early -j $(LAYOUT_THREADS)
