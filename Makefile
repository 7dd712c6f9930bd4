# ===========================================================================
# Makefile  Builds of the comparator's levels
# ===========================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

VIEW := openroad -threads $(FLOW_THREADS) -no_splash -exit

# ---------------------------------------------------------------------------
# Input stamps
# ---------------------------------------------------------------------------

# A stage depends on a stamp that holds the hashes of its inputs and the
# tool's version. The stamp is rewritten only when these change, so a stage
# is redone when the content of an input changes, never for a date alone.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------------------
# Lane partition
# ---------------------------------------------------------------------------

LANE     ?= build/gtc_lane
LANE_RTL ?= rtl/lane

CONSTRAINTS ?= constraints

LANE_SDC  := $(addprefix $(CONSTRAINTS)/,gtc_lane_func.sdc gtc_lane_shift.sdc gtc_lane_ports.sdc)
LANE_FLOW := flow/kit.tcl flow/common.tcl flow/scan.tcl flow/gtc_lane/setup.tcl flow/gtc_lane/back_end.tcl $(wildcard $(LAYOUT_HOOKS)/*.tcl)
LANE_ENV  := FLOW_RESULTS=$(LANE) FLOW_HOOKS=$(LAYOUT_HOOKS) FLOW_CONSTRAINTS=$(CONSTRAINTS)

$(LANE)/synth.inputs: FORCE
	$(call stamp,rtl/common/*.sv $(LANE_RTL)/*.sv $(LANE_SDC) tools/synth.tcl flow/kit.tcl,$(SYNTH_VERSION))

$(LANE)/synth/gtc_lane.v: $(LANE)/synth.inputs
	@mkdir -p $(LANE)/logs
	FLOW_CONSTRAINTS=$(CONSTRAINTS) $(SYNTH) gtc_lane $(LANE)/synth $(LANE_RTL) 2>&1 | tee $(LANE)/logs/synth.log

# One layout stage: its script, the database it writes and the file it
# starts from. A later release may give a stage a script of its own in
# LANE_OWN_STAGES, with the further files that the stage reads in
# LANE_OWN_FLOW_<stage>.
LANE_OWN_STAGES ?=
lane_script = $(firstword $(wildcard $(addsuffix /$(1).tcl,$(LANE_OWN_STAGES))) flow/gtc_lane/$(1).tcl)

define lane_stage
$(LANE)/$(1).inputs: $(LANE)/$(3) FORCE
	$$(call stamp,$(LANE)/$(3) $(LANE_FLOW) $(LANE_SDC) $(call lane_script,$(1)) $(LANE_OWN_FLOW_$(1)),$(LAYOUT_VERSION))

$(LANE)/$(2).odb: $(LANE)/$(1).inputs
	@mkdir -p $(LANE)/logs
	$(LANE_ENV) $(LAYOUT) $(call lane_script,$(1)) 2>&1 | tee $(LANE)/logs/$(1).log
endef

$(eval $(call lane_stage,floorplan,2_floorplan,synth/gtc_lane.v))
$(eval $(call lane_stage,pdn,3_pdn,2_floorplan.odb))
$(eval $(call lane_stage,place_global,4_1_global,3_pdn.odb))
$(eval $(call lane_stage,place_scan,4_2_scan,4_1_global.odb))
$(eval $(call lane_stage,place_repair,4_3_repair,4_2_scan.odb))
$(eval $(call lane_stage,place_detail,4_4_detail,4_3_repair.odb))

# Checks of a saved stage in both modes. Before detailed placement the
# cells are off the rails, so only the grid itself is checked for supplies.
# A later release may name a check script of its own.
LANE_CHECK ?= flow/check.tcl

define lane_check
$(LANE)/$(1).check.inputs: $(LANE)/$(1).odb FORCE
	$$(call stamp,$(LANE)/$(1).odb $(LANE_CHECK) $(LANE_FLOW) $(LANE_SDC),$(LAYOUT_VERSION))

$(LANE)/$(1).passed: $(LANE)/$(1).check.inputs
	@mkdir -p $(LANE)/logs
	for mode in func shift; do \
	    $(LANE_ENV) FLOW_BLOCK=gtc_lane FLOW_CHECK_STAGE=$(1) FLOW_CHECK_PLACED=$(2) \
	        FLOW_CHECK_SDC=$(CONSTRAINTS)/gtc_lane_$$$$mode.sdc \
	        $(LAYOUT) $(LANE_CHECK) 2>&1 | tee $(LANE)/logs/check_$(1)_$$$$mode.log || exit 1; \
	done
	touch $$@
endef

$(eval $(call lane_check,4_2_scan,0))
$(eval $(call lane_check,4_4_detail,1))

$(LANE)/placed.inputs: $(LANE)/4_4_detail.odb FORCE
	$(call stamp,$(LANE)/4_4_detail.def flow/picture.tcl flow/kit.tcl,$(LAYOUT_VERSION))

$(LANE)/placed.png: $(LANE)/placed.inputs
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$(LANE)/4_4_detail.def FLOW_PICTURE_PNG=$@ \
	    $(VIEW) flow/picture.tcl 2>&1 | tee $(LANE)/logs/picture.log

.PHONY: synth-lane floorplan-lane pdn-lane global-lane scan-lane repair-lane place-lane ci-lane early-lane clean-lane

synth-lane:     $(LANE)/synth/gtc_lane.v
floorplan-lane: $(LANE)/2_floorplan.odb
pdn-lane:       $(LANE)/3_pdn.odb
global-lane:    $(LANE)/4_1_global.odb
scan-lane:      $(LANE)/4_2_scan.odb
repair-lane:    $(LANE)/4_3_repair.odb
place-lane:     $(LANE)/4_4_detail.passed $(LANE)/placed.png
ci-lane:        $(LANE)/4_2_scan.passed

# The early sign-off run needs the lane's sign-off configuration, and
# fails without it.
early-lane: $(LANE)/4_4_detail.odb
	@test -f signoff/gtc_lane.toml || { echo "signoff/gtc_lane.toml is missing; the placed lane is $(LANE)/4_4_detail.def"; exit 1; }
	signoff run -j $(FLOW_THREADS) signoff/gtc_lane.toml --early $(LANE)/4_4_detail.def --out build/signoff_early_lane

clean-lane:
	rm -rf $(LANE)

# ---------------------------------------------------------------------------
# Lane clock tree, routing and views
# ---------------------------------------------------------------------------

$(eval $(call lane_stage,cts,5_cts,4_4_detail.odb))
$(eval $(call lane_stage,route_global,6_1_groute,5_cts.odb))
$(eval $(call lane_stage,route_detail,6_2_route,6_1_groute.odb))
$(eval $(call lane_stage,finish,7_final,6_2_route.odb))
$(eval $(call lane_check,7_final,1))

$(LANE)/reports/summary.txt: $(LANE)/7_final.odb
	for stage in 5_cts 6_1_groute 6_2_route 7_final; do cat $(LANE)/reports/$$stage.rpt; echo; done > $@

$(LANE)/routed.inputs: $(LANE)/7_final.odb FORCE
	$(call stamp,$(LANE)/7_final.def flow/picture.tcl flow/kit.tcl,$(LAYOUT_VERSION))

$(LANE)/routed.png: $(LANE)/routed.inputs
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$(LANE)/7_final.def FLOW_PICTURE_PNG=$@ \
	    $(VIEW) flow/picture.tcl 2>&1 | tee $(LANE)/logs/picture_routed.log

# One view of the lane for the top: its abstract, or the timing view of a
# corner, each written in a session of its own
LANE_VIEWS := $(LANE)/views

$(LANE)/views.inputs: $(LANE)/7_final.odb FORCE
	$(call stamp,$(LANE)/7_final.odb $(LANE_FLOW) flow/gtc_lane/abstract.tcl $(CONSTRAINTS)/gtc_lane_view.sdc $(CONSTRAINTS)/gtc_lane_ports.sdc,$(LAYOUT_VERSION))

define lane_view
$(LANE_VIEWS)/$(2): $(LANE)/views.inputs
	@mkdir -p $(LANE)/logs
	$(LANE_ENV) FLOW_VIEW=$(1) $(LAYOUT) flow/gtc_lane/abstract.tcl 2>&1 | tee $(LANE)/logs/view_$(1).log
endef

$(eval $(call lane_view,lef,gtc_lane.lef))
$(eval $(call lane_view,slow,gtc_lane_ss_100C_1v60.lib))
$(eval $(call lane_view,typ,gtc_lane_tt_025C_1v80.lib))
$(eval $(call lane_view,fast,gtc_lane_ff_n40C_1v95.lib))

LANE_ABSTRACT := $(addprefix $(LANE_VIEWS)/,gtc_lane.lef gtc_lane_ss_100C_1v60.lib gtc_lane_tt_025C_1v80.lib gtc_lane_ff_n40C_1v95.lib)

# The layout is streamed from the DEF with the kit's cell layouts. The
# technology file names its LEF files relative to the DEF's folder, so a
# copy of it is made there.
STREAM         := klayout -zz
STREAM_VERSION := $(shell klayout -v 2>&1 | head -n 1)
LANE_CELL_GDS  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
LANE_LYT       := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
LANE_LEFS      := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

$(LANE)/gds.inputs: $(LANE)/7_final.odb FORCE
	$(call stamp,$(LANE)/7_final.def $(LANE_CELL_GDS) $(LANE_LYT) $(LANE_LEFS) flow/gtc_lane/pin_shapes.py,$(STREAM_VERSION))

$(LANE_VIEWS)/gtc_lane.gds: $(LANE)/gds.inputs
	@mkdir -p $(LANE_VIEWS) $(LANE)/logs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(LANE_LYT) --output $(LANE)/klayout.lyt \
	    --lef-files $(LANE_LEFS) --reference-dir $(LANE)
	$(STREAM) -rd design_name=gtc_lane -rd in_def=$(LANE)/7_final.def -rd in_files=$(LANE_CELL_GDS) \
	    -rd seal_file= -rd layer_map= -rd tech_file=$(LANE)/klayout.lyt -rd out_file=$(LANE)/7_final_merged.gds \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LANE)/logs/gds.log
	$(STREAM) -rd in_gds=$(LANE)/7_final_merged.gds -rd out_gds=$@ -rd cell=gtc_lane \
	    -r flow/gtc_lane/pin_shapes.py 2>&1 | tee -a $(LANE)/logs/gds.log

.PHONY: cts-lane groute-lane route-lane final-lane abstract-lane gds-lane views-lane

cts-lane:      $(LANE)/5_cts.odb
groute-lane:   $(LANE)/6_1_groute.odb
route-lane:    $(LANE)/6_2_route.odb
final-lane:    $(LANE)/7_final.passed $(LANE)/reports/summary.txt $(LANE)/routed.png
abstract-lane: $(LANE_ABSTRACT)
gds-lane:      $(LANE_VIEWS)/gtc_lane.gds
views-lane:    abstract-lane gds-lane $(LANE)/reports/summary.txt $(LANE)/routed.png
include scripts/checks.mk
include scripts/flat.mk
include scripts/sim.mk
include scripts/signoff.mk
include flow/gtc_top/rules.mk
include eco/frame_number/build.mk
include eco/variance_floor/build.mk
include base_2/build.mk
include eco/throttle/build.mk
include base_3/build.mk
include eco/launch_hold/build.mk
include scripts/handoff.mk
