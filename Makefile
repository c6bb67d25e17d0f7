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
include tests/unit/unit.mk

FORCE:

.PHONY: help platform FORCE

ci:
	scripts/ci_checks.sh

.PHONY: ci

signoff:
	scripts/signoff.sh

.PHONY: signoff

# reference model: cases regenerated and compared, self-test, and the self-test seen to fail
model-check:
	python3 model/cases.py --out $(BUILD)/model-cases
	for f in $(BUILD)/model-cases/*.hex; do tail -n +2 $$f | cmp -s - <(tail -n +2 tests/cases/$$(basename $$f)) || { echo "tests/cases/$$(basename $$f) differs from the model"; exit 1; }; done
	python3 model/test_model.py
	! python3 model/test_model.py --wrong > /dev/null 2>&1

model-cases:
	python3 model/cases.py --out tests/cases

.PHONY: model-check model-cases

# the testbench's runs on the RTL, as the sign-off builds and judges them
bench:
	signoff run signoff/$(TOP).toml --only design,bench --out $(BUILD)/signoff-bench -j $(THREADS)

.PHONY: bench
