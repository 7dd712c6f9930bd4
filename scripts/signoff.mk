# ===========================================================================
# signoff.mk  Whole build and sign-off of every level
# ===========================================================================

SIGNOFF_OUT ?= build/signoff

OWN_CHECKS := check-floorplan-lane check-repeaters-lane check-floorplan-top utilization-top \
              equiv-lane shift-lane shift-top fourstate fourstate-final roundtrip \
              flat-setup flat-hold flat-shift

.PHONY: build-all own-checks signoff

# Both levels from RTL to GDS; the top reads the lane's views.
build-all:
	$(MAKE) final-lane views-lane
	$(MAKE) final-top gds-top pictures

# The project's own checks run to the end, and a failure of any is counted.
own-checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	    if $(MAKE) $$check > /dev/null 2>&1; then echo "PASS  $$check"; \
	    else echo "FAIL  $$check"; failed=$$((failed + 1)); fi; \
	done; \
	test $$failed -eq 0

# The lane first, since the top's levels check needs its run.
signoff: build-all
	@failed=0; \
	signoff run signoff/gtc_lane.toml -j $(FLOW_THREADS) --out $(SIGNOFF_OUT)/gtc_lane || failed=$$((failed + 1)); \
	signoff run signoff/gtc_top.toml -j $(FLOW_THREADS) --out $(SIGNOFF_OUT)/gtc_top || failed=$$((failed + 1)); \
	$(MAKE) own-checks || failed=$$((failed + 1)); \
	test $$failed -eq 0
