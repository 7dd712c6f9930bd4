# ===========================================================================
# rules.mk  Builds of the top level
# ===========================================================================

TOP     ?= build/gtc_top
TOP_RTL ?= rtl/top

# The lane enters as its abstract and slow timing view, and is counted by
# the area of its placed database. The SRAM's views are run-time copies.
TOP_LANE_PLACED ?= $(LANE)/4_4_detail.odb
TOP_LANE_VIEWS  := $(LANE)/views/gtc_lane.lef $(LANE)/views/gtc_lane_ss_100C_1v60.lib

TOP_SDC  := constraints/gtc_top_func.sdc constraints/gtc_top_shift.sdc constraints/gtc_top_ports.sdc
TOP_FLOW := flow/kit.tcl flow/common.tcl flow/scan.tcl flow/top.tcl flow/gtc_top/setup.tcl $(wildcard $(LAYOUT_HOOKS)/*.tcl)
TOP_ENV  := FLOW_RESULTS=$(TOP) FLOW_HOOKS=$(LAYOUT_HOOKS) FLOW_LANE_VIEWS=$(LANE)/views \
            FLOW_LANE_PLACED=$(TOP_LANE_PLACED)

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

TOP_SRAM_DIR     := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
TOP_SRAM_SOURCES := $(TOP_SRAM_DIR)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
                    $(TOP_SRAM_DIR)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
TOP_SRAM_VIEWS   := $(TOP)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(TOP)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib
TOP_VIEWS        := $(TOP_LANE_VIEWS) $(TOP_SRAM_VIEWS) $(TOP)/views/gtc_lane.area
TCL_VERSION      := tclsh $(shell echo 'puts [info patchlevel]' | tclsh)

$(TOP)/sram_views.inputs: FORCE
	$(call stamp,$(TOP_SRAM_SOURCES) flow/kit.tcl flow/top.tcl flow/gtc_top/sram_views.tcl,$(TCL_VERSION))

$(TOP_SRAM_VIEWS) &: $(TOP)/sram_views.inputs
	@mkdir -p $(TOP)/logs
	tclsh flow/gtc_top/sram_views.tcl $(TOP)/views 2>&1 | tee $(TOP)/logs/sram_views.log

$(TOP)/lane_area.inputs: $(TOP_LANE_PLACED) FORCE
	$(call stamp,$(TOP_LANE_PLACED) $(TOP_FLOW) flow/gtc_top/lane_area.tcl,$(LAYOUT_VERSION))

$(TOP)/views/gtc_lane.area: $(TOP)/lane_area.inputs
	@mkdir -p $(TOP)/logs
	$(TOP_ENV) $(LAYOUT) flow/gtc_top/lane_area.tcl 2>&1 | tee $(TOP)/logs/lane_area.log

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The lane is read as a black box, so only its port list counts.
$(TOP)/synth.inputs: FORCE
	$(call stamp,rtl/common/*.sv $(TOP_RTL)/*.sv rtl/lane/gtc_lane.sv $(TOP_SDC) tools/synth.tcl flow/kit.tcl,$(SYNTH_VERSION))

$(TOP)/synth/gtc_top.v: $(TOP)/synth.inputs
	@mkdir -p $(TOP)/logs
	$(SYNTH) gtc_top $(TOP)/synth $(TOP_RTL) 2>&1 | tee $(TOP)/logs/synth.log

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------

# One layout stage: its script, the database it writes, the file it
# starts from and any further inputs
define top_stage
$(TOP)/$(1).inputs: $(TOP)/$(3) $(4) FORCE
	$$(call stamp,$(TOP)/$(3) $(4) $(TOP_FLOW) $(TOP_SDC) flow/gtc_top/$(1).tcl,$(LAYOUT_VERSION))

$(TOP)/$(2).odb: $(TOP)/$(1).inputs
	@mkdir -p $(TOP)/logs
	$(TOP_ENV) $(LAYOUT) flow/gtc_top/$(1).tcl 2>&1 | tee $(TOP)/logs/$(1).log
endef

$(eval $(call top_stage,floorplan,2_floorplan,synth/gtc_top.v,$(TOP_VIEWS)))
$(eval $(call top_stage,pdn,3_pdn,2_floorplan.odb,$(TOP_VIEWS)))
$(eval $(call top_stage,place_global,4_1_global,3_pdn.odb,$(TOP_VIEWS)))
$(eval $(call top_stage,place_scan,4_2_scan,4_1_global.odb,$(TOP_VIEWS)))
$(eval $(call top_stage,place_repair,4_3_repair,4_2_scan.odb,$(TOP_VIEWS)))
$(eval $(call top_stage,place_detail,4_4_detail,4_3_repair.odb,$(TOP_VIEWS)))
$(eval $(call top_stage,route_global,5_1_groute,4_4_detail.odb,$(TOP_VIEWS)))

# ---------------------------------------------------------------------------
# Checks and picture
# ---------------------------------------------------------------------------

# Checks of a saved stage in both modes. Before detailed placement the
# cells are off the rails, so only the grid itself is checked for supplies.
define top_check
$(TOP)/$(1).check.inputs: $(TOP)/$(1).odb FORCE
	$$(call stamp,$(TOP)/$(1).odb $(TOP_VIEWS) flow/check.tcl $(TOP_FLOW) $(TOP_SDC),$(LAYOUT_VERSION))

$(TOP)/$(1).passed: $(TOP)/$(1).check.inputs
	@mkdir -p $(TOP)/logs
	for mode in func shift; do \
	    $(TOP_ENV) FLOW_BLOCK=gtc_top FLOW_CHECK_STAGE=$(1) FLOW_CHECK_PLACED=$(2) \
	        FLOW_CHECK_SDC=constraints/gtc_top_$$$$mode.sdc \
	        $(LAYOUT) flow/check.tcl 2>&1 | tee $(TOP)/logs/check_$(1)_$$$$mode.log || exit 1; \
	done
	touch $$@
endef

$(eval $(call top_check,4_2_scan,0))
$(eval $(call top_check,4_4_detail,1))

$(TOP)/placed.inputs: $(TOP)/4_4_detail.odb FORCE
	$(call stamp,$(TOP)/4_4_detail.def $(TOP_LANE_VIEWS) $(TOP_SRAM_VIEWS) flow/gtc_top/picture.tcl flow/kit.tcl,$(LAYOUT_VERSION))

$(TOP)/placed.png: $(TOP)/placed.inputs
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$(TOP)/4_4_detail.def FLOW_PICTURE_PNG=$@ \
	    FLOW_PICTURE_LEFS="$(filter %.lef,$(TOP_LANE_VIEWS) $(TOP_SRAM_VIEWS))" \
	    $(VIEW) flow/gtc_top/picture.tcl 2>&1 | tee $(TOP)/logs/picture.log

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

.PHONY: synth-top views-top floorplan-top pdn-top place-top groute-top check-top clean-top

synth-top:     $(TOP)/synth/gtc_top.v
views-top:     $(TOP_VIEWS)
floorplan-top: $(TOP)/2_floorplan.odb
pdn-top:       $(TOP)/3_pdn.odb
place-top:     $(TOP)/4_4_detail.passed $(TOP)/placed.png
groute-top:    $(TOP)/5_1_groute.odb
check-top:     $(TOP)/4_2_scan.passed $(TOP)/4_4_detail.passed

clean-top:
	rm -rf $(TOP)
