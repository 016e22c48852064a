# make signoff: both levels rebuilt to GDS from the checkout, the sign-off command on each level, and the project's
# own checks of what it does not measure. Every step runs, each failure is counted, and any failure fails the run.
# It runs outside CI. The band's run comes first: a release run of the top that started beside it found no band report
# at its levels check, long after the band's had passed. The top's run, over an hour, then goes on beside the own
# checks. Each step writes its log to build/signoff_STEP.log.

SIGNOFF_LEVELS := tl_aon barberry_tl
# --record renews runs/signoff.csv; SIGNOFF_FLAGS=--release applies the release bars instead, against the committed record
SIGNOFF_FLAGS ?= --record
SIGNOFF_OWN := ci-bench-extra check-route check-floorplan checks flat-timing port-skew check-extra-bad equiv gate-scan \
  gate-reset gate-power gate-bad
SIGNOFF_STEPS := $(SIGNOFF_OWN)

.PHONY: signoff $(addprefix signoff-,$(SIGNOFF_LEVELS))
signoff:
	@$(MAKE) --no-print-directory -j2 final views || { echo "signoff: the layouts did not build"; exit 1; }; \
	step() { \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory -k $$1 > $(BUILD)/signoff_$$1.log 2>&1; then verdict=passed; else verdict=FAILED; fi; \
	  echo "signoff step $$1 $$verdict after $$(( $$(date +%s) - start )) s"; \
	  [ $$verdict = passed ]; \
	}; \
	passed=0; failed=0; \
	if step signoff-tl_aon; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	step signoff-barberry_tl > $(BUILD)/signoff_top.status & top=$$!; \
	for name in $(SIGNOFF_STEPS); do \
	  if step $$name; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	if wait $$top; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	cat $(BUILD)/signoff_top.status; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

define signoff_level
signoff-$(1): $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.gds $(CI_VIEWS_$(1))
	signoff run signoff/$(1).toml -j $(THREADS) $(SIGNOFF_FLAGS)
endef
$(foreach level,$(SIGNOFF_LEVELS),$(eval $(call signoff_level,$(level))))

# more draws of the top's sampled DRC windows on the final layout, one folder a seed (make drc-draw-2)
drc-draw-%: $(BUILD)/barberry_tl/6_final.def $(BUILD)/barberry_tl/6_final.gds
	signoff run signoff/barberry_tl.toml --only drc --seed $* -j $(THREADS) --out $(BUILD)/signoff_drc_top_s$* \
	  > $(BUILD)/signoff_drc_top_s$*.log 2>&1; status=$$?; tail -n 8 $(BUILD)/signoff_drc_top_s$*.log; exit $$status
