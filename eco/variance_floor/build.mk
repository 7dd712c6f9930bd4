# ===========================================================================
# build.mk  Builds of the variance-floor ECO of the lane
# ===========================================================================

VARIANCE_FLOOR ?= build/variance_floor

VARIANCE_FLOOR_PATCHES := $(FRAME_NUMBER_PATCHES) $(addprefix eco/variance_floor/,rtl.patch model.patch tb.patch)
VARIANCE_FLOOR_RTL     := $(VARIANCE_FLOOR)/src/rtl/lane

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

# Release 1.2 carries both changes, so the frame-number patches go first
# on the fresh copy, then this change's. Fuzz is refused, as for 1.1.
$(VARIANCE_FLOOR)/src.inputs: FORCE
	$(call stamp,$(VARIANCE_FLOOR_PATCHES) $(FRAME_NUMBER_BASE),$(PATCH_VERSION))

$(VARIANCE_FLOOR)/src.patched: $(VARIANCE_FLOOR)/src.inputs
	rm -rf $(VARIANCE_FLOOR)/src $@
	mkdir -p $(VARIANCE_FLOOR)/src
	cp -r rtl model tb $(VARIANCE_FLOOR)/src
	for file in $(VARIANCE_FLOOR_PATCHES); do \
	    echo "patch $$file"; \
	    patch -p1 -d $(VARIANCE_FLOOR)/src --batch --fuzz=0 --no-backup-if-mismatch < $$file || exit 1; \
	done
	touch $@

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The change lies in the lane alone. The common RTL is read from the root,
# which the patches leave unchanged.
$(VARIANCE_FLOOR)/synth.inputs: $(VARIANCE_FLOOR)/src.patched FORCE
	$(call stamp,rtl/common/*.sv $(VARIANCE_FLOOR_RTL)/*.sv $(LANE_SDC) tools/synth.tcl flow/kit.tcl,$(SYNTH_VERSION))

$(VARIANCE_FLOOR)/synth/gtc_lane.v: $(VARIANCE_FLOOR)/synth.inputs
	@mkdir -p $(VARIANCE_FLOOR)/logs
	$(SYNTH) gtc_lane $(VARIANCE_FLOOR)/synth $(VARIANCE_FLOOR_RTL) 2>&1 | tee $(VARIANCE_FLOOR)/logs/synth.log

# ---------------------------------------------------------------------------
# Release 1.1
# ---------------------------------------------------------------------------

# Release 1.2 places its lane in release 1.1's top as it is, so that top
# must be its release run's. The list's comment lines are skipped.
RELEASE_1.1_HASHES ?= eco/variance_floor/release_1.1.sha256

check-release-1.1:
	sha256sum --check --strict $(RELEASE_1.1_HASHES)

.PHONY: variance-floor-sources synth-variance-floor check-release-1.1 clean-variance-floor

variance-floor-sources: $(VARIANCE_FLOOR)/src.patched
synth-variance-floor:   $(VARIANCE_FLOOR)/synth/gtc_lane.v

clean-variance-floor:
	rm -rf $(VARIANCE_FLOOR)
include eco/variance_floor/checks.mk

# ---------------------------------------------------------------------------
# Layout stage, views and GDS
# ---------------------------------------------------------------------------

include eco/variance_floor/stage.mk

include eco/variance_floor/bench.mk
