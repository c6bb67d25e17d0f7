# The compact derivative (release 1.5): revision 3's function and synthesis at the grade's clock,
# ports and budgets, laid out as a new spare-cell base in an outline of its own at 55%, with a
# two spare clusters on pclk over the APB engine.
COMPACT_DIR = build/compact
COMPACT_LAYOUT = $(COMPACT_DIR)/layout
COMPACT_FINAL = $(COMPACT_LAYOUT)/7_eco
COMPACT_OUTLINE = flow/outline_compact.tcl

COMPACT_MAKE = $(MAKE) --no-print-directory CONSTRAINTS_DIR=$(G1200_CONSTRAINTS) LAYOUT_DIR=$(COMPACT_LAYOUT) \
	LAYOUT_NETLIST=$(REV3_SYNTH)/tcb.v $(G1200_SETTINGS) SPARE_CELLS=1 SPARE_PCLK=1 SPARE_REGIONS=1 COMPACT=1 TREE_BUFFER_DISTANCE=40 OUTLINE_FILE=$(COMPACT_OUTLINE) \
	HANDOFF_DIR=$(COMPACT_DIR)/handoff CHECKS_DIR=$(COMPACT_DIR)/checks CHECKS_DESIGN=$(REV3_SRC)/design.json \
	NETLIST=$(COMPACT_FINAL).v SCAN_DEF=$(COMPACT_FINAL).def SCAN_LOG=$(COMPACT_LAYOUT)/3_cts.log \
	TRACK_TABLE=runs/track_table_compact.rst

.PHONY: compact-freeze-outline compact-floorplan compact-place compact-groute compact-layout compact-gds compact-handoff \
	compact-views compact-paths compact-scan-shift compact-reset-xcheck compact-reset-xcheck-netlist compact-clock-report \
	compact-vt-share compact-track-table compact-check-floorplan compact-check-placed compact-hold-buffers compact-spares \
	compact-spares-placed compact-spares-faults compact-equivalence compact-picture compact-place-picture compact-spare-clock-faults compact-congestion-map compact-tie-cell-drc

compact-freeze-outline: rev3-synth
	$(COMPACT_MAKE) freeze-outline

compact-floorplan: rev3-synth
	$(COMPACT_MAKE) floorplan

compact-place: rev3-synth
	$(COMPACT_MAKE) place

compact-groute: rev3-synth
	$(COMPACT_MAKE) groute

compact-layout: rev3-synth
	$(COMPACT_MAKE) eco

compact-gds: compact-layout
	$(COMPACT_MAKE) gds

compact-handoff: compact-gds
	$(COMPACT_MAKE) handoff

compact-views: compact-handoff
	$(COMPACT_MAKE) timing-views

# setup endpoints by class at placement, on the placement estimate
compact-paths: $(COMPACT_LAYOUT)/2_place.odb
	PATH_DB=$(COMPACT_LAYOUT)/2_place.odb PATH_PARASITICS=placement PATH_TABLE=$(COMPACT_DIR)/paths_place.tsv $(G1200_PATHS) \
		> $(COMPACT_DIR)/paths_place.log 2>&1 || { tail -n 20 $(COMPACT_DIR)/paths_place.log; exit 1; }
	python3 flow/path_classes.py $(COMPACT_DIR)/paths_place.tsv

compact-scan-shift:
	$(COMPACT_MAKE) scan-shift

compact-reset-xcheck: rev3-source
	$(COMPACT_MAKE) reset-xcheck

compact-reset-xcheck-netlist:
	$(COMPACT_MAKE) reset-xcheck-netlist

compact-clock-report:
	$(COMPACT_MAKE) clock-report

compact-vt-share:
	$(COMPACT_MAKE) vt-share

compact-track-table:
	$(COMPACT_MAKE) track-table

# the floorplan check of the compact's plan, with the chains read from the final layout
compact-check-floorplan: $(COMPACT_FINAL).def
	@mkdir -p $(COMPACT_DIR)/checks
	python3 flow/check_floorplan.py --plan compact $(addprefix --lef ,$(G1200_LEFS)) \
		--floorplan $(COMPACT_LAYOUT)/1_floorplan.def --placed $(COMPACT_FINAL).def > $(COMPACT_DIR)/checks/check_floorplan.txt \
		|| { cat $(COMPACT_DIR)/checks/check_floorplan.txt; exit 1; }
	@cat $(COMPACT_DIR)/checks/check_floorplan.txt

# the same at placement, for CI
compact-check-placed: $(COMPACT_LAYOUT)/2_place.def
	$(COMPACT_MAKE) check-floorplan

compact-hold-buffers: $(COMPACT_FINAL).def flow/hold_buffers.py
	@mkdir -p $(COMPACT_DIR)/checks
	python3 flow/hold_buffers.py $< $(addprefix --lef ,$(G1200_LEFS)) --max-scan $(G1200_MAX_SCAN_HOLD) --max-total $(G1200_MAX_HOLD) \
		> $(COMPACT_DIR)/checks/hold_buffers.txt || { cat $(COMPACT_DIR)/checks/hold_buffers.txt; exit 1; }
	@cat $(COMPACT_DIR)/checks/hold_buffers.txt

# the spare plan with the pclk cluster; the base's layout, which has none, must fail it
COMPACT_SPARE_CHECK = $(BASE_SPARE_CHECK) --pclk-clusters 2

compact-spares: $(COMPACT_FINAL).def flow/spare_check.py flow/spare_plan.tcl
	@mkdir -p $(COMPACT_DIR)/checks
	$(COMPACT_SPARE_CHECK) $< > $(COMPACT_DIR)/checks/spares.txt || { cat $(COMPACT_DIR)/checks/spares.txt; exit 1; }
	@cat $(COMPACT_DIR)/checks/spares.txt

compact-spares-placed: $(COMPACT_LAYOUT)/2_place.def flow/spare_check.py flow/spare_plan.tcl
	@mkdir -p $(COMPACT_DIR)/checks
	$(COMPACT_SPARE_CHECK) $< > $(COMPACT_DIR)/checks/spares_placed.txt || { cat $(COMPACT_DIR)/checks/spares_placed.txt; exit 1; }
	@cat $(COMPACT_DIR)/checks/spares_placed.txt

compact-spares-faults: $(BASE_FINAL).def flow/spare_check.py flow/spare_plan.tcl
	@mkdir -p $(COMPACT_DIR)/checks
	@if $(COMPACT_SPARE_CHECK) $< > $(COMPACT_DIR)/checks/spares_fault.txt; then \
		echo "compact-spares-faults: a layout without pclk spares passed the plan"; exit 1; fi
	@grep -q "^FAIL: 18 spare clusters, the plan has 20" $(COMPACT_DIR)/checks/spares_fault.txt \
		|| { cat $(COMPACT_DIR)/checks/spares_fault.txt; echo "compact-spares-faults: failed for another reason"; exit 1; }
	@grep "^FAIL" $(COMPACT_DIR)/checks/spares_fault.txt | head -n 3
	@echo "compact-spares-faults: a layout without pclk spares fails the plan"

# the compact's netlist against revision 3's RTL
REV3_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REV3_SRC)/design.json 2>/dev/null)

compact-equivalence: rev3-synth
	@echo "tools/eqcheck/prove.py on $(REV3_SYNTH)/tcb.v against revision 3's RTL, job in $(COMPACT_DIR)/equivalence"
	python3 tools/eqcheck/prove.py --netlist $(REV3_SYNTH)/tcb.v --work $(COMPACT_DIR)/equivalence \
		--threads $(SYNTH_THREADS) --libs $(SYNTH_LIBS) --rtl $(REV3_RTL)

# the compact's picture with its spare cells marked, for the documents
compact-picture: compact-layout
	$(COMPACT_MAKE) $(COMPACT_FINAL).png
	python3 flow/picture_marks.py --png $(COMPACT_FINAL).png --def $(COMPACT_FINAL).def --out doc/layout_compact.png --mark 'spare_*'

# the placement's picture, for judging the floorplan
compact-place-picture: compact-place
	$(COMPACT_MAKE) layout-picture

# The mapping must stop on a patch register whose clock no free spare flop has: revision 3's
# patch with its first register moved to pclk, against the spare-cell base, whose spare flops
# are all on clk.
compact-spare-clock-faults: build/rev3/patch/spare_patch.tcl flow/spare_map.py
	@mkdir -p $(COMPACT_DIR)/checks
	python3 -c 'import json, sys; patch = json.load(open(sys.argv[1])); patch["registers"][0]["pins"]["CLK"] = ["layout", "pclk"]; \
		json.dump(patch, open(sys.argv[2], "w"))' $(REV3_PATCH)/patch.json $(COMPACT_DIR)/checks/patch_on_pclk.json
	@if python3 flow/spare_map.py assign --patch $(COMPACT_DIR)/checks/patch_on_pclk.json --mapped $(REV3_PATCH)/cone_mapped.v \
		--new $(REV3_SYNTH)/tcb.v --def $(BASE_FINAL).def --prefix eco_ef_yellow --tcl $(COMPACT_DIR)/checks/patch_on_pclk.tcl \
		--report $(COMPACT_DIR)/checks/patch_on_pclk.txt > $(COMPACT_DIR)/checks/spare_clock.txt 2>&1; then \
		echo "compact-spare-clock-faults: a pclk register was mapped onto a clk spare flop"; exit 1; fi
	@grep -q "clocked by layout net pclk; the free spare flops are on clk$$" $(COMPACT_DIR)/checks/spare_clock.txt \
		|| { cat $(COMPACT_DIR)/checks/spare_clock.txt; echo "compact-spare-clock-faults: stopped for another reason"; exit 1; }
	@cat $(COMPACT_DIR)/checks/spare_clock.txt
	@echo "compact-spare-clock-faults: the mapping stops on a register whose clock no spare flop has"

# the global route's congestion as the GUI's heat map, drawn with the macros outlined; the heat
# map is filled only in a GUI session, which runs offscreen
compact-congestion-map: $(COMPACT_LAYOUT)/4_groute.def flow/congestion_map.tcl flow/congestion_map.py
	@mkdir -p $(COMPACT_DIR)/congestion
	PLATFORM_DIR=$(LAYOUT_PLATFORM) TECH_LEF=$(abspath $(LAYOUT_TECH_LEF)) CONGESTION_DEF=$(abspath $<) \
	CONGESTION_CSV=$(abspath $(COMPACT_DIR)/congestion/groute.csv) QT_QPA_PLATFORM=offscreen \
	$(LAYOUT_OPENROAD) -no_init -gui flow/congestion_map.tcl > $(COMPACT_DIR)/congestion/groute.log 2>&1 \
		|| { tail -n 20 $(COMPACT_DIR)/congestion/groute.log; exit 1; }
	python3 flow/congestion_map.py $(COMPACT_DIR)/congestion/groute.csv --pixel 0.5 --def $< \
		$(addprefix --lef ,$(G1200_LEFS)) --out doc/congestion_compact.png

compact-tie-cell-drc: $(COMPACT_FINAL).gds flow/tie_cell_drc.py
	$(KLAYOUT_PYTHON) flow/tie_cell_drc.py $< --deck $(BACKEND_PLATFORM)/drc/asap7.lydrc \
		--cells $(BACKEND_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds --work $(COMPACT_DIR)/tie_cell_drc > $(COMPACT_DIR)/tie_cell_drc.txt \
		|| { cat $(COMPACT_DIR)/tie_cell_drc.txt; exit 1; }
	@cat $(COMPACT_DIR)/tie_cell_drc.txt
