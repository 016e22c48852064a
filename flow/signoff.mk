# make signoff: both levels rebuilt to GDS from the checkout, the sign-off command on each level, band first, and the
# project's own checks of what it does not measure. Every step runs, each failure is counted, and any failure fails
# the run. It runs outside CI: a whole sign-off of the top takes about two hours.

SIGNOFF_LEVELS := tl_aon barberry_tl
SIGNOFF_OWN := check-route check-floorplan checks flat-timing port-skew check-extra-bad equiv gate-scan gate-reset \
  gate-power gate-bad
# the band runs first, since the top's sign-off reads the band's own run
SIGNOFF_STEPS := $(addprefix signoff-,$(SIGNOFF_LEVELS)) $(SIGNOFF_OWN)

.PHONY: signoff $(addprefix signoff-,$(SIGNOFF_LEVELS))
signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); verdict=passed; \
	  else failed=$$((failed + 1)); verdict=FAILED; fi; \
	  echo "signoff step $$step $$verdict after $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

define signoff_level
signoff-$(1): $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.gds $(CI_VIEWS_$(1))
	signoff run signoff/$(1).toml -j $(THREADS) --record
endef
$(foreach level,$(SIGNOFF_LEVELS),$(eval $(call signoff_level,$(level))))
