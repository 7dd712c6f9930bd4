# ===========================================================================
# stage.mk  Variance-floor ECO stage on the routed lane
# ===========================================================================

VARIANCE_FLOOR_LANE    := $(VARIANCE_FLOOR)/lane
VARIANCE_FLOOR_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
VARIANCE_FLOOR_STAGE   := $(VARIANCE_FLOOR_LANE)/8_variance_floor

# The cells to add and the net to mend, from the changed netlist and the
# netlist of release 1.0's routed lane
$(VARIANCE_FLOOR)/plan.inputs: $(VARIANCE_FLOOR)/synth/gtc_lane.v $(LANE)/7_final.odb FORCE
	$(call stamp,$(VARIANCE_FLOOR)/synth/gtc_lane.v $(LANE)/7_final.v $(VARIANCE_FLOOR_LIBERTY) eco/variance_floor/cones.py eco/frame_number/cones.py,python3 $(shell python3 -c 'import sys; print(sys.version.split()[0])'))

$(VARIANCE_FLOOR)/plan.tcl: $(VARIANCE_FLOOR)/plan.inputs
	@mkdir -p $(VARIANCE_FLOOR)/logs
	python3 eco/variance_floor/cones.py $(VARIANCE_FLOOR)/synth/gtc_lane.v $(LANE)/7_final.v \
	    --liberty $(VARIANCE_FLOOR_LIBERTY) --out $@ 2>&1 | tee $(VARIANCE_FLOOR)/logs/plan.log

# The stage opens release 1.0's routed lane with its extracted wires, and
# writes its own database, netlist, parasitics and reports.
$(VARIANCE_FLOOR)/stage.inputs: $(VARIANCE_FLOOR)/plan.tcl FORCE
	$(call stamp,$(VARIANCE_FLOOR)/plan.tcl $(LANE)/7_final.odb $(LANE)/7_final_slow.spef $(LANE)/7_final_fast.spef $(LANE_FLOW) $(LANE_SDC) eco/variance_floor/stage.tcl,$(LAYOUT_VERSION))

$(VARIANCE_FLOOR_STAGE).odb: $(VARIANCE_FLOOR)/stage.inputs
	@mkdir -p $(VARIANCE_FLOOR)/logs
	$(LANE_ENV) FLOW_ECO_RESULTS=$(VARIANCE_FLOOR_LANE) FLOW_ECO_PLAN=$(VARIANCE_FLOOR)/plan.tcl \
	    $(LAYOUT) eco/variance_floor/stage.tcl 2>&1 | tee $(VARIANCE_FLOOR)/logs/variance_floor.log

$(VARIANCE_FLOOR_STAGE).def $(VARIANCE_FLOOR_STAGE).v $(VARIANCE_FLOOR_STAGE)_slow.spef $(VARIANCE_FLOOR_STAGE)_fast.spef: $(VARIANCE_FLOOR_STAGE).odb

.PHONY: eco-variance-floor

eco-variance-floor: $(VARIANCE_FLOOR_STAGE).odb

# ---------------------------------------------------------------------------
# Stage checks
# ---------------------------------------------------------------------------

VARIANCE_FLOOR_ENV := FLOW_RESULTS=$(VARIANCE_FLOOR_LANE) FLOW_HOOKS=$(LAYOUT_HOOKS)

$(VARIANCE_FLOOR)/check.inputs: $(VARIANCE_FLOOR_STAGE).odb FORCE
	$(call stamp,$(VARIANCE_FLOOR_STAGE).odb flow/check.tcl $(LANE_FLOW) $(LANE_SDC),$(LAYOUT_VERSION))

$(VARIANCE_FLOOR)/check.passed: $(VARIANCE_FLOOR)/check.inputs
	@mkdir -p $(VARIANCE_FLOOR)/logs
	for mode in func shift; do \
	    $(VARIANCE_FLOOR_ENV) FLOW_BLOCK=gtc_lane FLOW_CHECK_STAGE=8_variance_floor FLOW_CHECK_PLACED=1 \
	        FLOW_CHECK_SDC=constraints/gtc_lane_$$mode.sdc \
	        $(LAYOUT) flow/check.tcl 2>&1 | tee $(VARIANCE_FLOOR)/logs/check_$$mode.log || exit 1; \
	done
	touch $@

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# Each view in a session of its own, from the stage's extracted wires. The
# LEF must equal release 1.0's, since release 1.1's top places the lane
# four times as it is.
VARIANCE_FLOOR_VIEWS    := $(VARIANCE_FLOOR_LANE)/views
VARIANCE_FLOOR_ABSTRACT := $(addprefix $(VARIANCE_FLOOR_VIEWS)/,gtc_lane.lef gtc_lane_ss_100C_1v60.lib gtc_lane_tt_025C_1v80.lib gtc_lane_ff_n40C_1v95.lib)

$(VARIANCE_FLOOR)/views.inputs: $(VARIANCE_FLOOR_STAGE).odb FORCE
	$(call stamp,$(VARIANCE_FLOOR_STAGE).odb $(LANE_FLOW) eco/variance_floor/views.tcl constraints/gtc_lane_view.sdc constraints/gtc_lane_ports.sdc,$(LAYOUT_VERSION))

define variance_floor_view
$(VARIANCE_FLOOR_VIEWS)/$(2): $(VARIANCE_FLOOR)/views.inputs
	@mkdir -p $(VARIANCE_FLOOR)/logs
	$(VARIANCE_FLOOR_ENV) FLOW_VIEW=$(1) FLOW_VIEW_STAGE=8_variance_floor \
	    $(LAYOUT) eco/variance_floor/views.tcl 2>&1 | tee $(VARIANCE_FLOOR)/logs/view_$(1).log
endef

$(eval $(call variance_floor_view,lef,gtc_lane.lef))
$(eval $(call variance_floor_view,slow,gtc_lane_ss_100C_1v60.lib))
$(eval $(call variance_floor_view,typ,gtc_lane_tt_025C_1v80.lib))
$(eval $(call variance_floor_view,fast,gtc_lane_ff_n40C_1v95.lib))

$(VARIANCE_FLOOR)/lef.same: $(VARIANCE_FLOOR_VIEWS)/gtc_lane.lef $(LANE_VIEWS)/gtc_lane.lef
	cmp $(LANE_VIEWS)/gtc_lane.lef $(VARIANCE_FLOOR_VIEWS)/gtc_lane.lef
	sha256sum $(LANE_VIEWS)/gtc_lane.lef $(VARIANCE_FLOOR_VIEWS)/gtc_lane.lef | tee $@

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

# The lane as release 1.0's, and the top as release 1.1's cells merged
# with the new lane and the SRAMs
VARIANCE_FLOOR_LANE_GDS := $(VARIANCE_FLOOR_VIEWS)/gtc_lane.gds
VARIANCE_FLOOR_TOP_GDS  := $(VARIANCE_FLOOR)/top/views/gtc_top.gds

$(VARIANCE_FLOOR)/gds.inputs: $(VARIANCE_FLOOR_STAGE).odb FORCE
	$(call stamp,$(VARIANCE_FLOOR_STAGE).def $(LANE_CELL_GDS) $(LANE_LYT) $(LANE_LEFS) flow/gtc_lane/pin_shapes.py,$(STREAM_VERSION))

$(VARIANCE_FLOOR_LANE_GDS): $(VARIANCE_FLOOR)/gds.inputs
	@mkdir -p $(VARIANCE_FLOOR_VIEWS) $(VARIANCE_FLOOR)/logs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(LANE_LYT) --output $(VARIANCE_FLOOR_LANE)/klayout.lyt \
	    --lef-files $(LANE_LEFS) --reference-dir $(VARIANCE_FLOOR_LANE)
	$(STREAM) -rd design_name=gtc_lane -rd in_def=$(VARIANCE_FLOOR_STAGE).def -rd in_files=$(LANE_CELL_GDS) \
	    -rd seal_file= -rd layer_map= -rd tech_file=$(VARIANCE_FLOOR_LANE)/klayout.lyt \
	    -rd out_file=$(VARIANCE_FLOOR_STAGE)_merged.gds \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(VARIANCE_FLOOR)/logs/gds_lane.log
	$(STREAM) -rd in_gds=$(VARIANCE_FLOOR_STAGE)_merged.gds -rd out_gds=$@ -rd cell=gtc_lane \
	    -r flow/gtc_lane/pin_shapes.py 2>&1 | tee -a $(VARIANCE_FLOOR)/logs/gds_lane.log

$(VARIANCE_FLOOR)/top_gds.inputs: $(FRAME_NUMBER_GDS) $(VARIANCE_FLOOR_LANE_GDS) FORCE
	$(call stamp,$(FRAME_NUMBER)/frame_number_cells.gds $(VARIANCE_FLOOR_LANE_GDS) $(TOP_SRAM_GDS) flow/gtc_top/merge_gds.py,$(STREAM_VERSION))

$(VARIANCE_FLOOR_TOP_GDS): $(VARIANCE_FLOOR)/top_gds.inputs
	@mkdir -p $(@D) $(VARIANCE_FLOOR)/logs
	$(STREAM) -rd in_gds=$(FRAME_NUMBER)/frame_number_cells.gds -rd out_gds=$@ -rd cell=gtc_top \
	    -rd macros="$(VARIANCE_FLOOR_LANE_GDS) $(TOP_SRAM_GDS)" -r flow/gtc_top/merge_gds.py 2>&1 | tee $(VARIANCE_FLOOR)/logs/gds_top.log

# Sign-off reads the top's layout from a copy of release 1.1's DEF, since
# its frozen check refuses a start that is the final layout's own file.
VARIANCE_FLOOR_TOP_DEF := $(VARIANCE_FLOOR)/top/gtc_top.def

$(VARIANCE_FLOOR_TOP_DEF): $(FRAME_NUMBER_DEF) FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || { echo "cp $< $@"; cp $< $@; }

.PHONY: views-variance-floor gds-variance-floor final-variance-floor

views-variance-floor: $(VARIANCE_FLOOR_ABSTRACT) $(VARIANCE_FLOOR)/lef.same
gds-variance-floor:   $(VARIANCE_FLOOR_LANE_GDS) $(VARIANCE_FLOOR_TOP_GDS) $(VARIANCE_FLOOR_TOP_DEF)
final-variance-floor: $(VARIANCE_FLOOR)/check.passed views-variance-floor gds-variance-floor

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

# Added cells among the start cells around the detect unit's test step,
# drawn by the frame-number ECO's script. The committed copy in
# doc/images is this rule's.
VARIANCE_FLOOR_PICTURE     := doc/images/gtc_lane_variance_floor.png
VARIANCE_FLOOR_PICTURE_BOX := 40 340 250 471

$(VARIANCE_FLOOR)/picture.inputs: $(VARIANCE_FLOOR_STAGE).odb FORCE
	$(call stamp,$(LANE)/7_final.def $(VARIANCE_FLOOR_STAGE).def $(word 2,$(LANE_LEFS)) eco/frame_number/picture.py,$(STREAM_VERSION))

$(VARIANCE_FLOOR_PICTURE): $(VARIANCE_FLOOR)/picture.inputs
	$(STREAM) -rd start=$(LANE)/7_final.def -rd eco=$(VARIANCE_FLOOR_STAGE).def -rd lef=$(word 2,$(LANE_LEFS)) \
	    -rd out=$@ -rd box="$(VARIANCE_FLOOR_PICTURE_BOX)" -r eco/frame_number/picture.py

.PHONY: picture-variance-floor

picture-variance-floor: $(VARIANCE_FLOOR_PICTURE)
