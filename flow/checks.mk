# targets that sign-off does not measure: make checks, or check-upf, check-slvt, check-utilization, check-cycles
#
# The power, SLVT and utilization checks read the final layout of both levels (CHECKS_STAGE=4_place reads the placed
# ones instead), and the cycle check reads the testbench's workload run. Logs and figures go to build/checks. A check
# never builds a layout, so a missing one fails it. Each check also runs on a small bad case in tests/cases, which it
# must refuse with the lines of the case's expected.txt.

CHECKS_OUT := $(BUILD)/checks
CHECKS_STAGE ?= 6_final
CHECKS_LEVELS := tl_aon barberry_tl
checks_layout = $(BUILD)/$(1)/$(CHECKS_STAGE).odb
checks_env = $(call flow_env,$(1)) CHECK_LAYOUT=$(call checks_layout,$(1))

# limits of the specification
CHECKS_SLVT_LIMIT := 25
CHECKS_PACKET_CYCLES := 65

UPF := upf/barberry_tl.upf
UPF_SCOPE_tl_aon := u_aon
CHECKS_WORKLOAD_LOG ?= $(CHECKS_OUT)/workload.log

.PHONY: checks check-upf check-slvt check-utilization check-cycles check-cycles-workload
checks: check-upf check-slvt check-utilization check-cycles
check-upf: check-upf-bad $(addprefix check-upf-,$(CHECKS_LEVELS))
check-slvt: check-slvt-bad check-slvt-barberry_tl
check-utilization: check-utilization-bad check-utilization-barberry_tl
check-cycles: check-cycles-bad check-cycles-workload

# the top counts the band by the figures of the band's own run
CHECKS_SLVT_OTHER_barberry_tl := OTHER_FIGURES=$(CHECKS_OUT)/slvt_tl_aon.txt
CHECKS_BAND_barberry_tl := BAND_FIGURES=$(CHECKS_OUT)/utilization_tl_aon.txt

# one check of one level: the log keeps everything, and the summary or the faults are shown
define checks_level
.PHONY: check-upf-$(1) check-slvt-$(1) check-utilization-$(1)
check-upf-$(1):
	@mkdir -p $(CHECKS_OUT)
	@$(call checks_env,$(1)) UPF=$(UPF) UPF_SCOPE=$(UPF_SCOPE_$(1)) $(PNR) flow/check_upf.tcl > $(CHECKS_OUT)/upf_$(1).log 2>&1; \
	  status=$$$$?; grep -E '^(FAIL|Error|power intent|supply|crossings|clamped|isolation|upf check)' $(CHECKS_OUT)/upf_$(1).log; \
	  exit $$$$status

check-slvt-$(1):
	@mkdir -p $(CHECKS_OUT)
	@$(call checks_env,$(1)) SLVT_LIMIT=$(CHECKS_SLVT_LIMIT) CHECK_FIGURES=$(CHECKS_OUT)/slvt_$(1).txt $(CHECKS_SLVT_OTHER_$(1)) \
	  $(PNR) flow/check_slvt.tcl > $(CHECKS_OUT)/slvt_$(1).log 2>&1; \
	  status=$$$$?; grep -E '^(FAIL|Error|slvt)' $(CHECKS_OUT)/slvt_$(1).log; exit $$$$status

check-utilization-$(1):
	@mkdir -p $(CHECKS_OUT)
	@$(call checks_env,$(1)) CHECK_FIGURES=$(CHECKS_OUT)/utilization_$(1).txt $(CHECKS_BAND_$(1)) \
	  $(PNR) flow/check_utilization.tcl > $(CHECKS_OUT)/utilization_$(1).log 2>&1; \
	  status=$$$$?; grep -E '^(FAIL|Error|utilization)' $(CHECKS_OUT)/utilization_$(1).log; exit $$$$status
endef
$(foreach level,$(CHECKS_LEVELS),$(eval $(call checks_level,$(level))))

check-slvt-barberry_tl: check-slvt-tl_aon
check-utilization-barberry_tl: check-utilization-tl_aon

# The workload run of the testbench, unless CHECKS_WORKLOAD_LOG names a log of one. Its verdict is left to the check,
# which fails on anything but a pass.
$(CHECKS_OUT)/workload.log: $(TB_VERILATOR)
	@mkdir -p $(CHECKS_OUT)
	$(TB_VERILATOR) +test=workload +seed=$(SEED) $(TB_PERIOD) > $@ 2>&1 || echo "the workload run exited with $$?" >> $@

check-cycles-workload: $(CHECKS_WORKLOAD_LOG)
	tclsh flow/check_cycles.tcl $(CHECKS_WORKLOAD_LOG) $(CHECKS_PACKET_CYCLES) $(CHECKS_OUT)/cycles.txt

# bad cases: the check must fail on every part of the case, and print every line of the case's expected.txt
define checks_bad_part
.PHONY: check-$(1)-bad-$(3)
check-$(1)-bad-$(3):
	@mkdir -p $(CHECKS_OUT)
	@if $(call checks_bad_$(1),$(3)) > $(CHECKS_OUT)/$(2)_$(3).log 2>&1; then \
	  echo "the $(1) check passed the bad $(3) case in tests/cases/$(2)"; exit 1; fi
endef

define checks_bad
check-$(1)-bad: $(addprefix check-$(1)-bad-,$(3))
	@cat $(foreach part,$(3),$(CHECKS_OUT)/$(2)_$(part).log) > $(CHECKS_OUT)/$(2).log
	@while read -r line; do \
	  grep -qxF -- "$$$$line" $(CHECKS_OUT)/$(2).log || { echo "the $(1) check missed: $$$$line"; exit 1; }; \
	done < tests/cases/$(2)/expected.txt
	@echo "the $(1) check refuses the bad case in tests/cases/$(2), as it should"
$(foreach part,$(3),$(eval $(call checks_bad_part,$(1),$(2),$(part))))
endef

checks_case_env = LEVEL=$(1) RESULTS=$(CHECKS_OUT) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) SETTINGS=tests/cases/$(1)/settings.tcl
checks_bad_upf = $(call checks_case_env,upf_bad) UPF=tests/cases/upf_bad/power.upf UPF_SCOPE=$(if $(filter band,$(1)),u_band) \
  CHECK_LAYOUT=tests/cases/upf_bad/layout_$(1).def $(PNR) flow/check_upf.tcl
checks_bad_slvt = $(call checks_case_env,slvt_bad) SLVT_LIMIT=$(CHECKS_SLVT_LIMIT) CHECK_FIGURES=$(CHECKS_OUT)/slvt_bad.txt \
  CHECK_LAYOUT=tests/cases/slvt_bad/layout.def $(PNR) flow/check_slvt.tcl
checks_bad_utilization = $(call checks_case_env,utilization_bad) CHECK_FIGURES=$(CHECKS_OUT)/utilization_bad.txt \
  CHECK_LAYOUT=tests/cases/utilization_bad/layout.def $(PNR) flow/check_utilization.tcl
checks_bad_cycles = tclsh flow/check_cycles.tcl tests/cases/cycles_bad/workload.log $(CHECKS_PACKET_CYCLES) \
  $(CHECKS_OUT)/cycles_bad.txt

.PHONY: check-upf-bad check-slvt-bad check-utilization-bad check-cycles-bad
$(eval $(call checks_bad,upf,upf_bad,top band))
$(eval $(call checks_bad,slvt,slvt_bad,case))
$(eval $(call checks_bad,utilization,utilization_bad,case))
$(eval $(call checks_bad,cycles,cycles_bad,case))
