# ginseng-hdc

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

include tools/synth.mk
include $(filter-out tools/synth.mk,$(sort $(wildcard tools/*.mk)))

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

.PHONY: function ci signoff

# Testbench on the RTL, design rules and mutants
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function -j $(SIGNOFF_THREADS)

# Continuous integration: function, synthesis and its proof, the layout
# through global placement with its checks, and the early constraint run
ci: function synth equiv reset-x
	$(MAKE) -k layout
	$(MAKE) equiv-layout layout-early
