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

base-same-abstract: $(BASE_DIR)/handoff/tcb.lef $(HANDOFF_DIR)/tcb.lef $(BASE_FINAL).def $(LAYOUT_DIR)/7_eco.def flow/check_abstract.py
	@mkdir -p $(BASE_DIR)/checks
	python3 flow/check_abstract.py --reference $(HANDOFF_DIR)/tcb.lef --def $(BASE_FINAL).def --reference-def $(LAYOUT_DIR)/7_eco.def \
		$< > $(BASE_DIR)/checks/same_abstract.txt || { cat $(BASE_DIR)/checks/same_abstract.txt; exit 1; }
	@cat $(BASE_DIR)/checks/same_abstract.txt

base-picture: base-layout
	$(BASE_MAKE) $(BASE_FINAL).png
	cp $(BASE_FINAL).png doc/layout_spare_base.png
