# equivalence of each level's layout netlist with its RTL: make equiv (or equiv-LEVEL), and check-equiv-bad
#
# gatesyn runs synthesis again with its inner stages written as hints (the netlist comes out the same) and writes
# the reference, flat in word-level cells. eqcheck refuses inputs in its working folder and any path through a
# symbolic link, so each run works in the real folder under build/extra/equiv/NAME with its inputs in in/.
# Only exit 0 passes.

EQUIV_OUT := $(BUILD)/extra/equiv
EQUIV_LEVELS := tl_aon barberry_tl
EQUIV_STAGE ?= 6_final
EQUIV_WALL_S := 1800
EQUIV_JOB := tools/equiv_job.yaml
EQUIV_SYNTH := gatesyn tools/equiv_stages.tcl
EQUIV_REFERENCE := gatesyn ref

# slow corner libraries as synthesis reads them, the register file last
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,SIMPLE AO OA INVBUF SEQ,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*))) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
equiv_comma := ,
equiv_list = $(subst ' ','$(equiv_comma) ',$(strip $(foreach word,$(1),'$(word)')))

# The scan outputs come from the chains and are left out at both levels: at the top the ports' chain ends reach only
# the scan clamps, which drive scan_out_tl, while the RTL ties them to 0. scan_en is held at 0 and test_mode is left
# free. The top has two clocks, so its job turns control_rule off and glitches on clocks and
# resets go unchecked there.
EQUIV_NETLIST_tl_aon ?= $(call extra_netlist,tl_aon,$(EQUIV_STAGE))
EQUIV_NETLIST_barberry_tl ?= $(call extra_netlist,barberry_tl,$(EQUIV_STAGE))
EQUIV_SOURCES_tl_aon = $(SYNTH_SOURCES)
EQUIV_SOURCES_barberry_tl = $(SYNTH_SOURCES)
EQUIV_SDC_tl_aon := constraints/tl_aon_func.sdc
EQUIV_SDC_barberry_tl := constraints/barberry_tl_func.sdc
EQUIV_REF_tl_aon := --remove-port scan_out_cfg
EQUIV_REF_barberry_tl := --blackbox tl_aon --remove-port scan_out_tl
EQUIV_COPY_tl_aon := -remove_port scan_out_cfg
EQUIV_COPY_barberry_tl := -remove_port scan_out_tl
EQUIV_CLOCKS_tl_aon := clk_cfg
EQUIV_CLOCKS_barberry_tl := clk_tl clk_cfg

# the bad case: a small counter, proved as synthesized and refused with one gate changed
EQUIV_CASE := tests/cases/equiv_bad
EQUIV_SOURCES_case := $(EQUIV_CASE)/case_count.sv
EQUIV_SDC_case := $(EQUIV_CASE)/case.sdc
EQUIV_CLOCKS_case := clk

# stages and reference: $(call equiv_reference,NAME,TOP,SYNTHESIS WORDS)
define equiv_reference
$(EQUIV_OUT)/$(1)/in/ref.v: $(EQUIV_SOURCES_$(1)) $(EQUIV_SDC_$(1)) tools/equiv_stages.tcl tools/synth.tcl tools/equiv.mk
	rm -rf $(EQUIV_OUT)/$(1)/in/st $(EQUIV_OUT)/$(1)/in/synth
	mkdir -p $(EQUIV_OUT)/$(1)/in
	$(EQUIV_SYNTH) $(EQUIV_OUT)/$(1)/in/st -threads $(THREADS) -top $(2) -sdc $(EQUIV_SDC_$(1)) \
	  -out $(EQUIV_OUT)/$(1)/in/synth $(3) $(EQUIV_SOURCES_$(1)) > $(EQUIV_OUT)/$(1)/stages.log 2>&1 \
	  || { tail -20 $(EQUIV_OUT)/$(1)/stages.log; exit 1; }
	$(EQUIV_REFERENCE) --top $(2) $$(addprefix --lib ,$$(EQUIV_LIBS)) $(EQUIV_REF_$(1)) -o $(EQUIV_OUT)/$(1)/in/ref.v.new \
	  --findings $(EQUIV_OUT)/$(1)/findings.txt $(EQUIV_SOURCES_$(1)) > $(EQUIV_OUT)/$(1)/reference.log 2>&1 \
	  || { tail -20 $(EQUIV_OUT)/$(1)/reference.log; exit 1; }
	mv $(EQUIV_OUT)/$(1)/in/ref.v.new.boxes $(EQUIV_OUT)/$(1)/in/ref.v.boxes
	mv $(EQUIV_OUT)/$(1)/in/ref.v.new $$@
endef

# the job and its run: $(call equiv_run,NAME,TOP)
define equiv_run
	sed -e "s|@TOP@|$(2)|" -e "s|@LIBS@|$$(call equiv_list,$$(EQUIV_LIBS))|" \
	  -e "s|@CLOCKS@|$(call equiv_list,$(EQUIV_CLOCKS_$(1)))|" \
	  -e "s|@CONTROL_RULE@|$(if $(word 2,$(EQUIV_CLOCKS_$(1))),off,on)|" \
	  -e "s|@THREADS@|$(THREADS)|" -e "s|@WALL_S@|$(EQUIV_WALL_S)|" $(EQUIV_JOB) > $(EQUIV_OUT)/$(1)/job.yaml
	cd "$$$$(realpath $(EQUIV_OUT)/$(1))" && rm -f report.json equiv.log verdict.txt \
	  && { $(EQUIV) --config job.yaml > equiv.out 2>&1; echo "exit $$$$?" > verdict.txt; }
	grep -h 'Verdict:' $(EQUIV_OUT)/$(1)/equiv.out | tail -1 | sed 's/^.*Verdict: //' | cut -c1-400 >> $(EQUIV_OUT)/$(1)/verdict.txt || true
endef

define equiv_level
$(eval $(call equiv_reference,$(1),$(1),$(SYNTH_ARGS_$(1))))

$(EQUIV_OUT)/$(1)/in/net.v: $(EQUIV_NETLIST_$(1)) flow/equiv_netlist.tcl
	tclsh flow/equiv_netlist.tcl $$< $$@ $(EQUIV_COPY_$(1))

.PHONY: equiv-$(1)
equiv-$(1): $(EQUIV_OUT)/$(1)/in/ref.v $(EQUIV_OUT)/$(1)/in/net.v $(EQUIV_JOB)
	$(call equiv_run,$(1),$(1))
	@cat $(EQUIV_OUT)/$(1)/verdict.txt
	@grep -qx 'exit 0' $(EQUIV_OUT)/$(1)/verdict.txt
endef
$(foreach level,$(EQUIV_LEVELS),$(eval $(call equiv_level,$(level))))

.PHONY: equiv check-equiv-bad
equiv:
	@failed=0; \
	for level in $(EQUIV_LEVELS); do \
	  rm -f $(EQUIV_OUT)/$$level/verdict.txt; \
	  $(MAKE) --no-print-directory equiv-$$level || failed=$$((failed + 1)); \
	done; \
	for level in $(EQUIV_LEVELS); do echo "$$level: $$(tr '\n' ' ' < $(EQUIV_OUT)/$$level/verdict.txt 2>/dev/null || echo 'no run')"; done \
	  | tee $(EQUIV_OUT)/summary.txt; \
	[ $$failed -eq 0 ]

# the case's gate change: the first cell of one kind becomes another with the same pins
define equiv_case
$(eval $(call equiv_reference,case,case_count,))

check-equiv-bad: $(EQUIV_OUT)/case/in/ref.v $(EQUIV_CASE)/change.txt $(EQUIV_JOB)
	cp $(EQUIV_OUT)/case/in/synth/1_synth.v $(EQUIV_OUT)/case/in/net.v
	$(call equiv_run,case,case_count)
	@grep -qx 'exit 0' $(EQUIV_OUT)/case/verdict.txt || { echo "the unchanged case is not proved"; cat $(EQUIV_OUT)/case/verdict.txt; exit 1; }
	read -r from to < $(EQUIV_CASE)/change.txt \
	  && sed "0,/^ *$$$$from /s// $$$$to /" $(EQUIV_OUT)/case/in/synth/1_synth.v > $(EQUIV_OUT)/case/in/net.v
	@! cmp -s $(EQUIV_OUT)/case/in/synth/1_synth.v $(EQUIV_OUT)/case/in/net.v || { echo "the change found no gate"; exit 1; }
	$(call equiv_run,case,case_count)
	@grep -qx 'exit 1' $(EQUIV_OUT)/case/verdict.txt \
	  || { echo "the changed case was not found unequal"; cat $(EQUIV_OUT)/case/verdict.txt; exit 1; }
	@echo "the equivalence check refuses the changed gate in $(EQUIV_CASE), as it should"
endef
$(eval $(equiv_case))
