# Revision 2 laid out in full (release 1.2): the patched sources of eco-source, synthesized with the
# release settings by eco-synth, then every stage of layout.mk and backend.mk in a build folder of
# its own, with the scan chains reordered by clock leaf after the tree (SCAN_REORDER = 1).
REV2_DIR = build/rev2
REV2_LAYOUT = $(REV2_DIR)/layout
REV2_FINAL = $(REV2_LAYOUT)/7_eco

# hold buffers that the revision may keep: on scan inputs, and in all
REV2_MAX_SCAN_HOLD = 100
REV2_MAX_HOLD = 330

REV2_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(REV2_LAYOUT) LAYOUT_NETLIST=$(ECO_DIR)/synth/tcb.v SCAN_REORDER=1 GATE_GRID=1 TREE_NO_TIMING=1 HOLD_DELAY_CELLS=1 \
	HANDOFF_DIR=$(REV2_DIR)/handoff CHECKS_DIR=$(REV2_DIR)/checks CHECKS_DESIGN=$(ECO_DIR)/src/design.json \
	NETLIST=$(REV2_FINAL).v SCAN_DEF=$(REV2_FINAL).def SCAN_LOG=$(REV2_LAYOUT)/3_cts.log TRACK_TABLE=runs/track_table_rev2.rst

REV2_LEFS = $(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS) $(LAYOUT_MACRO_LEFS)

.PHONY: rev2-layout rev2-gds rev2-handoff rev2-views rev2-scan-shift rev2-reset-xcheck rev2-reset-xcheck-netlist \
	rev2-clock-report rev2-vt-share rev2-track-table rev2-check-floorplan rev2-hold-buffers rev2-hold-buffers-faults \
	rev2-same-abstract rev2-same-abstract-faults rev2-picture

# the netlist is made by a make of its own, since its design list is read when make starts
rev2-layout: eco-synth
	$(REV2_MAKE) eco

rev2-gds: rev2-layout
	$(REV2_MAKE) gds

rev2-handoff: rev2-gds
	$(REV2_MAKE) handoff

rev2-views: rev2-handoff
	$(REV2_MAKE) timing-views

rev2-scan-shift:
	$(REV2_MAKE) scan-shift

rev2-reset-xcheck: eco-source
	$(REV2_MAKE) reset-xcheck

rev2-reset-xcheck-netlist:
	$(REV2_MAKE) reset-xcheck-netlist

rev2-clock-report:
	$(REV2_MAKE) clock-report

rev2-vt-share:
	$(REV2_MAKE) vt-share

rev2-track-table:
	$(REV2_MAKE) track-table

# the floorplan check, with the chains read from the final layout
rev2-check-floorplan: $(REV2_FINAL).def
	@mkdir -p $(REV2_DIR)/checks
	python3 flow/check_floorplan.py $(addprefix --lef ,$(REV2_LEFS)) \
		--floorplan $(REV2_LAYOUT)/1_floorplan.def --placed $(REV2_FINAL).def > $(REV2_DIR)/checks/check_floorplan.txt \
		|| { cat $(REV2_DIR)/checks/check_floorplan.txt; exit 1; }
	@cat $(REV2_DIR)/checks/check_floorplan.txt

# hold buffers by class, held to the revision's bars
rev2-hold-buffers: $(REV2_FINAL).def flow/hold_buffers.py
	@mkdir -p $(REV2_DIR)/checks
	python3 flow/hold_buffers.py $< $(addprefix --lef ,$(REV2_LEFS)) --max-scan $(REV2_MAX_SCAN_HOLD) --max-total $(REV2_MAX_HOLD) \
		> $(REV2_DIR)/checks/hold_buffers.txt || { cat $(REV2_DIR)/checks/hold_buffers.txt; exit 1; }
	@cat $(REV2_DIR)/checks/hold_buffers.txt

# revision 1's layout, with its 822 scan-input hold buffers, must fail the same bars
rev2-hold-buffers-faults: $(LAYOUT_DIR)/7_eco.def flow/hold_buffers.py
	@mkdir -p $(REV2_DIR)/checks
	@if python3 flow/hold_buffers.py $< $(addprefix --lef ,$(REV2_LEFS)) --max-scan $(REV2_MAX_SCAN_HOLD) --max-total $(REV2_MAX_HOLD) \
		> $(REV2_DIR)/checks/hold_buffers_fault.txt; then \
		echo "rev2-hold-buffers-faults: revision 1's layout passed the bars"; exit 1; fi
	@grep -q "^hold buffers scan input: FAIL" $(REV2_DIR)/checks/hold_buffers_fault.txt \
		|| { cat $(REV2_DIR)/checks/hold_buffers_fault.txt; echo "rev2-hold-buffers-faults: failed for another reason"; exit 1; }
	@grep "^hold buffers" $(REV2_DIR)/checks/hold_buffers_fault.txt
	@echo "rev2-hold-buffers-faults: revision 1's layout fails the bars"

# the revision's picture, for the documents
rev2-picture: rev2-layout
	$(REV2_MAKE) $(REV2_FINAL).png
	cp $(REV2_FINAL).png doc/layout_rev2.png

# the revision takes release 1.0's place in a chip: outline and pins of its abstract, and die and
# macros of its layout, as release 1.0's
REV2_SAME_ABSTRACT = python3 flow/check_abstract.py --reference $(HANDOFF_DIR)/tcb.lef \
	--def $(REV2_FINAL).def --reference-def $(LAYOUT_DIR)/7_eco.def

rev2-same-abstract: $(REV2_DIR)/handoff/tcb.lef $(HANDOFF_DIR)/tcb.lef $(REV2_FINAL).def $(LAYOUT_DIR)/7_eco.def flow/check_abstract.py
	@mkdir -p $(REV2_DIR)/checks
	$(REV2_SAME_ABSTRACT) $< > $(REV2_DIR)/checks/same_abstract.txt || { cat $(REV2_DIR)/checks/same_abstract.txt; exit 1; }
	@cat $(REV2_DIR)/checks/same_abstract.txt

# one pin moved by one track in a copy of the abstract must fail the comparison
rev2-same-abstract-faults: $(REV2_DIR)/handoff/tcb.lef $(HANDOFF_DIR)/tcb.lef flow/check_abstract.py
	@mkdir -p $(REV2_DIR)/checks
	@awk '/^  PIN desc_data\[0\]$$/ {pin = 1} pin && /^ *RECT / {$$3 = $$3 + 0.144; $$5 = $$5 + 0.144; pin = 0; $$0 = "        " $$0} {print}' \
		$< > $(REV2_DIR)/checks/tcb_pin_fault.lef
	@! cmp -s $< $(REV2_DIR)/checks/tcb_pin_fault.lef || { echo "rev2-same-abstract-faults: no pin moved"; exit 1; }
	@if python3 flow/check_abstract.py --reference $(HANDOFF_DIR)/tcb.lef $(REV2_DIR)/checks/tcb_pin_fault.lef \
		> $(REV2_DIR)/checks/same_abstract_fault.txt; then \
		echo "rev2-same-abstract-faults: the comparison passed a moved pin"; exit 1; fi
	@grep "pin desc_data\[0\] stands at" $(REV2_DIR)/checks/same_abstract_fault.txt \
		|| { cat $(REV2_DIR)/checks/same_abstract_fault.txt; echo "rev2-same-abstract-faults: failed for another reason"; exit 1; }
	@echo "rev2-same-abstract-faults: a pin moved by one track fails the comparison"

# CI's look at the reorder: revision 2 to the tree, and its chains traced from the tree's layout
# against the lengths that the reorder reports
.PHONY: rev2-reorder-check

rev2-reorder-check: eco-synth
	$(REV2_MAKE) cts
	@grep "^reorder: all chains" $(REV2_LAYOUT)/3_cts.log || { echo "rev2-reorder-check: the tree stage did not reorder"; exit 1; }
	@mkdir -p $(REV2_DIR)/checks
	python3 flow/scan_chains.py --def $(REV2_LAYOUT)/3_cts.def --log $(REV2_LAYOUT)/3_cts.log \
		$(addprefix --lef ,$(CHECKS_LEFS)) --table $(REV2_DIR)/checks/cts_chains.txt
	@grep "^chain" $(REV2_DIR)/checks/cts_chains.txt || { echo "rev2-reorder-check: no chains traced"; exit 1; }
