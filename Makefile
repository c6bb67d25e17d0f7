# Henan-TCB block build
#
# make bench        testbench runs on the RTL
# make synth        synthesized netlist
# make place        floorplan, grid and global placement
# make ci           the checks that CI runs
# make signoff      every level from a clean checkout to GDS, then the sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

TOP      := tcb
BUILD    := build
THREADS  ?= 4
PLATFORM := $(BUILD)/platform/asap7_7m

help:
	@sed -n '3,9p' Makefile

# seven-layer technology, rebuilt when the script or the kit's file changes
$(PLATFORM)/tech.lef: $(PLATFORM)/inputs.sha256
	python3 flow/tech/seven_layer.py --out $(PLATFORM)

$(PLATFORM)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum flow/tech/seven_layer.py $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

platform: $(PLATFORM)/tech.lef

include $(sort $(wildcard tools/*.mk))

FORCE:

.PHONY: help platform FORCE

ci:
	scripts/ci_checks.sh

.PHONY: ci

signoff:
	scripts/signoff.sh

.PHONY: signoff
