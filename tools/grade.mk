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

# The mixed test at the periods and seeds where the testbench of releases 1.1 to 1.3 failed, in the
# simulator, on a descriptor accepted after a rewrite write had ended (runs 23 and 25). On revision
# 2's RTL each run must pass with the corrected testbench. The faults target runs the first of them
# with that testbench's old condition (tests/phases/unguarded.sed), which must fail as it did.
MIXED_DIR = build/mixed_phases
MIXED_PERIODS = 0.943 0.9 0.87 0.833
MIXED_SEEDS = 1 2 3 4 5
MIXED_BENCH_FILES = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["bench"]["files"] + d["files"]))' \
	$(ECO_DIR)/src/design.json 2>/dev/null)
MIXED_RUN = $(POPPY) sim --timescale 1ns/1ps --threads 1 --build-threads 1 --seed 1 --top tcb_tb

.PHONY: mixed-phases mixed-phases-faults

# one run: $(1) folder, $(2) period, $(3) seed; its pclk phase and BENCH line go into $(1)/result
define mixed_run
	timeout $(CHECKS_TIMEOUT) $(MIXED_RUN) -f $(1)/files.f +test=mixed +seed=$(3) +period_ns=$(2) > $(1)/run_$(2)_$(3).log 2>&1; \
	printf '%s %s %s %s\n' $(2) $(3) "$$(sed -n 's/.*pclk phase \([0-9.]*\) ns.*/\1/p' $(1)/run_$(2)_$(3).log | head -n 1)" \
		"$$(grep -m1 '^BENCH ' $(1)/run_$(2)_$(3).log || echo 'no BENCH line')" >> $(1)/result
endef

mixed-phases: eco-source
	@rm -rf $(MIXED_DIR)/corrected && mkdir -p $(MIXED_DIR)/corrected
	@printf '%s\n' $(MIXED_BENCH_FILES) $(CHECKS_MACRO_MODELS) $(sort $(wildcard tb/cells/*.sv)) > $(MIXED_DIR)/corrected/files.f
	@grep -q '^$(ECO_DIR)/src/tb/tcb_tb.sv$$' $(MIXED_DIR)/corrected/files.f || { echo "mixed-phases: no testbench in the file list"; exit 1; }
	@grep -q 'e.has_alternative && (e.alternative_profile' $(ECO_DIR)/src/tb/tcb_tb.sv || { echo "mixed-phases: the testbench lacks the corrected condition"; exit 1; }
	@for period in $(MIXED_PERIODS); do \
		for seed in $(MIXED_SEEDS); do ( $(call mixed_run,$(MIXED_DIR)/corrected,$$period,$$seed) ) & done; wait; \
	done
	@sort -k1,1nr -k2,2n $(MIXED_DIR)/corrected/result > $(MIXED_DIR)/corrected/table.txt && cat $(MIXED_DIR)/corrected/table.txt
	@test $$(wc -l < $(MIXED_DIR)/corrected/table.txt) -eq $(words $(foreach p,$(MIXED_PERIODS),$(MIXED_SEEDS))) \
		|| { echo "mixed-phases: runs missing"; exit 1; }
	@! grep -v ' BENCH PASS$$' $(MIXED_DIR)/corrected/table.txt || { echo "mixed-phases: FAIL"; exit 1; }
	@echo "mixed-phases: PASS, $$(wc -l < $(MIXED_DIR)/corrected/table.txt) runs"

mixed-phases-faults: eco-source
	@rm -rf $(MIXED_DIR)/unguarded && mkdir -p $(MIXED_DIR)/unguarded/tb
	sed -f tests/phases/unguarded.sed $(ECO_DIR)/src/tb/tcb_tb.sv > $(MIXED_DIR)/unguarded/tb/tcb_tb.sv
	@! cmp -s $(ECO_DIR)/src/tb/tcb_tb.sv $(MIXED_DIR)/unguarded/tb/tcb_tb.sv || { echo "mixed-phases-faults: the edit changed nothing"; exit 1; }
	@printf '%s\n' $(MIXED_BENCH_FILES) $(CHECKS_MACRO_MODELS) $(sort $(wildcard tb/cells/*.sv)) \
		| sed 's#^$(ECO_DIR)/src/tb/tcb_tb.sv$$#$(MIXED_DIR)/unguarded/tb/tcb_tb.sv#' > $(MIXED_DIR)/unguarded/files.f
	@grep -q '^$(MIXED_DIR)/unguarded/tb/tcb_tb.sv$$' $(MIXED_DIR)/unguarded/files.f || { echo "mixed-phases-faults: no testbench in the file list"; exit 1; }
	@$(call mixed_run,$(MIXED_DIR)/unguarded,$(firstword $(MIXED_PERIODS)),$(firstword $(MIXED_SEEDS)))
	@cat $(MIXED_DIR)/unguarded/result
	@grep -q 'BENCH FAIL .* after the rewrite entry changed' $(MIXED_DIR)/unguarded/result \
		|| { echo "mixed-phases-faults: the old condition passed"; exit 1; }
	@echo "mixed-phases-faults: the old condition fails as it did"

# the kit deck's LIG.LISD.S.7 markers at each tie cell of the grade's layout, and at each tie cell alone
.PHONY: g1200-tie-cell-drc

g1200-tie-cell-drc: $(G1200_FINAL).gds flow/tie_cell_drc.py
	$(KLAYOUT_PYTHON) flow/tie_cell_drc.py $< --deck $(BACKEND_PLATFORM)/drc/asap7.lydrc \
		--cells $(BACKEND_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds --work $(G1200_DIR)/tie_cell_drc > $(G1200_DIR)/tie_cell_drc.txt \
		|| { cat $(G1200_DIR)/tie_cell_drc.txt; exit 1; }
	@cat $(G1200_DIR)/tie_cell_drc.txt
