LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= build/synth/tcb.v
LAYOUT_SDC ?= $(CONSTRAINTS_DIR)/tcb_flow.sdc
LAYOUT_TECH_LEF ?= build/platform/asap7_7m/tech.lef
LAYOUT_THREADS ?= $(or $(THREADS),4)
LAYOUT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

LAYPNR ?= laypnr
LAYOUT_OPENROAD ?= openroad

# messages that --no-guess may pass: none so far
LAYOUT_ALLOW ?=

LAYOUT_MACRO_LEFS = $(foreach macro,fakeram7_256x32 fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64,$(LAYOUT_PLATFORM)/lef/$(macro).lef)
LAYOUT_CELL_LEFS = $(foreach vt,L SL,$(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

LAYOUT_ENV = PLATFORM_DIR=$(LAYOUT_PLATFORM) THREADS=$(LAYOUT_THREADS) \
	TECH_LEF=$(abspath $(LAYOUT_TECH_LEF)) NETLIST=$(abspath $(LAYOUT_NETLIST)) SDC=$(abspath $(LAYOUT_SDC)) \
	RESULTS_DIR=$(abspath $(LAYOUT_DIR)) \
	$(foreach setting,SCAN_REORDER GATE_GRID TREE_NO_TIMING HOLD_DELAY_CELLS SPARE_CELLS SPARE_PCLK SPARE_REGIONS COMPACT,$(if $(filter 1,$($(setting))),$(setting)=1)) \
	$(if $(TREE_BUFFER_DISTANCE),TREE_BUFFER_DISTANCE=$(TREE_BUFFER_DISTANCE))

# the frozen outline: release 1.0's, or the compact derivative's
OUTLINE_FILE ?= flow/outline.tcl
FLOORPLAN_PLAN = $(if $(filter 1,$(COMPACT)),--plan compact)

LAYOUT_SDC_FILES = $(sort $(LAYOUT_SDC) $(wildcard $(CONSTRAINTS_DIR)/*.sdc))

FLOORPLAN_INPUTS = $(LAYOUT_NETLIST) $(LAYOUT_SDC_FILES) $(LAYOUT_TECH_LEF) tools/layout.mk tools/layout_stage.tcl \
	$(addprefix flow/,setup.tcl floorplan.tcl macros.tcl pins.tcl scan_swap.tcl pdn.tcl spare_plan.tcl) $(wildcard $(OUTLINE_FILE))
PLACE_INPUTS = $(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_SDC_FILES) tools/layout.mk tools/layout_stage.tcl \
	$(addprefix flow/,setup.tcl place.tcl scan_stitch.tcl scan_procs.tcl) $(if $(filter 1,$(SPARE_CELLS)),flow/spares.tcl flow/spare_plan.tcl)

.PHONY: floorplan place layout-picture check-floorplan freeze-outline layout-force

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
place: $(LAYOUT_DIR)/2_place.odb
layout-picture: $(LAYOUT_DIR)/layout.png
check-floorplan: $(LAYOUT_DIR)/check_floorplan.txt

# a stage reruns when the content of its inputs or settings changes, not their dates
define layout_hash
	@mkdir -p $(@D)
	@{ $(LAYPNR) --version; sha256sum $(1); echo '$(2)'; } > $@.new.$$$$$$$$; \
	if cmp -s $@.new.$$$$$$$$ $@; then rm $@.new.$$$$$$$$; else mv $@.new.$$$$$$$$ $@; fi
endef

# one stage: laypnr stops at any dropped or guessed constraint, then makes its end checks
define layout_stage
	@rm -f $(LAYOUT_DIR)/$(1).odb $(LAYOUT_DIR)/$(1).def $(LAYOUT_DIR)/$(1).v
	$(LAYOUT_ENV) LAYOUT_STAGE=flow/$(2).tcl LAYOUT_CHECKS='$(3)' \
	$(LAYPNR) --no-guess $(if $(strip $(LAYOUT_ALLOW)),--allow $(LAYOUT_ALLOW)) \
		--run-record $(LAYOUT_DIR)/$(1).json -exit tools/layout_stage.tcl \
		> $(LAYOUT_DIR)/$(1).log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/$(1).log; rm -f $(LAYOUT_DIR)/$(1).odb $(LAYOUT_DIR)/$(1).def $(LAYOUT_DIR)/$(1).v; exit 1; }
endef

$(LAYOUT_DIR)/1_floorplan.inputs: $(FLOORPLAN_INPUTS) layout-force
	$(call layout_hash,$(FLOORPLAN_INPUTS),$(LAYOUT_ENV))

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.inputs
	$(call layout_stage,1_floorplan,floorplan,power_grid)

$(LAYOUT_DIR)/2_place.inputs: $(PLACE_INPUTS) layout-force
	$(call layout_hash,$(PLACE_INPUTS),$(LAYOUT_ENV))

$(LAYOUT_DIR)/2_place.odb: $(LAYOUT_DIR)/2_place.inputs
	$(call layout_stage,2_place,place,placement power_grid clocked)

$(LAYOUT_DIR)/1_floorplan.def: $(LAYOUT_DIR)/1_floorplan.odb
$(LAYOUT_DIR)/2_place.def $(LAYOUT_DIR)/2_place.v: $(LAYOUT_DIR)/2_place.odb

$(LAYOUT_DIR)/layout.png: $(LAYOUT_DIR)/2_place.def flow/picture.tcl
	PLATFORM_DIR=$(LAYOUT_PLATFORM) TECH_LEF=$(abspath $(LAYOUT_TECH_LEF)) \
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	$(LAYOUT_OPENROAD) -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
		|| { tail -n 20 $(LAYOUT_DIR)/picture.log; exit 1; }
	@test -s $@

$(LAYOUT_DIR)/check_floorplan.txt: $(LAYOUT_DIR)/1_floorplan.def $(LAYOUT_DIR)/2_place.def \
		flow/check_floorplan.py flow/track_table.py flow/def_reader.py
	python3 flow/check_floorplan.py $(FLOORPLAN_PLAN) $(addprefix --lef ,$(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS) $(LAYOUT_MACRO_LEFS)) \
		--floorplan $(LAYOUT_DIR)/1_floorplan.def --placed $(LAYOUT_DIR)/2_place.def > $@.new \
		|| { cat $@.new; rm -f $@.new; exit 1; }
	python3 flow/track_table.py --lef $(LAYOUT_TECH_LEF) $(LAYOUT_DIR)/2_place.def > $(LAYOUT_DIR)/track_table.txt
	@mv $@.new $@
	@cat $@ $(LAYOUT_DIR)/track_table.txt

# the outline from the current netlist, kept in flow/outline.tcl once its floorplan passes the check
LAYOUT_FREEZE_DIR = $(LAYOUT_DIR)/freeze

freeze-outline: $(FLOORPLAN_INPUTS) flow/check_floorplan.py flow/def_reader.py
	@rm -rf $(LAYOUT_FREEZE_DIR) && mkdir -p $(LAYOUT_FREEZE_DIR)
	$(LAYOUT_ENV) RESULTS_DIR=$(abspath $(LAYOUT_FREEZE_DIR)) OUTLINE_DERIVE=1 \
	LAYOUT_STAGE=flow/floorplan.tcl LAYOUT_CHECKS='power_grid' \
	$(LAYPNR) --no-guess $(if $(strip $(LAYOUT_ALLOW)),--allow $(LAYOUT_ALLOW)) \
		--run-record $(LAYOUT_FREEZE_DIR)/1_floorplan.json -exit tools/layout_stage.tcl \
		> $(LAYOUT_FREEZE_DIR)/1_floorplan.log 2>&1 || { tail -n 30 $(LAYOUT_FREEZE_DIR)/1_floorplan.log; exit 1; }
	python3 flow/check_floorplan.py --outline none $(FLOORPLAN_PLAN) $(addprefix --lef ,$(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS) $(LAYOUT_MACRO_LEFS)) \
		--floorplan $(LAYOUT_FREEZE_DIR)/1_floorplan.def > $(LAYOUT_FREEZE_DIR)/check_floorplan.txt \
		|| { cat $(LAYOUT_FREEZE_DIR)/check_floorplan.txt; exit 1; }
	cp $(LAYOUT_FREEZE_DIR)/outline.tcl $(OUTLINE_FILE)
	@grep "^floorplan:\|^macros: [a-z]" $(LAYOUT_FREEZE_DIR)/1_floorplan.log
	@echo "$(OUTLINE_FILE) now holds the outline; commit it to freeze"

layout-force:
