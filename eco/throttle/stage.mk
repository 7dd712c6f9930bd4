# ===========================================================================
# stage.mk  Throttle stage on release 2.0's routed top
# ===========================================================================

THROTTLE_STAGE := $(THROTTLE_TOP)/9_throttle
THROTTLE_START := $(BASE_2_TOP)/8_eco.odb $(BASE_2_TOP)/8_eco_slow.spef $(BASE_2_TOP)/8_eco_fast.spef
THROTTLE_LIBS  := $(BASE_2_TOP)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib \
                  $(BASE_2_LANE)/views/gtc_lane_ss_100C_1v60.lib $(BASE_2_LANE)/views/gtc_lane_ff_n40C_1v95.lib
THROTTLE_ENV   := FLOW_HOOKS=$(LAYOUT_HOOKS) FLOW_LANE_VIEWS=$(BASE_2_LANE)/views

# ---------------------------------------------------------------------------
# Change
# ---------------------------------------------------------------------------

# The stage opens release 2.0's routed top with its own extracted wires
# and writes everything beside the throttle's sources, never into
# release 2.0's folder.
$(THROTTLE_TOP)/stage.inputs: FORCE
	@$(call sim_require,$(THROTTLE_START) $(BASE_2_TOP)/8_eco.def)
	$(call stamp,$(THROTTLE_START) $(THROTTLE_LIBS) $(TOP_FLOW) $(TOP_SDC) eco/throttle/stage.tcl eco/throttle/use.tsv,$(LAYOUT_VERSION))

$(THROTTLE_STAGE).odb: $(THROTTLE_TOP)/stage.inputs
	@mkdir -p $(THROTTLE_TOP) $(THROTTLE)/logs
	$(THROTTLE_ENV) FLOW_RESULTS=$(BASE_2_TOP) FLOW_THROTTLE_RESULTS=$(THROTTLE_TOP) \
	    $(LAYOUT) eco/throttle/stage.tcl 2>&1 | tee $(THROTTLE)/logs/stage.log

$(THROTTLE_STAGE).def $(THROTTLE_STAGE).v $(THROTTLE_STAGE)_slow.spef $(THROTTLE_STAGE)_fast.spef: $(THROTTLE_STAGE).odb

# ---------------------------------------------------------------------------
# Cells unchanged
# ---------------------------------------------------------------------------

# The rule hangs on the database, which the stage saves after the DEF.
$(THROTTLE_TOP)/components.same: $(THROTTLE_STAGE).odb $(BASE_2_TOP)/8_eco.def
	python3 base_2/rehearsal/components.py $(BASE_2_TOP)/8_eco.def $(THROTTLE_STAGE).def | tee $@

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

THROTTLE_ANTENNA_LEFS := $(BASE_2_LANE)/views/gtc_lane.lef $(BASE_2_TOP)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef

$(THROTTLE_TOP)/antennas.inputs: $(THROTTLE_STAGE).odb FORCE
	$(call stamp,$(THROTTLE_STAGE).def $(THROTTLE_ANTENNA_LEFS) flow/kit.tcl flow/gtc_top/antenna_check.tcl,$(VIEW_VERSION))

$(THROTTLE_TOP)/antennas.passed: $(THROTTLE_TOP)/antennas.inputs
	@mkdir -p $(THROTTLE)/logs $(THROTTLE_TOP)/reports
	FLOW_ANTENNA_DEF=$(THROTTLE_STAGE).def FLOW_ANTENNA_REPORT=$(THROTTLE_TOP)/reports/9_throttle.antennas \
	    FLOW_ANTENNA_LEFS="$(THROTTLE_ANTENNA_LEFS)" FLOW_ANTENNA_FAIL=1 \
	    $(VIEW) flow/gtc_top/antenna_check.tcl 2>&1 | tee $(THROTTLE)/logs/antenna_check.log
	touch $@

# ---------------------------------------------------------------------------
# Stage checks
# ---------------------------------------------------------------------------

# The checks read the stage from its own folder, with run-time copies of
# release 2.0's SRAM views and lane abstract.
THROTTLE_VIEWS := $(addprefix $(THROTTLE_TOP)/views/,sky130_sram_2kbyte_1rw1r_32x512_8.lef \
                  sky130_sram_2kbyte_1rw1r_32x512_8.lib gtc_lane.lef)

$(THROTTLE_TOP)/views/%.lef: $(BASE_2_TOP)/views/%.lef FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || { echo "cp $< $@"; cp $< $@; }

$(THROTTLE_TOP)/views/%.lib: $(BASE_2_TOP)/views/%.lib FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || { echo "cp $< $@"; cp $< $@; }

$(THROTTLE_TOP)/check.inputs: $(THROTTLE_STAGE).odb $(THROTTLE_VIEWS) FORCE
	$(call stamp,$(THROTTLE_STAGE).odb $(THROTTLE_VIEWS) $(BASE_2_LANE)/views/gtc_lane_ss_100C_1v60.lib flow/check.tcl $(TOP_FLOW) $(TOP_SDC),$(LAYOUT_VERSION))

$(THROTTLE_TOP)/check.passed: $(THROTTLE_TOP)/check.inputs
	@mkdir -p $(THROTTLE)/logs
	for mode in func shift; do \
	    $(THROTTLE_ENV) FLOW_RESULTS=$(THROTTLE_TOP) FLOW_BLOCK=gtc_top FLOW_CHECK_STAGE=9_throttle FLOW_CHECK_PLACED=1 \
	        FLOW_CHECK_SDC=constraints/gtc_top_$$mode.sdc \
	        $(LAYOUT) flow/check.tcl 2>&1 | tee $(THROTTLE)/logs/check_$$mode.log || exit 1; \
	done
	touch $@

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

# Streamed and merged as release 2.0's top, with release 2.0's lane
THROTTLE_GDS        := $(THROTTLE_TOP)/views/gtc_top.gds
THROTTLE_LEFS       := $(LANE_LEFS) $(BASE_2_TOP)/views/gtc_lane.lef $(BASE_2_TOP)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
THROTTLE_MACRO_GDS  := $(BASE_2_LANE)/views/gtc_lane.gds $(TOP_SRAM_GDS)

$(THROTTLE_TOP)/gds.inputs: $(THROTTLE_STAGE).odb FORCE
	$(call stamp,$(THROTTLE_STAGE).def $(LANE_CELL_GDS) $(THROTTLE_MACRO_GDS) $(LANE_LYT) $(THROTTLE_LEFS) flow/gtc_top/merge_gds.py,$(STREAM_VERSION))

$(THROTTLE_GDS): $(THROTTLE_TOP)/gds.inputs
	@mkdir -p $(@D) $(THROTTLE)/logs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(LANE_LYT) --output $(THROTTLE_TOP)/klayout.lyt \
	    --lef-files $(THROTTLE_LEFS) --reference-dir $(THROTTLE_TOP)
	GDS_ALLOW_EMPTY='^(gtc_lane|sky130_sram_2kbyte_1rw1r_32x512_8)$$' \
	    $(STREAM) -rd design_name=gtc_top -rd in_def=$(THROTTLE_STAGE).def -rd in_files=$(LANE_CELL_GDS) \
	    -rd seal_file= -rd layer_map= -rd tech_file=$(THROTTLE_TOP)/klayout.lyt -rd out_file=$(THROTTLE_STAGE)_cells.gds \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(THROTTLE)/logs/gds.log
	$(STREAM) -rd in_gds=$(THROTTLE_STAGE)_cells.gds -rd out_gds=$@ -rd cell=gtc_top \
	    -rd macros="$(THROTTLE_MACRO_GDS)" -r flow/gtc_top/merge_gds.py 2>&1 | tee -a $(THROTTLE)/logs/gds.log

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

# The changed nets and the spares used, over the east end of the top
# where the merge, sync and APB clusters lie. The committed copy in
# doc/images is this rule's.
THROTTLE_PICTURE     := doc/images/gtc_top_throttle.png
THROTTLE_PICTURE_BOX := 2600 0 3150 500

$(THROTTLE_TOP)/picture.inputs: $(THROTTLE_STAGE).odb FORCE
	$(call stamp,$(THROTTLE_STAGE).def $(THROTTLE_TOP)/reports/9_throttle.rerouted $(word 2,$(LANE_LEFS)) eco/throttle/use.tsv eco/throttle/picture.py,$(STREAM_VERSION))

$(THROTTLE_PICTURE): $(THROTTLE_TOP)/picture.inputs
	$(STREAM) -rd in_def=$(THROTTLE_STAGE).def -rd lef=$(word 2,$(LANE_LEFS)) -rd use=eco/throttle/use.tsv \
	    -rd nets=$(THROTTLE_TOP)/reports/9_throttle.rerouted -rd box="$(THROTTLE_PICTURE_BOX)" -rd out=$@ \
	    -r eco/throttle/picture.py

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

.PHONY: stage-throttle final-throttle picture-throttle

# The stage reads no patched source, but sign-off judges its netlist
# against the patched sources and their synthesis, so both come with it.
stage-throttle:   $(THROTTLE_STAGE).odb
final-throttle:   $(THROTTLE_TOP)/components.same $(THROTTLE_TOP)/antennas.passed $(THROTTLE_TOP)/check.passed $(THROTTLE_GDS) \
                  $(THROTTLE)/src.patched $(THROTTLE_TOP)/synth/gtc_top.v
picture-throttle: $(THROTTLE_PICTURE)
