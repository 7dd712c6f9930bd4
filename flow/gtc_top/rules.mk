# ===========================================================================
# rules.mk  Builds of the top level
# ===========================================================================

TOP     ?= build/gtc_top
TOP_RTL ?= rtl/top

# The lane enters as a run-time copy of its abstract and its own timing
# views, and is counted by the area of its placed database. The SRAM's
# views are run-time copies.
TOP_LANE_PLACED ?= $(LANE)/4_4_detail.odb
TOP_LANE_VIEWS  := $(TOP)/views/gtc_lane.lef $(LANE)/views/gtc_lane_ss_100C_1v60.lib
TOP_LANE_CORNERS := $(LANE)/views/gtc_lane_tt_025C_1v80.lib $(LANE)/views/gtc_lane_ff_n40C_1v95.lib

TOP_SDC  := $(addprefix $(CONSTRAINTS)/,gtc_top_func.sdc gtc_top_shift.sdc gtc_top_ports.sdc)
TOP_FLOW := flow/kit.tcl flow/common.tcl flow/scan.tcl flow/top.tcl flow/gtc_top/setup.tcl $(wildcard $(LAYOUT_HOOKS)/*.tcl)
TOP_ENV  := FLOW_RESULTS=$(TOP) FLOW_HOOKS=$(LAYOUT_HOOKS) FLOW_CONSTRAINTS=$(CONSTRAINTS) FLOW_LANE_VIEWS=$(LANE)/views \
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

$(TOP)/lane_view.inputs: $(LANE)/views/gtc_lane.lef FORCE
	$(call stamp,$(LANE)/views/gtc_lane.lef flow/top.tcl flow/gtc_top/lane_view.tcl,$(TCL_VERSION))

$(TOP)/views/gtc_lane.lef: $(TOP)/lane_view.inputs
	@mkdir -p $(TOP)/logs
	tclsh flow/gtc_top/lane_view.tcl $(LANE)/views/gtc_lane.lef $(TOP)/views 2>&1 | tee $(TOP)/logs/lane_view.log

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
	FLOW_CONSTRAINTS=$(CONSTRAINTS) $(SYNTH) gtc_top $(TOP)/synth $(TOP_RTL) 2>&1 | tee $(TOP)/logs/synth.log

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------

# One layout stage: its script, the database it writes, the file it
# starts from and any further inputs. A later release may give a stage a
# script of its own in TOP_OWN_STAGES, with the further files that the
# stage reads in TOP_OWN_FLOW_<stage>.
TOP_OWN_STAGES ?=
top_script = $(firstword $(wildcard $(addsuffix /$(1).tcl,$(TOP_OWN_STAGES))) flow/gtc_top/$(1).tcl)

define top_stage
$(TOP)/$(1).inputs: $(TOP)/$(3) $(4) FORCE
	$$(call stamp,$(TOP)/$(3) $(4) $(TOP_FLOW) $(TOP_SDC) $(call top_script,$(1)) $(TOP_OWN_FLOW_$(1)),$(LAYOUT_VERSION))

$(TOP)/$(2).odb: $(TOP)/$(1).inputs
	@mkdir -p $(TOP)/logs
	$(TOP_ENV) $(LAYOUT) $(call top_script,$(1)) 2>&1 | tee $(TOP)/logs/$(1).log
endef

$(eval $(call top_stage,floorplan,2_floorplan,synth/gtc_top.v,$(TOP_VIEWS)))
$(eval $(call top_stage,pdn,3_pdn,2_floorplan.odb,$(TOP_VIEWS)))
$(eval $(call top_stage,place_global,4_1_global,3_pdn.odb,$(TOP_VIEWS)))
$(eval $(call top_stage,place_scan,4_2_scan,4_1_global.odb,$(TOP_VIEWS)))
$(eval $(call top_stage,place_repair,4_3_repair,4_2_scan.odb,$(TOP_VIEWS)))
$(eval $(call top_stage,place_detail,4_4_detail,4_3_repair.odb,$(TOP_VIEWS)))

# OpenROAD checks the routed stages for antennas, with the lane's own
# abstract, and extracts the detailed route. The finish buffers the macro
# pins that the check names and repairs slews and loads on these
# parasitics.
TOP_ANTENNA_LEFS := $(LANE)/views/gtc_lane.lef $(filter %.lef,$(TOP_SRAM_VIEWS))
TOP_RC_RULES     := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
TOP_ROUTED_SPEFS := $(TOP)/parasitics/6_2_route_slow.spef $(TOP)/parasitics/6_2_route_fast.spef
VIEW_VERSION     := $(shell openroad -version 2>&1 | head -n 1)

$(TOP)/extract.inputs: $(TOP)/6_2_route.odb FORCE
	$(call stamp,$(TOP)/6_2_route.def $(TOP_ANTENNA_LEFS) $(TOP_RC_RULES).max.calibre $(TOP_RC_RULES).min.calibre flow/kit.tcl flow/gtc_top/extract.tcl,$(VIEW_VERSION))

$(TOP_ROUTED_SPEFS) &: $(TOP)/extract.inputs
	FLOW_EXTRACT_DEF=$(TOP)/6_2_route.def FLOW_EXTRACT_LEFS="$(TOP_ANTENNA_LEFS)" \
	    FLOW_EXTRACT_RULES="$(TOP_RC_RULES).max.calibre $(TOP_RC_RULES).min.calibre" \
	    FLOW_EXTRACT_SPEFS="$(TOP_ROUTED_SPEFS)" \
	    $(VIEW) flow/gtc_top/extract.tcl 2>&1 | tee $(TOP)/logs/extract_6_2_route.log

TOP_FINAL_SPEFS := $(TOP)/parasitics/7_final_slow.spef $(TOP)/parasitics/7_final_fast.spef

$(TOP)/final_extract.inputs: $(TOP)/7_final.odb FORCE
	$(call stamp,$(TOP)/7_final.def $(TOP_ANTENNA_LEFS) $(TOP_RC_RULES).max.calibre $(TOP_RC_RULES).min.calibre flow/kit.tcl flow/gtc_top/extract.tcl,$(VIEW_VERSION))

$(TOP_FINAL_SPEFS) &: $(TOP)/final_extract.inputs
	FLOW_EXTRACT_DEF=$(TOP)/7_final.def FLOW_EXTRACT_LEFS="$(TOP_ANTENNA_LEFS)" \
	    FLOW_EXTRACT_RULES="$(TOP_RC_RULES).max.calibre $(TOP_RC_RULES).min.calibre" \
	    FLOW_EXTRACT_SPEFS="$(TOP_FINAL_SPEFS)" \
	    $(VIEW) flow/gtc_top/extract.tcl 2>&1 | tee $(TOP)/logs/extract_7_final.log

# Stages after placement time both corners, so they read the lanes' fast
# and typical views too.
TOP_CORNER_VIEWS := $(TOP_VIEWS) $(TOP_LANE_CORNERS)

$(eval $(call top_stage,cts,5_cts,4_4_detail.odb,$(TOP_CORNER_VIEWS)))
$(eval $(call top_stage,route_global,6_1_groute,5_cts.odb,$(TOP_CORNER_VIEWS)))
$(eval $(call top_stage,route_detail,6_2_route,6_1_groute.odb,$(TOP_CORNER_VIEWS)))
$(eval $(call top_stage,finish,7_final,6_2_route.odb,$(TOP_CORNER_VIEWS) $(TOP)/reports/6_2_route.antennas $(TOP_ROUTED_SPEFS)))

# One repair round on the finished layout, whose database is the top's
# final one
$(eval $(call top_stage,eco,8_eco,7_final.odb,$(TOP_CORNER_VIEWS) $(TOP_FINAL_SPEFS)))

$(TOP)/antennas.inputs: $(TOP)/6_2_route.odb FORCE
	$(call stamp,$(TOP)/6_2_route.def $(TOP_ANTENNA_LEFS) flow/kit.tcl flow/gtc_top/antenna_check.tcl,$(VIEW_VERSION))

$(TOP)/reports/6_2_route.antennas: $(TOP)/antennas.inputs
	FLOW_ANTENNA_DEF=$(TOP)/6_2_route.def FLOW_ANTENNA_REPORT=$@ FLOW_ANTENNA_LEFS="$(TOP_ANTENNA_LEFS)" \
	    $(VIEW) flow/gtc_top/antenna_check.tcl 2>&1 | tee $(TOP)/logs/antenna_check_6_2_route.log

$(TOP)/final_antennas.inputs: $(TOP)/8_eco.odb FORCE
	$(call stamp,$(TOP)/8_eco.def $(TOP_ANTENNA_LEFS) flow/kit.tcl flow/gtc_top/antenna_check.tcl,$(VIEW_VERSION))

$(TOP)/8_eco.antennas.passed: $(TOP)/final_antennas.inputs
	FLOW_ANTENNA_DEF=$(TOP)/8_eco.def FLOW_ANTENNA_REPORT=$(TOP)/reports/8_eco.antennas \
	    FLOW_ANTENNA_LEFS="$(TOP_ANTENNA_LEFS)" FLOW_ANTENNA_FAIL=1 \
	    $(VIEW) flow/gtc_top/antenna_check.tcl 2>&1 | tee $(TOP)/logs/antenna_check_8_eco.log
	touch $@

# ---------------------------------------------------------------------------
# Checks and picture
# ---------------------------------------------------------------------------

# Checks of a saved stage in both modes. Before detailed placement the
# cells are off the rails, so only the grid itself is checked for supplies.
TOP_CHECK ?= flow/check.tcl

define top_check
$(TOP)/$(1).check.inputs: $(TOP)/$(1).odb FORCE
	$$(call stamp,$(TOP)/$(1).odb $(TOP_VIEWS) $(TOP_CHECK) $(TOP_FLOW) $(TOP_SDC),$(LAYOUT_VERSION))

$(TOP)/$(1).passed: $(TOP)/$(1).check.inputs
	@mkdir -p $(TOP)/logs
	for mode in func shift; do \
	    $(TOP_ENV) FLOW_BLOCK=gtc_top FLOW_CHECK_STAGE=$(1) FLOW_CHECK_PLACED=$(2) \
	        FLOW_CHECK_SDC=$(CONSTRAINTS)/gtc_top_$$$$mode.sdc \
	        $(LAYOUT) $(TOP_CHECK) 2>&1 | tee $(TOP)/logs/check_$(1)_$$$$mode.log || exit 1; \
	done
	touch $$@
endef

$(eval $(call top_check,4_2_scan,0))
$(eval $(call top_check,4_4_detail,1))
$(eval $(call top_check,8_eco,1))

$(TOP)/placed.inputs: $(TOP)/4_4_detail.odb FORCE
	$(call stamp,$(TOP)/4_4_detail.def $(TOP_LANE_VIEWS) $(TOP_SRAM_VIEWS) flow/gtc_top/picture.tcl flow/kit.tcl,$(LAYOUT_VERSION))

$(TOP)/placed.png: $(TOP)/placed.inputs
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$(TOP)/4_4_detail.def FLOW_PICTURE_PNG=$@ \
	    FLOW_PICTURE_LEFS="$(filter %.lef,$(TOP_LANE_VIEWS) $(TOP_SRAM_VIEWS))" \
	    $(VIEW) flow/gtc_top/picture.tcl 2>&1 | tee $(TOP)/logs/picture.log

$(TOP)/reports/summary.txt: $(TOP)/8_eco.odb
	for stage in 5_cts 6_1_groute 6_2_route 7_final 8_eco; do cat $(TOP)/reports/$$stage.rpt; echo; done > $@

$(TOP)/routed.inputs: $(TOP)/8_eco.odb FORCE
	$(call stamp,$(TOP)/8_eco.def $(TOP_LANE_VIEWS) $(TOP_SRAM_VIEWS) flow/gtc_top/picture.tcl flow/kit.tcl,$(LAYOUT_VERSION))

$(TOP)/routed.png: $(TOP)/routed.inputs
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$(TOP)/8_eco.def FLOW_PICTURE_PNG=$@ \
	    FLOW_PICTURE_LEFS="$(filter %.lef,$(TOP_LANE_VIEWS) $(TOP_SRAM_VIEWS))" \
	    $(VIEW) flow/gtc_top/picture.tcl 2>&1 | tee $(TOP)/logs/picture_routed.log

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

# The top is streamed with the kit's cell layouts and its macros left
# empty, and the lanes' and SRAMs' own layouts then fill them. The SRAM's
# layout is read from the kit at run time.
TOP_SRAM_GDS := $(TOP_SRAM_DIR)/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
TOP_LANE_GDS := $(LANE)/views/gtc_lane.gds
TOP_LEFS     := $(LANE_LEFS) $(filter %.lef,$(TOP_LANE_VIEWS) $(TOP_SRAM_VIEWS))

$(TOP)/gds.inputs: $(TOP)/8_eco.odb FORCE
	$(call stamp,$(TOP)/8_eco.def $(LANE_CELL_GDS) $(TOP_SRAM_GDS) $(TOP_LANE_GDS) $(LANE_LYT) $(TOP_LEFS) flow/gtc_top/merge_gds.py,$(STREAM_VERSION))

$(TOP)/views/gtc_top.gds: $(TOP)/gds.inputs
	@mkdir -p $(TOP)/views $(TOP)/logs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(LANE_LYT) --output $(TOP)/klayout.lyt \
	    --lef-files $(TOP_LEFS) --reference-dir $(TOP)
	GDS_ALLOW_EMPTY='^(gtc_lane|sky130_sram_2kbyte_1rw1r_32x512_8)$$' \
	    $(STREAM) -rd design_name=gtc_top -rd in_def=$(TOP)/8_eco.def -rd in_files=$(LANE_CELL_GDS) \
	    -rd seal_file= -rd layer_map= -rd tech_file=$(TOP)/klayout.lyt -rd out_file=$(TOP)/8_eco_cells.gds \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP)/logs/gds.log
	$(STREAM) -rd in_gds=$(TOP)/8_eco_cells.gds -rd out_gds=$@ -rd cell=gtc_top \
	    -rd macros="$(TOP_LANE_GDS) $(TOP_SRAM_GDS)" -r flow/gtc_top/merge_gds.py 2>&1 | tee -a $(TOP)/logs/gds.log

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

.PHONY: synth-top views-top floorplan-top pdn-top place-top cts-top groute-top route-top final-top gds-top check-top clean-top

synth-top:     $(TOP)/synth/gtc_top.v
views-top:     $(TOP_VIEWS)
floorplan-top: $(TOP)/2_floorplan.odb
pdn-top:       $(TOP)/3_pdn.odb
place-top:     $(TOP)/4_4_detail.passed $(TOP)/placed.png
cts-top:       $(TOP)/5_cts.odb
groute-top:    $(TOP)/6_1_groute.odb
route-top:     $(TOP)/6_2_route.odb
final-top:     $(TOP)/8_eco.passed $(TOP)/8_eco.antennas.passed $(TOP)/reports/summary.txt $(TOP)/routed.png
gds-top:       $(TOP)/views/gtc_top.gds
check-top:     $(TOP)/4_2_scan.passed $(TOP)/4_4_detail.passed $(TOP)/8_eco.passed $(TOP)/8_eco.antennas.passed

clean-top:
	rm -rf $(TOP)
