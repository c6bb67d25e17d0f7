# The spare-cell base of the 1.2 GHz grade (release 1.4): the grade's sources with the revision
# bits on tie cells of their own (grade/spare_base), laid out with the grade's settings and spare
# clusters placed after global placement. Outline, macros, pins and pin order are release 1.0's.
BASE_DIR = build/base
BASE_SRC = $(BASE_DIR)/src
BASE_SYNTH = $(BASE_DIR)/synth
BASE_LAYOUT = $(BASE_DIR)/layout
BASE_FINAL = $(BASE_LAYOUT)/7_eco
BASE_ECOS = --eco eco/drop_red --eco grade/1200mhz --eco grade/spare_base

BASE_MAKE = $(MAKE) --no-print-directory CONSTRAINTS_DIR=$(G1200_CONSTRAINTS) LAYOUT_DIR=$(BASE_LAYOUT) \
	LAYOUT_NETLIST=$(BASE_SYNTH)/tcb.v $(G1200_SETTINGS) SPARE_CELLS=1 HANDOFF_DIR=$(BASE_DIR)/handoff CHECKS_DIR=$(BASE_DIR)/checks \
	CHECKS_DESIGN=$(BASE_SRC)/design.json NETLIST=$(BASE_FINAL).v SCAN_DEF=$(BASE_FINAL).def SCAN_LOG=$(BASE_LAYOUT)/3_cts.log \
	TRACK_TABLE=runs/track_table_spare_base.rst

.PHONY: base-source base-synth base-eqcheck base-place base-layout base-gds base-handoff base-views base-model-check \
	base-scan-shift base-reset-xcheck base-reset-xcheck-netlist base-clock-report base-vt-share base-track-table \
	base-check-floorplan base-hold-buffers base-same-abstract base-picture

base-source:
	python3 scripts/eco_source.py $(BASE_ECOS) --out $(BASE_SRC)

# the design list of the patched copy is read when make starts, so synthesis runs in a make of its own
base-synth: base-source
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(BASE_SYNTH) SYNTH_DESIGN=$(BASE_SRC)/design.json \
		CONSTRAINTS_DIR=$(G1200_CONSTRAINTS)

base-place: base-synth
	$(BASE_MAKE) place

base-layout: base-synth
	$(BASE_MAKE) eco

base-gds: base-layout
	$(BASE_MAKE) gds

base-handoff: base-gds
	$(BASE_MAKE) handoff

base-views: base-handoff
	$(BASE_MAKE) timing-views

base-scan-shift:
	$(BASE_MAKE) scan-shift

base-reset-xcheck: base-source
	$(BASE_MAKE) reset-xcheck

base-reset-xcheck-netlist:
	$(BASE_MAKE) reset-xcheck-netlist

base-clock-report:
	$(BASE_MAKE) clock-report

base-vt-share:
	$(BASE_MAKE) vt-share

base-track-table:
	$(BASE_MAKE) track-table

base-check-floorplan: $(BASE_FINAL).def
	@mkdir -p $(BASE_DIR)/checks
	python3 flow/check_floorplan.py $(addprefix --lef ,$(G1200_LEFS)) \
		--floorplan $(BASE_LAYOUT)/1_floorplan.def --placed $(BASE_FINAL).def > $(BASE_DIR)/checks/check_floorplan.txt \
		|| { cat $(BASE_DIR)/checks/check_floorplan.txt; exit 1; }
	@cat $(BASE_DIR)/checks/check_floorplan.txt

base-hold-buffers: $(BASE_FINAL).def flow/hold_buffers.py
	@mkdir -p $(BASE_DIR)/checks
	python3 flow/hold_buffers.py $< $(addprefix --lef ,$(G1200_LEFS)) --max-scan $(G1200_MAX_SCAN_HOLD) --max-total $(G1200_MAX_HOLD) \
		> $(BASE_DIR)/checks/hold_buffers.txt || { cat $(BASE_DIR)/checks/hold_buffers.txt; exit 1; }
	@cat $(BASE_DIR)/checks/hold_buffers.txt

base-same-abstract: $(BASE_DIR)/handoff/tcb.lef build/handoff/tcb.lef $(BASE_FINAL).def $(LAYOUT_DIR)/7_eco.def flow/check_abstract.py
	@mkdir -p $(BASE_DIR)/checks
	python3 flow/check_abstract.py --reference $(HANDOFF_DIR)/tcb.lef --def $(BASE_FINAL).def --reference-def $(LAYOUT_DIR)/7_eco.def \
		$< > $(BASE_DIR)/checks/same_abstract.txt || { cat $(BASE_DIR)/checks/same_abstract.txt; exit 1; }
	@cat $(BASE_DIR)/checks/same_abstract.txt

# the base's picture with its spare cells marked, for the documents
base-picture: base-layout
	$(BASE_MAKE) $(BASE_FINAL).png
	python3 flow/picture_marks.py --png $(BASE_FINAL).png --def $(BASE_FINAL).def --out doc/layout_spare_base.png --mark 'spare_*'


# the base's netlist against revision 2's RTL: the revision bits on tie cells change no function
G1200_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(G1200_SRC)/design.json 2>/dev/null)

.PHONY: base-equivalence-rev2 base-model-check base-spares base-spares-faults base-tie-cell-drc

base-equivalence-rev2: base-synth g1200-source
	@echo "tools/eqcheck/prove.py on $(BASE_SYNTH)/tcb.v against revision 2's RTL, job in $(BASE_DIR)/eqcheck_rev2"
	python3 tools/eqcheck/prove.py --netlist $(BASE_SYNTH)/tcb.v --work $(BASE_DIR)/eqcheck_rev2 \
		--threads $(SYNTH_THREADS) --libs $(SYNTH_LIBS) --rtl $(G1200_RTL)

base-model-check: base-source
	python3 $(BASE_SRC)/model/cases.py --out $(BASE_DIR)/model-cases
	for f in $(BASE_DIR)/model-cases/*.hex; do tail -n +2 $$f | cmp -s - <(tail -n +2 $(BASE_SRC)/tests/cases/$$(basename $$f)) \
		|| { echo "$$(basename $$f) differs from the patched model"; exit 1; }; done
	python3 $(BASE_SRC)/model/test_model.py
	! python3 $(BASE_SRC)/model/test_model.py --wrong > /dev/null 2>&1

# the spare plan of flow/spares.tcl in the final layout; the grade's layout, which has no spares,
# must fail it
BASE_SPARE_REACH = 50
BASE_SPARE_CHECK = python3 flow/spare_check.py $(addprefix --lef ,$(G1200_LEFS)) --max-distance $(BASE_SPARE_REACH)

base-spares: $(BASE_FINAL).def flow/spare_check.py flow/spares.tcl
	@mkdir -p $(BASE_DIR)/checks
	$(BASE_SPARE_CHECK) $< > $(BASE_DIR)/checks/spares.txt || { cat $(BASE_DIR)/checks/spares.txt; exit 1; }
	@cat $(BASE_DIR)/checks/spares.txt

base-spares-faults: build/g1200/layout/7_eco.def flow/spare_check.py flow/spares.tcl
	@mkdir -p $(BASE_DIR)/checks
	@if $(BASE_SPARE_CHECK) $< > $(BASE_DIR)/checks/spares_fault.txt; then \
		echo "base-spares-faults: a layout without spares passed the plan"; exit 1; fi
	@grep -q "^FAIL: 0 spare clusters" $(BASE_DIR)/checks/spares_fault.txt \
		|| { cat $(BASE_DIR)/checks/spares_fault.txt; echo "base-spares-faults: failed for another reason"; exit 1; }
	@grep "^FAIL" $(BASE_DIR)/checks/spares_fault.txt | head -n 3
	@echo "base-spares-faults: a layout without spares fails the plan"

base-tie-cell-drc: $(BASE_FINAL).gds flow/tie_cell_drc.py
	$(KLAYOUT_PYTHON) flow/tie_cell_drc.py $< --deck $(BACKEND_PLATFORM)/drc/asap7.lydrc \
		--cells $(BACKEND_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds --work $(BASE_DIR)/tie_cell_drc > $(BASE_DIR)/tie_cell_drc.txt \
		|| { cat $(BASE_DIR)/tie_cell_drc.txt; exit 1; }
	@cat $(BASE_DIR)/tie_cell_drc.txt

# the spare plan at placement, for CI
.PHONY: base-spares-placed

base-spares-placed: $(BASE_LAYOUT)/2_place.def flow/spare_check.py flow/spares.tcl
	@mkdir -p $(BASE_DIR)/checks
	$(BASE_SPARE_CHECK) $< > $(BASE_DIR)/checks/spares_placed.txt || { cat $(BASE_DIR)/checks/spares_placed.txt; exit 1; }
	@cat $(BASE_DIR)/checks/spares_placed.txt
