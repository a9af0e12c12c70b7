# ginseng-hdc

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

# Synthesis, layout, A1, B0 and B1 first: the revision below and the other
# includes use their variables
include tools/synth.mk
include $(wildcard tools/layout.mk tools/eco.mk tools/b0.mk tools/b1.mk tools/c0.mk tools/d0.mk tools/e0.mk tools/e1.mk)

# Revision that the own checks judge: a0 (default), a1, b0, b1, c0, d0, e0
# or e1, e.g. make own-checks REV=a1. A1's views come from make a1, its results go to
# build/a1, B0's from make b0, with its results in build/b0, B1's from make
# b1, in build/b1, and C0's from make c0, in build/c0. Each revision's checks
# read its own functional constraints, and its gate-level runs clock the core
# at the period that they give.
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
REV_SDC := constraints/func.sdc
REV_CORE_PERIOD := 7.272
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
REV_SDC := constraints/func.sdc
REV_CORE_PERIOD := 7.272
else ifeq ($(REV),b0)
REV_OUT := $(B0_DIR)
REV_DEF := $(B0_LAYOUT_DIR)/final.def
REV_GDS := $(B0_LAYOUT_DIR)/final.gds
REV_NETLIST := $(B0_LAYOUT_DIR)/final.v
REV_SPEF := $(B0_RESULTS)/6_final.spef
REV_RTL := $(B0_RTL_FILES)
REV_TB := $(B0_SRC)/tb
REV_LAYOUT := b0-final
REV_SOURCES := $(B0_SRC)/applied
REV_SDC := $(B0_SDC)
REV_CORE_PERIOD := 6.06
REV_SPARE_RULE := nearest_leaf
REV_OWN_CHECKS := b0-spare-leaves b0-clock-plan
else ifeq ($(REV),b1)
REV_OUT := $(B1_DIR)
REV_DEF := $(B1_DIR)/final.def
REV_GDS := $(B1_DIR)/final.gds
REV_NETLIST := $(B1_DIR)/final.v
REV_SPEF := $(B1_DIR)/final.spef
REV_RTL := $(B1_RTL_FILES)
REV_TB := $(B1_SRC)/tb
REV_LAYOUT := b1-layout
REV_SOURCES := $(B1_SRC)/applied
REV_SDC := $(B0_SDC)
REV_CORE_PERIOD := 6.06
REV_SPARE_RULE := nearest_leaf
REV_OWN_CHECKS := b1-spare-leaves b1-clock-plan b1-base-layer-xor b1-free-spares b1-clear-equiv b1-lane-assertions
else ifeq ($(REV),c0)
REV_OUT := $(C0_DIR)
REV_DEF := $(C0_LAYOUT_DIR)/final.def
REV_GDS := $(C0_LAYOUT_DIR)/final.gds
REV_NETLIST := $(C0_LAYOUT_DIR)/final.v
REV_SPEF := $(C0_RESULTS)/6_final.spef
REV_RTL := $(C0_RTL_FILES)
REV_TB := $(B1_SRC)/tb
REV_LAYOUT := c0-final
REV_SOURCES := $(B1_SRC)/applied
REV_SDC := $(C0_SDC)
REV_CORE_PERIOD := 7.272
REV_SPARE_RULE := ungated_units
REV_OWN_CHECKS := c0-spare-leaves c0-free-spares
else ifeq ($(REV),d0)
REV_OUT := $(D0_DIR)
REV_DEF := $(D0_LAYOUT_DIR)/final.def
REV_GDS := $(D0_LAYOUT_DIR)/final.gds
REV_NETLIST := $(D0_LAYOUT_DIR)/final.v
REV_SPEF := $(D0_RESULTS)/6_final.spef
REV_RTL := $(D0_RTL_FILES)
REV_TB := $(D0_SRC)/tb
REV_LAYOUT := d0-final
REV_SOURCES := $(D0_SRC)/applied
REV_SDC := $(D0_SDC)
REV_CORE_PERIOD := 7.272
REV_SPARE_RULE := ungated_units
REV_OWN_CHECKS := d0-spare-leaves d0-free-spares
else ifeq ($(REV),e0)
REV_OUT := $(E0_DIR)
REV_DEF := $(E0_LAYOUT_DIR)/final.def
REV_GDS := $(E0_LAYOUT_DIR)/final.gds
REV_NETLIST := $(E0_LAYOUT_DIR)/final.v
REV_SPEF := $(E0_RESULTS)/6_final.spef
REV_RTL := $(E0_RTL_FILES)
REV_TB := $(E0_SRC)/tb
REV_LAYOUT := e0-final
REV_SOURCES := $(E0_SRC)/applied
REV_SDC := $(E0_SDC)
REV_CORE_PERIOD := 7.272
REV_SPARE_RULE := ungated_units
REV_OWN_CHECKS := e0-spare-leaves e0-free-spares e0-clock-plan
else ifeq ($(REV),e1)
REV_OUT := $(E1_DIR)
REV_DEF := $(E1_DIR)/final.def
REV_GDS := $(E1_DIR)/final.gds
REV_NETLIST := $(E1_DIR)/final.v
REV_SPEF := $(E1_DIR)/final.spef
REV_RTL := $(E1_RTL_FILES)
REV_TB := $(E1_SRC)/tb
REV_LAYOUT := e1-layout
REV_SOURCES := $(E1_SRC)/applied
REV_SDC := $(E0_SDC)
REV_CORE_PERIOD := 7.272
REV_SPARE_RULE := ungated_units
REV_OWN_CHECKS := e1-spare-leaves e1-free-spares e1-clock-plan e1-base-layer-xor e1-masked-equiv e1-free-reach
else
$(error REV is a0, a1, b0, b1, c0, d0, e0 or e1, not $(REV))
endif
POWER_DIR := $(REV_OUT)/power
REV_SPARE_RULE ?= ungated_near
REV_OWN_CHECKS ?=

include $(filter-out tools/synth.mk tools/layout.mk tools/eco.mk tools/b0.mk tools/b1.mk tools/c0.mk tools/d0.mk tools/e0.mk tools/e1.mk,$(sort $(wildcard tools/*.mk)))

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

# B0's testbench (A1's) on its sources, with the design rules
B0_SIGNOFF_CONFIG := signoff/ginseng_hdc_b0.toml
.PHONY: b0-function
b0-function: b0-sources
	signoff run $(B0_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/b0_function -j $(SIGNOFF_THREADS)

# B1's testbench (B0's with the DRY_DOWNGRADE runs) on its sources
B1_SIGNOFF_CONFIG := signoff/ginseng_hdc_b1.toml
.PHONY: b1-function
b1-function: b1-sources
	signoff run $(B1_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/b1_function -j $(SIGNOFF_THREADS)

# E1's testbench (E0's with the CLAMPED and METAL_REVISION run) on its
# sources
.PHONY: e1-function
e1-function: e1-sources
	signoff run $(E1_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/e1_function -j $(CI_E0_THREADS)

# Continuous integration, in two streams side by side. The first runs the
# function checks (the testbench, design rules, mutants and coverage on A0,
# the testbenches of A1, B0 and B1, B1's lane assertions, synthesis and its
# proof, the four-state reset check), then A0 through placement with its
# checks and the early constraint run, the routed A0, the A1 steps and their
# proof beside B1's synthesis and the routed B0, and the B1 steps and their
# proof. The second starts at once, on 4 threads: E0's synthesis and its two
# proofs (against E0's RTL, and at 1,280 nozzles against D0's), its
# placement with the floorplan check and early run, C0 and D0 through
# synthesis, their proofs (D0's also against B1's RTL), placement and early
# runs, then E1's testbench on its sources and the proof of E1's RTL with
# the new bits masked against E0's. Its output goes to build/ci_e0.log. The
# sources and synthesis that both streams read are made first. E1's ECO
# steps need E0 routed and run in make signoff only.
CI_E0_THREADS := 4

ci:
	$(MAKE) b1-synth d0-sources d0-synth e0-sources
	$(MAKE) ci-e0 > build/ci_e0.log 2>&1 & e0=$$!; \
		$(MAKE) ci-function && $(MAKE) ci-levels; status=$$?; \
		wait $$e0; e0_status=$$?; \
		cat build/ci_e0.log; echo "E0 stream: exit $$e0_status"; \
		test $$status -eq 0 && test $$e0_status -eq 0

.PHONY: ci-function
ci-function: function a1-function b0-function b1-function b1-lane-assertions synth equiv reset-x
	$(MAKE) -k reset-cut reset-cut-a1 reset-cut-b1

.PHONY: ci-levels ci-e0
ci-levels:
	$(MAKE) -k layout
	$(MAKE) equiv-layout layout-early
	$(MAKE) layout-final
	$(MAKE) a1-layout a1-equiv & a1=$$!; \
		$(MAKE) b1-synth b1-equiv-synth b0-final; status=$$?; \
		wait $$a1 && test $$status -eq 0
	$(MAKE) b1

ci-e0:
	$(MAKE) e0-synth e0-equiv-synth e0-equiv-d0
	$(MAKE) LAYOUT_THREADS=$(CI_E0_THREADS) e0-layout
	$(MAKE) LAYOUT_THREADS=$(CI_E0_THREADS) e0-early
	$(MAKE) c0-synth c0-equiv-synth
	$(MAKE) LAYOUT_THREADS=$(CI_E0_THREADS) c0-layout
	$(MAKE) LAYOUT_THREADS=$(CI_E0_THREADS) c0-early
	$(MAKE) d0-equiv-synth d0-equiv-b1
	$(MAKE) LAYOUT_THREADS=$(CI_E0_THREADS) d0-layout
	$(MAKE) LAYOUT_THREADS=$(CI_E0_THREADS) d0-early
	$(MAKE) e1-function e1-masked-equiv
	$(MAKE) -k reset-cut-d0 reset-cut-e0 reset-cut-e1

# Core clock insertion delay at the slow corner, on the final layout
clock-insertion: $(REV_LAYOUT)
	LAYOUT_DEF=$(abspath $(REV_DEF)) LAYOUT_SDC=$(abspath $(REV_SDC)) SPARE_FLOP_RULE=$(REV_SPARE_RULE) \
		openroad -no_init -exit checks/clock_insertion.tcl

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
	python3 checks/idle_power_window.py $< workload $@ --period-ns $(REV_CORE_PERIOD)

$(POWER_DIR)/idle_window.vcd: $(POWER_DIR)/idle.vcd checks/idle_power_window.py
	python3 checks/idle_power_window.py $< idle $@ --period-ns $(REV_CORE_PERIOD)

# Between sheets: the stopped tail of the workload run
$(POWER_DIR)/between_window.vcd: $(POWER_DIR)/workload.vcd checks/idle_power_window.py
	python3 checks/idle_power_window.py $< between $@ --period-ns $(REV_CORE_PERIOD)

.INTERMEDIATE: $(POWER_DIR)/workload.vcd $(POWER_DIR)/idle.vcd

idle-power: $(POWER_DIR)/workload_window.vcd $(POWER_DIR)/idle_window.vcd $(POWER_DIR)/between_window.vcd $(REV_LAYOUT)
	LAYOUT_DEF=$(abspath $(REV_DEF)) LAYOUT_SDC=$(abspath $(REV_SDC)) \
	WORKLOAD_ACTIVITY=$(POWER_DIR)/workload_window.vcd IDLE_ACTIVITY=$(POWER_DIR)/idle_window.vcd \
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

# Layout pictures for the documents, reduced from the final layouts' pictures:
# the present layouts' (runs/16_*.png). The pictures of earlier records stay
# as their runs drew them.
.PHONY: runs-picture
runs-picture: layout-final e0-final
	convert build/layout/final.png -resize 600x -colors 256 PNG8:runs/16_a0_routed.png
	convert $(E0_LAYOUT_DIR)/final.png -resize 600x -colors 256 PNG8:runs/16_e0_routed.png
	$(MAKE) --no-print-directory e1-layout $(E1_DIR)/changed_nets.png
	convert $(E1_DIR)/changed_nets.png -colors 256 PNG8:runs/16_e1_nets.png

# Spare reach: on A0 and B0 with the floorplan check of their own floorplan
# and placement; on A1, whose placement is A0's, the free spares of the final
# layout (the used ones count as cells). B1's placement is B0's (sign-off's
# frozen check), so its clusters are held to B0's rule on B0's placement;
# what its changes left free is measured by make b1-free-reach, for the
# next metal change. C0 has its own placement, judged by the floorplan
# check under C0's settings.
.PHONY: spare-reach
ifeq ($(REV),a1)
spare-reach: a1-layout $(LAYOUT_DIR)/floorplan.def
	SPARES_FREE_ONLY=1 LAYOUT_FLOORPLAN_DEF=$(abspath $(LAYOUT_DIR)/floorplan.def) LAYOUT_PLACED_DEF=$(abspath $(REV_DEF)) \
		openroad -no_init -exit checks/floorplan_check.tcl
else ifeq ($(REV),b0)
spare-reach: b0-synth
	$(MAKE) --no-print-directory $(B0_LAYOUT_VARS) layout-check
else ifeq ($(REV),b1)
spare-reach: b0-synth
	$(MAKE) --no-print-directory $(B0_LAYOUT_VARS) layout-check
else ifeq ($(REV),c0)
spare-reach:
	$(MAKE) --no-print-directory c0-check
else ifeq ($(REV),d0)
spare-reach:
	$(MAKE) --no-print-directory d0-check
else ifeq ($(REV),e0)
spare-reach:
	$(MAKE) --no-print-directory e0-check
else ifeq ($(REV),e1)
spare-reach: e0-synth
	$(MAKE) --no-print-directory e0-check
else
spare-reach: layout-check
endif

# The core reset swept across the clock edges, on each level's sources
.PHONY: reset-cut-level reset-cut-a1 reset-cut-b1 reset-cut-d0 reset-cut-e0 reset-cut-e1
reset-cut-level:
	$(MAKE) --no-print-directory -k reset-cut RESET_CUT_SRC=$(patsubst %/,%,$(dir $(firstword $(REV_RTL))))

reset-cut-a1: a1-sources
	$(MAKE) --no-print-directory -k reset-cut RESET_CUT_SRC=$(A1_SRC)/rtl

reset-cut-b1: b1-sources
	$(MAKE) --no-print-directory -k reset-cut RESET_CUT_SRC=$(B1_SRC)/rtl

reset-cut-d0: d0-sources
	$(MAKE) --no-print-directory -k reset-cut RESET_CUT_SRC=$(D0_SRC)/rtl

reset-cut-e0: e0-sources
	$(MAKE) --no-print-directory -k reset-cut RESET_CUT_SRC=$(E0_SRC)/rtl

reset-cut-e1: e1-sources
	$(MAKE) --no-print-directory -k reset-cut RESET_CUT_SRC=$(E1_SRC)/rtl

# The project's own checks of targets that the sign-off command does not measure
own-checks: reset-x reset-cut-level spare-reach clock-insertion topmetal2 idle-power scan-shift $(REV_OWN_CHECKS)

# Digests of the eight final DEFs, for runs/layouts.sha256
LAYOUT_DEFS := build/layout/final.def build/a1/final.def $(B0_LAYOUT_DIR)/final.def $(B1_DIR)/final.def \
	$(C0_LAYOUT_DIR)/final.def $(D0_LAYOUT_DIR)/final.def $(E0_LAYOUT_DIR)/final.def $(E1_DIR)/final.def

.PHONY: layout-digests
layout-digests:
	{ echo "# Final DEF of each level's signed-off run, written by make layout-digests"; \
	  sha256sum $(LAYOUT_DEFS); } > runs/layouts.sha256

# Every result from a clean checkout to GDS for A0, A1, B0, B1, C0, D0, E0
# and E1, with the hand-off views, then the eight whole sign-off runs, the
# project's own checks on each, and the hand-off reports. Every level must
# rebuild to the DEF of its signed-off run, whose digest runs/layouts.sha256
# holds (make layout-digests writes it). A failing check fails the target
# after all have run. The runs go in four streams side by side (A0, A1 and
# E1; B0 and B1; C0 and D0; E0), 4 threads each and 3 for E0, 15 of 15:
# eight side by side ran out of the machine's 48 GB, and the kernel killed
# two. They go one after the other on more cores when they renew the
# record, which all of them write. The own checks of A0 then A1, of B0 then
# B1, of C0 then D0, and of E0 then E1 go in four streams side by side.
SIGNOFF_LOGS := build/signoff
SIGNOFF_STREAM_THREADS := 4
SIGNOFF_E0_THREADS := 3
SIGNOFF_REVISIONS := a0 a1 b0 b1 c0 d0 e0 e1

signoff:
	$(MAKE) synth equiv layout-final equiv-layout a0-equiv
	$(MAKE) a1 a1-timing base-layer-xor
	$(MAKE) b0
	$(MAKE) b1 b1-timing
	$(MAKE) c0
	$(MAKE) d0
	$(MAKE) e0
	$(MAKE) e1 e1-timing
	sha256sum -c runs/layouts.sha256
	$(MAKE) handoff-views
	@mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	run() { signoff run $$1 --out build/signoff/$$2 -j $$3 $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/$$2.log 2>&1; }; \
	if [[ " $(SIGNOFF_ARGS) " == *" --record "* ]]; then \
		run $(SIGNOFF_CONFIG) ginseng_hdc $(SIGNOFF_THREADS) || status=1; \
		run $(A1_SIGNOFF_CONFIG) ginseng_hdc_a1 $(SIGNOFF_THREADS) || status=1; \
		run $(B0_SIGNOFF_CONFIG) ginseng_hdc_b0 $(SIGNOFF_THREADS) || status=1; \
		run $(B1_SIGNOFF_CONFIG) ginseng_hdc_b1 $(SIGNOFF_THREADS) || status=1; \
		run $(C0_SIGNOFF_CONFIG) ginseng_hdc_c0 $(SIGNOFF_THREADS) || status=1; \
		run $(D0_SIGNOFF_CONFIG) ginseng_hdc_d0 $(SIGNOFF_THREADS) || status=1; \
		run $(E0_SIGNOFF_CONFIG) ginseng_hdc_e0 $(SIGNOFF_THREADS) || status=1; \
		run $(E1_SIGNOFF_CONFIG) ginseng_hdc_e1 $(SIGNOFF_THREADS) || status=1; \
	else \
		rm -f $(SIGNOFF_LOGS)/late_runs.status; \
		late() { run "$$@" || echo $$2 >> $(SIGNOFF_LOGS)/late_runs.status; }; \
		{ late $(SIGNOFF_CONFIG) ginseng_hdc $(SIGNOFF_STREAM_THREADS); \
		  late $(A1_SIGNOFF_CONFIG) ginseng_hdc_a1 $(SIGNOFF_STREAM_THREADS); \
		  late $(E1_SIGNOFF_CONFIG) ginseng_hdc_e1 $(SIGNOFF_STREAM_THREADS); } & a_e1=$$!; \
		{ late $(B0_SIGNOFF_CONFIG) ginseng_hdc_b0 $(SIGNOFF_STREAM_THREADS); \
		  late $(B1_SIGNOFF_CONFIG) ginseng_hdc_b1 $(SIGNOFF_STREAM_THREADS); } & b=$$!; \
		{ late $(C0_SIGNOFF_CONFIG) ginseng_hdc_c0 $(SIGNOFF_STREAM_THREADS); \
		  late $(D0_SIGNOFF_CONFIG) ginseng_hdc_d0 $(SIGNOFF_STREAM_THREADS); } & c_d=$$!; \
		late $(E0_SIGNOFF_CONFIG) ginseng_hdc_e0 $(SIGNOFF_E0_THREADS) & e0=$$!; \
		wait $$a_e1; wait $$b; wait $$c_d; wait $$e0; \
		test ! -s $(SIGNOFF_LOGS)/late_runs.status || status=1; \
	fi; \
	for name in ginseng_hdc ginseng_hdc_a1 ginseng_hdc_b0 ginseng_hdc_b1 ginseng_hdc_c0 ginseng_hdc_d0 ginseng_hdc_e0 ginseng_hdc_e1; do grep -E '^(FAIL|ERROR|figures|SIGNOFF)' $(SIGNOFF_LOGS)/$$name.log; done; \
	$(MAKE) $(LAYOUT_DIR)/floorplan.def $(LAYOUT_DIR)/placed.def || status=1; \
	$(MAKE) c0-layout || status=1; \
	$(MAKE) d0-layout || status=1; \
	$(MAKE) e0-layout || status=1; \
	own_checks() { $(MAKE) -k own-checks REV=$$1 > $(SIGNOFF_LOGS)/own_checks_$$1.log 2>&1 && echo passed > $(SIGNOFF_LOGS)/own_checks_$$1.status || echo FAILED > $(SIGNOFF_LOGS)/own_checks_$$1.status; }; \
	rm -f $(SIGNOFF_LOGS)/own_checks_*.status; \
	{ own_checks a0; own_checks a1; } & a0_a1=$$!; \
	{ own_checks b0; own_checks b1; } & b0_b1=$$!; \
	{ own_checks c0; own_checks d0; } & c0_d0=$$!; \
	{ own_checks e0; own_checks e1; } & e0_e1=$$!; \
	wait $$a0_a1; wait $$b0_b1; wait $$c0_d0; wait $$e0_e1; \
	for revision in $(SIGNOFF_REVISIONS); do \
		result=$$(cat $(SIGNOFF_LOGS)/own_checks_$$revision.status 2>/dev/null || echo FAILED); \
		echo "own checks $$revision: $$result"; test "$$result" = passed || status=1; \
		grep -E '^(pass|FAIL|RESET-X|RESET-CUT|SCAN-SHIFT|CLOCK-PLAN|floorplan check|spare leaves|spare cells|workload|idle|between|ratio|PASS)' $(SIGNOFF_LOGS)/own_checks_$$revision.log; \
	done; \
	$(MAKE) handoff || status=1; \
	exit $$status
