# synthesis of both levels: build/LEVEL/1_synth.v, its flow constraints 1_synth.sdc and its reports
#
# A stage runs again only when the content of its inputs changes: each level keeps a stamp with the command line and
# the checksum of every input, and the stamp is rewritten only when that text differs.

SYNTH_LEVELS := tl_aon barberry_tl
SYNTH_SOURCES := rtl/tl_pkg.sv $(filter-out rtl/tl_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# The top reads the band as a black box and keeps each clamp bit as its own cell, with the nets around it unbuffered,
# for the power intent. Both levels keep reset_sync, whose multiplexer the constraints name.
SYNTH_ARGS_tl_aon := -keep reset_sync
SYNTH_ARGS_barberry_tl := -blackbox tl_aon -keep reset_sync -dont_touch u_clamp_\*

synth_command = $(SYNTH) -top $(1) -sdc constraints/$(1)_func.sdc -out $(BUILD)/$(1) $(SYNTH_ARGS_$(1)) $(SYNTH_SOURCES)
synth_inputs = $(SYNTH_SOURCES) $(wildcard constraints/$(1)_*.sdc) tools/synth.tcl tools/tools.mk flow/synth.mk

.PHONY: synth $(addprefix synth-,$(SYNTH_LEVELS))
synth: $(addprefix synth-,$(SYNTH_LEVELS))

FORCE:

define synth_level
synth-$(1): $(BUILD)/$(1)/1_synth.v $(BUILD)/$(1)/1_synth.sdc

$(BUILD)/$(1)/1_synth.stamp: FORCE
	@mkdir -p $$(@D)
	@{ echo '$(call synth_command,$(1))'; sha256sum $(call synth_inputs,$(1)); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "synthesis inputs of $(1) changed"; fi

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.stamp
	$(call synth_command,$(1)) > $$(@D)/1_synth.log 2>&1 || { tail -20 $$(@D)/1_synth.log; exit 1; }
	@cat $$(@D)/1_synth_figures.txt

# The flow's constraints are the functional mode's, with the shared port file written in place. scan_en and
# test_mode are left free, so that repair also sees the shift and test-mode paths that sign-off's shift mode times.
$(BUILD)/$(1)/1_synth.sdc: $(BUILD)/$(1)/1_synth.stamp
	awk -v folder=constraints '/^source \[file join \[file dirname \[info script\]\] / { name = $$$$NF; sub(/\]$$$$/, "", name); while ((getline line < (folder "/" name)) > 0) print line; next } /^set_case_analysis 0 \[get_ports (test_mode|scan_en)\]$$$$/ { next } { print }' constraints/$(1)_func.sdc > $$@
endef

$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_level,$(level))))
