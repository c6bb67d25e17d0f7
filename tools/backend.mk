LAYOUT_DIR ?= build/layout
BACKEND_SDC_FILES = $(sort $(wildcard $(CONSTRAINTS_DIR)/*.sdc))
BACKEND_COMMON = $(BACKEND_SDC_FILES) flow/backend_setup.tcl tools/backend.mk tools/backend_stage.tcl tools/layout.mk

# the ECO stage takes the final database to 7_eco; ECO=0 leaves the last database at 6_final
ECO ?= 1
LAYOUT_LAST = $(LAYOUT_DIR)/$(if $(filter 1,$(ECO)),7_eco,6_final)

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
BACKEND_PLATFORM = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
BACKEND_MACROS = fakeram7_256x32 fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64
BACKEND_LEFS = build/platform/asap7_7m/tech.lef $(foreach vt,L SL,$(BACKEND_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(BACKEND_MACROS),$(BACKEND_PLATFORM)/lef/$(macro).lef)
BACKEND_GDS = $(foreach vt,L SL,$(BACKEND_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: cts groute route final eco gds clock-report vt-share backend-picture

cts: $(LAYOUT_DIR)/3_cts.odb
groute: $(LAYOUT_DIR)/4_groute.odb
route: $(LAYOUT_DIR)/5_route.odb
final: $(LAYOUT_DIR)/6_final.odb
eco: $(LAYOUT_DIR)/7_eco.odb
gds: $(LAYOUT_LAST).gds
clock-report: $(LAYOUT_LAST)_clocks.txt
vt-share: $(LAYOUT_LAST)_vt_share.txt
backend-picture: $(LAYOUT_LAST).png

# The SRAMs' one typical view is read again for each corner (STA-1140), and the end checks of a
# stage look at the first corner, the slow one (STA-1556). The router notes the LEF's density rules
# on M5, which no step fills for, since sign-off does not hold a block to them (DRT-9890).
BACKEND_ALLOW = STA-1140,STA-1556,DRT-9890

# one stage, as layout.mk runs them, with the hooks of tools/backend_stage.tcl
define backend_stage
	@rm -f $(LAYOUT_DIR)/$(1).odb $(LAYOUT_DIR)/$(1).def $(LAYOUT_DIR)/$(1).v
	$(LAYOUT_ENV) LAYOUT_STAGE=flow/$(2).tcl LAYOUT_CHECKS='$(3)' \
	$(LAYPNR) --no-guess --allow $(BACKEND_ALLOW) --run-record $(LAYOUT_DIR)/$(1).json -exit tools/backend_stage.tcl \
		> $(LAYOUT_DIR)/$(1).log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/$(1).log; rm -f $(LAYOUT_DIR)/$(1).odb $(LAYOUT_DIR)/$(1).def $(LAYOUT_DIR)/$(1).v; exit 1; }
endef

# each stage starts from the saved database of the one before and reruns when the content of
# its inputs changes, as the stages of layout.mk do
$(LAYOUT_DIR)/3_cts.inputs: $(LAYOUT_DIR)/2_place.odb $(BACKEND_COMMON) flow/cts.tcl flow/scan_procs.tcl flow/scan_reorder.tcl layout-force
	$(call layout_hash,$(filter-out layout-force,$^),$(LAYOUT_ENV))

$(LAYOUT_DIR)/3_cts.odb: $(LAYOUT_DIR)/3_cts.inputs
	$(call backend_stage,3_cts,cts,placement power_grid clocked)
	@grep "^cts" $(LAYOUT_DIR)/3_cts.log

$(LAYOUT_DIR)/4_groute.inputs: $(LAYOUT_DIR)/3_cts.odb $(BACKEND_COMMON) flow/global_route.tcl layout-force
	$(call layout_hash,$(filter-out layout-force,$^),$(LAYOUT_ENV))

$(LAYOUT_DIR)/4_groute.odb: $(LAYOUT_DIR)/4_groute.inputs
	$(call backend_stage,4_groute,global_route,placement power_grid clocked)
	@grep "^groute" $(LAYOUT_DIR)/4_groute.log

$(LAYOUT_DIR)/5_route.inputs: $(LAYOUT_DIR)/4_groute.odb $(BACKEND_COMMON) flow/route.tcl layout-force
	$(call layout_hash,$(filter-out layout-force,$^),$(LAYOUT_ENV))

$(LAYOUT_DIR)/5_route.odb: $(LAYOUT_DIR)/5_route.inputs
	$(call backend_stage,5_route,route,placement power_grid clocked routed route_violations)
	@grep "^route" $(LAYOUT_DIR)/5_route.log

$(LAYOUT_DIR)/6_final.inputs: $(LAYOUT_DIR)/5_route.odb $(BACKEND_COMMON) flow/finish.tcl layout-force
	$(call layout_hash,$(filter-out layout-force,$^),$(LAYOUT_ENV))

$(LAYOUT_DIR)/6_final.odb: $(LAYOUT_DIR)/6_final.inputs
	$(call backend_stage,6_final,finish,placement power_grid clocked routed route_violations)
	@grep "^final" $(LAYOUT_DIR)/6_final.log

$(LAYOUT_DIR)/7_eco.inputs: $(LAYOUT_DIR)/6_final.odb $(BACKEND_COMMON) flow/eco.tcl layout-force
	$(call layout_hash,$(filter-out layout-force,$^),$(LAYOUT_ENV))

$(LAYOUT_DIR)/7_eco.odb: $(LAYOUT_DIR)/7_eco.inputs
	$(call backend_stage,7_eco,eco,placement power_grid clocked routed route_violations)
	@grep "^eco" $(LAYOUT_DIR)/7_eco.log

$(LAYOUT_DIR)/%.def $(LAYOUT_DIR)/%.v: $(LAYOUT_DIR)/%.odb ;

# GDS with the kit's cells as instances; the SRAMs have no layout and stay empty
$(LAYOUT_DIR)/%.gds: $(LAYOUT_DIR)/%.def flow/gds.py build/platform/asap7_7m/tech.lef
	$(KLAYOUT_PYTHON) flow/gds.py --def $< --top tcb --out $@ --lyt build/platform/asap7_7m/asap7.lyt \
		$(addprefix --lef ,$(BACKEND_LEFS)) $(addprefix --gds ,$(BACKEND_GDS)) $(addprefix --black-box ,$(BACKEND_MACROS)) \
		> $(LAYOUT_DIR)/$*_gds.log 2>&1 || { rm -f $@; tail -n 20 $(LAYOUT_DIR)/$*_gds.log; exit 1; }
	@tail -n 1 $(LAYOUT_DIR)/$*_gds.log

# insertion delay, skew, port registers, SRAM lead and clock slew by mode and corner, in the open timer
$(LAYOUT_DIR)/%_clocks.txt: $(LAYOUT_DIR)/%.def flow/clock_report.py flow/clock_measure.tcl flow/hold_buffers.py $(BACKEND_SDC_FILES)
	PLATFORM_DIR=$(BACKEND_PLATFORM) TECH_LEF=$(abspath build/platform/asap7_7m/tech.lef) THREADS=$(LAYOUT_THREADS) \
	python3 flow/clock_report.py $< --work $(LAYOUT_DIR)/$*_clocks --openroad $(LAYOUT_OPENROAD) --constraints $(CONSTRAINTS_DIR) \
		$(addprefix --lef ,$(BACKEND_LEFS)) > $@.new \
		|| { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

$(LAYOUT_DIR)/%_vt_share.txt: $(LAYOUT_DIR)/%.def flow/vt_share.py
	python3 flow/vt_share.py $< > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

$(LAYOUT_DIR)/%.png: $(LAYOUT_DIR)/%.def flow/picture.tcl
	PLATFORM_DIR=$(BACKEND_PLATFORM) TECH_LEF=$(abspath build/platform/asap7_7m/tech.lef) \
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	$(LAYOUT_OPENROAD) -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/$*_picture.log 2>&1 \
		|| { tail -n 20 $(LAYOUT_DIR)/$*_picture.log; exit 1; }
	@test -s $@
