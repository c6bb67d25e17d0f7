CHECKS_DIR ?= build/checks
CHECKS_THREADS ?= $(or $(THREADS),4)
CHECKS_TIMEOUT ?= 300
CHECKS_KIT ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
CHECKS_DESIGN ?= design.json
LAYOUT_DIR ?= build/layout

POPPY ?= poppy
POPPY_RUN = timeout $(CHECKS_TIMEOUT) $(POPPY) sim --timescale 1ns/1ps --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) --seed 1

CHECKS_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CHECKS_DESIGN))
CHECKS_MACRO_MODELS = $(sort $(wildcard tb/macros/*.sv))
CHECKS_MACROS = fakeram7_256x32 fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64
CHECKS_LEFS = $(foreach vt,L SL,$(CHECKS_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(CHECKS_MACROS),$(CHECKS_KIT)/lef/$(macro).lef)

NETLIST ?= $(LAYOUT_DIR)/2_place.v
SCAN_DEF ?= $(LAYOUT_DIR)/2_place.def
SCAN_LOG ?= $(LAYOUT_DIR)/2_place.log
SCAN_FAULTS = cut short swap cross
RESET_FAULTS = $(basename $(notdir $(wildcard tests/cases/reset_*.sed)))

.PHONY: checks-force scan-chains scan-shift scan-shift-faults reset-xcheck reset-xcheck-netlist reset-xcheck-faults
.NOTPARALLEL: scan-shift-faults reset-xcheck-faults

# gate models for LVT and SLVT, from the kit's RVT models
# Flop outputs get 10 ps, so that a clock tree of zero-delay buffers cannot race the scan data.
CHECKS_CELL_SOURCES = $(foreach group,SEQ AO OA SIMPLE INVBUF,$(wildcard $(CHECKS_KIT)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_*.v)) \
	$(CHECKS_KIT)/verilog/stdcell/empty.v
CHECKS_CELLS = $(CHECKS_DIR)/cells/asap7_L.v $(CHECKS_DIR)/cells/asap7_SL.v

$(CHECKS_DIR)/cells/asap7_%.v: tools/checks.mk
	@test $(words $(CHECKS_CELL_SOURCES)) -eq 6 || { echo "cells: kit models missing in $(CHECKS_KIT)"; exit 1; }
	@mkdir -p $(@D)
	@echo "cells: $@"
	@{ echo "// made by tools/checks.mk from the kit cell models"; \
	  sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g; s/^(\s*)buf \((QN?), /\1buf #0.01 (\2, /' $(CHECKS_CELL_SOURCES); } > $@.new
	@grep -q '^module SDFHx1_ASAP7_75t_$* ' $@.new && grep -q 'buf #0.01 (QN, ' $@.new || { echo "cells: $@ not made"; exit 1; }
	@mv $@.new $@

# one simulation: $(1) folder, $(2) top, $(3) sources, $(4) options, $(5) closing word of the log
define checks_simulate
	@mkdir -p $(1)
	@printf '%s\n' $(3) > $(1)/files.f
	@for source in $(3); do test -f $$source || { echo "$(1): no $$source"; exit 1; }; done
	$(POPPY_RUN) -f $(1)/files.f --top $(2) $(4) > $(1)/run.log 2>&1; echo $$? > $(1)/exit
	@grep -h "^$(5): " $(1)/run.log | tail -n 1 > $(1)/verdict
endef

# a pass needs exit 0 and a closing line that says PASS
define checks_pass
	@if [ "$$(cat $(1)/exit)" = 0 ] && grep -q "^$(2): PASS" $(1)/verdict; then grep -h "^$(2): " $(1)/run.log; \
	else tail -n 40 $(1)/run.log; echo "$(1): failed, log in $(1)/run.log"; exit 1; fi
endef

# a fault is found when the run fails through the check itself, not through a crash or a time-out
define checks_found
	@if [ "$$(cat $(1)/exit)" != 0 ] && grep -q "^$(2): FAIL" $(1)/verdict; then \
		grep -h "ERROR\|^chain .*position\|is [xz]$$" $(1)/run.log | head -n 6; echo "$(3): found"; \
	else tail -n 40 $(1)/run.log; echo "$(3): not found, log in $(1)/run.log"; exit 1; fi
endef

# scan shift
SCAN_CHAINS = $(CHECKS_DIR)/scan/scan_chains.svh
SCAN_SOURCES = $(CHECKS_MACRO_MODELS) $(CHECKS_CELLS)
SCAN_OPTIONS = -nospecify +incdir+$(CHECKS_DIR)/scan
SCAN_TRACE = python3 flow/scan_chains.py --def $(SCAN_DEF) --log $(SCAN_LOG) $(addprefix --lef ,$(CHECKS_LEFS))

scan-shift: scan-chains $(CHECKS_CELLS)
	$(call checks_simulate,$(CHECKS_DIR)/scan/shift,tcb_scan_tb,$(SCAN_SOURCES) $(NETLIST) tb/scan/tcb_scan_tb.sv,$(SCAN_OPTIONS),scan shift)
	@grep "^chain [0-9]* (" $(CHECKS_DIR)/scan/shift/run.log || true
	$(call checks_pass,$(CHECKS_DIR)/scan/shift,scan shift)

# traced on every run, so that a check never reads the chains of an older layout
scan-chains:
	@mkdir -p $(dir $(SCAN_CHAINS))
	@rm -f $(SCAN_CHAINS)
	$(SCAN_TRACE) --include $(SCAN_CHAINS) --table $(CHECKS_DIR)/scan/chains.txt

scan-shift-faults: $(addprefix $(CHECKS_DIR)/scan/fault_,$(addsuffix .found,$(SCAN_FAULTS)))

$(CHECKS_DIR)/scan/fault_%.found: scan-chains $(CHECKS_CELLS)
	@rm -f $@
	@mkdir -p $(CHECKS_DIR)/scan/fault_$*
	$(SCAN_TRACE) --fault $* --netlist $(NETLIST) --faulty $(CHECKS_DIR)/scan/fault_$*/netlist.v > /dev/null
	@head -n 1 $(CHECKS_DIR)/scan/fault_$*/netlist.v
	$(call checks_simulate,$(CHECKS_DIR)/scan/fault_$*,tcb_scan_tb,$(SCAN_SOURCES) $(CHECKS_DIR)/scan/fault_$*/netlist.v tb/scan/tcb_scan_tb.sv,$(SCAN_OPTIONS),scan shift)
	$(call checks_found,$(CHECKS_DIR)/scan/fault_$*,scan shift,scan fault $*)
	@touch $@

# four-state reset
RESET_MODELS = $(CHECKS_MACRO_MODELS) $(sort $(wildcard tb/cells/*.sv tests/cells/*.sv))

reset-xcheck:
	$(call checks_simulate,$(CHECKS_DIR)/reset/rtl,tcb_reset_tb,$(CHECKS_RTL) $(RESET_MODELS) tb/scan/tcb_reset_tb.sv,,reset check)
	$(call checks_pass,$(CHECKS_DIR)/reset/rtl,reset check)

reset-xcheck-netlist: $(CHECKS_CELLS)
	$(call checks_simulate,$(CHECKS_DIR)/reset/netlist,tcb_reset_tb,$(CHECKS_MACRO_MODELS) $(CHECKS_CELLS) $(NETLIST) tb/scan/tcb_reset_tb.sv,-nospecify,reset check)
	$(call checks_pass,$(CHECKS_DIR)/reset/netlist,reset check)

reset-xcheck-faults: $(addprefix $(CHECKS_DIR)/reset/,$(addsuffix .found,$(RESET_FAULTS)))

# the RTL copied with one case applied, which must change exactly one file
$(CHECKS_DIR)/reset/%.found: tests/cases/%.sed $(CHECKS_RTL) tb/scan/tcb_reset_tb.sv checks-force
	@rm -rf $@ $(CHECKS_DIR)/reset/$*
	@mkdir -p $(CHECKS_DIR)/reset/$*/rtl
	@for source in $(CHECKS_RTL); do sed -f $< $$source > $(CHECKS_DIR)/reset/$*/$$source; done
	@changed=$$(for source in $(CHECKS_RTL); do cmp -s $$source $(CHECKS_DIR)/reset/$*/$$source || echo $$source; done); \
	test $$(echo $$changed | wc -w) -eq 1 || { echo "$<: changes '$$changed', not one file"; exit 1; }; \
	echo "$*: $$(head -n 1 $< | sed 's/^# //') ($$changed)"
	$(call checks_simulate,$(CHECKS_DIR)/reset/$*,tcb_reset_tb,$(addprefix $(CHECKS_DIR)/reset/$*/,$(CHECKS_RTL)) $(RESET_MODELS) tb/scan/tcb_reset_tb.sv,,reset check)
	$(call checks_found,$(CHECKS_DIR)/reset/$*,reset check,reset fault $*)
	@touch $@

checks-force:
