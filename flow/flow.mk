# layout of both levels: make floorplan, pdn, place (or floorplan-LEVEL and so on)
#
# Each stage reads the last stage's database and saves its own (build/LEVEL/2_floorplan, 3_pdn, 4_place; .odb for the
# next stage, .def for sign-off and pictures). A stage runs again only when the content of its inputs changes: its
# stamp holds the checksum of every input, the previous stage's stamp among them, and is rewritten only when that text
# differs.

FLOW_LEVELS := tl_aon barberry_tl
FLOW_STAGES := 2_floorplan 3_pdn 4_place 5_cts 5_grt 6_route 6_eco 6_hold 6_final
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PICTURE := QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -no_splash -exit

CI_PLACED_tl_aon := $(BUILD)/tl_aon/4_place.def
CI_PLACED_barberry_tl := $(BUILD)/barberry_tl/4_place.def

# the top places the band from its abstract and times it by its model
FLOW_VIEWS_barberry_tl := $(BUILD)/tl_aon/tl_aon.lef $(BUILD)/tl_aon/tl_aon_SS.lib $(BUILD)/tl_aon/tl_aon_FF.lib
FLOW_ENV_barberry_tl := BLOCK_VIEWS=$(BUILD)/tl_aon
FLOW_LAYOUTS_barberry_tl := $(BUILD)/tl_aon/6_final.gds

# the outline of both levels, fixed at RTL freeze, is in outline.tcl
FLOW_COMMON := flow/flow.mk flow/load.tcl flow/strip.tcl flow/outline.tcl $(PNR_STEPS)
flow_inputs_2_floorplan = flow/floorplan.tcl flow/scan_swap.tcl $(BUILD)/$(1)/1_synth.v $(BUILD)/$(1)/1_synth.sdc \
  $(filter %.lef,$(FLOW_VIEWS_$(1)))
flow_inputs_3_pdn = flow/pdn.tcl flow/bumps.tcl $(BUILD)/$(1)/2_floorplan.stamp
flow_inputs_4_place = flow/place.tcl flow/scan_stitch.tcl flow/strip_buffers.tcl flow/strip_clamps.tcl $(BUILD)/$(1)/3_pdn.stamp \
  $(FLOW_VIEWS_$(1))
flow_inputs_5_cts = flow/cts.tcl $(BUILD)/$(1)/4_place.stamp $(FLOW_VIEWS_$(1))
flow_inputs_5_grt = flow/grt.tcl $(BUILD)/$(1)/5_cts.stamp
flow_inputs_6_route = flow/route.tcl $(BUILD)/$(1)/5_grt.stamp
flow_inputs_6_eco = flow/eco.tcl $(BUILD)/$(1)/6_route.stamp
flow_inputs_6_hold = flow/hold.tcl flow/eco.tcl $(BUILD)/$(1)/6_eco.stamp constraints/$(1)_shift.sdc constraints/$(1)_ports.sdc
flow_inputs_6_final = flow/final.tcl flow/gds_prefix.py $(BUILD)/$(1)/6_hold.stamp $(FLOW_LAYOUTS_$(1))

flow_env = LEVEL=$(1) RESULTS=$(BUILD)/$(1) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
  NETLIST=$(BUILD)/$(1)/1_synth.v SDC=$(BUILD)/$(1)/1_synth.sdc $(FLOW_ENV_$(1))

.PHONY: floorplan pdn place cts grt route final views pictures
floorplan: $(addprefix floorplan-,$(FLOW_LEVELS))
pdn: $(addprefix pdn-,$(FLOW_LEVELS))
place: $(addprefix place-,$(FLOW_LEVELS))
cts: $(addprefix cts-,$(FLOW_LEVELS))
grt: $(addprefix grt-,$(FLOW_LEVELS))
route: $(addprefix route-,$(FLOW_LEVELS))
final: $(addprefix final-,$(FLOW_LEVELS))
pictures: $(addprefix picture-,$(FLOW_LEVELS))

# stamp and run of one stage of one level
define flow_stage
$(BUILD)/$(1)/$(2).stamp: FORCE | $(call flow_inputs_$(2),$(1))
	@mkdir -p $$(@D)
	@{ echo '$(call flow_env,$(1))'; sha256sum $(FLOW_COMMON) flow/$(1).tcl $(call flow_inputs_$(2),$(1)); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(2) inputs of $(1) changed"; fi

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp | $(patsubst %.stamp,%.odb,$(filter %.stamp,$(call flow_inputs_$(2),$(1))))
	$(call flow_env,$(1)) $(PNR) flow/$(lastword $(subst _, ,$(2))).tcl > $(BUILD)/$(1)/$(2).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/$(2).log; exit 1; }
endef

define flow_level
.PHONY: floorplan-$(1) pdn-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) eco-$(1) hold-$(1) final-$(1) picture-$(1)
floorplan-$(1): $(BUILD)/$(1)/2_floorplan.odb
pdn-$(1): $(BUILD)/$(1)/3_pdn.odb
place-$(1): $(BUILD)/$(1)/4_place.odb
cts-$(1): $(BUILD)/$(1)/5_cts.odb
grt-$(1): $(BUILD)/$(1)/5_grt.odb
route-$(1): $(BUILD)/$(1)/6_route.odb
eco-$(1): $(BUILD)/$(1)/6_eco.odb
hold-$(1): $(BUILD)/$(1)/6_hold.odb
final-$(1): $(BUILD)/$(1)/6_final.odb
# the empty recipes make make read these files' dates again once their stage has run, so that the band's views
# and the top's stages behind them follow in the same run
$(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/6_final.gds $(BUILD)/$(1)/6_final.spef: $(BUILD)/$(1)/6_final.odb ;
$(BUILD)/$(1)/4_place.def: $(BUILD)/$(1)/4_place.odb ;

picture-$(1): $(BUILD)/$(1)/4_place.png $(BUILD)/$(1)/6_final.png
$(BUILD)/$(1)/%.png: $(BUILD)/$(1)/%.odb
	$(call flow_env,$(1)) PICTURE_DEF=$(BUILD)/$(1)/$$*.def PICTURE=$$@ PICTURE_GRID=false PICTURE_RESOLUTION=0.1 \
	  $(PICTURE) flow/picture.tcl > $(BUILD)/$(1)/$$*_picture.log 2>&1

$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage,$(1),$(stage))))
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# The band's abstract, and its timing model at each corner from its routed layout and extracted parasitics. Each
# model is written in a session with that corner's libraries alone, since with several loaded every model gets the slow
# clock-to-output, and from constraints without the ports' driving cell, which the model would count into every arc.
FLOW_CORNERS := SS TT FF
FLOW_BAND_VIEWS := $(BUILD)/tl_aon/tl_aon.lef $(foreach corner,$(FLOW_CORNERS),$(BUILD)/tl_aon/tl_aon_$(corner).lib)
CI_VIEWS_barberry_tl := $(FLOW_BAND_VIEWS)
views: $(FLOW_BAND_VIEWS)
$(BUILD)/tl_aon/views.sdc: $(BUILD)/tl_aon/1_synth.sdc flow/flow.mk
	{ grep -v '^set_driving_cell ' $<; printf '%s\n' $(VIEWS_ASYNC_TIMING); } > $@
$(BUILD)/tl_aon/tl_aon.lef: $(BUILD)/tl_aon/6_final.odb flow/views.tcl
	$(call flow_env,tl_aon) VIEW_STAGE=6_final VIEW=abstract $(PNR) flow/views.tcl > $(BUILD)/tl_aon/views_lef.log 2>&1 \
	  || { tail -20 $(BUILD)/tl_aon/views_lef.log; exit 1; }
$(BUILD)/tl_aon/tl_aon_%.lib: $(BUILD)/tl_aon/6_final.spef $(BUILD)/tl_aon/views.sdc flow/views.tcl
	$(call flow_env,tl_aon) SDC=$(BUILD)/tl_aon/views.sdc CORNER=$* VIEW_STAGE=6_final VIEW=model $(PNR) flow/views.tcl \
	  > $(BUILD)/tl_aon/views_$*.log 2>&1 || { tail -20 $(BUILD)/tl_aon/views_$*.log; exit 1; }

# The band's asynchronous inputs (the platform's power handshake and the register reset) reach synchronizers and are
# bounded, not clocked, in its constraints, so the model would give them no hold check, and the timer then counts the
# top's bounded paths into them as unconstrained. The model's session times them from the register clock's edge at
# the pin, hold included; the top still bounds them and checks no hold there.
VIEWS_ASYNC_PORTS := {pwr_sw_req pwr_sw_good rst_cfg_n}
VIEWS_ASYNC_TIMING := 'unset_path_exceptions -hold -from [get_ports $(VIEWS_ASYNC_PORTS)]' \
  'set_input_delay -clock clk_cfg 0 [get_ports $(VIEWS_ASYNC_PORTS)]'

# floorplan and scan rules on each placed level, and on a small bad layout that the check must refuse
FLOORPLAN_CASE := tests/cases/floorplan_bad
.PHONY: check-floorplan check-floorplan-bad $(addprefix check-floorplan-,$(FLOW_LEVELS))
check-floorplan: check-floorplan-bad $(addprefix check-floorplan-,$(FLOW_LEVELS))

define check_level
check-floorplan-$(1): $(BUILD)/$(1)/4_place.odb
	$(call flow_env,$(1)) CHECK_LAYOUT=$(BUILD)/$(1)/4_place.odb PENDING=signoff/pending $(PNR) flow/check_floorplan.tcl \
	  > $(BUILD)/$(1)/check_floorplan.log 2>&1 || { grep -E '^(FAIL|floorplan check)' $(BUILD)/$(1)/check_floorplan.log; exit 1; }
	@grep -E '^(utilization|open utilization|chain|floorplan check)' $(BUILD)/$(1)/check_floorplan.log
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call check_level,$(level))))

check-floorplan-bad:
	@mkdir -p $(BUILD)/floorplan_bad
	@if LEVEL=floorplan_bad RESULTS=$(BUILD)/floorplan_bad FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
	    SETTINGS=$(FLOORPLAN_CASE)/settings.tcl SDC=$(FLOORPLAN_CASE)/case.sdc CHECK_LAYOUT=$(FLOORPLAN_CASE)/layout.def \
	    $(PNR) flow/check_floorplan.tcl > $(BUILD)/floorplan_bad/check_floorplan.log 2>&1; then \
	  echo "the floorplan check passed the bad layout in $(FLOORPLAN_CASE)"; exit 1; fi
	@while read -r line; do \
	  grep -qxF -- "$$line" $(BUILD)/floorplan_bad/check_floorplan.log || { echo "the floorplan check missed: $$line"; exit 1; }; \
	done < $(FLOORPLAN_CASE)/expected.txt
	@echo "the floorplan check refuses the bad layout in $(FLOORPLAN_CASE), as it should"

# The routed level against what CI holds it to: a legal placement, every supply pin on a net, every net routed, no
# router violation, no unconstrained endpoint in the main mode, and no negative slack on the extracted wires, the last
# two unless signoff/pending lists them. A small placed layout that was never routed must be refused.
ROUTE_CASE := tests/cases/route_bad
.PHONY: check-route check-route-bad $(addprefix check-route-,$(FLOW_LEVELS))
check-route: check-route-bad $(addprefix check-route-,$(FLOW_LEVELS))

define check_route_level
check-route-$(1): $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef
	@mkdir -p $(BUILD)/$(1)/check_route
	$(call flow_env,$(1)) SDC=constraints/$(1)_func.sdc CHECK_LAYOUT=$(BUILD)/$(1)/6_final.odb \
	  CHECK_SPEF=$(BUILD)/$(1)/6_final.spef CHECK_OUT=$(BUILD)/$(1)/check_route PENDING=signoff/pending \
	  $(PNR) flow/check_route.tcl > $(BUILD)/$(1)/check_route.log 2>&1 \
	  || { grep -E '^(FAIL|Error|route check)' $(BUILD)/$(1)/check_route.log; exit 1; }
	@grep -E '^(routed nets|router violations|unused input|setup slack|open |route check)' $(BUILD)/$(1)/check_route.log
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call check_route_level,$(level))))

check-route-bad:
	@mkdir -p $(BUILD)/route_bad
	@if LEVEL=route_bad RESULTS=$(BUILD)/route_bad FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
	    SETTINGS=$(ROUTE_CASE)/settings.tcl SDC=$(ROUTE_CASE)/case.sdc CHECK_LAYOUT=$(ROUTE_CASE)/layout.def \
	    CHECK_SPEF=$(ROUTE_CASE)/layout.spef CHECK_OUT=$(BUILD)/route_bad PENDING=$(ROUTE_CASE)/pending \
	    $(PNR) flow/check_route.tcl > $(BUILD)/route_bad/check_route.log 2>&1; then \
	  echo "the route check passed the bad layout in $(ROUTE_CASE)"; exit 1; fi
	@while read -r line; do \
	  grep -qxF -- "$$line" $(BUILD)/route_bad/check_route.log || { echo "the route check missed: $$line"; exit 1; }; \
	done < $(ROUTE_CASE)/expected.txt
	@echo "the route check refuses the bad layout in $(ROUTE_CASE), as it should"
