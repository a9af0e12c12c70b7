# ginseng-hdc

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

# Synthesis and layout first: the other includes use their variables
include tools/synth.mk
include $(wildcard tools/layout.mk)
include $(filter-out tools/synth.mk tools/layout.mk,$(sort $(wildcard tools/*.mk)))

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

# Continuous integration: function, synthesis and its proof, the layout
# through global placement with its checks, and the early constraint run
ci: function synth equiv reset-x
	$(MAKE) -k layout
	$(MAKE) equiv-layout layout-early

# Core clock insertion delay at the slow corner, on the final layout
clock-insertion: layout-final
	openroad -no_init -exit checks/clock_insertion.tcl

# No TopMetal2 in the block's GDS, so the kit's TM2.bR spacing has nothing to hold
PYTHON_KLAYOUT ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

topmetal2: layout-final
	$(PYTHON_KLAYOUT) checks/topmetal2.py build/layout/final.gds

# Idle against full-load standard-cell power at the typical corner, each from
# its own run of the final netlist over a steady window: idle after reset from
# the idle run, idle between sheets from the workload run's stopped tail
IDLE_RATIO_LIMIT ?= 0.15

# Each window has an explicit rule: a pattern rule for them lost to the
# simulation's own pattern rule in a clean build, which then ran a test named
# after the window.
build/power/workload_window.vcd: build/power/workload.vcd checks/idle_power_window.py
	python3 checks/idle_power_window.py $< workload $@

build/power/idle_window.vcd: build/power/idle.vcd checks/idle_power_window.py
	python3 checks/idle_power_window.py $< idle $@

# Between sheets: the stopped tail of the workload run
build/power/between_window.vcd: build/power/workload.vcd checks/idle_power_window.py
	python3 checks/idle_power_window.py $< between $@

.INTERMEDIATE: build/power/workload.vcd build/power/idle.vcd

idle-power: build/power/workload_window.vcd build/power/idle_window.vcd build/power/between_window.vcd layout-final
	WORKLOAD_ACTIVITY=build/power/workload_window.vcd IDLE_ACTIVITY=build/power/idle_window.vcd \
	BETWEEN_ACTIVITY=build/power/between_window.vcd \
	IDLE_RATIO_LIMIT=$(IDLE_RATIO_LIMIT) \
	openroad -no_init -no_splash -threads 4 -exit checks/idle_power.tcl > build/power/idle_power.log 2>&1; \
	status=$$?; \
	grep -E '^(workload|idle|between|ratio|PASS|FAIL)' build/power/idle_power.log; \
	test $$status -eq 0 && grep -q '^PASS' build/power/idle_power.log

# The README's layout picture, reduced from the final layout's picture
.PHONY: runs-picture
runs-picture: layout-final
	convert build/layout/final.png -resize 600x -colors 256 PNG8:runs/06_routed.png

# The project's own checks of targets that the sign-off command does not measure
own-checks: reset-x layout-check clock-insertion topmetal2 idle-power scan-shift

# Every result from a clean checkout to GDS and the hand-off views, then the
# whole sign-off and the project's own checks. A failing check fails the
# target after all have run.
signoff:
	$(MAKE) synth equiv layout-final equiv-layout
	$(MAKE) handoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/ginseng_hdc -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status
