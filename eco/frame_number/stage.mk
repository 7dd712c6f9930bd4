# ===========================================================================
# stage.mk  Frame-number ECO stage on the routed top
# ===========================================================================

FRAME_NUMBER ?= build/frame_number

FRAME_NUMBER_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
                        $(LANE)/views/gtc_lane_ss_100C_1v60.lib \
                        $(TOP)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib

# The cells to add: the fan-in of every new register of the changed
# netlist, cut where the start database has the same function
$(FRAME_NUMBER)/plan.inputs: $(FRAME_NUMBER)/synth/gtc_top.v $(TOP)/8_eco.odb FORCE
	$(call stamp,$(FRAME_NUMBER)/synth/gtc_top.v $(TOP)/8_eco.v $(FRAME_NUMBER_LIBERTY) eco/frame_number/cones.py,python3 $(shell python3 -c 'import sys; print(sys.version.split()[0])'))

$(FRAME_NUMBER)/plan.tcl: $(FRAME_NUMBER)/plan.inputs
	@mkdir -p $(FRAME_NUMBER)/logs
	python3 eco/frame_number/cones.py $(FRAME_NUMBER)/synth/gtc_top.v $(TOP)/8_eco.v \
	    $(addprefix --liberty ,$(FRAME_NUMBER_LIBERTY)) --out $@ 2>&1 | tee $(FRAME_NUMBER)/logs/plan.log

# The stage opens release 1.0's routed database with its views, and writes
# its own database, netlist, parasitics and reports.
$(FRAME_NUMBER)/stage.inputs: $(FRAME_NUMBER)/plan.tcl FORCE
	$(call stamp,$(FRAME_NUMBER)/plan.tcl $(TOP)/8_eco.odb $(TOP)/8_eco_slow.spef $(TOP)/8_eco_fast.spef $(TOP_FLOW) $(TOP_SDC) $(TOP_CORNER_VIEWS) eco/frame_number/stage.tcl,$(LAYOUT_VERSION))

$(FRAME_NUMBER)/9_frame_number.odb: $(FRAME_NUMBER)/stage.inputs
	@mkdir -p $(FRAME_NUMBER)/logs
	$(TOP_ENV) FLOW_ECO_RESULTS=$(FRAME_NUMBER) FLOW_ECO_PLAN=$(FRAME_NUMBER)/plan.tcl \
	    $(LAYOUT) eco/frame_number/stage.tcl 2>&1 | tee $(FRAME_NUMBER)/logs/frame_number.log

$(FRAME_NUMBER)/9_frame_number.def $(FRAME_NUMBER)/9_frame_number.v: $(FRAME_NUMBER)/9_frame_number.odb

.PHONY: eco-frame-number

eco-frame-number: $(FRAME_NUMBER)/9_frame_number.odb

# Picture of the added cells among the start cells, east of the lane row
# where the merge lies. The committed copy in doc/images is this rule's.
FRAME_NUMBER_PICTURE     := doc/images/gtc_top_frame_number.png
FRAME_NUMBER_PICTURE_BOX := 2960 100 3471 420

$(FRAME_NUMBER)/picture.inputs: $(FRAME_NUMBER)/9_frame_number.odb FORCE
	$(call stamp,$(TOP)/8_eco.def $(FRAME_NUMBER)/9_frame_number.def $(word 2,$(LANE_LEFS)) eco/frame_number/picture.py,$(STREAM_VERSION))

$(FRAME_NUMBER_PICTURE): $(FRAME_NUMBER)/picture.inputs
	$(STREAM) -rd start=$(TOP)/8_eco.def -rd eco=$(FRAME_NUMBER)/9_frame_number.def -rd lef=$(word 2,$(LANE_LEFS)) \
	    -rd out=$@ -rd box="$(FRAME_NUMBER_PICTURE_BOX)" -r eco/frame_number/picture.py

.PHONY: picture-frame-number

picture-frame-number: $(FRAME_NUMBER_PICTURE)
