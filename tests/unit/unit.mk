UNIT_DIR ?= build/ut
UNIT_THREADS ?= $(or $(THREADS),4)
UNIT_TIMEOUT ?= 300
UNIT_SLOTS_ARGS ?= +seed=1
UNIT_BUCKETS_ARGS ?= +seed=1
UNIT_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -O3 -j $(UNIT_THREADS)

UNIT_SLOTS_RTL = rtl/tcb_pkg.sv rtl/tcb_clock_gate.sv rtl/tcb_slots.sv
UNIT_BUCKETS_RTL = rtl/tcb_pkg.sv rtl/tcb_clock_gate.sv rtl/tcb_sram_256x128.sv rtl/tcb_sram_256x64.sv \
	rtl/tcb_meter_gather.sv rtl/tcb_meter.sv rtl/tcb_counters.sv rtl/tcb_buckets.sv
UNIT_SLOTS_MODELS = tb/cells/ICGx1_ASAP7_75t_L.sv
UNIT_BUCKETS_MODELS = tb/cells/ICGx1_ASAP7_75t_L.sv tb/macros/fakeram_256x128.sv tb/macros/fakeram_256x64.sv

UNIT_FAULTS_SLOTS = walker_skips_zero
UNIT_FAULTS_BUCKETS = elapsed_no_wrap tick_step_no_wrap

.PHONY: unit-tests unit-slots unit-buckets unit-tests-faults unit-force
.NOTPARALLEL: unit-tests unit-tests-faults

# build and run one bench: directory, top, sources, plusargs
# A run passes only when it exits with status 0 and its last line is PASS.
define unit_run
	@rm -rf $(1)
	@mkdir -p $(1)
	@$(UNIT_VERILATOR) --top-module $(2) -Mdir $(1)/obj $(3) > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; echo "$(2): build failed"; exit 1; }
	@start=$$SECONDS; timeout $(UNIT_TIMEOUT) $(1)/obj/V$(2) $(4) > $(1)/run.log 2>&1; status=$$?; \
	tail -n 4 $(1)/run.log; echo "$(2): status $$status after $$((SECONDS - start)) s"; \
	test $$status -eq 0 && test "$$(tail -n 1 $(1)/run.log)" = PASS
endef

# the same bench on an RTL copy with one case applied, which must change exactly one file and
# end the run with FAIL: directory, top, rtl, models, case, plusargs
define unit_fault
	@rm -rf $(1)
	@mkdir -p $(1)/rtl
	@for source in $(3); do sed -f tests/cases/unit_$(5).sed $$source > $(1)/$$source; done
	@changed=$$(for source in $(3); do cmp -s $$source $(1)/$$source || echo $$source; done); \
	test $$(echo $$changed | wc -w) -eq 1 || { echo "$(5): changes '$$changed', not one file"; exit 1; }; \
	echo "$(5): $$(head -n 1 tests/cases/unit_$(5).sed | sed 's/^# //') ($$changed)"
	@$(UNIT_VERILATOR) --top-module $(2) -Mdir $(1)/obj $(addprefix $(1)/,$(3)) $(4) tests/unit/$(2).sv > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; echo "$(5): build failed"; exit 1; }
	@start=$$SECONDS; timeout $(UNIT_TIMEOUT) $(1)/obj/V$(2) $(6) > $(1)/run.log 2>&1; status=$$?; \
	grep -m 3 '^ERROR' $(1)/run.log; echo "$(5): status $$status after $$((SECONDS - start)) s, last line $$(tail -n 1 $(1)/run.log)"; \
	test $$status -ne 0 && test "$$(tail -n 1 $(1)/run.log)" = FAIL || { echo "$(5): not found"; exit 1; }
endef

unit-tests: unit-slots unit-buckets

unit-slots:
	$(call unit_run,$(UNIT_DIR)/slots,tcb_slots_tb,$(UNIT_SLOTS_RTL) $(UNIT_SLOTS_MODELS) tests/unit/tcb_slots_tb.sv,$(UNIT_SLOTS_ARGS))

unit-buckets:
	$(call unit_run,$(UNIT_DIR)/buckets,tcb_buckets_tb,$(UNIT_BUCKETS_RTL) $(UNIT_BUCKETS_MODELS) tests/unit/tcb_buckets_tb.sv,$(UNIT_BUCKETS_ARGS))

UNIT_SLOTS_FOUND = $(addprefix $(UNIT_DIR)/faults/,$(addsuffix .found,$(UNIT_FAULTS_SLOTS)))
UNIT_BUCKETS_FOUND = $(addprefix $(UNIT_DIR)/faults/,$(addsuffix .found,$(UNIT_FAULTS_BUCKETS)))

unit-tests-faults: $(UNIT_SLOTS_FOUND) $(UNIT_BUCKETS_FOUND)

$(UNIT_SLOTS_FOUND): $(UNIT_DIR)/faults/%.found: tests/cases/unit_%.sed unit-force
	@rm -f $@
	$(call unit_fault,$(UNIT_DIR)/faults/$*,tcb_slots_tb,$(UNIT_SLOTS_RTL),$(UNIT_SLOTS_MODELS),$*,+seed=1)
	@touch $@

$(UNIT_BUCKETS_FOUND): $(UNIT_DIR)/faults/%.found: tests/cases/unit_%.sed unit-force
	@rm -f $@
	$(call unit_fault,$(UNIT_DIR)/faults/$*,tcb_buckets_tb,$(UNIT_BUCKETS_RTL),$(UNIT_BUCKETS_MODELS),$*,+seed=1)
	@touch $@

unit-force:
