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

# Releases 1.0 and 1.1 are compared with their release runs before the
# ECOs are built on them, release 1.2 before release 2.0 is built, and
# release 2.0 before release 2.1's metal change is made on its top and
# release 3.0 takes its pins. Releases 2.1 and 3.0 are compared in turn
# before the metal changes of 2.2 and 3.1 are made on their tops.
# Each lane is signed off before the tops, since a top's levels check
# reads its lane's run folder, and runs that don't need each other go
# side by side at FLOW_THREADS each, with a log beside each run's folder.
# A top takes about 8 GB, so the eight tops run in groups of three, three
# and two. Six side by side would take the whole 48 GB of the machine and
# more threads than it has cores.
# SIGNOFF_FLAGS goes to every run (--release for a release run).
SIGNOFF_LANES  := gtc_lane gtc_lane_variance_floor gtc_lane_base_2 gtc_lane_base_3
SIGNOFF_TOPS_1 := gtc_top gtc_top_frame_number gtc_top_variance_floor
SIGNOFF_TOPS_2 := gtc_top_base_2 gtc_top_throttle gtc_top_base_3
SIGNOFF_TOPS_3 := gtc_top_hold gtc_top_base_3_hold

signoff: build-all
	@mkdir -p $(SIGNOFF_OUT)
	@failed=0; \
	$(MAKE) check-release-1.0 || failed=$$((failed + 1)); \
	$(MAKE) final-frame-number || failed=$$((failed + 1)); \
	$(MAKE) check-release-1.1 || failed=$$((failed + 1)); \
	$(MAKE) final-variance-floor || failed=$$((failed + 1)); \
	$(MAKE) check-release-1.2 || failed=$$((failed + 1)); \
	$(MAKE) build-base-2 || failed=$$((failed + 1)); \
	$(MAKE) check-release-2.0 || failed=$$((failed + 1)); \
	$(MAKE) final-throttle || failed=$$((failed + 1)); \
	$(MAKE) build-base-3 || failed=$$((failed + 1)); \
	$(MAKE) check-release-2.1 || failed=$$((failed + 1)); \
	$(MAKE) final-hold-2.2 || failed=$$((failed + 1)); \
	$(MAKE) check-release-3.0 || failed=$$((failed + 1)); \
	$(MAKE) final-hold-3.1 || failed=$$((failed + 1)); \
	for group in "$(SIGNOFF_LANES)" "$(SIGNOFF_TOPS_1)" "$(SIGNOFF_TOPS_2)" "$(SIGNOFF_TOPS_3)"; do \
	    pids=""; \
	    for name in $$group; do \
	        echo "signoff run signoff/$$name.toml -j $(FLOW_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$name"; \
	        signoff run signoff/$$name.toml -j $(FLOW_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$name \
	            > $(SIGNOFF_OUT)/$$name.log 2>&1 & pids="$$pids $$!"; \
	    done; \
	    for pid in $$pids; do wait $$pid || failed=$$((failed + 1)); done; \
	    for name in $$group; do tail -n 1 $(SIGNOFF_OUT)/$$name.log; done; \
	done; \
	$(MAKE) own-checks || failed=$$((failed + 1)); \
	$(MAKE) own-checks-frame-number || failed=$$((failed + 1)); \
	$(MAKE) own-checks-variance-floor || failed=$$((failed + 1)); \
	$(MAKE) own-checks-base-2 || failed=$$((failed + 1)); \
	$(MAKE) own-checks-throttle || failed=$$((failed + 1)); \
	$(MAKE) own-checks-base-3 || failed=$$((failed + 1)); \
	$(MAKE) own-checks-hold-2.2 || failed=$$((failed + 1)); \
	$(MAKE) own-checks-hold-3.1 || failed=$$((failed + 1)); \
	echo "sign-off: $$failed of 33 steps failed"; \
	test $$failed -eq 0
