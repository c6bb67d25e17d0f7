HANDOFF_DIR ?= build/handoff
HANDOFF_DB = $(LAYOUT_LAST).odb
HANDOFF_TECH_LEF = build/platform/asap7_7m/tech.lef
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift
HANDOFF_VIEWS = tcb.gds tcb.lef tcb.v tech.lef $(foreach corner,$(HANDOFF_CORNERS),tcb_$(corner).lib tcb_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),tcb_$(mode).sdc)

# The constraint sessions load every corner, so the SRAMs' one typical view is read three times
# (STA-1140). The timing model leaves out exceptions with -to (LPN-0006). In the functional
# constraints these are the crossings between clk and pclk, which lie inside the block, and the
# bound on scan_out, which the chip level times in shift mode.
HANDOFF_ALLOW = STA-1140,LPN-0006

# A run ends with checks of the database that it reads. Timing is judged by sign-off, not here.
HANDOFF_CHECKS = placement power_grid routed

HANDOFF_ENV = PLATFORM_DIR=$(LAYOUT_PLATFORM) THREADS=$(LAYOUT_THREADS) SDC_DIR=$(abspath $(CONSTRAINTS_DIR)) \
	HANDOFF_DB=$(abspath $(HANDOFF_DB)) HANDOFF_DIR=$(abspath $(HANDOFF_DIR))

.PHONY: handoff handoff-faults track-table
.NOTPARALLEL: handoff

handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) $(HANDOFF_DIR)/check_abstract.txt

# every view is made again when the content of the layout, the constraints or the scripts changes
$(HANDOFF_DIR)/inputs: $(HANDOFF_DB) $(LAYOUT_LAST).gds $(HANDOFF_TECH_LEF) $(sort $(wildcard $(CONSTRAINTS_DIR)/*.sdc)) \
		flow/handoff.tcl tools/handoff.mk tools/handoff_stage.tcl layout-force
	$(call layout_hash,$(filter-out layout-force,$^),$(HANDOFF_ENV))

# one session of flow/handoff.tcl: $(1) log name, $(2) step settings, $(3) files it makes
define handoff_step
	@mkdir -p $(HANDOFF_DIR)/work
	@rm -f $(3)
	$(HANDOFF_ENV) $(2) HANDOFF_CHECKS='$(HANDOFF_CHECKS)' \
	$(LAYPNR) --no-guess --allow $(HANDOFF_ALLOW) -exit tools/handoff_stage.tcl \
		> $(HANDOFF_DIR)/work/$(1).log 2>&1 || { tail -n 20 $(HANDOFF_DIR)/work/$(1).log; rm -f $(3); exit 1; }
endef

$(HANDOFF_DIR)/tcb.lef $(HANDOFF_DIR)/tcb.v &: $(HANDOFF_DIR)/inputs
	$(call handoff_step,views,HANDOFF_STEP=views,$(HANDOFF_DIR)/tcb.lef $(HANDOFF_DIR)/tcb.v)

$(HANDOFF_DIR)/tcb_%.sdc: $(HANDOFF_DIR)/inputs
	$(call handoff_step,$*,HANDOFF_STEP=mode HANDOFF_MODE=$*,$@)

# one session a corner, so that no view takes another corner's delays
$(HANDOFF_DIR)/tcb_%.lib $(HANDOFF_DIR)/tcb_%.spef: $(HANDOFF_DIR)/inputs $(HANDOFF_DIR)/tcb_func.sdc
	$(call handoff_step,$*,HANDOFF_STEP=corner HANDOFF_CORNER=$*,$(HANDOFF_DIR)/tcb_$*.lib $(HANDOFF_DIR)/tcb_$*.spef)
	@grep -h "^worst slack" $(HANDOFF_DIR)/work/$*.log | sed 's/^/$*: /'

$(HANDOFF_DIR)/tcb.gds: $(HANDOFF_DIR)/inputs
	cp $(LAYOUT_LAST).gds $@

$(HANDOFF_DIR)/tech.lef: $(HANDOFF_DIR)/inputs
	cp $(HANDOFF_TECH_LEF) $@

$(HANDOFF_DIR)/check_abstract.txt: $(HANDOFF_DIR)/tcb.lef flow/check_abstract.py
	python3 flow/check_abstract.py $< > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# the abstract check must fail on an M7 obstruction in the band, as the layout's blockage would give
handoff-faults: $(HANDOFF_DIR)/tcb.lef flow/check_abstract.py
	@sed '0,/^  OBS$$/s//  OBS\n    LAYER M7 ;\n     RECT  120 20 140 40 ;/' $< > $(HANDOFF_DIR)/work/tcb_band_fault.lef
	@if python3 flow/check_abstract.py $(HANDOFF_DIR)/work/tcb_band_fault.lef > $(HANDOFF_DIR)/work/band_fault.txt; then \
		echo "handoff-faults: the abstract check passed an M7 shape in the band"; exit 1; fi
	@grep -q "OBS on M7 at x 120.000 to 140.000 um lies in the reserved band" $(HANDOFF_DIR)/work/band_fault.txt \
		|| { cat $(HANDOFF_DIR)/work/band_fault.txt; echo "handoff-faults: the check failed for another reason"; exit 1; }
	@echo "handoff-faults: an M7 shape in the band fails the abstract check"

# the committed track table of the final routed layout
TRACK_TABLE ?= runs/track_table.rst

track-table: $(LAYOUT_LAST).def flow/track_table.py flow/def_reader.py $(HANDOFF_TECH_LEF)
	python3 flow/track_table.py --rst --lef $(HANDOFF_TECH_LEF) $< > $(TRACK_TABLE).new \
		|| { cat $(TRACK_TABLE).new; rm -f $(TRACK_TABLE).new; exit 1; }
	@mv $(TRACK_TABLE).new $(TRACK_TABLE)
	@tail -n 2 $(TRACK_TABLE)

# Each corner's view written again with the inputs of a gate that carry one signal switching
# together, as the views were written up to release 1.3, and compared table by table with the view
# as it is written now (run 25).
HANDOFF_JOINT_DIR = $(HANDOFF_DIR)/joint_inputs

.PHONY: views-joint-change

views-joint-change: $(HANDOFF_DIR)/tcb_func.sdc $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/tcb_$(corner).lib) flow/view_change.py
	@rm -rf $(HANDOFF_JOINT_DIR) && mkdir -p $(HANDOFF_JOINT_DIR)/work
	@cp $(HANDOFF_DIR)/tcb_func.sdc $(HANDOFF_JOINT_DIR)/tcb_func.sdc
	@for corner in $(HANDOFF_CORNERS); do \
		$(HANDOFF_ENV) HANDOFF_DIR=$(abspath $(HANDOFF_JOINT_DIR)) HANDOFF_STEP=corner HANDOFF_CORNER=$$corner HANDOFF_JOINT_INPUTS=1 \
		HANDOFF_CHECKS='$(HANDOFF_CHECKS)' $(LAYPNR) --no-guess --allow $(HANDOFF_ALLOW) -exit tools/handoff_stage.tcl \
			> $(HANDOFF_JOINT_DIR)/work/$$corner.log 2>&1 || { tail -n 20 $(HANDOFF_JOINT_DIR)/work/$$corner.log; exit 1; }; \
		python3 flow/view_change.py $(HANDOFF_JOINT_DIR)/tcb_$$corner.lib $(HANDOFF_DIR)/tcb_$$corner.lib || exit 1; \
	done
