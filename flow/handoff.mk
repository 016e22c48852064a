# hand-off of both levels: make handoff, into build/handoff with its MANIFEST.txt

HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := tl_aon barberry_tl
HANDOFF_MODES := func pdown shift
TOP_VIEWS := $(BUILD)/barberry_tl/barberry_tl.lef $(foreach corner,$(FLOW_CORNERS),$(BUILD)/barberry_tl/barberry_tl_$(corner).lib)

.PHONY: handoff handoff-views check-abstract
handoff-views: $(TOP_VIEWS)

# the top's abstract, with its supply pins under the bumps
$(BUILD)/barberry_tl/barberry_tl.lef: $(BUILD)/barberry_tl/6_final.odb flow/views.tcl flow/abstract_supplies.tcl flow/bumps.tcl
	$(call flow_env,barberry_tl) VIEW_STAGE=6_final VIEW=abstract $(PNR) flow/views.tcl > $(BUILD)/barberry_tl/views_lef.log 2>&1 \
	  || { rm -f $@; tail -20 $(BUILD)/barberry_tl/views_lef.log; exit 1; }
	@grep '^abstract:' $(BUILD)/barberry_tl/views_lef.log

# The top's timing models follow the band's: one corner a session, with the band's model at that corner, and
# constraints without the ports' driving cell.
$(BUILD)/barberry_tl/views.sdc: $(BUILD)/barberry_tl/1_synth.sdc flow/handoff.mk
	grep -v '^set_driving_cell ' $< > $@
$(BUILD)/barberry_tl/barberry_tl_%.lib: $(BUILD)/barberry_tl/6_final.spef $(BUILD)/barberry_tl/views.sdc \
    $(BUILD)/tl_aon/tl_aon_%.lib flow/views.tcl
	$(call flow_env,barberry_tl) SDC=$(BUILD)/barberry_tl/views.sdc CORNER=$* VIEW_STAGE=6_final VIEW=model \
	  $(PNR) flow/views.tcl > $(BUILD)/barberry_tl/views_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(BUILD)/barberry_tl/views_$*.log; exit 1; }

# the top's abstract read back and held to its pins and obstructions; the tool's own abstract must be refused
ABSTRACT_CHECK = LEVEL=barberry_tl PLATFORM_DIR=$(PLATFORM_DIR) CHECK_ABSTRACT=$(1) $(PNR) flow/check_abstract.tcl
check-abstract: $(BUILD)/barberry_tl/barberry_tl.lef flow/check_abstract.tcl
	$(call ABSTRACT_CHECK,$<) > $(BUILD)/barberry_tl/check_abstract.log 2>&1 \
	  || { grep -E '^(FAIL|Error|abstract check)' $(BUILD)/barberry_tl/check_abstract.log; exit 1; }
	@grep -E '^(supply pin|signal pins|M8|M9|abstract check)' $(BUILD)/barberry_tl/check_abstract.log
	@if $(call ABSTRACT_CHECK,$(BUILD)/barberry_tl/barberry_tl_tool.lef) > $(BUILD)/barberry_tl/check_abstract_tool.log 2>&1; then \
	  echo "the abstract check passed the tool's own abstract"; exit 1; fi
	@grep -qxF 'FAIL pin VDD_SW has no shape on M8' $(BUILD)/barberry_tl/check_abstract_tool.log \
	  || { echo "the abstract check refused the tool's own abstract for another reason"; exit 1; }
	@echo "the abstract check refuses the tool's own abstract, as it should"

# each file of the hand-off as name|source|level|corner or mode|target that builds the source, where - is every
# corner or mode; the top's GDS holds the band's own layout, under its prefixed via names
HANDOFF_VIEWS_tl_aon := views
HANDOFF_VIEWS_barberry_tl := handoff-views
comma := ,
empty :=
space := $(empty) $(empty)
HANDOFF_PORTS_MODES := $(subst $(space),$(comma),$(HANDOFF_MODES))
handoff_level_files = \
  $(1)/$(1).gds|$(BUILD)/$(1)/6_final.gds|$(1)|-|final-$(1) \
  $(1)/$(1).lef|$(BUILD)/$(1)/$(1).lef|$(1)|-|$(HANDOFF_VIEWS_$(1)) \
  $(foreach corner,$(FLOW_CORNERS),$(1)/$(1)_$(corner).lib|$(BUILD)/$(1)/$(1)_$(corner).lib|$(1)|$(corner)|$(HANDOFF_VIEWS_$(1))) \
  $(1)/$(1).v|$(BUILD)/$(1)/6_final.v|$(1)|-|final-$(1) \
  $(1)/$(1).spef|$(BUILD)/$(1)/6_final.spef|$(1)|-|final-$(1) \
  $(foreach mode,$(HANDOFF_MODES),constraints/$(1)_$(mode).sdc|constraints/$(1)_$(mode).sdc|$(1)|$(mode)|source) \
  constraints/$(1)_ports.sdc|constraints/$(1)_ports.sdc|$(1)|$(HANDOFF_PORTS_MODES)|source
HANDOFF_ENTRIES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_level_files,$(level))) \
  upf/barberry_tl.upf|upf/barberry_tl.upf|barberry_tl|-|source
handoff_field = $(word $(2),$(subst |, ,$(1)))
handoff_line = $(call handoff_field,$(1),1) $(wordlist 3,5,$(subst |, ,$(1)))

define handoff_copy
$(HANDOFF)/$(call handoff_field,$(1),1): $(call handoff_field,$(1),2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach entry,$(HANDOFF_ENTRIES),$(eval $(call handoff_copy,$(entry))))

HANDOFF_FILES := $(foreach entry,$(HANDOFF_ENTRIES),$(HANDOFF)/$(call handoff_field,$(entry),1))
$(HANDOFF)/MANIFEST.txt: $(HANDOFF_FILES) flow/handoff.mk
	printf '%s\n' $(foreach entry,$(HANDOFF_ENTRIES),'$(call handoff_line,$(entry))') > $@

handoff: $(HANDOFF)/MANIFEST.txt check-abstract
	@cat $<
