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
	SDC=$(abspath $(G1200_CONSTRAINTS)/tcb_flow.sdc) RESULTS_DIR=$(abspath $(REV3_LAYOUT)) ECO_START_DB=$(abspath $(REV3_START).odb) \
	ECO_PATCH=$(abspath $(REV3_PATCH)/spare_patch.tcl) ECO_STAGE=$(REV3_STAGE) HOLD_DELAY_CELLS=1

$(REV3_FINAL).inputs: $(REV3_START).odb $(REV3_PATCH)/spare_patch.tcl $(BACKEND_COMMON) flow/eco_spare.tcl tools/rev3.mk layout-force
	$(call layout_hash,$(filter-out layout-force,$^),$(REV3_ENV))

$(REV3_FINAL).odb: $(REV3_FINAL).inputs
	@rm -f $(REV3_FINAL).odb $(REV3_FINAL).def $(REV3_FINAL).v
	$(REV3_ENV) LAYOUT_STAGE=flow/eco_spare.tcl \
	LAYOUT_CHECKS='placement power_grid clocked routed route_violations' \
	$(LAYPNR) --no-guess --allow $(BACKEND_ALLOW) --run-record $(REV3_FINAL).json -exit tools/backend_stage.tcl \
		> $(REV3_FINAL).log 2>&1 || { tail -n 30 $(REV3_FINAL).log; rm -f $(REV3_FINAL).odb $(REV3_FINAL).def $(REV3_FINAL).v; exit 1; }
	@grep "^eco: [0-9]\|^eco: [A-Z][A-Z] \|^eco: revision" $(REV3_FINAL).log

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
