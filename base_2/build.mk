# ===========================================================================
# build.mk  Release 2.0: sources, both levels and their checks
# ===========================================================================

BASE_2 ?= build/base_2

BASE_2_PATCHES := $(VARIANCE_FLOOR_PATCHES) $(addprefix base_2/,rtl.patch tb.patch)
BASE_2_SRC     := $(BASE_2)/src

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

# Release 2.0 is release 1.2's function with the revision field in ID, so
# the three changes are patched in order onto a fresh copy. Fuzz is
# refused, as for 1.1 and 1.2.
$(BASE_2)/src.inputs: FORCE
	$(call stamp,$(BASE_2_PATCHES) $(FRAME_NUMBER_BASE),$(PATCH_VERSION))

$(BASE_2)/src.patched: $(BASE_2)/src.inputs
	rm -rf $(BASE_2_SRC) $@
	mkdir -p $(BASE_2_SRC)
	cp -r rtl model tb $(BASE_2_SRC)
	for file in $(BASE_2_PATCHES); do \
	    echo "patch $$file"; \
	    patch -p1 -d $(BASE_2_SRC) --batch --fuzz=0 --no-backup-if-mismatch < $$file || exit 1; \
	done
	touch $@

.PHONY: base-2-sources

base-2-sources: $(BASE_2)/src.patched

# ---------------------------------------------------------------------------
# Layout of both levels
# ---------------------------------------------------------------------------

# Both levels run release 1.0's rules and stage scripts in a make of
# their own, on the patched sources, with 2.0's floorplan and scan stages
# (release 1.0's outline, spare clusters) in base_2/gtc_lane and
# base_2/gtc_top. The top reads the 2.0 lane's views and area.
BASE_2_LANE := $(BASE_2)/gtc_lane
BASE_2_TOP  := $(BASE_2)/gtc_top

BASE_2_MAKE := $(MAKE) --no-print-directory LANE=$(BASE_2_LANE) LANE_RTL=$(BASE_2_SRC)/rtl/lane \
               LANE_OWN_STAGES=base_2/gtc_lane TOP=$(BASE_2_TOP) TOP_RTL=$(BASE_2_SRC)/rtl/top \
               TOP_OWN_STAGES=base_2/gtc_top \
               LANE_OWN_FLOW_floorplan="base_2/outline.tcl flow/gtc_lane/floorplan.tcl" \
               LANE_OWN_FLOW_place_scan=base_2/spares.tcl \
               TOP_OWN_FLOW_floorplan="base_2/outline.tcl flow/gtc_top/floorplan.tcl" \
               TOP_OWN_FLOW_place_scan=base_2/spares.tcl \
               LANE_CHECK=base_2/check.tcl TOP_CHECK=base_2/check.tcl

.PHONY: place-lane-base-2 final-lane-base-2 place-top-base-2 final-top-base-2 build-base-2 clean-base-2

place-lane-base-2: $(BASE_2)/src.patched
	$(BASE_2_MAKE) place-lane

final-lane-base-2: $(BASE_2)/src.patched
	$(BASE_2_MAKE) final-lane views-lane

place-top-base-2: final-lane-base-2
	$(BASE_2_MAKE) place-top

final-top-base-2: final-lane-base-2
	$(BASE_2_MAKE) final-top gds-top

build-base-2: final-top-base-2

clean-base-2:
	rm -rf $(BASE_2)

# ---------------------------------------------------------------------------
# CI
# ---------------------------------------------------------------------------

# Release 2.0 is the design that work goes on from, so CI runs its bench
# and its lane's flow through the scan stitch, the early checks and the
# equivalence proof in place of release 1.0's, which make signoff still
# rebuilds to its hashes.
.PHONY: ci-bench-base-2 ci-lane-base-2 ci-early-lane-base-2 synth-top-base-2 ci-early-top-base-2

ci-bench-base-2: $(BASE_2)/src.patched
	signoff run -j $(FLOW_THREADS) signoff/gtc_top_base_2.toml --only lock,design,bench --out $(CI_OUT)/bench_base_2

ci-lane-base-2: $(BASE_2)/src.patched
	$(BASE_2_MAKE) ci-lane

ci-early-lane-base-2: ci-lane-base-2
	signoff run -j $(FLOW_THREADS) signoff/gtc_lane_base_2.toml --early $(BASE_2_LANE)/4_2_scan.def --out $(CI_OUT)/early_lane_base_2

synth-top-base-2: $(BASE_2)/src.patched
	$(BASE_2_MAKE) synth-top

ci-early-top-base-2: synth-top-base-2
	signoff run -j $(FLOW_THREADS) signoff/gtc_top_base_2.toml --early $(BASE_2_TOP)/synth/gtc_top.v --out $(CI_OUT)/early_top_base_2

include base_2/checks.mk

# ---------------------------------------------------------------------------
# Release 1.2
# ---------------------------------------------------------------------------

# Release 1.2's lane ECO and its merged GDS, as its release run rebuilt
# them, guard the patches that 2.0's sources start from.
RELEASE_1.2_HASHES ?= base_2/release_1.2.sha256

.PHONY: check-release-1.2

check-release-1.2:
	sha256sum --check --strict $(RELEASE_1.2_HASHES)

include base_2/rehearsal/rehearsal.mk

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------

# Spare clusters among each level's cells. The committed copies in
# doc/images are these rules' output.
BASE_2_PICTURE_LEFS := $(word 2,$(LANE_LEFS))
BASE_2_TOP_LEFS     := $(BASE_2_PICTURE_LEFS) $(BASE_2_TOP)/views/gtc_lane.lef \
                       $(BASE_2_TOP)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef

doc/images/gtc_lane_base_2.png: $(BASE_2_LANE)/7_final.def base_2/picture.py
	$(STREAM) -rd in_def=$< -rd lef="$(BASE_2_PICTURE_LEFS)" -rd out=$@ -rd pixels=480 -r base_2/picture.py

doc/images/gtc_top_base_2.png: $(BASE_2_TOP)/8_eco.def base_2/picture.py
	$(STREAM) -rd in_def=$< -rd lef="$(BASE_2_TOP_LEFS)" -rd out=$@ -rd pixels=1200 -r base_2/picture.py

.PHONY: pictures-base-2

pictures-base-2: doc/images/gtc_lane_base_2.png doc/images/gtc_top_base_2.png
