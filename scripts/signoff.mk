# ===========================================================================
# signoff.mk  Whole build and sign-off of every level
# ===========================================================================

SIGNOFF_OUT   ?= build/signoff
SIGNOFF_FLAGS ?=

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

# Release 1.0 is compared with its release run before the frame-number
# ECO is built on its top. The lane is signed off first, since the tops'
# levels check needs its run. SIGNOFF_FLAGS goes to every run (--release
# for a release run).
signoff: build-all
	@failed=0; \
	$(MAKE) check-release-1.0 || failed=$$((failed + 1)); \
	$(MAKE) final-frame-number || failed=$$((failed + 1)); \
	signoff run signoff/gtc_lane.toml -j $(FLOW_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/gtc_lane || failed=$$((failed + 1)); \
	signoff run signoff/gtc_top.toml -j $(FLOW_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/gtc_top || failed=$$((failed + 1)); \
	signoff run signoff/gtc_top_frame_number.toml -j $(FLOW_THREADS) $(SIGNOFF_FLAGS) \
	    --out $(SIGNOFF_OUT)/gtc_top_frame_number || failed=$$((failed + 1)); \
	$(MAKE) own-checks || failed=$$((failed + 1)); \
	$(MAKE) own-checks-frame-number || failed=$$((failed + 1)); \
	echo "sign-off: $$failed of 7 steps failed"; \
	test $$failed -eq 0
