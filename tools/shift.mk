# Shift-mode timing of each saved stage: flow/shift_report.tcl reads the stage's database in a
# router session of its own, times it on the stage's wires against the shift constraints and writes
# nothing back, so the layouts are unchanged. The stages themselves time the flow's constraints.
SHIFT_SDC = $(CONSTRAINTS_DIR)/tcb_shift.sdc
SHIFT_INPUTS = $(sort $(wildcard $(CONSTRAINTS_DIR)/*.sdc)) flow/shift_report.tcl flow/backend_setup.tcl tools/shift.mk \
	tools/shift_stage.tcl

# the wires each stage is timed on, and whether its clocks are propagated
shift_wires = $(if $(filter 2_place 3_cts,$(notdir $(1))),placement,$(if $(filter 4_groute,$(notdir $(1))),global_routing,$(abspath $(1).spef)))
shift_tree = $(if $(filter 2_place,$(notdir $(1))),0,1)

%_shift.txt: %.odb $(SHIFT_INPUTS)
	@rm -f $@
	@case "$(call shift_wires,$*)" in /*) test -s "$(call shift_wires,$*)" || { echo "shift report: no $(call shift_wires,$*)"; exit 1; };; esac
	$(LAYOUT_ENV) SHIFT_DB=$(abspath $<) SHIFT_STAGE=$(notdir $*) SHIFT_WIRES=$(call shift_wires,$*) SHIFT_TREE=$(call shift_tree,$*) \
	SHIFT_SDC=$(abspath $(SHIFT_SDC)) $(LAYPNR) --no-guess --allow $(BACKEND_ALLOW) -exit tools/shift_stage.tcl \
		> $*_shift.log 2>&1 || { tail -n 20 $*_shift.log; exit 1; }
	@grep "^$(notdir $*) shift: " $*_shift.log > $@.new || { echo "shift report: no figures in $*_shift.log"; rm -f $@.new; exit 1; }
	@test $$(wc -l < $@.new) -eq 3 || { echo "shift report: not three corners in $*_shift.log"; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

SHIFT_REPORTS = $(foreach stage,2_place 3_cts 4_groute 5_route,$(LAYOUT_DIR)/$(stage)_shift.txt) $(LAYOUT_LAST)_shift.txt

.PHONY: shift-reports
shift-reports: $(SHIFT_REPORTS)

place: $(LAYOUT_DIR)/2_place_shift.txt
eco: $(SHIFT_REPORTS)
eco-layout: $(ECO_FINAL)_shift.txt
