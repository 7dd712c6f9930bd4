# ===========================================================================
# build.mk  Release 3.0, the 83.33 MHz grade: sources and both levels
# ===========================================================================

BASE_3 ?= build/base_3

BASE_3_PATCHES := $(THROTTLE_PATCHES) $(addprefix base_3/,rtl.patch tb.patch)
BASE_3_SRC     := $(BASE_3)/src

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

# Release 2.1's patches in order, then 3.0's own, on a fresh copy of rtl/,
# model/ and tb/. Fuzz is refused, as for the earlier releases.
$(BASE_3)/src.inputs: FORCE
	$(call stamp,$(BASE_3_PATCHES) $(FRAME_NUMBER_BASE),$(PATCH_VERSION))

$(BASE_3)/src.patched: $(BASE_3)/src.inputs
	rm -rf $(BASE_3_SRC) $@
	mkdir -p $(BASE_3_SRC)
	cp -r rtl model tb $(BASE_3_SRC)
	for file in $(BASE_3_PATCHES); do \
	    echo "patch $$file"; \
	    patch -p1 -d $(BASE_3_SRC) --batch --fuzz=0 --no-backup-if-mismatch < $$file || exit 1; \
	done
	touch $@

.PHONY: base-3-sources

base-3-sources: $(BASE_3)/src.patched

# ---------------------------------------------------------------------------
# Layout of both levels
# ---------------------------------------------------------------------------

# Both levels run release 1.0's rules and stage scripts in a make of their
# own, on the patched sources and the 12.0 ns constraints, with release
# 2.0's spare and scan stages. The lane's outline is derived from its
# cells. The top keeps release 2.0's die and takes 2.0's pins from its
# pin report.
BASE_3_LANE := $(BASE_3)/gtc_lane
BASE_3_TOP  := $(BASE_3)/gtc_top
BASE_3_PINS := $(BASE_2_TOP)/reports/pins.rpt

BASE_3_MAKE := $(MAKE) --no-print-directory CONSTRAINTS=constraints/base_3 \
               LANE=$(BASE_3_LANE) LANE_RTL=$(BASE_3_SRC)/rtl/lane \
               LANE_OWN_STAGES="base_3/gtc_lane base_2/gtc_lane" TOP=$(BASE_3_TOP) TOP_RTL=$(BASE_3_SRC)/rtl/top \
               TOP_OWN_STAGES="base_3/gtc_top base_2/gtc_top" \
               LANE_OWN_FLOW_floorplan=flow/gtc_lane/floorplan.tcl \
               LANE_OWN_FLOW_place_scan=base_2/spares.tcl \
               TOP_OWN_FLOW_floorplan="base_2/outline.tcl flow/gtc_top/floorplan.tcl $(BASE_3_PINS)" \
               TOP_OWN_FLOW_place_global="flow/gtc_top/place_global.tcl base_3/gtc_top/route_reserve.tcl" \
               TOP_OWN_FLOW_route_global="flow/gtc_top/route_global.tcl base_3/gtc_top/route_reserve.tcl" \
               TOP_OWN_FLOW_place_scan=base_2/spares.tcl \
               TOP_OWN_FLOW_eco=flow/gtc_top/eco.tcl \
               LANE_CHECK=base_2/check.tcl TOP_CHECK=base_2/check.tcl

export BASE_3_PINS

.PHONY: synth-lane-base-3 place-lane-base-3 final-lane-base-3 synth-top-base-3 place-top-base-3 final-top-base-3 \
        build-base-3 clean-base-3

synth-lane-base-3: $(BASE_3)/src.patched
	$(BASE_3_MAKE) synth-lane

place-lane-base-3: $(BASE_3)/src.patched
	$(BASE_3_MAKE) place-lane

final-lane-base-3: $(BASE_3)/src.patched
	$(BASE_3_MAKE) final-lane views-lane

synth-top-base-3: $(BASE_3)/src.patched
	$(BASE_3_MAKE) synth-top

$(BASE_3_PINS):
	$(MAKE) --no-print-directory place-top-base-2

place-top-base-3: final-lane-base-3 $(BASE_3_PINS)
	$(BASE_3_MAKE) place-top

final-top-base-3: final-lane-base-3 $(BASE_3_PINS)
	$(BASE_3_MAKE) final-top gds-top

build-base-3: final-top-base-3

clean-base-3:
	rm -rf $(BASE_3)

# ---------------------------------------------------------------------------
# CI
# ---------------------------------------------------------------------------

# Release 3.0's bench at 12.0 ns on its patched sources, its lane's flow
# through the scan stitch with the equivalence proof, the floorplan and
# scan rules and the early checks, and the early checks of its
# synthesized top. Release 3.1 keeps this lane.
.PHONY: ci-bench-base-3 ci-design-lane-base-3 ci-lane-base-3 ci-equiv-lane-base-3 ci-floorplan-lane-base-3 \
        ci-early-lane-base-3 ci-early-top-base-3

ci-bench-base-3: $(BASE_3)/src.patched
	signoff run -j $(FLOW_THREADS) signoff/gtc_top_base_3.toml --only lock,design,bench --out $(CI_OUT)/bench_base_3

ci-design-lane-base-3: $(BASE_3)/src.patched
	signoff run -j $(FLOW_THREADS) signoff/gtc_lane_base_3.toml --only lock,design --out $(CI_OUT)/design_lane_base_3

ci-lane-base-3: $(BASE_3)/src.patched
	$(BASE_3_MAKE) ci-lane

# CI lays the lane out only to the scan stitch, so its checks take the
# stitched placement as the lane's last database. Judged against 7_final,
# which CI never writes, the lane would count as being laid out again.
ci-equiv-lane-base-3: ci-lane-base-3
	$(MAKE) --no-print-directory BASE_3_LANE_FINAL=$(BASE_3_LANE_SCAN) equiv-lane-base-3

ci-floorplan-lane-base-3: ci-lane-base-3
	$(MAKE) --no-print-directory BASE_3_LANE_FINAL=$(BASE_3_LANE_SCAN) check-floorplan-lane-base-3

ci-early-lane-base-3: ci-lane-base-3
	signoff run -j $(FLOW_THREADS) signoff/gtc_lane_base_3.toml --early $(BASE_3_LANE)/4_2_scan.def --out $(CI_OUT)/early_lane_base_3

ci-early-top-base-3: synth-top-base-3
	signoff run -j $(FLOW_THREADS) signoff/gtc_top_base_3.toml --early $(BASE_3_TOP)/synth/gtc_top.v --out $(CI_OUT)/early_top_base_3

include base_3/checks.mk

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------

# Spare clusters among each level's cells, drawn as for release 2.0. The
# committed copies in doc/images are these rules' output.
BASE_3_TOP_LEFS := $(BASE_2_PICTURE_LEFS) $(BASE_3_TOP)/views/gtc_lane.lef \
                   $(BASE_3_TOP)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef

doc/images/gtc_lane_base_3.png: $(BASE_3_LANE)/7_final.def base_2/picture.py
	$(STREAM) -rd in_def=$< -rd lef="$(BASE_2_PICTURE_LEFS)" -rd out=$@ -rd pixels=480 -r base_2/picture.py

doc/images/gtc_top_base_3.png: $(BASE_3_TOP)/8_eco.def base_2/picture.py
	$(STREAM) -rd in_def=$< -rd lef="$(BASE_3_TOP_LEFS)" -rd out=$@ -rd pixels=1200 -r base_2/picture.py

.PHONY: pictures-base-3

pictures-base-3: doc/images/gtc_lane_base_3.png doc/images/gtc_top_base_3.png
