# Functional ECO on release 1.0's routed database: the patched sources are synthesized, the patch
# is taken from that netlist, and the router applies it in one scripted stage.
ECO_NAME ?= drop_red
ECO_DIR = build/eco/$(ECO_NAME)
ECO_LAYOUT = $(ECO_DIR)/layout
ECO_STAGE = 8_$(ECO_NAME)
ECO_FINAL = $(ECO_LAYOUT)/$(ECO_STAGE)
ECO_START = $(LAYOUT_DIR)/7_eco

.PHONY: eco-source eco-synth eco-patch eco-layout eco-gds eco-handoff eco-views eco-checks

eco-source:
	python3 scripts/eco_source.py --eco eco/$(ECO_NAME) --out $(ECO_DIR)/src

# the design list of the patched copy is read when make starts, so synthesis runs in a make of its own
eco-synth: eco-source
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_DIR)/synth SYNTH_DESIGN=$(ECO_DIR)/src/design.json

$(ECO_DIR)/patch/inputs: $(ECO_START).v $(ECO_DIR)/synth/tcb.v flow/eco_patch.py tools/eco.mk layout-force
	$(call layout_hash,$(filter-out layout-force,$^),$(ECO_NAME) $(SYNTH_LIBS))

$(ECO_DIR)/patch/patch.tcl: $(ECO_DIR)/patch/inputs
	python3 flow/eco_patch.py --layout $(ECO_START).v --new $(ECO_DIR)/synth/tcb.v --lib $(SYNTH_LIBS) \
		--prefix eco_$(ECO_NAME) --tcl $@.new --report $(ECO_DIR)/patch/report.txt || { rm -f $@.new; exit 1; }
	@mv $@.new $@

eco-patch: $(ECO_DIR)/patch/patch.tcl

# the same settings whichever layout folder a make that builds the views names
ECO_ENV = PLATFORM_DIR=$(LAYOUT_PLATFORM) THREADS=$(LAYOUT_THREADS) TECH_LEF=$(abspath $(LAYOUT_TECH_LEF)) \
	SDC=$(abspath $(LAYOUT_SDC)) RESULTS_DIR=$(abspath $(ECO_LAYOUT)) ECO_START_DB=$(abspath $(ECO_START).odb) \
	ECO_PATCH=$(abspath $(ECO_DIR)/patch/patch.tcl) ECO_STAGE=$(ECO_STAGE)

$(ECO_FINAL).inputs: $(ECO_START).odb $(ECO_DIR)/patch/patch.tcl $(BACKEND_COMMON) flow/eco_function.tcl tools/eco.mk \
		layout-force
	$(call layout_hash,$(filter-out layout-force,$^),$(ECO_ENV))

$(ECO_FINAL).odb: $(ECO_FINAL).inputs
	@rm -f $(ECO_FINAL).odb $(ECO_FINAL).def $(ECO_FINAL).v
	$(ECO_ENV) LAYOUT_STAGE=flow/eco_function.tcl \
	LAYOUT_CHECKS='placement power_grid clocked routed route_violations' \
	$(LAYPNR) --no-guess --allow $(BACKEND_ALLOW) --run-record $(ECO_FINAL).json -exit tools/backend_stage.tcl \
		> $(ECO_FINAL).log 2>&1 || { tail -n 30 $(ECO_FINAL).log; rm -f $(ECO_FINAL).odb $(ECO_FINAL).def $(ECO_FINAL).v; exit 1; }
	@grep "^eco: [0-9]\|^eco: [A-Z][A-Z] \|^scan:" $(ECO_FINAL).log

$(ECO_FINAL).def $(ECO_FINAL).v: $(ECO_FINAL).odb ;

eco-layout: $(ECO_FINAL).odb

# GDS, views and the project's own checks of the ECO revision, by the release's rules
ECO_MAKE = $(MAKE) --no-print-directory ECO_START=$(ECO_START) LAYOUT_DIR=$(ECO_LAYOUT) LAYOUT_LAST=$(ECO_FINAL) HANDOFF_DIR=$(ECO_DIR)/handoff \
	CHECKS_DIR=$(ECO_DIR)/checks CHECKS_DESIGN=$(ECO_DIR)/src/design.json NETLIST=$(ECO_FINAL).v \
	SCAN_DEF=$(ECO_FINAL).def SCAN_LOG=$(ECO_FINAL).log TRACK_TABLE=runs/track_table_$(ECO_NAME).rst


eco-gds: eco-layout
	$(ECO_MAKE) $(ECO_FINAL).gds

eco-handoff: eco-gds
	$(ECO_MAKE) handoff

eco-views: eco-handoff
	$(ECO_MAKE) timing-views

.PHONY: eco-scan-shift eco-reset-xcheck eco-reset-xcheck-netlist eco-clock-report eco-vt-share eco-track-table \
	eco-check-floorplan

eco-scan-shift:
	$(ECO_MAKE) scan-shift

eco-reset-xcheck: eco-source
	$(ECO_MAKE) reset-xcheck

eco-reset-xcheck-netlist:
	$(ECO_MAKE) reset-xcheck-netlist

eco-clock-report:
	$(ECO_MAKE) clock-report

eco-vt-share:
	$(ECO_MAKE) vt-share

eco-track-table:
	$(ECO_MAKE) track-table

eco-check-floorplan: $(ECO_FINAL).def
	@mkdir -p $(ECO_DIR)/checks
	python3 flow/check_floorplan.py $(addprefix --lef ,$(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS) $(LAYOUT_MACRO_LEFS)) \
		--floorplan $(LAYOUT_DIR)/1_floorplan.def --placed $(ECO_FINAL).def > $(ECO_DIR)/checks/check_floorplan.txt \
		|| { cat $(ECO_DIR)/checks/check_floorplan.txt; exit 1; }
	@cat $(ECO_DIR)/checks/check_floorplan.txt

# the revision's picture with its new cells marked, for the documents
.PHONY: eco-picture

eco-picture: eco-layout
	$(ECO_MAKE) $(ECO_FINAL).png
	python3 flow/picture_marks.py --png $(ECO_FINAL).png --def $(ECO_FINAL).def --out doc/layout_$(ECO_NAME).png \
		--mark 'eco_$(ECO_NAME)__*' 'u_classifier.drop_red*' 'u_classifier.out_drop_red*' 'u_transit.drop_red*'
