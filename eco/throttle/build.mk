# ===========================================================================
# build.mk  Release 2.1: throttle flag by a metal-only change of the top
# ===========================================================================

THROTTLE ?= build/throttle

THROTTLE_PATCHES := $(BASE_2_PATCHES) $(addprefix eco/throttle/,rtl.patch tb.patch)
THROTTLE_SRC     := $(THROTTLE)/src
THROTTLE_TOP     := $(THROTTLE)/gtc_top

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

# Release 2.0's three patches and the throttle's own, in order, on a fresh
# copy of rtl/, model/ and tb/. Fuzz is refused, as for the earlier
# releases.
$(THROTTLE)/src.inputs: FORCE
	$(call stamp,$(THROTTLE_PATCHES) $(FRAME_NUMBER_BASE),$(PATCH_VERSION))

$(THROTTLE)/src.patched: $(THROTTLE)/src.inputs
	rm -rf $(THROTTLE_SRC) $@
	mkdir -p $(THROTTLE_SRC)
	cp -r rtl model tb $(THROTTLE_SRC)
	for file in $(THROTTLE_PATCHES); do \
	    echo "patch $$file"; \
	    patch -p1 -d $(THROTTLE_SRC) --batch --fuzz=0 --no-backup-if-mismatch < $$file || exit 1; \
	done
	touch $@

include eco/throttle/bench.mk

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The patched top is synthesized as release 2.0's top is, as the reference
# of the equivalence and rtl checks. The layout is never made from it.
$(THROTTLE)/synth.inputs: $(THROTTLE)/src.patched FORCE
	$(call stamp,$(THROTTLE_SRC)/rtl/common/*.sv $(THROTTLE_SRC)/rtl/top/*.sv $(THROTTLE_SRC)/rtl/lane/gtc_lane.sv $(TOP_SDC) tools/synth.tcl flow/kit.tcl,$(SYNTH_VERSION))

$(THROTTLE_TOP)/synth/gtc_top.v: $(THROTTLE)/synth.inputs
	@mkdir -p $(THROTTLE)/logs
	$(SYNTH) gtc_top $(THROTTLE_TOP)/synth $(THROTTLE_SRC)/rtl/top 2>&1 | tee $(THROTTLE)/logs/synth.log

# ---------------------------------------------------------------------------
# Layout stage
# ---------------------------------------------------------------------------

include eco/throttle/stage.mk

.PHONY: throttle-sources synth-throttle clean-throttle

throttle-sources: $(THROTTLE)/src.patched
synth-throttle:   $(THROTTLE_TOP)/synth/gtc_top.v

clean-throttle:
	rm -rf $(THROTTLE)

# ---------------------------------------------------------------------------
# Release 2.0
# ---------------------------------------------------------------------------

# The change starts from release 2.0's routed top, which must stay as its
# release run left it, with the lane that the top reads.
RELEASE_2.0_HASHES ?= eco/throttle/release_2.0.sha256

.PHONY: check-release-2.0

check-release-2.0:
	sha256sum --check --strict $(RELEASE_2.0_HASHES)

# ---------------------------------------------------------------------------
# CI
# ---------------------------------------------------------------------------

# Release 2.1's bench on its patched sources, beside release 2.0's
.PHONY: ci-bench-throttle ci-early-top-throttle

ci-bench-throttle: $(THROTTLE)/src.patched
	signoff run -j $(FLOW_THREADS) signoff/gtc_top_throttle.toml --only lock,design,bench --out $(CI_OUT)/bench_throttle

ci-early-top-throttle: $(THROTTLE_TOP)/synth/gtc_top.v
	signoff run -j $(FLOW_THREADS) signoff/gtc_top_throttle.toml --early $< --out $(CI_OUT)/early_top_throttle

# ---------------------------------------------------------------------------
# Checks of the change
# ---------------------------------------------------------------------------

include eco/throttle/checks.mk
