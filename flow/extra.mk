# checks beyond sign-off's: make flat-timing, port-skew, equiv, and check-extra-bad for their bad cases
#
# The checks read the netlists of both levels, the timing checks with the band linked under u_aon. At 6_final the
# netlist and the extracted SPEF are the flow's own. At any other stage both are written from the stage's database,
# with parasitics estimated from the placement, which serves development only. Results go to build/extra.

EXTRA := $(BUILD)/extra
EXTRA_TOP := barberry_tl
EXTRA_BAND := tl_aon
EXTRA_BAND_INSTANCE := u_aon

extra_netlist = $(if $(filter 6_final,$(2)),$(BUILD)/$(1)/6_final.v,$(EXTRA)/$(1)/$(2).v)
extra_spef = $(if $(filter 6_final,$(2)),$(BUILD)/$(1)/6_final.spef,$(EXTRA)/$(1)/$(2)_estimated.spef)
extra_tree = $(if $(filter 2_% 3_% 4_%,$(1)),0,1)

# a stage's netlist and estimated parasitics, from its database
$(EXTRA)/%.v $(EXTRA)/%_estimated.spef: $(BUILD)/%.odb flow/write_netlist.tcl flow/load.tcl
	@mkdir -p $(@D)
	$(call flow_env,$(*D)) VIEW_STAGE=$(*F) NETLIST_OUT=$(EXTRA)/$*.v SPEF_OUT=$(EXTRA)/$*_estimated.spef \
	  $(PNR) flow/write_netlist.tcl > $(EXTRA)/$*_written.log 2>&1 || { tail -20 $(EXTRA)/$*_written.log; exit 1; }

# one timing session of the flat design: $(call extra_session,SCRIPT,STAGE,SDC,CORNER)
extra_session = FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) TOP=$(EXTRA_TOP) BAND_INSTANCE=$(EXTRA_BAND_INSTANCE) \
  TOP_NETLIST=$(call extra_netlist,$(EXTRA_TOP),$(2)) TOP_SPEF=$(call extra_spef,$(EXTRA_TOP),$(2)) \
  BAND_NETLIST=$(call extra_netlist,$(EXTRA_BAND),$(2)) BAND_SPEF=$(call extra_spef,$(EXTRA_BAND),$(2)) \
  CLOCK_TREE_BUILT=$(call extra_tree,$(2)) SDC=$(3) CORNER=$(4) $(PNR) flow/$(1)
extra_inputs = $(foreach level,$(EXTRA_TOP) $(EXTRA_BAND),$(call extra_netlist,$(level),$(1)) $(call extra_spef,$(level),$(1))) \
  flow/flat_load.tcl constraints/$(EXTRA_TOP)_ports.sdc

# flat timing of every mode at SS and FF, one corner a session
FLAT_STAGE ?= 6_final
FLAT_MODES := func pdown shift
FLAT_CORNERS := SS FF
FLAT_OUT := $(EXTRA)/flat_timing
FLAT_RESULTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_OUT)/$(mode)_$(corner).txt))

.PHONY: flat-timing port-skew check-extra-bad check-flat-timing-bad check-port-skew-bad
flat-timing: $(FLAT_RESULTS)
	tclsh flow/extra_verdict.tcl signoff/pending flat_ $(FLAT_OUT)/summary.txt \
	  "mode corner check wns_ps tns_ps failing_endpoints" $^

define flat_session
$(FLAT_OUT)/$(1)_$(2).txt: FORCE $(call extra_inputs,$(FLAT_STAGE)) flow/flat_timing.tcl constraints/$(EXTRA_TOP)_$(1).sdc
	@mkdir -p $$(@D)
	MODE=$(1) FLAT_RESULT=$$@ FLAT_PATHS=$(FLAT_OUT)/$(1)_$(2)_paths.txt \
	  $(call extra_session,flat_timing.tcl,$(FLAT_STAGE),constraints/$(EXTRA_TOP)_$(1).sdc,$(2)) \
	  > $(FLAT_OUT)/$(1)_$(2).log 2>&1 || { rm -f $$@; tail -20 $(FLAT_OUT)/$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

# clock arrival at the port registers of each clock against the clock's mean, in the functional mode, on the routed
# layout; SKEW_STAGE=5_cts looks at the tree before routing
SKEW_STAGE ?= 6_final
SKEW_CORNERS := SS FF
SKEW_OUT := $(EXTRA)/port_skew
SKEW_RESULTS := $(foreach corner,$(SKEW_CORNERS),$(SKEW_OUT)/$(corner).txt)

port-skew: $(SKEW_RESULTS)
	tclsh flow/extra_verdict.tcl signoff/pending port_skew_ $(SKEW_OUT)/summary.txt \
	  "clock corner registers port_registers mean_ps earliest_ps latest_ps worst_offset_ps spread_ps limit_ps worst_register" $^

define skew_session
$(SKEW_OUT)/$(1).txt: FORCE $(call extra_inputs,$(SKEW_STAGE)) flow/port_skew.tcl constraints/$(EXTRA_TOP)_func.sdc
	@mkdir -p $$(@D)
	SKEW_RESULT=$$@ SKEW_DETAIL=$(SKEW_OUT)/$(1)_registers.txt \
	  $(call extra_session,port_skew.tcl,$(SKEW_STAGE),constraints/$(EXTRA_TOP)_func.sdc,$(1)) \
	  > $(SKEW_OUT)/$(1).log 2>&1 || { rm -f $$@; tail -20 $(SKEW_OUT)/$(1).log; exit 1; }
endef
$(foreach corner,$(SKEW_CORNERS),$(eval $(call skew_session,$(corner))))

# Bad cases: a small top and band with a lane of clock buffers in front of the input register, timed at SS. At a
# period of 100 ps the path into the band misses setup, and at 500 ps the late input register is off the mean by
# more than 30 ps. Both must fail, and neither case's pending list excuses them.
EXTRA_CASE := tests/cases/flat_bad
EXTRA_CASE_OUT := $(EXTRA)/flat_bad
extra_case = FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) TOP=case_top BAND_INSTANCE=u_band \
  TOP_NETLIST=$(EXTRA_CASE)/top.v TOP_SPEF=$(EXTRA_CASE)/top.spef BAND_NETLIST=$(EXTRA_CASE)/band.v \
  BAND_SPEF=$(EXTRA_CASE)/band.spef CLOCK_TREE_BUILT=1 CORNER=SS SDC=$(EXTRA_CASE)/$(1).sdc $(PNR) flow/$(2)
check-extra-bad: check-flat-timing-bad check-port-skew-bad check-equiv-bad

check-flat-timing-bad:
	@mkdir -p $(EXTRA_CASE_OUT)
	MODE=case FLAT_RESULT=$(EXTRA_CASE_OUT)/timing.txt FLAT_PATHS=$(EXTRA_CASE_OUT)/timing_paths.txt \
	  $(call extra_case,timing,flat_timing.tcl) > $(EXTRA_CASE_OUT)/timing.log 2>&1 || { tail -20 $(EXTRA_CASE_OUT)/timing.log; exit 1; }
	@if tclsh flow/extra_verdict.tcl $(EXTRA_CASE)/pending flat_ $(EXTRA_CASE_OUT)/timing_summary.txt \
	    "mode corner check wns_ps tns_ps failing_endpoints" $(EXTRA_CASE_OUT)/timing.txt; then \
	  echo "flat timing passed the bad case in $(EXTRA_CASE)"; exit 1; fi
	@grep -qx 'flat_setup_ss FAILED' $(EXTRA_CASE_OUT)/timing_summary.txt || { echo "flat timing missed the setup failure"; exit 1; }
	@echo "flat timing refuses the bad case in $(EXTRA_CASE), as it should"

check-port-skew-bad:
	@mkdir -p $(EXTRA_CASE_OUT)
	SKEW_RESULT=$(EXTRA_CASE_OUT)/skew.txt SKEW_DETAIL=$(EXTRA_CASE_OUT)/skew_registers.txt \
	  $(call extra_case,skew,port_skew.tcl) > $(EXTRA_CASE_OUT)/skew.log 2>&1 || { tail -20 $(EXTRA_CASE_OUT)/skew.log; exit 1; }
	@if tclsh flow/extra_verdict.tcl $(EXTRA_CASE)/pending port_skew_ $(EXTRA_CASE_OUT)/skew_summary.txt \
	    "clock corner registers port_registers mean_ps earliest_ps latest_ps worst_offset_ps spread_ps limit_ps worst_register" \
	    $(EXTRA_CASE_OUT)/skew.txt; then \
	  echo "the port skew check passed the bad case in $(EXTRA_CASE)"; exit 1; fi
	@grep -q '^clk .* r_in/CLK$$' $(EXTRA_CASE_OUT)/skew_summary.txt || { echo "the port skew check missed r_in"; exit 1; }
	@echo "the port skew check refuses the bad case in $(EXTRA_CASE), as it should"

# equivalence of each level with its RTL
include tools/equiv.mk
