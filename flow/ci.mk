# continuous integration: make ci
#
# The steps are the design, testbench, mutant and coverage checks of both levels, the testbench's runs beyond the
# sign-off bench, the cycles check on the workload run (with its bad case), the flow at full size through
# detailed routing and extraction with the route check of each level, the early sign-off of each placed level, the
# floorplan check, and the equivalence of each level's last netlist with its RTL. Every step runs, each failure is
# counted, and any failure fails the run.

CI_OUT := $(BUILD)/ci
CI_LEVELS := tl_aon barberry_tl

# the placed layout of each level, the views that its sign-off reads and the floorplan check, as the layout flow
# names them
CI_PLACED_tl_aon ?= $(BUILD)/tl_aon/4_place.def
CI_PLACED_barberry_tl ?= $(BUILD)/barberry_tl/4_place.def
CI_FLOORPLAN_CHECK ?= check-floorplan

CI_STEPS := $(addprefix ci-function-,$(CI_LEVELS)) ci-bench-extra check-cycles check-route $(addprefix ci-early-,$(CI_LEVELS)) \
  $(CI_FLOORPLAN_CHECK) equiv

# The sign-off command takes at most 12 testbench runs, which design.json lists; the testbench's other runs pass here.
CI_EXTRA_RUNS := hol framing hopid_move unsynced_fill count_ahead count_sync
.PHONY: ci-bench-extra
ci-bench-extra:
	@for run in $(CI_EXTRA_RUNS); do $(MAKE) --no-print-directory verilate TEST=$$run || exit 1; done

.PHONY: ci $(addprefix ci-function-,$(CI_LEVELS)) $(addprefix ci-early-,$(CI_LEVELS))
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); verdict=passed; \
	  else failed=$$((failed + 1)); verdict=FAILED; fi; \
	  echo "ci step $$step $$verdict after $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

CI_FUNCTION_CHECKS := lock,design,bench,mutants,coverage

define ci_level
ci-function-$(1):
	signoff run signoff/$(1).toml -j $(THREADS) --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/$(1)_function

ci-early-$(1): $(CI_PLACED_$(1)) $(CI_VIEWS_$(1))
	signoff run signoff/$(1).toml -j $(THREADS) --early $(CI_PLACED_$(1)) --out $(CI_OUT)/$(1)_early
endef

$(foreach level,$(CI_LEVELS),$(eval $(call ci_level,$(level))))
