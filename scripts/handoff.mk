# ===========================================================================
# handoff.mk  Hand-off views of both levels
# ===========================================================================

HANDOFF     ?= build/handoff
HANDOFF_3.0 ?= build/handoff_3.0
HANDOFF_2.2 ?= build/handoff_2.2
HANDOFF_2.1 ?= build/handoff_2.1
HANDOFF_2.0 ?= build/handoff_2.0
HANDOFF_1.2 ?= build/handoff_1.2
HANDOFF_1.1 ?= build/handoff_1.1
HANDOFF_1.0 ?= build/handoff_1.0

HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# ---------------------------------------------------------------------------
# Releases
# ---------------------------------------------------------------------------

# Release 1.1 is the frame-number ECO of release 1.0's top, with the same
# lane. Release 1.2 is release 1.1's top as it is, with the variance-floor
# ECO of the lane, whose abstract equals 1.0's. Each release names its
# folder, the lane's views and final netlist, the top's final database
# and DEF, the stages that wrote the top's netlist and GDS, the settings
# and views that the layout tool reads, the checks that its databases
# passed and the sign-off runs that the manifest reads. Release 2.0 is
# both levels of build/base_2, and release 2.1 is 2.0's lane with the
# throttle's metal change of 2.0's top. Release 3.0 is both levels of
# build/base_3, the 83.33 MHz grade, with constraints of its own. Releases
# 2.2 and 3.1 are the metal changes of the held launch gates on the tops
# of 2.1 and 3.0, with their lanes, and 3.1 takes build/handoff.
HANDOFF_RELEASES := 1.0 1.1 1.2 2.0 2.1 2.2 3.0 3.1

HANDOFF_FOLDER.1.0        := $(HANDOFF_1.0)
HANDOFF_LANE.1.0          := $(LANE)
HANDOFF_LANE_VIEWS.1.0    := $(LANE_VIEWS)
HANDOFF_LANE_NETLIST.1.0  := $(LANE)/7_final.v
HANDOFF_LANE_DB.1.0       := $(LANE)/7_final.odb
HANDOFF_LANE_STAMP.1.0    := $(LANE)/finish.inputs
HANDOFF_DB.1.0            := $(TOP)/8_eco.odb
HANDOFF_DEF.1.0           := $(TOP)/8_eco.def
HANDOFF_NETLIST.1.0       := $(TOP)/8_eco.v
HANDOFF_NETLIST_STAMP.1.0 := $(TOP)/eco.inputs
HANDOFF_GDS.1.0           := $(TOP)/views/gtc_top.gds
HANDOFF_GDS_STAMP.1.0     := $(TOP)/gds.inputs
HANDOFF_ENV.1.0           := $(TOP_ENV)
HANDOFF_VIEWS.1.0         := $(TOP_CORNER_VIEWS)
HANDOFF_EXTRACT_LEFS.1.0  := $(TOP_ANTENNA_LEFS)
HANDOFF_CHECKS.1.0        := $(LANE)/7_final.passed $(TOP)/8_eco.passed $(TOP)/8_eco.antennas.passed

HANDOFF_FOLDER.1.1        := $(HANDOFF_1.1)
HANDOFF_LANE.1.1          := $(LANE)
HANDOFF_LANE_VIEWS.1.1    := $(LANE_VIEWS)
HANDOFF_LANE_NETLIST.1.1  := $(LANE)/7_final.v
HANDOFF_LANE_DB.1.1       := $(LANE)/7_final.odb
HANDOFF_LANE_STAMP.1.1    := $(LANE)/finish.inputs
HANDOFF_DB.1.1            := $(FRAME_NUMBER_DB)
HANDOFF_DEF.1.1           := $(FRAME_NUMBER_DEF)
HANDOFF_NETLIST.1.1       := $(FRAME_NUMBER)/9_frame_number.v
HANDOFF_NETLIST_STAMP.1.1 := $(FRAME_NUMBER)/stage.inputs
HANDOFF_GDS.1.1           := $(FRAME_NUMBER_GDS)
HANDOFF_GDS_STAMP.1.1     := $(FRAME_NUMBER)/gds.inputs
HANDOFF_ENV.1.1           := $(FRAME_NUMBER_ENV)
HANDOFF_VIEWS.1.1         := $(FRAME_NUMBER_VIEWS) $(LANE)/views/gtc_lane_ss_100C_1v60.lib $(TOP_LANE_CORNERS)
HANDOFF_EXTRACT_LEFS.1.1  := $(TOP_ANTENNA_LEFS)
HANDOFF_CHECKS.1.1        := $(LANE)/7_final.passed $(FRAME_NUMBER)/check.passed $(FRAME_NUMBER)/antennas.passed

HANDOFF_FOLDER.1.2        := $(HANDOFF_1.2)
HANDOFF_LANE.1.2          := $(VARIANCE_FLOOR)
HANDOFF_LANE_VIEWS.1.2    := $(VARIANCE_FLOOR_VIEWS)
HANDOFF_LANE_NETLIST.1.2  := $(VARIANCE_FLOOR_STAGE).v
HANDOFF_LANE_DB.1.2       := $(VARIANCE_FLOOR_STAGE).odb
HANDOFF_LANE_STAMP.1.2    := $(VARIANCE_FLOOR)/stage.inputs
HANDOFF_DB.1.2            := $(FRAME_NUMBER_DB)
HANDOFF_DEF.1.2           := $(FRAME_NUMBER_DEF)
HANDOFF_NETLIST.1.2       := $(FRAME_NUMBER)/9_frame_number.v
HANDOFF_NETLIST_STAMP.1.2 := $(FRAME_NUMBER)/stage.inputs
HANDOFF_GDS.1.2           := $(VARIANCE_FLOOR_TOP_GDS)
HANDOFF_GDS_STAMP.1.2     := $(VARIANCE_FLOOR)/top_gds.inputs
HANDOFF_ENV.1.2           := FLOW_RESULTS=$(FRAME_NUMBER) FLOW_HOOKS=$(LAYOUT_HOOKS) FLOW_LANE_VIEWS=$(VARIANCE_FLOOR_VIEWS) \
                             FLOW_LANE_PLACED=$(TOP_LANE_PLACED)
HANDOFF_VIEWS.1.2         := $(FRAME_NUMBER_VIEWS) $(foreach corner,$(HANDOFF_CORNERS),$(VARIANCE_FLOOR_VIEWS)/gtc_lane_$(corner).lib)
HANDOFF_EXTRACT_LEFS.1.2  := $(VARIANCE_FLOOR_VIEWS)/gtc_lane.lef $(filter %.lef,$(TOP_SRAM_VIEWS))
HANDOFF_CHECKS.1.2        := $(VARIANCE_FLOOR)/check.passed $(VARIANCE_FLOOR)/lef.same check-release-1.1 \
                             $(FRAME_NUMBER)/check.passed $(FRAME_NUMBER)/antennas.passed

HANDOFF_FOLDER.2.0        := $(HANDOFF_2.0)
HANDOFF_LANE.2.0          := $(BASE_2_LANE)
HANDOFF_LANE_VIEWS.2.0    := $(BASE_2_LANE)/views
HANDOFF_LANE_NETLIST.2.0  := $(BASE_2_LANE)/7_final.v
HANDOFF_LANE_DB.2.0       := $(BASE_2_LANE)/7_final.odb
HANDOFF_LANE_STAMP.2.0    := $(BASE_2_LANE)/finish.inputs
HANDOFF_DB.2.0            := $(BASE_2_TOP)/8_eco.odb
HANDOFF_DEF.2.0           := $(BASE_2_TOP)/8_eco.def
HANDOFF_NETLIST.2.0       := $(BASE_2_TOP)/8_eco.v
HANDOFF_NETLIST_STAMP.2.0 := $(BASE_2_TOP)/eco.inputs
HANDOFF_GDS.2.0           := $(BASE_2_TOP)/views/gtc_top.gds
HANDOFF_GDS_STAMP.2.0     := $(BASE_2_TOP)/gds.inputs
HANDOFF_ENV.2.0           := FLOW_RESULTS=$(BASE_2_TOP) FLOW_HOOKS=$(LAYOUT_HOOKS) FLOW_LANE_VIEWS=$(BASE_2_LANE)/views \
                             FLOW_LANE_PLACED=$(BASE_2_LANE)/4_4_detail.odb
HANDOFF_VIEWS.2.0         := $(patsubst $(TOP)/%,$(BASE_2_TOP)/%,$(TOP_SRAM_VIEWS) $(TOP)/views/gtc_lane.lef) \
                             $(foreach corner,$(HANDOFF_CORNERS),$(BASE_2_LANE)/views/gtc_lane_$(corner).lib)
HANDOFF_EXTRACT_LEFS.2.0  := $(BASE_2_LANE)/views/gtc_lane.lef $(patsubst $(TOP)/%,$(BASE_2_TOP)/%,$(filter %.lef,$(TOP_SRAM_VIEWS)))
HANDOFF_CHECKS.2.0        := $(BASE_2_LANE)/7_final.passed $(BASE_2_TOP)/8_eco.passed $(BASE_2_TOP)/8_eco.antennas.passed

HANDOFF_FOLDER.2.1        := $(HANDOFF_2.1)
HANDOFF_LANE.2.1          := $(BASE_2_LANE)
HANDOFF_LANE_VIEWS.2.1    := $(BASE_2_LANE)/views
HANDOFF_LANE_NETLIST.2.1  := $(BASE_2_LANE)/7_final.v
HANDOFF_LANE_DB.2.1       := $(BASE_2_LANE)/7_final.odb
HANDOFF_LANE_STAMP.2.1    := $(BASE_2_LANE)/finish.inputs
HANDOFF_DB.2.1            := $(THROTTLE_STAGE).odb
HANDOFF_DEF.2.1           := $(THROTTLE_STAGE).def
HANDOFF_NETLIST.2.1       := $(THROTTLE_STAGE).v
HANDOFF_NETLIST_STAMP.2.1 := $(THROTTLE_TOP)/stage.inputs
HANDOFF_GDS.2.1           := $(THROTTLE_GDS)
HANDOFF_GDS_STAMP.2.1     := $(THROTTLE_TOP)/gds.inputs
HANDOFF_ENV.2.1           := FLOW_RESULTS=$(THROTTLE_TOP) FLOW_HOOKS=$(LAYOUT_HOOKS) FLOW_LANE_VIEWS=$(BASE_2_LANE)/views \
                             FLOW_LANE_PLACED=$(BASE_2_LANE)/4_4_detail.odb
HANDOFF_VIEWS.2.1         := $(THROTTLE_VIEWS) $(foreach corner,$(HANDOFF_CORNERS),$(BASE_2_LANE)/views/gtc_lane_$(corner).lib)
HANDOFF_EXTRACT_LEFS.2.1  := $(BASE_2_LANE)/views/gtc_lane.lef $(filter %.lef,$(THROTTLE_VIEWS))
HANDOFF_CHECKS.2.1        := $(BASE_2_LANE)/7_final.passed $(THROTTLE_TOP)/components.same $(THROTTLE_TOP)/check.passed \
                             $(THROTTLE_TOP)/antennas.passed check-release-2.0

HANDOFF_FOLDER.3.0        := $(HANDOFF_3.0)
HANDOFF_LANE.3.0          := $(BASE_3_LANE)
HANDOFF_LANE_VIEWS.3.0    := $(BASE_3_LANE)/views
HANDOFF_LANE_NETLIST.3.0  := $(BASE_3_LANE)/7_final.v
HANDOFF_LANE_DB.3.0       := $(BASE_3_LANE)/7_final.odb
HANDOFF_LANE_STAMP.3.0    := $(BASE_3_LANE)/finish.inputs
HANDOFF_LANE_SDC.3.0      := $(addprefix $(BASE_3_CONSTRAINTS)/,gtc_lane_func.sdc gtc_lane_shift.sdc gtc_lane_ports.sdc)
HANDOFF_DB.3.0            := $(BASE_3_TOP)/8_eco.odb
HANDOFF_DEF.3.0           := $(BASE_3_TOP)/8_eco.def
HANDOFF_NETLIST.3.0       := $(BASE_3_TOP)/8_eco.v
HANDOFF_NETLIST_STAMP.3.0 := $(BASE_3_TOP)/eco.inputs
HANDOFF_GDS.3.0           := $(BASE_3_TOP)/views/gtc_top.gds
HANDOFF_GDS_STAMP.3.0     := $(BASE_3_TOP)/gds.inputs
HANDOFF_TOP_SDC.3.0       := $(addprefix $(BASE_3_CONSTRAINTS)/,gtc_top_func.sdc gtc_top_shift.sdc gtc_top_ports.sdc)
HANDOFF_ENV.3.0           := FLOW_RESULTS=$(BASE_3_TOP) FLOW_HOOKS=$(LAYOUT_HOOKS) FLOW_CONSTRAINTS=$(BASE_3_CONSTRAINTS) \
                             FLOW_LANE_VIEWS=$(BASE_3_LANE)/views FLOW_LANE_PLACED=$(BASE_3_LANE)/4_4_detail.odb
HANDOFF_VIEWS.3.0         := $(patsubst $(TOP)/%,$(BASE_3_TOP)/%,$(TOP_SRAM_VIEWS) $(TOP)/views/gtc_lane.lef) \
                             $(foreach corner,$(HANDOFF_CORNERS),$(BASE_3_LANE)/views/gtc_lane_$(corner).lib)
HANDOFF_EXTRACT_LEFS.3.0  := $(BASE_3_LANE)/views/gtc_lane.lef $(patsubst $(TOP)/%,$(BASE_3_TOP)/%,$(filter %.lef,$(TOP_SRAM_VIEWS)))
HANDOFF_CHECKS.3.0        := $(BASE_3_LANE)/7_final.passed $(BASE_3_TOP)/8_eco.passed $(BASE_3_TOP)/8_eco.antennas.passed \
                             handoff-settled-3.0

HANDOFF_FOLDER.2.2        := $(HANDOFF_2.2)
HANDOFF_LANE.2.2          := $(BASE_2_LANE)
HANDOFF_LANE_VIEWS.2.2    := $(BASE_2_LANE)/views
HANDOFF_LANE_NETLIST.2.2  := $(BASE_2_LANE)/7_final.v
HANDOFF_LANE_DB.2.2       := $(BASE_2_LANE)/7_final.odb
HANDOFF_LANE_STAMP.2.2    := $(BASE_2_LANE)/finish.inputs
HANDOFF_DB.2.2            := $(HOLD_2.2_STAGE).odb
HANDOFF_DEF.2.2           := $(HOLD_2.2_STAGE).def
HANDOFF_NETLIST.2.2       := $(HOLD_2.2_STAGE).v
HANDOFF_NETLIST_STAMP.2.2 := $(HOLD_2.2_TOP)/stage.inputs
HANDOFF_GDS.2.2           := $(HOLD_2.2_GDS)
HANDOFF_GDS_STAMP.2.2     := $(HOLD_2.2_TOP)/gds.inputs
HANDOFF_ENV.2.2           := FLOW_RESULTS=$(HOLD_2.2_TOP) FLOW_HOOKS=$(LAYOUT_HOOKS) FLOW_LANE_VIEWS=$(BASE_2_LANE)/views \
                             FLOW_LANE_PLACED=$(BASE_2_LANE)/4_4_detail.odb
HANDOFF_VIEWS.2.2         := $(HOLD_2.2_VIEWS) $(foreach corner,$(HANDOFF_CORNERS),$(BASE_2_LANE)/views/gtc_lane_$(corner).lib)
HANDOFF_EXTRACT_LEFS.2.2  := $(BASE_2_LANE)/views/gtc_lane.lef $(filter %.lef,$(HOLD_2.2_VIEWS))
HANDOFF_CHECKS.2.2        := $(BASE_2_LANE)/7_final.passed $(HOLD_2.2_TOP)/components.same $(HOLD_2.2_TOP)/check.passed \
                             $(HOLD_2.2_TOP)/antennas.passed check-release-2.1

HANDOFF_FOLDER.3.1        := $(HANDOFF)
HANDOFF_LANE.3.1          := $(BASE_3_LANE)
HANDOFF_LANE_VIEWS.3.1    := $(BASE_3_LANE)/views
HANDOFF_LANE_NETLIST.3.1  := $(BASE_3_LANE)/7_final.v
HANDOFF_LANE_DB.3.1       := $(BASE_3_LANE)/7_final.odb
HANDOFF_LANE_STAMP.3.1    := $(BASE_3_LANE)/finish.inputs
HANDOFF_LANE_SDC.3.1      := $(HANDOFF_LANE_SDC.3.0)
HANDOFF_DB.3.1            := $(HOLD_3.1_STAGE).odb
HANDOFF_DEF.3.1           := $(HOLD_3.1_STAGE).def
HANDOFF_NETLIST.3.1       := $(HOLD_3.1_STAGE).v
HANDOFF_NETLIST_STAMP.3.1 := $(HOLD_3.1_TOP)/stage.inputs
HANDOFF_GDS.3.1           := $(HOLD_3.1_GDS)
HANDOFF_GDS_STAMP.3.1     := $(HOLD_3.1_TOP)/gds.inputs
HANDOFF_TOP_SDC.3.1       := $(HANDOFF_TOP_SDC.3.0)
HANDOFF_ENV.3.1           := FLOW_RESULTS=$(HOLD_3.1_TOP) FLOW_HOOKS=$(LAYOUT_HOOKS) FLOW_CONSTRAINTS=$(BASE_3_CONSTRAINTS) \
                             FLOW_LANE_VIEWS=$(BASE_3_LANE)/views FLOW_LANE_PLACED=$(BASE_3_LANE)/4_4_detail.odb
HANDOFF_VIEWS.3.1         := $(HOLD_3.1_VIEWS) $(foreach corner,$(HANDOFF_CORNERS),$(BASE_3_LANE)/views/gtc_lane_$(corner).lib)
HANDOFF_EXTRACT_LEFS.3.1  := $(BASE_3_LANE)/views/gtc_lane.lef $(filter %.lef,$(HOLD_3.1_VIEWS))
HANDOFF_CHECKS.3.1        := $(BASE_3_LANE)/7_final.passed $(HOLD_3.1_TOP)/components.same $(HOLD_3.1_TOP)/check.passed \
                             $(HOLD_3.1_TOP)/antennas.passed check-release-3.0

# The releases at 75 MHz hand over the constraints in constraints/.
$(foreach release,$(HANDOFF_RELEASES), \
    $(eval HANDOFF_LANE_SDC.$(release) ?= $(LANE_SDC)) \
    $(eval HANDOFF_TOP_SDC.$(release) ?= $(TOP_SDC)))

# This make has no rules for build/base_3 and can't tell a database that
# was rewritten after its checks. While release 3.0 is laid out again,
# its hand-off fails as its own checks do, and also while a final
# database is newer than the check that passed it.
.PHONY: handoff-settled-3.0

handoff-settled-3.0:
	@$(BASE_3_TOP_SETTLED)
	@for pair in $(BASE_3_LANE_FINAL):$(BASE_3_LANE)/7_final.passed $(BASE_3_TOP_FINAL):$(BASE_3_TOP)/8_eco.passed \
	             $(BASE_3_TOP_FINAL):$(BASE_3_TOP)/8_eco.antennas.passed; do \
	    test ! $${pair%%:*} -nt $${pair#*:} || { echo "$${pair%%:*} is newer than $${pair#*:}"; exit 1; }; \
	done

# Releases 1.0 and 1.1 were handed over together after run R2, so both
# read the three runs of that release run.
HANDOFF_RUNS.1.0 := gtc_lane gtc_top gtc_top_frame_number
HANDOFF_RUNS.1.1 := gtc_lane gtc_top gtc_top_frame_number
HANDOFF_RUNS.1.2 := gtc_lane_variance_floor gtc_top_variance_floor
HANDOFF_RUNS.2.0 := gtc_lane_base_2 gtc_top_base_2
HANDOFF_RUNS.2.1 := gtc_lane_base_2 gtc_top_throttle
HANDOFF_RUNS.3.0 := gtc_lane_base_3 gtc_top_base_3
HANDOFF_RUNS.2.2 := gtc_lane_base_2 gtc_top_hold
HANDOFF_RUNS.3.1 := gtc_lane_base_3 gtc_top_base_3_hold

# Each entry tells the manifest how a file came about: copied or made,
# the file it comes from and the input stamp of the stage that wrote that.
$(foreach release,$(HANDOFF_RELEASES),$(eval HANDOFF_ENTRIES.$(release) :=))

# A copy of a file that a stage writes, taken once the stage is done. A
# side file of a stage names the stage's own target last. The file is
# tested, since a stage can leave a side file unwritten, and copied again
# whenever its content differs, as the stamps do, never for a date alone.
define handoff_copy
HANDOFF_ENTRIES.$(1) += copy|$(2)|$(3)|$(4)

$(2): $(or $(5),$(3)) FORCE
	@test -s $(3) || { echo "hand-off input $(3) is missing or empty"; exit 1; }
	@mkdir -p $$(@D)
	@cmp -s $(3) $$@ || { echo "cp $(3) $$@"; cp $(3) $$@; }
endef

# ---------------------------------------------------------------------------
# Lane
# ---------------------------------------------------------------------------

define handoff_lane
$(eval $(call handoff_copy,$(1),$(2)/gtc_lane.gds,$(HANDOFF_LANE_VIEWS.$(1))/gtc_lane.gds,$(HANDOFF_LANE.$(1))/gds.inputs))
$(eval $(call handoff_copy,$(1),$(2)/gtc_lane.lef,$(HANDOFF_LANE_VIEWS.$(1))/gtc_lane.lef,$(HANDOFF_LANE.$(1))/views.inputs))
$(eval $(call handoff_copy,$(1),$(2)/gtc_lane.v,$(HANDOFF_LANE_NETLIST.$(1)),$(HANDOFF_LANE_STAMP.$(1)),$(HANDOFF_LANE_DB.$(1))))
$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_copy,$(1),$(2)/gtc_lane_$(corner).lib,$(HANDOFF_LANE_VIEWS.$(1))/gtc_lane_$(corner).lib,$(HANDOFF_LANE.$(1))/views.inputs)) \
    $(eval $(call handoff_copy,$(1),$(2)/gtc_lane_$(corner).spef,$(HANDOFF_LANE_VIEWS.$(1))/gtc_lane_$(corner).spef,$(HANDOFF_LANE.$(1))/views.inputs,$(HANDOFF_LANE_VIEWS.$(1))/gtc_lane_$(corner).lib)))
$(foreach file,$(HANDOFF_LANE_SDC.$(1)),$(eval $(call handoff_copy,$(1),$(2)/$(notdir $(file)),$(file),-)))
endef

$(foreach release,$(HANDOFF_RELEASES),$(call handoff_lane,$(release),$(HANDOFF_FOLDER.$(release))/gtc_lane))

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------

define handoff_top_copies
$(eval $(call handoff_copy,$(1),$(2)/gtc_top.gds,$(HANDOFF_GDS.$(1)),$(HANDOFF_GDS_STAMP.$(1))))
$(eval $(call handoff_copy,$(1),$(2)/gtc_top.v,$(HANDOFF_NETLIST.$(1)),$(HANDOFF_NETLIST_STAMP.$(1)),$(HANDOFF_DB.$(1))))
$(foreach file,$(HANDOFF_TOP_SDC.$(1)),$(eval $(call handoff_copy,$(1),$(2)/$(notdir $(file)),$(file),-)))
endef

$(foreach release,$(HANDOFF_RELEASES),$(call handoff_top_copies,$(release),$(HANDOFF_FOLDER.$(release))/gtc_top))

# The top's final layout is extracted by OpenROAD at each corner, as the
# finish and the repair round read it, with the nominal rules added for
# the typical corner.
HANDOFF_TOP_RULES := $(TOP_RC_RULES).max.calibre $(TOP_RC_RULES).nom.calibre $(TOP_RC_RULES).min.calibre

handoff_spefs = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_FOLDER.$(1))/gtc_top/gtc_top_$(corner).spef)

define handoff_top_extract
HANDOFF_ENTRIES.$(1) += $(foreach spef,$(call handoff_spefs,$(1)),made|$(spef)|$(HANDOFF_DEF.$(1))|$(2)/top_extract.inputs)

$(2)/top_extract.inputs: $(HANDOFF_DB.$(1)) FORCE
	$$(call stamp,$(HANDOFF_DEF.$(1)) $(HANDOFF_EXTRACT_LEFS.$(1)) $(HANDOFF_TOP_RULES) flow/kit.tcl flow/gtc_top/extract.tcl,$(VIEW_VERSION))

$(call handoff_spefs,$(1)) &: $(2)/top_extract.inputs
	@mkdir -p $(HANDOFF_FOLDER.$(1))/gtc_top
	FLOW_EXTRACT_DEF=$(HANDOFF_DEF.$(1)) FLOW_EXTRACT_LEFS="$(HANDOFF_EXTRACT_LEFS.$(1))" \
	    FLOW_EXTRACT_RULES="$(HANDOFF_TOP_RULES)" FLOW_EXTRACT_SPEFS="$(call handoff_spefs,$(1))" \
	    $(VIEW) flow/gtc_top/extract.tcl 2>&1 | tee $(2)/extract.log
	@for spef in $(call handoff_spefs,$(1)); do test -s $$$$spef || { echo "$$$$spef was not written"; exit 1; }; done
endef

$(foreach release,$(HANDOFF_RELEASES),$(eval $(call handoff_top_extract,$(release),$(HANDOFF_FOLDER.$(release))/work)))

# The abstract and the timing views are written from the final DEF, each
# in a session of its own.
define handoff_top_stamp
$(2)/top_views.inputs: $(HANDOFF_DB.$(1)) $(HANDOFF_VIEWS.$(1)) FORCE
	$$(call stamp,$(HANDOFF_DEF.$(1)) $(HANDOFF_VIEWS.$(1)) $(TOP_FLOW) $(HANDOFF_TOP_SDC.$(1)) flow/gtc_top/handoff.tcl,$(LAYOUT_VERSION))
endef

define handoff_top_view
HANDOFF_ENTRIES.$(1) += made|$(HANDOFF_FOLDER.$(1))/gtc_top/$(3)|$(HANDOFF_DEF.$(1))|$(HANDOFF_FOLDER.$(1))/work/top_views.inputs

$(HANDOFF_FOLDER.$(1))/gtc_top/$(3): $(HANDOFF_FOLDER.$(1))/work/top_views.inputs $(4)
	@mkdir -p $(HANDOFF_FOLDER.$(1))/gtc_top
	$(HANDOFF_ENV.$(1)) FLOW_VIEW=$(2) FLOW_VIEW_DEF=$(HANDOFF_DEF.$(1)) FLOW_VIEW_SPEF=$(4) FLOW_VIEW_OUT=$$@ \
	    $(LAYOUT) flow/gtc_top/handoff.tcl 2>&1 | tee $(HANDOFF_FOLDER.$(1))/work/view_$(2).log
	@test -s $$@ || { echo "$$@ was not written"; exit 1; }
endef

$(foreach release,$(HANDOFF_RELEASES), \
    $(eval $(call handoff_top_stamp,$(release),$(HANDOFF_FOLDER.$(release))/work)) \
    $(eval $(call handoff_top_view,$(release),lef,gtc_top.lef,)) \
    $(eval $(call handoff_top_view,$(release),slow,gtc_top_ss_100C_1v60.lib,$(HANDOFF_FOLDER.$(release))/gtc_top/gtc_top_ss_100C_1v60.spef)) \
    $(eval $(call handoff_top_view,$(release),typ,gtc_top_tt_025C_1v80.lib,$(HANDOFF_FOLDER.$(release))/gtc_top/gtc_top_tt_025C_1v80.spef)) \
    $(eval $(call handoff_top_view,$(release),fast,gtc_top_ff_n40C_1v95.lib,$(HANDOFF_FOLDER.$(release))/gtc_top/gtc_top_ff_n40C_1v95.spef)))

# ---------------------------------------------------------------------------
# Manifest
# ---------------------------------------------------------------------------

# Only databases that passed their final checks are handed over. The
# manifest is written on every call, since the checkout may have changed,
# and removed before the first file is touched, so that a run that stops
# halfway leaves none behind.
handoff_files = $(foreach entry,$(HANDOFF_ENTRIES.$(1)),$(word 2,$(subst |, ,$(entry))))

define handoff_manifest
$(call handoff_files,$(1)) $(2)/work/top_extract.inputs $(2)/work/top_views.inputs: | handoff-start-$(1)

handoff-start-$(1):
	@rm -f $(2)/MANIFEST.txt

$(2)/MANIFEST.txt: $(call handoff_files,$(1)) $(HANDOFF_CHECKS.$(1)) FORCE
	@python3 scripts/handoff_manifest.py --out $$@ --root $(2) --signoff $(SIGNOFF_OUT) \
	    $(foreach run,$(HANDOFF_RUNS.$(1)),--run $(run)) \
	    --level $(2)/gtc_lane --level $(2)/gtc_top $(foreach entry,$(HANDOFF_ENTRIES.$(1)),'$(entry)')

.PHONY: handoff-start-$(1)
endef

$(foreach release,$(HANDOFF_RELEASES),$(eval $(call handoff_manifest,$(release),$(HANDOFF_FOLDER.$(release)))))

.PHONY: handoff handoff-3.0 handoff-2.2 handoff-2.1 handoff-2.0 handoff-1.2 handoff-1.1 handoff-1.0 clean-handoff \
        clean-handoff-3.0 clean-handoff-2.2 clean-handoff-2.1 clean-handoff-2.0 clean-handoff-1.2 clean-handoff-1.1 \
        clean-handoff-1.0

handoff:     $(HANDOFF)/MANIFEST.txt
handoff-3.0: $(HANDOFF_3.0)/MANIFEST.txt
handoff-2.2: $(HANDOFF_2.2)/MANIFEST.txt
handoff-2.1: $(HANDOFF_2.1)/MANIFEST.txt
handoff-2.0: $(HANDOFF_2.0)/MANIFEST.txt
handoff-1.2: $(HANDOFF_1.2)/MANIFEST.txt
handoff-1.1: $(HANDOFF_1.1)/MANIFEST.txt
handoff-1.0: $(HANDOFF_1.0)/MANIFEST.txt

clean-handoff:
	rm -rf $(HANDOFF)

clean-handoff-3.0:
	rm -rf $(HANDOFF_3.0)

clean-handoff-2.2:
	rm -rf $(HANDOFF_2.2)

clean-handoff-2.1:
	rm -rf $(HANDOFF_2.1)

clean-handoff-2.0:
	rm -rf $(HANDOFF_2.0)

clean-handoff-1.2:
	rm -rf $(HANDOFF_1.2)

clean-handoff-1.1:
	rm -rf $(HANDOFF_1.1)

clean-handoff-1.0:
	rm -rf $(HANDOFF_1.0)
