# gate-level runs on the final netlists of both levels: make gate-scan, gate-reset, gate-power, and gate-bad for the
# bad netlists that each run must refuse

GATE_TOP_NETLIST ?= $(BUILD)/barberry_tl/6_final.v
GATE_BAND_NETLIST ?= $(BUILD)/tl_aon/6_final.v
GATE_TOP_DEF ?= $(BUILD)/barberry_tl/6_final.def
GATE_KIT_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell
GATE_BUILD := $(BUILD)/gate
GATE_TIMEOUT := 600
GATE_SETUP := python3 tb/gate/gate_setup.py
GATE_CELLS := $(GATE_BUILD)/asap7_cells.v
GATE_MODELS := sim/ICGx1_ASAP7_75t_R.sv sim/AND2x2_ASAP7_75t_R.sv sim/OR2x2_ASAP7_75t_R.sv sim/fakeregfile_128x64.sv
GATE_CASES := gate_scan_bad gate_reset_bad gate_power_bad

gate_scan_bench = gate_scan_tb
gate_reset_bench = gate_reset_tb
gate_power_bench = gate_power_tb
gate_scan_files = $(GATE_CELLS) $(GATE_MODELS) -f $(1)/netlists.f tb/gate/gate_scan_tb.sv
gate_reset_files = $(GATE_CELLS) $(GATE_MODELS) -f $(1)/netlists.f rtl/tl_pkg.sv tb/tl_model_pkg.sv tb/tb_cfg_driver.sv \
  tb/gate/gate_reset_tb.sv
gate_power_files = tb/gate/gate_supply_pkg.sv $(GATE_CELLS) $(GATE_MODELS) tb/gate/gate_switched_regfile.sv \
  -f $(1)/switched.f rtl/tl_pkg.sv tb/tl_model_pkg.sv tb/tb_bench_pkg.sv tb/tb_link_partner.sv tb/tb_adapter.sv \
  tb/tb_cfg_driver.sv tb/tb_power_driver.sv tb/gate/gate_power_tb.sv
gate_setup_args = --top $(GATE_TOP_NETLIST) --band $(GATE_BAND_NETLIST) --def $(GATE_TOP_DEF) --cells $(GATE_CELLS) \
  --models $(GATE_MODELS)
GATE_SOURCES := $(wildcard tb/gate/*) rtl/tl_pkg.sv tb/tl_model_pkg.sv tb/tb_bench_pkg.sv tb/tb_link_partner.sv \
  tb/tb_adapter.sv tb/tb_cfg_driver.sv tb/tb_power_driver.sv

$(GATE_CELLS): tb/gate/gate_setup.py
	$(GATE_SETUP) cells --kit $(GATE_KIT_MODELS) --out $@

# chains, supplies and the switched netlist, again whenever a netlist, its layout or the setup changes; $(1) folder,
# $(2) edits. The netlists are no prerequisites, so that a run never starts the layout flow: a missing one fails the
# setup.
define gate_setup
$(1)/arguments: FORCE
	@mkdir -p $$(@D)
	@{ echo '$(gate_setup_args) $(if $(2),--edits $(2))'; \
	  ls -l --time-style=+%s $(GATE_TOP_NETLIST) $(GATE_BAND_NETLIST) $(GATE_TOP_DEF) 2>&1 || true; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/netlists.f: $(1)/arguments $(GATE_CELLS) tb/gate/gate_setup.py $(2)
	$(GATE_SETUP) netlists $(gate_setup_args) $(if $(2),--edits $(2)) --out $(1) > $(1)/setup.log 2>&1 \
	  || { cat $(1)/setup.log; exit 1; }
endef

$(eval $(call gate_setup,$(GATE_BUILD)/final))
$(foreach case,$(GATE_CASES),$(eval $(call gate_setup,$(GATE_BUILD)/$(case),tests/cases/$(case)/edits.txt)))

# a run passes on exit 0 with the bench's own verdict as its last line; a compile error, a crash or the time-out fails
# $(1) run, $(2) folder
gate_run = timeout $(GATE_TIMEOUT) $(SIM_GATE) -Itb/gate -I$(2) --top $(gate_$(1)_bench) $(call gate_$(1)_files,$(2)) \
  > $(2)/$(1).log 2>&1; echo $$? > $(2)/$(1).status
gate_passed = [ "$$(cat $(2)/$(1).status)" = 0 ] && [ "$$(grep -v warning $(2)/$(1).log | tail -n 1)" = "GATE PASS" ]

.PHONY: gate gate-scan gate-reset gate-power gate-bad
gate: gate-scan gate-reset gate-power gate-bad

gate-scan gate-reset gate-power: gate-%: $(GATE_BUILD)/final/netlists.f $(GATE_SOURCES)
	@$(call gate_run,$*,$(GATE_BUILD)/final)
	@head -n 4 $(GATE_BUILD)/final/setup.log
	@grep -E '^(chain|clamps|summary|port [0-9]|pwr_sw_ack|ad[0-9]|GATE|BENCH ERROR)' $(GATE_BUILD)/final/$*.log | tail -n 40
	@$(call gate_passed,$*,$(GATE_BUILD)/final) || { echo "gate-$* FAILED with exit $$(cat $(GATE_BUILD)/final/$*.status)"; \
	  grep -v warning $(GATE_BUILD)/final/$*.log | tail -n 5; exit 1; }

# each bad netlist must fail its run, with the messages that tests/cases/CASE/expected.txt lists; $(1) run, $(2) case
gate_refuse = $(call gate_run,$(1),$(GATE_BUILD)/$(2)); \
  if $(call gate_passed,$(1),$(GATE_BUILD)/$(2)); then \
    echo "gate-$(1) passed the bad netlist of tests/cases/$(2)"; failed=1; \
  else \
    while read -r line; do \
      grep -qF -- "$$line" $(GATE_BUILD)/$(2)/$(1).log || { echo "gate-$(1) on tests/cases/$(2) missed: $$line"; failed=1; }; \
    done < tests/cases/$(2)/expected.txt; \
    echo "gate-$(1) refuses the bad netlist of tests/cases/$(2): $$(grep -m1 -E 'GATE ERROR|BENCH ERROR' $(GATE_BUILD)/$(2)/$(1).log)"; \
  fi;

gate-bad: $(foreach case,$(GATE_CASES),$(GATE_BUILD)/$(case)/netlists.f) $(GATE_SOURCES)
	@failed=0; $(foreach case,$(GATE_CASES),$(call gate_refuse,$(patsubst gate_%_bad,%,$(case)),$(case))) exit $$failed
