# The 1.2 GHz speed grade (release 1.3): revision 2's sources with the grade's patch set, synthesized
# and laid out in full against the grade's constraints in a build folder of its own, with the
# release 1.2 flow settings. Outline, macros, pins and pin order are release 1.0's.
HANDOFF_DIR ?= build/handoff
G1200_DIR = build/g1200
G1200_SRC = $(G1200_DIR)/src
G1200_SYNTH = $(G1200_DIR)/synth
G1200_LAYOUT = $(G1200_DIR)/layout
G1200_FINAL = $(G1200_LAYOUT)/7_eco
G1200_CONSTRAINTS = constraints/1200mhz

# hold buffers that the grade may keep: on scan inputs, and in all
G1200_MAX_SCAN_HOLD = 100
G1200_MAX_HOLD = 330

G1200_SETTINGS = SCAN_REORDER=1 GATE_GRID=1 TREE_NO_TIMING=1 HOLD_DELAY_CELLS=1

G1200_MAKE = $(MAKE) --no-print-directory CONSTRAINTS_DIR=$(G1200_CONSTRAINTS) LAYOUT_DIR=$(G1200_LAYOUT) \
	LAYOUT_NETLIST=$(G1200_SYNTH)/tcb.v $(G1200_SETTINGS) HANDOFF_DIR=$(G1200_DIR)/handoff CHECKS_DIR=$(G1200_DIR)/checks \
	CHECKS_DESIGN=$(G1200_SRC)/design.json NETLIST=$(G1200_FINAL).v SCAN_DEF=$(G1200_FINAL).def SCAN_LOG=$(G1200_LAYOUT)/3_cts.log \
	TRACK_TABLE=runs/track_table_1200mhz.rst

G1200_LEFS = $(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS) $(LAYOUT_MACRO_LEFS)

.PHONY: g1200-source g1200-synth g1200-place g1200-paths g1200-layout g1200-gds g1200-handoff g1200-views g1200-model-check \
	g1200-scan-shift g1200-reset-xcheck g1200-reset-xcheck-netlist g1200-clock-report g1200-vt-share g1200-track-table \
	g1200-check-floorplan g1200-hold-buffers g1200-same-abstract g1200-picture

g1200-source:
	python3 scripts/eco_source.py --eco eco/drop_red --eco grade/1200mhz --out $(G1200_SRC)

# the design list of the patched copy is read when make starts, so synthesis runs in a make of its own
g1200-synth: g1200-source
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(G1200_SYNTH) SYNTH_DESIGN=$(G1200_SRC)/design.json \
		CONSTRAINTS_DIR=$(G1200_CONSTRAINTS)

g1200-place: g1200-synth
	$(G1200_MAKE) place

g1200-layout: g1200-synth
	$(G1200_MAKE) eco

g1200-gds: g1200-layout
	$(G1200_MAKE) gds

g1200-handoff: g1200-gds
	$(G1200_MAKE) handoff

g1200-views: g1200-handoff
	$(G1200_MAKE) timing-views

# setup endpoints by class, at placement on its estimate and at the end on the ECO stage's
G1200_PATHS = PLATFORM_DIR=$(LAYOUT_PLATFORM) THREADS=$(LAYOUT_THREADS) SDC=$(abspath $(G1200_CONSTRAINTS)/tcb_flow.sdc) \
	PATH_SLACK_MAX=100 $(LAYPNR) -exit flow/path_table.tcl

g1200-paths: $(G1200_LAYOUT)/2_place.odb
	$(G1200_PATHS) PATH_DB=$(G1200_LAYOUT)/2_place.odb PATH_PARASITICS=placement PATH_TABLE=$(G1200_DIR)/paths_place.tsv \
		> $(G1200_DIR)/paths_place.log 2>&1 || { tail -n 20 $(G1200_DIR)/paths_place.log; exit 1; }
	python3 flow/path_classes.py $(G1200_DIR)/paths_place.tsv

g1200-model-check: g1200-source
	python3 $(G1200_SRC)/model/cases.py --out $(G1200_DIR)/model-cases
	for f in $(G1200_DIR)/model-cases/*.hex; do tail -n +2 $$f | cmp -s - <(tail -n +2 $(G1200_SRC)/tests/cases/$$(basename $$f)) \
		|| { echo "$$(basename $$f) differs from the patched model"; exit 1; }; done
	python3 $(G1200_SRC)/model/test_model.py
	! python3 $(G1200_SRC)/model/test_model.py --wrong > /dev/null 2>&1

g1200-scan-shift:
	$(G1200_MAKE) scan-shift

g1200-reset-xcheck: g1200-source
	$(G1200_MAKE) reset-xcheck

g1200-reset-xcheck-netlist:
	$(G1200_MAKE) reset-xcheck-netlist

g1200-clock-report:
	$(G1200_MAKE) clock-report

g1200-vt-share:
	$(G1200_MAKE) vt-share

g1200-track-table:
	$(G1200_MAKE) track-table

# the floorplan check, with the chains read from the final layout
g1200-check-floorplan: $(G1200_FINAL).def
	@mkdir -p $(G1200_DIR)/checks
	python3 flow/check_floorplan.py $(addprefix --lef ,$(G1200_LEFS)) \
		--floorplan $(G1200_LAYOUT)/1_floorplan.def --placed $(G1200_FINAL).def > $(G1200_DIR)/checks/check_floorplan.txt \
		|| { cat $(G1200_DIR)/checks/check_floorplan.txt; exit 1; }
	@cat $(G1200_DIR)/checks/check_floorplan.txt

# hold buffers by class, held to the grade's bars
g1200-hold-buffers: $(G1200_FINAL).def flow/hold_buffers.py
	@mkdir -p $(G1200_DIR)/checks
	python3 flow/hold_buffers.py $< $(addprefix --lef ,$(G1200_LEFS)) --max-scan $(G1200_MAX_SCAN_HOLD) --max-total $(G1200_MAX_HOLD) \
		> $(G1200_DIR)/checks/hold_buffers.txt || { cat $(G1200_DIR)/checks/hold_buffers.txt; exit 1; }
	@cat $(G1200_DIR)/checks/hold_buffers.txt

# the grade takes release 1.0's place in a chip: outline and pins of its abstract, and die and
# macros of its layout, as release 1.0's
g1200-same-abstract: $(G1200_DIR)/handoff/tcb.lef $(HANDOFF_DIR)/tcb.lef $(G1200_FINAL).def $(LAYOUT_DIR)/7_eco.def flow/check_abstract.py
	@mkdir -p $(G1200_DIR)/checks
	python3 flow/check_abstract.py --reference $(HANDOFF_DIR)/tcb.lef --def $(G1200_FINAL).def --reference-def $(LAYOUT_DIR)/7_eco.def \
		$< > $(G1200_DIR)/checks/same_abstract.txt || { cat $(G1200_DIR)/checks/same_abstract.txt; exit 1; }
	@cat $(G1200_DIR)/checks/same_abstract.txt

g1200-picture: g1200-layout
	$(G1200_MAKE) $(G1200_FINAL).png
	cp $(G1200_FINAL).png doc/layout_1200mhz.png

# The locked testbench fails the grade's mixed run: once a verdict shows a rewrite write in flight,
# it holds every later descriptor of that egress to the write's value, also those accepted after the
# write, whose expectation already has it. A copy with release 1.0's guard restored stands in. The
# locked testbench must still fail the same run in the same way, and the copy must fail it where the
# verdict's rewrite table loses its writes.
G1200_STANDIN = $(G1200_DIR)/standin
G1200_STANDIN_RUN = +test=mixed +seed=2 +period_ns=0.833
G1200_BENCH_FILES = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["bench"]["files"] + d["files"]))' \
	$(G1200_SRC)/design.json 2>/dev/null)

.PHONY: g1200-mixed-standin

g1200-mixed-standin: g1200-source
	@rm -rf $(G1200_STANDIN) && mkdir -p $(G1200_STANDIN)/tb $(G1200_STANDIN)/rtl $(G1200_STANDIN)/locked $(G1200_STANDIN)/guarded \
		$(G1200_STANDIN)/lost
	cp $(G1200_SRC)/tb/tcb_tb.sv $(G1200_STANDIN)/tb/tcb_tb.sv
	patch -p1 -F 0 --batch --no-backup-if-mismatch -d $(G1200_STANDIN) -i $(abspath tests/standin/rewrite_guard.patch)
	@printf '%s\n' $(G1200_BENCH_FILES) $(CHECKS_MACRO_MODELS) $(sort $(wildcard tb/cells/*.sv)) > $(G1200_STANDIN)/locked/files.f
	@sed 's#^$(G1200_SRC)/tb/tcb_tb.sv$$#$(G1200_STANDIN)/tb/tcb_tb.sv#' $(G1200_STANDIN)/locked/files.f > $(G1200_STANDIN)/guarded/files.f
	@! cmp -s $(G1200_STANDIN)/locked/files.f $(G1200_STANDIN)/guarded/files.f || { echo "g1200-mixed-standin: no testbench in the file list"; exit 1; }
	$(POPPY_RUN) -f $(G1200_STANDIN)/locked/files.f --top tcb_tb $(G1200_STANDIN_RUN) > $(G1200_STANDIN)/locked/run.log 2>&1; \
		grep "^BENCH FAIL .* after the rewrite entry changed" $(G1200_STANDIN)/locked/run.log \
		|| { tail -n 20 $(G1200_STANDIN)/locked/run.log; echo "g1200-mixed-standin: the locked testbench did not fail as listed"; exit 1; }
	$(POPPY_RUN) -f $(G1200_STANDIN)/guarded/files.f --top tcb_tb $(G1200_STANDIN_RUN) > $(G1200_STANDIN)/guarded/run.log 2>&1 \
		&& grep -x "BENCH PASS" $(G1200_STANDIN)/guarded/run.log \
		|| { tail -n 20 $(G1200_STANDIN)/guarded/run.log; echo "g1200-mixed-standin: the guarded testbench failed"; exit 1; }
	sed -f tests/standin/rewrite_lost.sed $(G1200_SRC)/rtl/tcb_verdict.sv > $(G1200_STANDIN)/rtl/tcb_verdict.sv
	@! cmp -s $(G1200_SRC)/rtl/tcb_verdict.sv $(G1200_STANDIN)/rtl/tcb_verdict.sv || { echo "g1200-mixed-standin: the fault changed nothing"; exit 1; }
	@sed 's#^$(G1200_SRC)/rtl/tcb_verdict.sv$$#$(G1200_STANDIN)/rtl/tcb_verdict.sv#' $(G1200_STANDIN)/guarded/files.f > $(G1200_STANDIN)/lost/files.f
	$(POPPY_RUN) -f $(G1200_STANDIN)/lost/files.f --top tcb_tb $(G1200_STANDIN_RUN) > $(G1200_STANDIN)/lost/run.log 2>&1; \
		grep "^BENCH FAIL" $(G1200_STANDIN)/lost/run.log \
		|| { tail -n 20 $(G1200_STANDIN)/lost/run.log; echo "g1200-mixed-standin: the guarded testbench passed lost rewrite writes"; exit 1; }

# the kit deck's LIG.LISD.S.7 markers at each tie cell of the grade's layout, and at each tie cell alone
.PHONY: g1200-tie-cell-drc

g1200-tie-cell-drc: $(G1200_FINAL).gds flow/tie_cell_drc.py
	$(KLAYOUT_PYTHON) flow/tie_cell_drc.py $< --deck $(BACKEND_PLATFORM)/drc/asap7.lydrc \
		--cells $(BACKEND_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds --work $(G1200_DIR)/tie_cell_drc > $(G1200_DIR)/tie_cell_drc.txt \
		|| { cat $(G1200_DIR)/tie_cell_drc.txt; exit 1; }
	@cat $(G1200_DIR)/tie_cell_drc.txt
