# Revision 3 (release 1.4): profile bit 10, made on the spare-cell base's routed database in metal
# and vias alone. The revision's RTL is synthesized, the patch against the base's netlist is
# mapped onto spares by synthesis to the spares' types, and one scripted stage reconnects them.
REV3_DIR = build/rev3
REV3_SRC = $(REV3_DIR)/src
REV3_SYNTH = $(REV3_DIR)/synth
REV3_PATCH = $(REV3_DIR)/patch
REV3_LAYOUT = $(REV3_DIR)/layout
REV3_STAGE = 8_ef_yellow
REV3_FINAL = $(REV3_LAYOUT)/$(REV3_STAGE)
REV3_START = $(BASE_FINAL)

# the types of the base's spare gates, which the patch is mapped onto
SPARE_GATES = INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L \
	OAI21x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L AO22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L \
	AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L
SPARE_LIBS = $(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(SYNTH_KIT_LIB)/asap7sc7p5t_$(group)_LVT_SS_nldm_*.lib*))

.PHONY: rev3-source rev3-synth rev3-patch rev3-layout rev3-gds rev3-handoff rev3-views

rev3-source:
	python3 scripts/eco_source.py $(BASE_ECOS) --eco eco/ef_yellow --out $(REV3_SRC)

rev3-synth: rev3-source
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(REV3_SYNTH) SYNTH_DESIGN=$(REV3_SRC)/design.json \
		CONSTRAINTS_DIR=$(G1200_CONSTRAINTS)

$(REV3_PATCH)/inputs: $(REV3_START).v $(BASE_FINAL).def $(REV3_SYNTH)/tcb.v flow/eco_patch.py flow/spare_map.py \
		tools/rev3.mk tools/spare_synth.tcl layout-force
	$(call layout_hash,$(filter-out layout-force,$^),$(SYNTH_LIBS) $(SPARE_GATES))

$(REV3_PATCH)/spare_patch.tcl: $(REV3_PATCH)/inputs
	python3 flow/spare_map.py layout --layout $(REV3_START).v --new $(REV3_SYNTH)/tcb.v --out $(REV3_PATCH)/layout.v
	python3 flow/eco_patch.py --layout $(REV3_PATCH)/layout.v --new $(REV3_SYNTH)/tcb.v --lib $(SYNTH_LIBS) \
		--prefix eco_ef_yellow --tcl $(REV3_PATCH)/patch.tcl --report $(REV3_PATCH)/report.txt --json $(REV3_PATCH)/patch.json
	python3 flow/spare_map.py cone --patch $(REV3_PATCH)/patch.json --out $(REV3_PATCH)/cone.v
	gatesyn tools/spare_synth.tcl $(REV3_PATCH)/cone_mapped.v $(REV3_PATCH)/cone.v "$(SPARE_GATES)" "$(SPARE_LIBS)" \
		> $(REV3_PATCH)/cone_synth.log 2>&1 || { tail -n 20 $(REV3_PATCH)/cone_synth.log; exit 1; }
	python3 flow/spare_map.py assign --patch $(REV3_PATCH)/patch.json --mapped $(REV3_PATCH)/cone_mapped.v \
		--new $(REV3_SYNTH)/tcb.v --def $(BASE_FINAL).def --prefix eco_ef_yellow --tcl $@.new --report $(REV3_PATCH)/spare_report.txt
	@mv $@.new $@

rev3-patch: $(REV3_PATCH)/spare_patch.tcl

REV3_ENV = PLATFORM_DIR=$(LAYOUT_PLATFORM) THREADS=$(LAYOUT_THREADS) TECH_LEF=$(abspath $(LAYOUT_TECH_LEF)) \
	SDC=$(abspath $(G1200_CONSTRAINTS)/tcb_flow.sdc) RESULTS_DIR=$(abspath $(REV3_LAYOUT)) ECO_STAGE=$(REV3_STAGE) HOLD_DELAY_CELLS=1

# the spares and the revision tie wired up, on the base's wiring
$(REV3_FINAL)_patched.inputs: $(REV3_START).odb $(REV3_PATCH)/spare_patch.tcl $(BACKEND_COMMON) flow/eco_spare.tcl tools/rev3.mk \
		layout-force
	$(call layout_hash,$(filter-out layout-force,$^),$(REV3_ENV))

$(REV3_FINAL)_patched.def: $(REV3_FINAL)_patched.inputs
	@rm -f $@ $(REV3_FINAL)_nets.txt
	$(REV3_ENV) ECO_START_DB=$(abspath $(REV3_START).odb) ECO_PATCH=$(abspath $(REV3_PATCH)/spare_patch.tcl) \
	LAYOUT_STAGE=flow/eco_spare.tcl LAYOUT_CHECKS='placement power_grid clocked' \
	$(LAYPNR) --no-guess --allow $(BACKEND_ALLOW) --run-record $(REV3_FINAL)_patched.json -exit tools/backend_stage.tcl \
		> $(REV3_FINAL)_patched.log 2>&1 || { tail -n 30 $(REV3_FINAL)_patched.log; rm -f $@; exit 1; }
	@grep "^eco: [0-9]\|^eco: revision" $(REV3_FINAL)_patched.log

# The changed nets are routed below M5 with all else held, and spliced into the patched layout.
# The session reads no timing libraries, so the routers route for room alone and say so
# (GRT-0300, GRT-0301); the next stage times the result.
REV3_ROUTE_ALLOW = $(BACKEND_ALLOW),GRT-0300,GRT-0301

$(REV3_FINAL)_routed.odb: $(REV3_FINAL)_patched.def flow/eco_route.tcl flow/eco_splice.py
	@rm -f $@
	$(REV3_ENV) ECO_START=$(abspath $<) ECO_NETS=$(abspath $(REV3_FINAL)_nets.txt) ECO_OUT=$(abspath $(REV3_FINAL)_routed.def) \
	ECO_OUT_DB=$(abspath $@) LAYOUT_STAGE=flow/eco_route.tcl LAYOUT_CHECKS='placement routed route_violations' \
	$(LAYPNR) --no-guess --allow $(REV3_ROUTE_ALLOW) --run-record $(REV3_FINAL)_routed.json -exit tools/backend_stage.tcl \
		> $(REV3_FINAL)_routed.log 2>&1 || { tail -n 30 $(REV3_FINAL)_routed.log; rm -f $@; exit 1; }
	@grep "^eco_route: [0-9]" $(REV3_FINAL)_routed.log

# extracted timing and the final views
$(REV3_FINAL).odb: $(REV3_FINAL)_routed.odb flow/eco_spare_time.tcl
	@rm -f $(REV3_FINAL).odb $(REV3_FINAL).def $(REV3_FINAL).v
	$(REV3_ENV) ECO_ROUTED_DB=$(abspath $<) ECO_NETS=$(abspath $(REV3_FINAL)_nets.txt) \
	LAYOUT_STAGE=flow/eco_spare_time.tcl LAYOUT_CHECKS='placement power_grid clocked routed route_violations' \
	$(LAYPNR) --no-guess --allow $(BACKEND_ALLOW) --run-record $(REV3_FINAL).json -exit tools/backend_stage.tcl \
		> $(REV3_FINAL).log 2>&1 || { tail -n 30 $(REV3_FINAL).log; rm -f $(REV3_FINAL).odb $(REV3_FINAL).def $(REV3_FINAL).v; exit 1; }
	@grep "^eco: [A-Z][A-Z] \|^eco: changed" $(REV3_FINAL).log

$(REV3_FINAL).def $(REV3_FINAL).v: $(REV3_FINAL).odb ;

rev3-layout: $(REV3_FINAL).odb

REV3_MAKE = $(MAKE) --no-print-directory CONSTRAINTS_DIR=$(G1200_CONSTRAINTS) LAYOUT_DIR=$(REV3_LAYOUT) LAYOUT_LAST=$(REV3_FINAL) \
	HANDOFF_DIR=$(REV3_DIR)/handoff CHECKS_DIR=$(REV3_DIR)/checks CHECKS_DESIGN=$(REV3_SRC)/design.json NETLIST=$(REV3_FINAL).v \
	SCAN_DEF=$(REV3_FINAL).def SCAN_LOG=$(BASE_LAYOUT)/3_cts.log TRACK_TABLE=runs/track_table_rev3.rst

rev3-gds: rev3-layout
	$(REV3_MAKE) $(REV3_FINAL).gds

rev3-handoff: rev3-gds
	$(REV3_MAKE) handoff

rev3-views: rev3-handoff
	$(REV3_MAKE) timing-views

.PHONY: rev3-model-check rev3-scan-shift rev3-reset-xcheck rev3-reset-xcheck-netlist rev3-clock-report rev3-vt-share \
	rev3-track-table rev3-check-floorplan rev3-hold-buffers rev3-same-abstract rev3-spares rev3-picture

rev3-model-check: rev3-source
	python3 $(REV3_SRC)/model/cases.py --out $(REV3_DIR)/model-cases
	for f in $(REV3_DIR)/model-cases/*.hex; do tail -n +2 $$f | cmp -s - <(tail -n +2 $(REV3_SRC)/tests/cases/$$(basename $$f)) \
		|| { echo "$$(basename $$f) differs from the patched model"; exit 1; }; done
	python3 $(REV3_SRC)/model/test_model.py
	! python3 $(REV3_SRC)/model/test_model.py --wrong > /dev/null 2>&1

rev3-scan-shift:
	$(REV3_MAKE) scan-shift

rev3-reset-xcheck: rev3-source
	$(REV3_MAKE) reset-xcheck

rev3-reset-xcheck-netlist:
	$(REV3_MAKE) reset-xcheck-netlist

rev3-clock-report:
	$(REV3_MAKE) clock-report

rev3-vt-share:
	$(REV3_MAKE) vt-share

rev3-track-table:
	$(REV3_MAKE) track-table

rev3-check-floorplan: $(REV3_FINAL).def
	@mkdir -p $(REV3_DIR)/checks
	python3 flow/check_floorplan.py $(addprefix --lef ,$(G1200_LEFS)) \
		--floorplan $(BASE_LAYOUT)/1_floorplan.def --placed $(REV3_FINAL).def > $(REV3_DIR)/checks/check_floorplan.txt \
		|| { cat $(REV3_DIR)/checks/check_floorplan.txt; exit 1; }
	@cat $(REV3_DIR)/checks/check_floorplan.txt

rev3-hold-buffers: $(REV3_FINAL).def flow/hold_buffers.py
	@mkdir -p $(REV3_DIR)/checks
	python3 flow/hold_buffers.py $< $(addprefix --lef ,$(G1200_LEFS)) --max-scan $(G1200_MAX_SCAN_HOLD) --max-total $(G1200_MAX_HOLD) \
		> $(REV3_DIR)/checks/hold_buffers.txt || { cat $(REV3_DIR)/checks/hold_buffers.txt; exit 1; }
	@cat $(REV3_DIR)/checks/hold_buffers.txt

rev3-same-abstract: $(REV3_DIR)/handoff/tcb.lef $(HANDOFF_DIR)/tcb.lef $(REV3_FINAL).def $(LAYOUT_DIR)/7_eco.def flow/check_abstract.py
	@mkdir -p $(REV3_DIR)/checks
	python3 flow/check_abstract.py --reference $(HANDOFF_DIR)/tcb.lef --def $(REV3_FINAL).def --reference-def $(LAYOUT_DIR)/7_eco.def \
		$< > $(REV3_DIR)/checks/same_abstract.txt || { cat $(REV3_DIR)/checks/same_abstract.txt; exit 1; }
	@cat $(REV3_DIR)/checks/same_abstract.txt

# the spare plan still holds, with the revision's spares wired up
rev3-spares: $(REV3_FINAL).def flow/spare_check.py flow/spares.tcl
	@mkdir -p $(REV3_DIR)/checks
	$(BASE_SPARE_CHECK) --used $< > $(REV3_DIR)/checks/spares.txt || { cat $(REV3_DIR)/checks/spares.txt; exit 1; }
	@cat $(REV3_DIR)/checks/spares.txt

rev3-picture: rev3-layout
	$(REV3_MAKE) $(REV3_FINAL).png
	python3 flow/picture_marks.py --png $(REV3_FINAL).png --def $(REV3_FINAL).def --out doc/layout_rev3.png \
		--mark $$(grep -o 'spare_c[0-9]*_[a-z0-9]*_[0-9]*' $(REV3_PATCH)/spare_patch.tcl | sort -u) spare_id_0

# every layer of the two GDS files, with M5 to M7 and their vias held; a layout whose upper metal
# differs (the grade's) must fail the same comparison
REV3_HELD = M5 M6 M7 V4 V5 V6

.PHONY: rev3-layers rev3-layers-faults

rev3-layers: $(REV3_FINAL).gds $(BASE_FINAL).gds flow/layer_change.py
	@mkdir -p $(REV3_DIR)/checks
	$(KLAYOUT_PYTHON) flow/layer_change.py $(BASE_FINAL).gds $< --layers all --held $(REV3_HELD) \
		> $(REV3_DIR)/checks/layers.txt || { cat $(REV3_DIR)/checks/layers.txt; exit 1; }
	@cat $(REV3_DIR)/checks/layers.txt

rev3-layers-faults: $(BASE_FINAL).gds $(G1200_FINAL).gds flow/layer_change.py
	@mkdir -p $(REV3_DIR)/checks
	@if $(KLAYOUT_PYTHON) flow/layer_change.py $(BASE_FINAL).gds $(G1200_FINAL).gds --held $(REV3_HELD) \
		> $(REV3_DIR)/checks/layers_fault.txt; then \
		echo "rev3-layers-faults: another layout's upper metal passed as unchanged"; exit 1; fi
	@grep -q "^layer_change: held layers changed: .*M5" $(REV3_DIR)/checks/layers_fault.txt \
		|| { cat $(REV3_DIR)/checks/layers_fault.txt; echo "rev3-layers-faults: failed for another reason"; exit 1; }
	@grep "held layers changed" $(REV3_DIR)/checks/layers_fault.txt
	@echo "rev3-layers-faults: a layout with other upper metal fails the comparison"
