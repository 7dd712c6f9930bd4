# ===========================================================================
# build.mk  Releases 2.2 and 3.1: configuration word held through presetn
# ===========================================================================

HOLD_2.2 ?= build/hold_2.2
HOLD_3.1 ?= build/hold_3.1

HOLD_PATCHES         := $(addprefix eco/launch_hold/,rtl.patch tb.patch)
HOLD_2.2_PATCHES     := $(THROTTLE_PATCHES) $(HOLD_PATCHES) eco/launch_hold/revision_2.2.patch
HOLD_3.1_PATCHES     := $(BASE_3_PATCHES) $(HOLD_PATCHES) eco/launch_hold/revision_3.1.patch
HOLD_2.2_SRC         := $(HOLD_2.2)/src
HOLD_3.1_SRC         := $(HOLD_3.1)/src
HOLD_2.2_TOP         := $(HOLD_2.2)/gtc_top
HOLD_3.1_TOP         := $(HOLD_3.1)/gtc_top

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

# The release that each starts from, its patches in order, then the held
# word, its crossing bench and the metal revision, on a fresh copy of
# rtl/, model/ and tb/. Fuzz is refused, as for the earlier releases.
# $(call hold_sources,folder,patches)
define hold_sources
$(1)/src.inputs: FORCE
	$$(call stamp,$(2) $$(FRAME_NUMBER_BASE),$$(PATCH_VERSION))

$(1)/src.patched: $(1)/src.inputs
	rm -rf $(1)/src $$@
	mkdir -p $(1)/src
	cp -r rtl model tb $(1)/src
	for file in $(2); do \
	    echo "patch $$$$file"; \
	    patch -p1 -d $(1)/src --batch --fuzz=0 --no-backup-if-mismatch < $$$$file || exit 1; \
	done
	touch $$@
endef

$(eval $(call hold_sources,$(HOLD_2.2),$(HOLD_2.2_PATCHES)))
$(eval $(call hold_sources,$(HOLD_3.1),$(HOLD_3.1_PATCHES)))

.PHONY: hold-2.2-sources hold-3.1-sources

hold-2.2-sources: $(HOLD_2.2)/src.patched
hold-3.1-sources: $(HOLD_3.1)/src.patched

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The patched top is synthesized as its start's top is, as the reference
# of the equivalence and rtl checks. The layout is never made from it.
# $(call hold_synth,release,constraints)
define hold_synth
$$(HOLD_$(1))/synth.inputs: $$(HOLD_$(1))/src.patched FORCE
	$$(call stamp,$$(HOLD_$(1)_SRC)/rtl/common/*.sv $$(HOLD_$(1)_SRC)/rtl/top/*.sv $$(HOLD_$(1)_SRC)/rtl/lane/gtc_lane.sv \
	    $(addprefix $(2)/,gtc_top_func.sdc gtc_top_shift.sdc gtc_top_ports.sdc) tools/synth.tcl flow/kit.tcl,$$(SYNTH_VERSION))

$$(HOLD_$(1)_TOP)/synth/gtc_top.v: $$(HOLD_$(1))/synth.inputs
	@mkdir -p $$(HOLD_$(1))/logs
	FLOW_CONSTRAINTS=$(2) $$(SYNTH) gtc_top $$(HOLD_$(1)_TOP)/synth $$(HOLD_$(1)_SRC)/rtl/top 2>&1 | tee $$(HOLD_$(1))/logs/synth.log

.PHONY: synth-hold-$(1)

synth-hold-$(1): $$(HOLD_$(1)_TOP)/synth/gtc_top.v
endef

$(eval $(call hold_synth,2.2,constraints))
$(eval $(call hold_synth,3.1,constraints/base_3))

# ---------------------------------------------------------------------------
# CI
# ---------------------------------------------------------------------------

# The benches of the delivered grades on their patched sources, with
# coverage and mutants
.PHONY: ci-bench-hold-2.2 ci-bench-hold-3.1

ci-bench-hold-2.2: $(HOLD_2.2)/src.patched
	signoff run -j $(FLOW_THREADS) signoff/gtc_top_hold.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/bench_hold_2.2

ci-bench-hold-3.1: $(HOLD_3.1)/src.patched
	signoff run -j $(FLOW_THREADS) signoff/gtc_top_base_3_hold.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/bench_hold_3.1

# The crossing checks read the sources of the releases that they mend,
# which a clean build has not patched yet.
config-crossing-hold-2.2: $(THROTTLE)/src.patched
config-crossing-hold-3.1: $(BASE_3)/src.patched

# ---------------------------------------------------------------------------
# Layout stage
# ---------------------------------------------------------------------------

include eco/launch_hold/stage.mk

# ---------------------------------------------------------------------------
# Starts
# ---------------------------------------------------------------------------

# Each change starts from its release's routed top, which must stay as the
# release runs left it, with the lane that the top reads.
.PHONY: check-release-2.1 check-release-3.0

check-release-2.1:
	sha256sum --check --strict eco/launch_hold/release_2.1.sha256

check-release-3.0:
	sha256sum --check --strict eco/launch_hold/release_3.0.sha256

# ---------------------------------------------------------------------------
# Checks of the change
# ---------------------------------------------------------------------------

include eco/launch_hold/crossing.mk
include eco/launch_hold/checks.mk
