SYNTH_DIR ?= build/synth
SYNTH_SDC ?= $(CONSTRAINTS_DIR)/tcb_func.sdc
SYNTH_DESIGN ?= design.json
SYNTH_THREADS ?= $(or $(THREADS),4)

# rtl in the order of the design description, else every file in rtl/
SYNTH_RTL ?= $(or $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SYNTH_DESIGN) 2>/dev/null),$(sort $(wildcard rtl/*.sv)))

# slow corner, lvt ahead of slvt, macros last
SYNTH_KIT_LIB := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM
SYNTH_LIBS := $(foreach vt,LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(SYNTH_KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(foreach macro,fakeram7_256x32 fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64,$(SYNTH_KIT_LIB)/$(macro).lib)

SYNTH_INPUTS = tools/synth.tcl $(SYNTH_RTL) $(wildcard $(CONSTRAINTS_DIR)/*.sdc)

.PHONY: synth eqcheck-synth synth-inputs

synth: $(SYNTH_DIR)/tcb.v

# a stamp is rewritten only when the content of an input, a tool or a file list changes,
# so a touched file with the same content redoes nothing.
synth_stamp = mkdir -p $(dir $(1)); { $(2); } > $(1).new; if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

synth-inputs:
	@$(call synth_stamp,$(SYNTH_DIR)/inputs.sha256,gatesyn --version; echo $(SYNTH_SDC); sha256sum $(SYNTH_INPUTS) $(SYNTH_LIBS))
	@$(call synth_stamp,$(SYNTH_DIR)/eqcheck.sha256,eqcheck --version; sha256sum tools/eqcheck/prove.py tools/eqcheck/job.yaml.in)

$(SYNTH_DIR)/inputs.sha256 $(SYNTH_DIR)/eqcheck.sha256: synth-inputs ;

$(SYNTH_DIR)/tcb.v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $@ $(SYNTH_DIR)/stages $(SYNTH_DIR)/eqcheck.pass
	@echo "gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC), log in $(SYNTH_DIR)/synth.log"
	@gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_THREADS) "$(SYNTH_LIBS)" $(SYNTH_RTL) \
		> $(SYNTH_DIR)/synth.log 2>&1 || { rm -f $@; tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|^synth:" $(SYNTH_DIR)/synth.log

eqcheck-synth: $(SYNTH_DIR)/eqcheck.pass

$(SYNTH_DIR)/eqcheck.pass: $(SYNTH_DIR)/tcb.v $(SYNTH_DIR)/eqcheck.sha256
	rm -f $@
	@echo "tools/eqcheck/prove.py on $(SYNTH_DIR)/tcb.v, job in $(SYNTH_DIR)/eqcheck"
	@python3 tools/eqcheck/prove.py --netlist $(SYNTH_DIR)/tcb.v --stages $(SYNTH_DIR)/stages --work $(SYNTH_DIR)/eqcheck \
		--threads $(SYNTH_THREADS) --libs $(SYNTH_LIBS) --rtl $(SYNTH_RTL)
	touch $@

# the placed, scan-stitched netlist against the RTL, in functional operation
# the flop swap and the stitch keep register names, so the synthesis stages still guide the search
EQCHECK_PLACE_DIR ?= build/layout/eqcheck
EQCHECK_PLACE_NETLIST ?= build/layout/2_place.v
EQCHECK_PLACE_BUDGET ?= 600

.PHONY: eqcheck-place

eqcheck-place: $(EQCHECK_PLACE_NETLIST)
	@echo "tools/eqcheck/prove.py on $<, job in $(EQCHECK_PLACE_DIR)"
	@python3 tools/eqcheck/prove.py --netlist $< --stages $(SYNTH_DIR)/stages --work $(EQCHECK_PLACE_DIR) \
		--ignore-cells 'TAPCELL*' 'FILLER*' 'DECAP*' --budget $(EQCHECK_PLACE_BUDGET) \
		--threads $(SYNTH_THREADS) --libs $(SYNTH_LIBS) --rtl $(SYNTH_RTL)
