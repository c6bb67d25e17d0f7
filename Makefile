# Henan-TCB block build
#
# make bench        testbench runs on the RTL
# make synth        synthesized netlist
# make place        floorplan, grid and global placement
# make ci           the checks that CI runs
# make signoff      every level from a clean checkout to GDS, then the sign-off (RELEASE=1, RECORD=1)

SHELL := /bin/bash
.DEFAULT_GOAL := help

TOP      := tcb
BUILD    := build
THREADS  ?= 4
PLATFORM := $(BUILD)/platform/asap7_7m

# constraints of the speed grade being built
CONSTRAINTS_DIR ?= constraints

help:
	@sed -n '3,9p' Makefile

# seven-layer technology, rebuilt when the script or the kit's file changes
$(PLATFORM)/tech.lef: $(PLATFORM)/inputs.sha256
	python3 flow/tech/seven_layer.py --out $(PLATFORM)

$(PLATFORM)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum flow/tech/seven_layer.py $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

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

# port timing of the Liberty views against flat timing of the routed netlist, one session a corner
VIEW_TIMING_STA ?= sta
VIEW_TIMING_INPUTS = $(addprefix $(HANDOFF_DIR)/,tcb.v tcb_func.sdc $(foreach corner,ss tt ff,tcb_$(corner).lib tcb_$(corner).spef)) \
	flow/view_timing.py flow/view_timing.tcl
VIEW_TIMING = python3 flow/view_timing.py --handoff $(HANDOFF_DIR) --platform $(LAYOUT_PLATFORM) --sta $(VIEW_TIMING_STA) \
	--jobs $(THREADS)

timing-views: $(HANDOFF_DIR)/timing_views.txt

$(HANDOFF_DIR)/timing_views.txt: $(VIEW_TIMING_INPUTS)
	$(VIEW_TIMING) --work $(HANDOFF_DIR)/timing_views > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# a view of another corner must fail the comparison: here the slow view is read at the fast corner
timing-views-faults: $(VIEW_TIMING_INPUTS)
	@if $(VIEW_TIMING) --work $(HANDOFF_DIR)/timing_views_fault --lib ff=$(HANDOFF_DIR)/tcb_ss.lib \
		> $(HANDOFF_DIR)/timing_views_fault.txt; then \
		echo "timing-views-faults: the comparison passed the slow view at FF"; exit 1; fi
	@grep -q "^FAIL FF" $(HANDOFF_DIR)/timing_views_fault.txt \
		|| { cat $(HANDOFF_DIR)/timing_views_fault.txt; echo "timing-views-faults: the comparison failed for another reason"; exit 1; }
	@grep "^FAIL FF" $(HANDOFF_DIR)/timing_views_fault.txt | head -n 3
	@echo "timing-views-faults: the slow view read at FF fails the comparison"

.PHONY: timing-views timing-views-faults

# the ECO revision's model: the patched cases regenerated and compared, self-test, and the self-test seen to fail
eco-model-check: eco-source
	python3 build/eco/drop_red/src/model/cases.py --out build/eco/drop_red/model-cases
	for f in build/eco/drop_red/model-cases/*.hex; do tail -n +2 $$f | cmp -s - <(tail -n +2 build/eco/drop_red/src/tests/cases/$$(basename $$f)) \
		|| { echo "$$(basename $$f) differs from the patched model"; exit 1; }; done
	python3 build/eco/drop_red/src/model/test_model.py
	! python3 build/eco/drop_red/src/model/test_model.py --wrong > /dev/null 2>&1

.PHONY: eco-model-check
