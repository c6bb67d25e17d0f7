# Revision 4 (release 1.6): the sticky refused bit in STATUS, made on the compact derivative's
# routed database in metal and vias alone. Revision 3's sources take eco/status_refused on top.
REV4_DIR = build/rev4
REV4_SRC = $(REV4_DIR)/src
REV4_SYNTH = $(REV4_DIR)/synth
REV4_ECOS = $(BASE_ECOS) --eco eco/ef_yellow --eco eco/status_refused

.PHONY: rev4-source rev4-synth

rev4-source:
	python3 scripts/eco_source.py $(REV4_ECOS) --out $(REV4_SRC)

# the design list of the patched copy is read when make starts, so synthesis runs in a make of its own
rev4-synth: rev4-source
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(REV4_SYNTH) SYNTH_DESIGN=$(REV4_SRC)/design.json \
		CONSTRAINTS_DIR=$(G1200_CONSTRAINTS)

.PHONY: rev4-model-check

rev4-model-check: rev4-source
	python3 $(REV4_SRC)/model/cases.py --out $(REV4_DIR)/model-cases
	for f in $(REV4_DIR)/model-cases/*.hex; do tail -n +2 $$f | cmp -s - <(tail -n +2 $(REV4_SRC)/tests/cases/$$(basename $$f)) \
		|| { echo "$$(basename $$f) differs from the patched model"; exit 1; }; done
	python3 $(REV4_SRC)/model/test_model.py
	! python3 $(REV4_SRC)/model/test_model.py --wrong > /dev/null 2>&1

REV4_PATCH = $(REV4_DIR)/patch
REV4_LAYOUT = $(REV4_DIR)/layout
REV4_STAGE = 8_status_refused
REV4_FINAL = $(REV4_LAYOUT)/$(REV4_STAGE)
REV4_START = $(COMPACT_FINAL)
REV4_ARRIVALS = $(COMPACT_LAYOUT)/7_eco_clocks/func_FF.txt
REV4_FF_LIBS = $(foreach vt,LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
	$(firstword $(wildcard $(SYNTH_KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_FF_nldm_*.lib*))))

# A STATUS read and a COMMAND write are one address in 4,096 each, so an eighth of the simulated
# vectors hold each of them, and the mending gate may take the new register's output. Without the
# COMMAND write, the APB reset alone passed for the bit's clear term (design review, row K1).
REV4_PATCH_OPTIONS = --mend-first --focus apb_paddr=0x004,apb_psel=1,apb_penable=1,apb_pwrite=0 \
	--focus apb_paddr=0x008,apb_psel=1,apb_penable=1,apb_pwrite=1,apb_pwdata=0x10
REV4_HOLD_OPTIONS = --driver-points --fixed-weight 4 --arrivals $(REV4_ARRIVALS) --data-arrivals $(REV4_PATCH)/arrivals.txt \
	--libs $(REV4_FF_LIBS) --hold-margin 3.2 --hold-uncertainty 8 --early-derate 0.95 --window 10 --reach 50

.PHONY: rev4-patch rev4-layout rev4-gds rev4-handoff rev4-views rev4-start-timing

$(REV4_ARRIVALS): $(COMPACT_LAYOUT)/7_eco_clocks.txt ;

# The compact's own make builds its clock report by the layout's pattern rule, so this rule stands
# only in makes of other layouts, which would otherwise call that make again without end.
ifneq ($(LAYOUT_DIR),$(COMPACT_LAYOUT))
$(COMPACT_LAYOUT)/7_eco_clocks.txt: $(COMPACT_FINAL).def
	$(COMPACT_MAKE) $@
endif

$(REV4_PATCH)/inputs: $(REV4_START).v $(REV4_START).def $(REV4_SYNTH)/tcb.v $(REV4_ARRIVALS) flow/eco_patch.py flow/spare_map.py \
		flow/spare_hold.py flow/eco_arrivals.tcl tools/rev4.mk tools/spare_synth.tcl layout-force
	$(call layout_hash,$(filter-out layout-force,$^),$(SYNTH_LIBS) $(SPARE_GATES) $(REV4_FF_LIBS))

$(REV4_PATCH)/spare_patch.tcl: $(REV4_PATCH)/inputs
	python3 flow/spare_map.py layout --layout $(REV4_START).v --new $(REV4_SYNTH)/tcb.v --out $(REV4_PATCH)/layout.v
	python3 flow/eco_patch.py --layout $(REV4_PATCH)/layout.v --new $(REV4_SYNTH)/tcb.v --lib $(SYNTH_LIBS) \
		--prefix eco_status_refused $(REV4_PATCH_OPTIONS) --tcl $(REV4_PATCH)/patch.tcl --report $(REV4_PATCH)/report.txt \
		--json $(REV4_PATCH)/patch.json
	python3 -c 'import json, sys; patch = json.load(open(sys.argv[1])); \
		print("\n".join(sorted({n for c in patch["gates"] + patch["registers"] for p, (k, n) in c["pins"].items() \
		if k == "layout" and p != "CLK"})))' $(REV4_PATCH)/patch.json > $(REV4_PATCH)/arrival_nets.txt
	$(REV4_ENV) RESULTS_DIR=$(abspath $(REV4_PATCH)) ECO_START_DB=$(abspath $(REV4_START).odb) \
	SDC=$(abspath $(G1200_CONSTRAINTS)/tcb_func.sdc) \
	ECO_ARRIVAL_NETS=$(abspath $(REV4_PATCH)/arrival_nets.txt) ECO_ARRIVALS=$(abspath $(REV4_PATCH)/arrivals.txt) \
	LAYOUT_STAGE=flow/eco_arrivals.tcl LAYOUT_CHECKS='placement routed' \
	$(LAYPNR) --no-guess --allow $(BACKEND_ALLOW) -exit tools/backend_stage.tcl > $(REV4_PATCH)/arrivals.log 2>&1 \
		|| { tail -n 30 $(REV4_PATCH)/arrivals.log; exit 1; }
	python3 flow/spare_map.py cone --patch $(REV4_PATCH)/patch.json --out $(REV4_PATCH)/cone.v
	gatesyn tools/spare_synth.tcl $(REV4_PATCH)/cone_mapped.v $(REV4_PATCH)/cone.v "$(SPARE_GATES)" "$(SPARE_LIBS)" \
		> $(REV4_PATCH)/cone_synth.log 2>&1 || { tail -n 20 $(REV4_PATCH)/cone_synth.log; exit 1; }
	python3 flow/spare_map.py assign --patch $(REV4_PATCH)/patch.json --mapped $(REV4_PATCH)/cone_mapped.v \
		--new $(REV4_SYNTH)/tcb.v --def $(REV4_START).def --prefix eco_status_refused $(REV4_HOLD_OPTIONS) \
		--tcl $@.new --report $(REV4_PATCH)/spare_report.txt
	@mv $@.new $@
	@cat $(REV4_PATCH)/spare_report.txt

rev4-patch: $(REV4_PATCH)/spare_patch.tcl

# earliest data arrivals at FF on the nets that the patch reads, on the compact's extracted wiring
REV4_ENV = PLATFORM_DIR=$(LAYOUT_PLATFORM) THREADS=$(LAYOUT_THREADS) TECH_LEF=$(abspath $(LAYOUT_TECH_LEF)) \
	SDC=$(abspath $(G1200_CONSTRAINTS)/tcb_flow.sdc) RESULTS_DIR=$(abspath $(REV4_LAYOUT)) ECO_STAGE=$(REV4_STAGE) HOLD_DELAY_CELLS=1

# the spares and the revision ties wired up, on the compact's wiring
$(REV4_FINAL)_patched.inputs: $(REV4_START).odb $(REV4_PATCH)/spare_patch.tcl $(BACKEND_COMMON) flow/eco_spare.tcl tools/rev4.mk \
		layout-force
	$(call layout_hash,$(filter-out layout-force,$^),$(REV4_ENV))

$(REV4_FINAL)_patched.def: $(REV4_FINAL)_patched.inputs
	@rm -f $@ $(REV4_FINAL)_nets.txt
	$(REV4_ENV) ECO_START_DB=$(abspath $(REV4_START).odb) ECO_PATCH=$(abspath $(REV4_PATCH)/spare_patch.tcl) \
	LAYOUT_STAGE=flow/eco_spare.tcl LAYOUT_CHECKS='placement power_grid clocked' \
	$(LAYPNR) --no-guess --allow $(BACKEND_ALLOW) --run-record $(REV4_FINAL)_patched.json -exit tools/backend_stage.tcl \
		> $(REV4_FINAL)_patched.log 2>&1 || { tail -n 30 $(REV4_FINAL)_patched.log; rm -f $@; exit 1; }
	@grep "^eco: [0-9]\|^eco: revision\|^eco: .* rewired" $(REV4_FINAL)_patched.log

# the changed nets routed below M5 with all else held, and spliced into the patched layout
$(REV4_FINAL)_routed.odb: $(REV4_FINAL)_patched.def flow/eco_route.tcl flow/eco_splice.py
	@rm -f $@
	$(REV4_ENV) ECO_START=$(abspath $<) ECO_NETS=$(abspath $(REV4_FINAL)_nets.txt) ECO_OUT=$(abspath $(REV4_FINAL)_routed.def) \
	ECO_OUT_DB=$(abspath $@) LAYOUT_STAGE=flow/eco_route.tcl LAYOUT_CHECKS='placement routed route_violations' \
	$(LAYPNR) --no-guess --allow $(REV3_ROUTE_ALLOW) --run-record $(REV4_FINAL)_routed.json -exit tools/backend_stage.tcl \
		> $(REV4_FINAL)_routed.log 2>&1 || { tail -n 30 $(REV4_FINAL)_routed.log; rm -f $@; exit 1; }
	@grep "^eco_route: [0-9]" $(REV4_FINAL)_routed.log

# extracted timing and the final views
$(REV4_FINAL).odb: $(REV4_FINAL)_routed.odb flow/eco_spare_time.tcl
	@rm -f $(REV4_FINAL).odb $(REV4_FINAL).def $(REV4_FINAL).v
	$(REV4_ENV) ECO_ROUTED_DB=$(abspath $<) ECO_NETS=$(abspath $(REV4_FINAL)_nets.txt) \
	LAYOUT_STAGE=flow/eco_spare_time.tcl LAYOUT_CHECKS='placement power_grid clocked routed route_violations' \
	$(LAYPNR) --no-guess --allow $(BACKEND_ALLOW) --run-record $(REV4_FINAL).json -exit tools/backend_stage.tcl \
		> $(REV4_FINAL).log 2>&1 || { tail -n 30 $(REV4_FINAL).log; rm -f $(REV4_FINAL).odb $(REV4_FINAL).def $(REV4_FINAL).v; exit 1; }
	@grep "^eco: [A-Z][A-Z] \|^eco: changed" $(REV4_FINAL).log

$(REV4_FINAL).def $(REV4_FINAL).v: $(REV4_FINAL).odb ;

# setup and hold at every pin of the changed nets and over the design, at SS, TT and FF, in each
# mode with the sign-off's constraints; a negative slack stops the stage
$(REV4_FINAL)_%_pins.txt: $(REV4_FINAL).odb flow/eco_pin_timing.tcl $(G1200_CONSTRAINTS)/tcb_%.sdc
	@rm -f $@
	$(REV4_ENV) ECO_FINAL_DB=$(abspath $<) ECO_NETS=$(abspath $(REV4_FINAL)_nets.txt) ECO_SPEF=$(abspath $(REV4_FINAL).spef) \
	ECO_TIME_SDC=$(abspath $(G1200_CONSTRAINTS)/tcb_$*.sdc) ECO_TIME_MODE=$* ECO_PIN_TIMING=$(abspath $@.new) \
	LAYOUT_STAGE=flow/eco_pin_timing.tcl LAYOUT_CHECKS='placement routed' \
	$(LAYPNR) --no-guess --allow $(BACKEND_ALLOW) -exit tools/backend_stage.tcl > $(REV4_FINAL)_$*_pins.log 2>&1 \
		|| { grep "^eco_timing" $(REV4_FINAL)_$*_pins.log; tail -n 5 $(REV4_FINAL)_$*_pins.log; exit 1; }
	@grep "^eco_timing" $(REV4_FINAL)_$*_pins.log
	@mv $@.new $@

rev4-layout: $(REV4_FINAL)_func_pins.txt $(REV4_FINAL)_shift_pins.txt

# the same reading of the whole design on the compact's database, for the record
$(REV4_DIR)/start_%_timing.txt: $(REV4_START).odb flow/eco_pin_timing.tcl $(G1200_CONSTRAINTS)/tcb_%.sdc
	@mkdir -p $(REV4_DIR)
	$(REV4_ENV) RESULTS_DIR=$(abspath $(REV4_DIR)) ECO_FINAL_DB=$(abspath $<) ECO_NETS= ECO_SPEF=$(abspath $(REV4_START).spef) \
	ECO_TIME_SDC=$(abspath $(G1200_CONSTRAINTS)/tcb_$*.sdc) ECO_TIME_MODE=$* ECO_PIN_TIMING=$(abspath $@.pins) \
	LAYOUT_STAGE=flow/eco_pin_timing.tcl LAYOUT_CHECKS='placement routed' \
	$(LAYPNR) --no-guess --allow $(BACKEND_ALLOW) -exit tools/backend_stage.tcl > $(REV4_DIR)/start_$*_timing.log 2>&1 \
		|| { tail -n 5 $(REV4_DIR)/start_$*_timing.log; exit 1; }
	@grep "^eco_timing" $(REV4_DIR)/start_$*_timing.log > $@
	@cat $@

rev4-start-timing: $(REV4_DIR)/start_func_timing.txt $(REV4_DIR)/start_shift_timing.txt

REV4_MAKE = $(MAKE) --no-print-directory CONSTRAINTS_DIR=$(G1200_CONSTRAINTS) LAYOUT_DIR=$(REV4_LAYOUT) LAYOUT_LAST=$(REV4_FINAL) \
	HANDOFF_DIR=$(REV4_DIR)/handoff CHECKS_DIR=$(REV4_DIR)/checks CHECKS_DESIGN=$(REV4_SRC)/design.json NETLIST=$(REV4_FINAL).v \
	SCAN_DEF=$(REV4_FINAL).def SCAN_LOG=$(COMPACT_LAYOUT)/3_cts.log TRACK_TABLE=runs/track_table_rev4.rst

rev4-gds: rev4-layout
	$(REV4_MAKE) $(REV4_FINAL).gds

rev4-handoff: rev4-gds
	$(REV4_MAKE) handoff

rev4-views: rev4-handoff
	$(REV4_MAKE) timing-views

.PHONY: rev4-equivalence rev4-scan-shift rev4-reset-xcheck rev4-reset-xcheck-netlist rev4-clock-report rev4-vt-share \
	rev4-track-table rev4-check-floorplan rev4-hold-buffers rev4-spares rev4-layers rev4-tie-cell-drc rev4-picture \
	rev4-hold-reversed rev4-hold-h2case rev4-hold-faults rev4-net-wires

# revision 4's synthesized netlist against its RTL
REV4_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REV4_SRC)/design.json 2>/dev/null)

rev4-equivalence: rev4-synth
	@echo "tools/eqcheck/prove.py on $(REV4_SYNTH)/tcb.v against revision 4's RTL, job in $(REV4_DIR)/equivalence"
	python3 tools/eqcheck/prove.py --netlist $(REV4_SYNTH)/tcb.v --work $(REV4_DIR)/equivalence \
		--threads $(SYNTH_THREADS) --libs $(SYNTH_LIBS) --rtl $(REV4_RTL)

rev4-scan-shift:
	$(REV4_MAKE) scan-shift

rev4-reset-xcheck: rev4-source
	$(REV4_MAKE) reset-xcheck

rev4-reset-xcheck-netlist:
	$(REV4_MAKE) reset-xcheck-netlist

rev4-clock-report:
	$(REV4_MAKE) clock-report

rev4-vt-share:
	$(REV4_MAKE) vt-share

rev4-track-table:
	$(REV4_MAKE) track-table

rev4-check-floorplan: $(REV4_FINAL).def
	@mkdir -p $(REV4_DIR)/checks
	python3 flow/check_floorplan.py --plan compact $(addprefix --lef ,$(G1200_LEFS)) \
		--floorplan $(COMPACT_LAYOUT)/1_floorplan.def --placed $(REV4_FINAL).def > $(REV4_DIR)/checks/check_floorplan.txt \
		|| { cat $(REV4_DIR)/checks/check_floorplan.txt; exit 1; }
	@cat $(REV4_DIR)/checks/check_floorplan.txt

rev4-hold-buffers: $(REV4_FINAL).def flow/hold_buffers.py
	@mkdir -p $(REV4_DIR)/checks
	python3 flow/hold_buffers.py $< $(addprefix --lef ,$(G1200_LEFS)) --max-scan $(G1200_MAX_SCAN_HOLD) --max-total $(G1200_MAX_HOLD) \
		> $(REV4_DIR)/checks/hold_buffers.txt || { cat $(REV4_DIR)/checks/hold_buffers.txt; exit 1; }
	@cat $(REV4_DIR)/checks/hold_buffers.txt

# the compact's spare plan still holds, with the revision's spares wired up and the free ones counted
rev4-spares: $(REV4_FINAL).def flow/spare_check.py flow/spare_plan.tcl
	@mkdir -p $(REV4_DIR)/checks
	$(COMPACT_SPARE_CHECK) --used $< > $(REV4_DIR)/checks/spares.txt || { cat $(REV4_DIR)/checks/spares.txt; exit 1; }
	@cat $(REV4_DIR)/checks/spares.txt

# every layer of the two GDS files, with M5 to M7 and their vias held
rev4-layers: $(REV4_FINAL).gds $(COMPACT_FINAL).gds flow/layer_change.py
	@mkdir -p $(REV4_DIR)/checks
	$(KLAYOUT_PYTHON) flow/layer_change.py $(COMPACT_FINAL).gds $< --layers all --held $(REV3_HELD) \
		> $(REV4_DIR)/checks/layers.txt || { cat $(REV4_DIR)/checks/layers.txt; exit 1; }
	@cat $(REV4_DIR)/checks/layers.txt

rev4-tie-cell-drc: $(REV4_FINAL).gds flow/tie_cell_drc.py
	$(KLAYOUT_PYTHON) flow/tie_cell_drc.py $< --deck $(BACKEND_PLATFORM)/drc/asap7.lydrc \
		--cells $(BACKEND_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds --work $(REV4_DIR)/tie_cell_drc > $(REV4_DIR)/tie_cell_drc.txt \
		|| { cat $(REV4_DIR)/tie_cell_drc.txt; exit 1; }
	@cat $(REV4_DIR)/tie_cell_drc.txt

rev4-picture: rev4-layout
	$(REV4_MAKE) $(REV4_FINAL).png
	python3 flow/picture_marks.py --png $(REV4_FINAL).png --def $(REV4_FINAL).def --out doc/layout_rev4.png \
		--mark $$(grep -o 'spare_c[0-9]*_[a-z0-9]*_[0-9]*' $(REV4_PATCH)/spare_patch.tcl | sort -u) spare_id_0 spare_id_1 spare_id_2

# The hold step on the mapping with the flop choice reversed (the spare flop farthest in arrival from
# its partners) and a 20 ps margin, in the stage's 50 um reach. Its four short hops need six delay
# cells, and five lie within 50 um of their entries, so the mapping must stop with their figures.
rev4-hold-reversed: $(REV4_PATCH)/spare_patch.tcl
	@mkdir -p $(REV4_DIR)/checks
	@if python3 flow/spare_map.py assign --patch $(REV4_PATCH)/patch.json --mapped $(REV4_PATCH)/cone_mapped.v \
		--new $(REV4_SYNTH)/tcb.v --def $(REV4_START).def --prefix eco_status_refused $(REV4_HOLD_OPTIONS) --reverse-flops \
		--hold-margin 20 --tcl $(REV4_DIR)/checks/hold_reversed.tcl --report $(REV4_DIR)/checks/hold_reversed_report.txt \
		> $(REV4_DIR)/checks/hold_reversed.txt 2>&1; then \
		echo "rev4-hold-reversed: the reversed mapping at 20 ps was served; the README and the review say it stops"; exit 1; fi
	@grep -q "^spare_map: the 4 short hops need 6 delay cells of about [0-9.]* ps together, and the 5 free within 50 um of their entries cannot serve them all, under 20 ps:" \
		$(REV4_DIR)/checks/hold_reversed.txt \
		|| { cat $(REV4_DIR)/checks/hold_reversed.txt; echo "rev4-hold-reversed: stopped for another reason"; exit 1; }
	@cat $(REV4_DIR)/checks/hold_reversed.txt
	@echo "rev4-hold-reversed: the reversed mapping at 20 ps stops with its figures: six delay cells needed, five in reach"

# Design review row H2's case: the reversed mapping with a 22 ps margin, so that its worst hop is
# 17.1 ps short, as the row's hop is of 3.2 ps, and a 70 um reach, in which its four short hops find
# the six delay cells that they need. Laid out and timed in a folder of its own; the chains must
# keep 3.2 ps of hold at FF after routing.
REV4_H2CASE = $(REV4_DIR)/h2case

rev4-hold-h2case:
	$(MAKE) --no-print-directory REV4_PATCH=$(REV4_H2CASE)/patch REV4_LAYOUT=$(REV4_H2CASE)/layout \
		REV4_HOLD_OPTIONS="$(REV4_HOLD_OPTIONS) --reverse-flops --hold-margin 22 --reach 70" \
		$(REV4_H2CASE)/layout/$(REV4_STAGE)_func_pins.txt $(REV4_H2CASE)/layout/$(REV4_STAGE)_shift_pins.txt
	@grep "delay cell" $(REV4_H2CASE)/patch/spare_report.txt
	@grep -q "delay cells .* for spare_c[0-9]*_dff_[0-9] -> .*: .* ps becomes" $(REV4_H2CASE)/patch/spare_report.txt \
		|| { echo "rev4-hold-h2case: no hop took a chain of delay cells"; exit 1; }
	@awk '$$2 == "FF" && $$3 == "hold" && $$5 < 3.2 { print "rev4-hold-h2case: hold under 3.2 ps:", $$0; bad = 1 } \
		END { exit bad }' $(REV4_H2CASE)/layout/$(REV4_STAGE)_func_pins.txt $(REV4_H2CASE)/layout/$(REV4_STAGE)_shift_pins.txt
	@grep -h "worst hold" $(REV4_H2CASE)/layout/$(REV4_STAGE)_func_pins.log $(REV4_H2CASE)/layout/$(REV4_STAGE)_shift_pins.log \
		| grep "FF"
	@echo "rev4-hold-h2case: every changed pin keeps 3.2 ps of hold at FF after routing"

# A hop short of the margin must stop the mapping with its figure when no delay cell lies in reach,
# and when the cells in reach cannot give the delay it needs.
rev4-hold-faults: $(REV4_PATCH)/spare_patch.tcl
	@mkdir -p $(REV4_DIR)/checks
	@if python3 flow/spare_map.py assign --patch $(REV4_PATCH)/patch.json --mapped $(REV4_PATCH)/cone_mapped.v \
		--new $(REV4_SYNTH)/tcb.v --def $(REV4_START).def --prefix eco_status_refused $(REV4_HOLD_OPTIONS) --hold-margin 20 --reach 0 \
		--tcl $(REV4_DIR)/checks/hold_fault.tcl --report $(REV4_DIR)/checks/hold_fault_report.txt > $(REV4_DIR)/checks/hold_fault.txt 2>&1; then \
		echo "rev4-hold-faults: a hop short of hold was mapped with no delay cell in reach"; exit 1; fi
	@grep -q "ps of hold at FF, under 20 ps, and no free delay cell lies within 0 um" $(REV4_DIR)/checks/hold_fault.txt \
		|| { cat $(REV4_DIR)/checks/hold_fault.txt; echo "rev4-hold-faults: stopped for another reason"; exit 1; }
	@cat $(REV4_DIR)/checks/hold_fault.txt
	@if python3 flow/spare_map.py assign --patch $(REV4_PATCH)/patch.json --mapped $(REV4_PATCH)/cone_mapped.v \
		--new $(REV4_SYNTH)/tcb.v --def $(REV4_START).def --prefix eco_status_refused $(REV4_HOLD_OPTIONS) --hold-margin 100 \
		--tcl $(REV4_DIR)/checks/hold_chain_fault.tcl --report $(REV4_DIR)/checks/hold_chain_fault_report.txt \
		> $(REV4_DIR)/checks/hold_chain_fault.txt 2>&1; then \
		echo "rev4-hold-faults: a hop was mapped short of a 100 ps margin"; exit 1; fi
	@grep -q "ps of hold at FF, under 100 ps; it needs [0-9]* delay cells of about [0-9.]* ps, and the [0-9]* free within 50 um give" \
		$(REV4_DIR)/checks/hold_chain_fault.txt \
		|| { cat $(REV4_DIR)/checks/hold_chain_fault.txt; echo "rev4-hold-faults: stopped for another reason"; exit 1; }
	@cat $(REV4_DIR)/checks/hold_chain_fault.txt
	@echo "rev4-hold-faults: the mapping stops on a hop short of hold with no delay cell in reach, and with too few"

# wire by layer of the nets routed again, against the compact's, for the record
rev4-net-wires: $(REV4_FINAL).def flow/net_wires.py
	@mkdir -p $(REV4_DIR)/checks
	python3 flow/net_wires.py --start $(REV4_START).def --final $< --nets $(REV4_FINAL)_nets.txt \
		> $(REV4_DIR)/checks/net_wires.txt || { cat $(REV4_DIR)/checks/net_wires.txt; exit 1; }
	@cat $(REV4_DIR)/checks/net_wires.txt
