# ginseng-hdc

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

# Synthesis, layout and A1 first: the revision below and the other
# includes use their variables
include tools/synth.mk
include $(wildcard tools/layout.mk tools/eco.mk)

# Revision that the own checks judge: a0 (default) or a1, e.g. make
# own-checks REV=a1. A1's views come from make a1, its results go to build/a1.
REV ?= a0
ifeq ($(REV),a0)
REV_OUT := build
REV_DEF := build/layout/final.def
REV_GDS := build/layout/final.gds
REV_NETLIST := build/layout/final.v
REV_SPEF := $(LAYOUT_RESULTS)/6_final.spef
REV_RTL := $(RTL_FILES)
REV_TB := tb
REV_LAYOUT := layout-final
REV_SOURCES :=
else ifeq ($(REV),a1)
REV_OUT := build/a1
REV_DEF := build/a1/final.def
REV_GDS := build/a1/final.gds
REV_NETLIST := build/a1/final.v
REV_SPEF := build/a1/final.spef
REV_RTL := $(A1_RTL_FILES)
REV_TB := $(A1_SRC)/tb
REV_LAYOUT := a1-layout
REV_SOURCES := $(A1_SRC)/applied
else
$(error REV is a0 or a1, not $(REV))
endif
POWER_DIR := $(REV_OUT)/power

include $(filter-out tools/synth.mk tools/layout.mk tools/eco.mk,$(sort $(wildcard tools/*.mk)))

# Layout stages, filled in by the layout's make include
ifeq ($(wildcard tools/layout.mk),)
.PHONY: layout layout-floorplan layout-place layout-report layout-picture layout-check layout-early
layout layout-floorplan layout-place layout-report layout-picture layout-check layout-early:
	@echo "make $@: the layout's make include tools/layout.mk is missing" >&2
	@exit 1
endif

# Sign-off
SIGNOFF_CONFIG := signoff/ginseng_hdc.toml
SIGNOFF_THREADS := 8
# More options for the whole run, such as --record to renew runs/signoff.csv
SIGNOFF_ARGS ?=

.PHONY: function ci signoff clock-insertion topmetal2 idle-power own-checks

# Testbench on the RTL, design rules, mutants, and coverage since RTL freeze
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function -j $(SIGNOFF_THREADS)

# A1's testbench on the patched RTL, with the design rules
A1_SIGNOFF_CONFIG := signoff/ginseng_hdc_a1.toml
.PHONY: a1-function
a1-function: a1-sources
	signoff run $(A1_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/a1_function -j $(SIGNOFF_THREADS)

# Continuous integration: function on A0 and A1, synthesis and its proof, the
# layout through global placement with its checks, the early constraint run,
# then the routed A0, the A1 steps on it and the proof of A1's netlist
ci: function a1-function synth equiv reset-x
	$(MAKE) -k layout
	$(MAKE) equiv-layout layout-early
	$(MAKE) layout-final a1-layout a1-equiv

# Core clock insertion delay at the slow corner, on the final layout
clock-insertion: $(REV_LAYOUT)
	LAYOUT_DEF=$(abspath $(REV_DEF)) openroad -no_init -exit checks/clock_insertion.tcl

# No TopMetal2 in the block's GDS, so the kit's TM2.bR spacing has nothing to hold
PYTHON_KLAYOUT ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

topmetal2: $(REV_LAYOUT)
	$(PYTHON_KLAYOUT) checks/topmetal2.py $(REV_GDS)

# Idle against full-load standard-cell power at the typical corner, each from
# its own run of the final netlist over a steady window: idle after reset from
# the idle run, idle between sheets from the workload run's stopped tail
IDLE_RATIO_LIMIT ?= 0.15

# Each window has an explicit rule: a pattern rule for them lost to the
# simulation's own pattern rule in a clean build, which then ran a test named
# after the window.
$(POWER_DIR)/workload_window.vcd: $(POWER_DIR)/workload.vcd checks/idle_power_window.py
	python3 checks/idle_power_window.py $< workload $@

$(POWER_DIR)/idle_window.vcd: $(POWER_DIR)/idle.vcd checks/idle_power_window.py
	python3 checks/idle_power_window.py $< idle $@

# Between sheets: the stopped tail of the workload run
$(POWER_DIR)/between_window.vcd: $(POWER_DIR)/workload.vcd checks/idle_power_window.py
	python3 checks/idle_power_window.py $< between $@

.INTERMEDIATE: $(POWER_DIR)/workload.vcd $(POWER_DIR)/idle.vcd

idle-power: $(POWER_DIR)/workload_window.vcd $(POWER_DIR)/idle_window.vcd $(POWER_DIR)/between_window.vcd $(REV_LAYOUT)
	LAYOUT_DEF=$(abspath $(REV_DEF)) WORKLOAD_ACTIVITY=$(POWER_DIR)/workload_window.vcd IDLE_ACTIVITY=$(POWER_DIR)/idle_window.vcd \
	BETWEEN_ACTIVITY=$(POWER_DIR)/between_window.vcd \
	IDLE_RATIO_LIMIT=$(IDLE_RATIO_LIMIT) \
	openroad -no_init -no_splash -threads 4 -exit checks/idle_power.tcl > $(POWER_DIR)/idle_power.log 2>&1; \
	status=$$?; \
	grep -E '^(workload|idle|between|ratio|PASS|FAIL)' $(POWER_DIR)/idle_power.log; \
	test $$status -eq 0 && grep -q '^PASS' $(POWER_DIR)/idle_power.log

# Every layer up to Cont of A1's GDS equal to A0's, from the same make run
.PHONY: base-layer-xor
base-layer-xor: build/a1/base_layer_xor.txt

build/a1/base_layer_xor.txt: build/layout/final.gds build/a1/final.gds checks/base_layer_xor.py
	$(PYTHON_KLAYOUT) checks/base_layer_xor.py build/layout/final.gds build/a1/final.gds --report $@.tmp > build/a1/base_layer_xor.log 2>&1 \
		|| { tail -30 build/a1/base_layer_xor.log; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	tail -3 build/a1/base_layer_xor.log

# The README's layout picture, reduced from the final layout's picture
.PHONY: runs-picture
runs-picture: layout-final
	convert build/layout/final.png -resize 600x -colors 256 PNG8:runs/09_routed.png

# Spare reach: on A0 with the floorplan check; on A1, whose placement is A0's,
# the free spares of the final layout (the used ones count as cells)
.PHONY: spare-reach
ifeq ($(REV),a1)
spare-reach: a1-layout $(LAYOUT_DIR)/floorplan.def
	SPARES_FREE_ONLY=1 LAYOUT_FLOORPLAN_DEF=$(abspath $(LAYOUT_DIR)/floorplan.def) LAYOUT_PLACED_DEF=$(abspath $(REV_DEF)) \
		openroad -no_init -exit checks/floorplan_check.tcl
else
spare-reach: layout-check
endif

# The project's own checks of targets that the sign-off command does not measure
own-checks: reset-x spare-reach clock-insertion topmetal2 idle-power scan-shift

# Every result from a clean checkout to GDS for A0 and A1, with the hand-off
# views, then both whole sign-off runs, the project's own checks on each, and
# the hand-off reports. A failing check fails the target after all have run.
# The two runs go side by side, but one after the other when they renew the
# record, which both write.
SIGNOFF_LOGS := build/signoff

signoff:
	$(MAKE) synth equiv layout-final equiv-layout a0-equiv
	$(MAKE) a1 a1-timing base-layer-xor
	$(MAKE) handoff-views
	@mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	run() { signoff run $$1 --out build/signoff/$$2 -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/$$2.log 2>&1; }; \
	if [[ " $(SIGNOFF_ARGS) " == *" --record "* ]]; then \
		run $(SIGNOFF_CONFIG) ginseng_hdc || status=1; \
		run $(A1_SIGNOFF_CONFIG) ginseng_hdc_a1 || status=1; \
	else \
		run $(SIGNOFF_CONFIG) ginseng_hdc & a0=$$!; \
		run $(A1_SIGNOFF_CONFIG) ginseng_hdc_a1 & a1=$$!; \
		wait $$a0 || status=1; wait $$a1 || status=1; \
	fi; \
	for name in ginseng_hdc ginseng_hdc_a1; do grep -E '^(FAIL|ERROR|figures|SIGNOFF)' $(SIGNOFF_LOGS)/$$name.log; done; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) -k own-checks REV=a1 || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status
