# ===========================================================================
# build.mk  Builds of the frame-number ECO of the top
# ===========================================================================

FRAME_NUMBER ?= build/frame_number

FRAME_NUMBER_PATCHES := $(addprefix eco/frame_number/,rtl.patch model.patch tb.patch)
FRAME_NUMBER_BASE    := $(sort $(shell find rtl model tb -type f))
FRAME_NUMBER_RTL     := $(FRAME_NUMBER)/src/rtl/top
PATCH_VERSION        := $(shell patch --version 2>&1 | head -n 1)

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

# The patches apply to fresh copies of rtl/, model/ and tb/, which stay
# equal to release 1.0. Fuzz is refused, so a patch that no longer fits
# the frozen sources fails rather than lands a line off.
$(FRAME_NUMBER)/src.inputs: FORCE
	$(call stamp,$(FRAME_NUMBER_PATCHES) $(FRAME_NUMBER_BASE),$(PATCH_VERSION))

$(FRAME_NUMBER)/src.patched: $(FRAME_NUMBER)/src.inputs
	rm -rf $(FRAME_NUMBER)/src $@
	mkdir -p $(FRAME_NUMBER)/src
	cp -r rtl model tb $(FRAME_NUMBER)/src
	for file in $(FRAME_NUMBER_PATCHES); do \
	    echo "patch $$file"; \
	    patch -p1 -d $(FRAME_NUMBER)/src --batch --fuzz=0 --no-backup-if-mismatch < $$file || exit 1; \
	done
	touch $@

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The common RTL and the lane's ports are read from the root, which the
# patches leave unchanged.
$(FRAME_NUMBER)/synth.inputs: $(FRAME_NUMBER)/src.patched FORCE
	$(call stamp,rtl/common/*.sv $(FRAME_NUMBER_RTL)/*.sv rtl/lane/gtc_lane.sv $(TOP_SDC) tools/synth.tcl flow/kit.tcl,$(SYNTH_VERSION))

$(FRAME_NUMBER)/synth/gtc_top.v: $(FRAME_NUMBER)/synth.inputs
	@mkdir -p $(FRAME_NUMBER)/logs
	$(SYNTH) gtc_top $(FRAME_NUMBER)/synth $(FRAME_NUMBER_RTL) 2>&1 | tee $(FRAME_NUMBER)/logs/synth.log

# ---------------------------------------------------------------------------
# Layout stage
# ---------------------------------------------------------------------------

include eco/frame_number/stage.mk

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# The change leaves the macros alone, so the top's run-time views of the
# SRAM and the lane are copied to the folder that the scripts read.
FRAME_NUMBER_DB    := $(FRAME_NUMBER)/9_frame_number.odb
FRAME_NUMBER_DEF   := $(FRAME_NUMBER)/9_frame_number.def
FRAME_NUMBER_VIEWS := $(patsubst $(TOP)/%,$(FRAME_NUMBER)/%,$(TOP_SRAM_VIEWS) $(TOP)/views/gtc_lane.lef)
FRAME_NUMBER_ENV   := FLOW_RESULTS=$(FRAME_NUMBER) FLOW_HOOKS=$(LAYOUT_HOOKS) FLOW_LANE_VIEWS=$(LANE)/views \
                      FLOW_LANE_PLACED=$(TOP_LANE_PLACED)

$(FRAME_NUMBER)/views/%.lef: $(TOP)/views/%.lef FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || { echo "cp $< $@"; cp $< $@; }

$(FRAME_NUMBER)/views/%.lib: $(TOP)/views/%.lib FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || { echo "cp $< $@"; cp $< $@; }

# ---------------------------------------------------------------------------
# Extraction and antennas
# ---------------------------------------------------------------------------

FRAME_NUMBER_SPEFS := $(FRAME_NUMBER)/parasitics/9_frame_number_slow.spef $(FRAME_NUMBER)/parasitics/9_frame_number_fast.spef

$(FRAME_NUMBER)/extract.inputs: $(FRAME_NUMBER_DB) FORCE
	$(call stamp,$(FRAME_NUMBER_DEF) $(TOP_ANTENNA_LEFS) $(TOP_RC_RULES).max.calibre $(TOP_RC_RULES).min.calibre flow/kit.tcl flow/gtc_top/extract.tcl,$(VIEW_VERSION))

$(FRAME_NUMBER_SPEFS) &: $(FRAME_NUMBER)/extract.inputs
	@mkdir -p $(FRAME_NUMBER)/logs
	FLOW_EXTRACT_DEF=$(FRAME_NUMBER_DEF) FLOW_EXTRACT_LEFS="$(TOP_ANTENNA_LEFS)" \
	    FLOW_EXTRACT_RULES="$(TOP_RC_RULES).max.calibre $(TOP_RC_RULES).min.calibre" \
	    FLOW_EXTRACT_SPEFS="$(FRAME_NUMBER_SPEFS)" \
	    $(VIEW) flow/gtc_top/extract.tcl 2>&1 | tee $(FRAME_NUMBER)/logs/extract.log

$(FRAME_NUMBER)/antennas.inputs: $(FRAME_NUMBER_DB) FORCE
	$(call stamp,$(FRAME_NUMBER_DEF) $(TOP_ANTENNA_LEFS) flow/kit.tcl flow/gtc_top/antenna_check.tcl,$(VIEW_VERSION))

$(FRAME_NUMBER)/antennas.passed: $(FRAME_NUMBER)/antennas.inputs
	@mkdir -p $(FRAME_NUMBER)/logs $(FRAME_NUMBER)/reports
	FLOW_ANTENNA_DEF=$(FRAME_NUMBER_DEF) FLOW_ANTENNA_REPORT=$(FRAME_NUMBER)/reports/9_frame_number.antennas \
	    FLOW_ANTENNA_LEFS="$(TOP_ANTENNA_LEFS)" FLOW_ANTENNA_FAIL=1 \
	    $(VIEW) flow/gtc_top/antenna_check.tcl 2>&1 | tee $(FRAME_NUMBER)/logs/antenna_check.log
	touch $@

# ---------------------------------------------------------------------------
# Stage checks
# ---------------------------------------------------------------------------

$(FRAME_NUMBER)/check.inputs: $(FRAME_NUMBER_DB) $(FRAME_NUMBER_VIEWS) FORCE
	$(call stamp,$(FRAME_NUMBER_DB) $(FRAME_NUMBER_VIEWS) $(LANE)/views/gtc_lane_ss_100C_1v60.lib flow/check.tcl $(TOP_FLOW) $(TOP_SDC),$(LAYOUT_VERSION))

$(FRAME_NUMBER)/check.passed: $(FRAME_NUMBER)/check.inputs
	@mkdir -p $(FRAME_NUMBER)/logs
	for mode in func shift; do \
	    $(FRAME_NUMBER_ENV) FLOW_BLOCK=gtc_top FLOW_CHECK_STAGE=9_frame_number FLOW_CHECK_PLACED=1 \
	        FLOW_CHECK_SDC=constraints/gtc_top_$$mode.sdc \
	        $(LAYOUT) flow/check.tcl 2>&1 | tee $(FRAME_NUMBER)/logs/check_$$mode.log || exit 1; \
	done
	touch $@

# ---------------------------------------------------------------------------
# GDS and picture
# ---------------------------------------------------------------------------

# Streamed and merged as the 1.0 top, with a technology file of its own
FRAME_NUMBER_GDS := $(FRAME_NUMBER)/views/gtc_top.gds

$(FRAME_NUMBER)/gds.inputs: $(FRAME_NUMBER_DB) FORCE
	$(call stamp,$(FRAME_NUMBER_DEF) $(LANE_CELL_GDS) $(TOP_SRAM_GDS) $(TOP_LANE_GDS) $(LANE_LYT) $(TOP_LEFS) flow/gtc_top/merge_gds.py,$(STREAM_VERSION))

$(FRAME_NUMBER_GDS): $(FRAME_NUMBER)/gds.inputs
	@mkdir -p $(FRAME_NUMBER)/views $(FRAME_NUMBER)/logs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(LANE_LYT) --output $(FRAME_NUMBER)/klayout.lyt \
	    --lef-files $(TOP_LEFS) --reference-dir $(FRAME_NUMBER)
	GDS_ALLOW_EMPTY='^(gtc_lane|sky130_sram_2kbyte_1rw1r_32x512_8)$$' \
	    $(STREAM) -rd design_name=gtc_top -rd in_def=$(FRAME_NUMBER_DEF) -rd in_files=$(LANE_CELL_GDS) \
	    -rd seal_file= -rd layer_map= -rd tech_file=$(FRAME_NUMBER)/klayout.lyt -rd out_file=$(FRAME_NUMBER)/frame_number_cells.gds \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FRAME_NUMBER)/logs/gds.log
	$(STREAM) -rd in_gds=$(FRAME_NUMBER)/frame_number_cells.gds -rd out_gds=$@ -rd cell=gtc_top \
	    -rd macros="$(TOP_LANE_GDS) $(TOP_SRAM_GDS)" -r flow/gtc_top/merge_gds.py 2>&1 | tee -a $(FRAME_NUMBER)/logs/gds.log

$(FRAME_NUMBER)/routed.inputs: $(FRAME_NUMBER_DB) FORCE
	$(call stamp,$(FRAME_NUMBER_DEF) $(TOP_LANE_VIEWS) $(TOP_SRAM_VIEWS) flow/gtc_top/picture.tcl flow/kit.tcl,$(VIEW_VERSION))

$(FRAME_NUMBER)/routed.png: $(FRAME_NUMBER)/routed.inputs
	@mkdir -p $(FRAME_NUMBER)/logs
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$(FRAME_NUMBER_DEF) FLOW_PICTURE_PNG=$@ \
	    FLOW_PICTURE_LEFS="$(filter %.lef,$(TOP_LANE_VIEWS) $(TOP_SRAM_VIEWS))" \
	    $(VIEW) flow/gtc_top/picture.tcl 2>&1 | tee $(FRAME_NUMBER)/logs/picture.log

# ---------------------------------------------------------------------------
# Release 1.0
# ---------------------------------------------------------------------------

# The databases of release 1.0 must stay those of its release run. The
# check skips the comment lines of the list and fails on any other line
# it can't read.
RELEASE_1.0_HASHES ?= eco/frame_number/release_1.0.sha256

check-release-1.0:
	sha256sum --check --strict $(RELEASE_1.0_HASHES)

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

.PHONY: frame-number-sources synth-frame-number final-frame-number gds-frame-number check-release-1.0 clean-frame-number

frame-number-sources: $(FRAME_NUMBER)/src.patched
synth-frame-number:   $(FRAME_NUMBER)/synth/gtc_top.v
gds-frame-number:     $(FRAME_NUMBER_GDS)
final-frame-number:   $(FRAME_NUMBER_SPEFS) $(FRAME_NUMBER)/antennas.passed $(FRAME_NUMBER)/check.passed \
                      $(FRAME_NUMBER_GDS) $(FRAME_NUMBER)/routed.png

# ---------------------------------------------------------------------------
# Checks of the change
# ---------------------------------------------------------------------------

include eco/frame_number/checks.mk

clean-frame-number:
	rm -rf $(FRAME_NUMBER)
