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
