# SIGN-OFF
# Both levels from a clean checkout to GDS, the sign-off command on each, and the project's own
# checks. Each step runs even when an earlier one fails, and the target fails at the end if any
# step failed or a level did not reach SIGNOFF PASS. It runs for hours, outside CI.

SIGNOFF_OUT ?= build/signoff

# $(call signoff_level,level)
signoff_level = $(SIGNOFF) run signoff/$(1).toml --out $(SIGNOFF_OUT)/$(1) -j $(THREADS) 2>&1 \
  | tee $(SIGNOFF_OUT)/$(1).log; grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT)/$(1).log

.PHONY: signoff

signoff:
	@mkdir -p $(SIGNOFF_OUT); \
	failed=""; \
	$(MAKE) test || failed="$$failed test"; \
	$(MAKE) lane-views || failed="$$failed lane-views"; \
	$(call signoff_level,srm_lane) || failed="$$failed srm_lane"; \
	$(MAKE) top-gds || failed="$$failed top-gds"; \
	$(call signoff_level,srm_top) || failed="$$failed srm_top"; \
	for check in four-state trace scan-sim flat-timing targets; do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	echo "signoff: PASS"
