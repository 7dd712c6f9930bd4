# ===========================================================================
# handoff.mk  Hand-off views of both levels
# ===========================================================================

HANDOFF      ?= build/handoff
HANDOFF_LANE := $(HANDOFF)/gtc_lane
HANDOFF_TOP  := $(HANDOFF)/gtc_top
HANDOFF_WORK := $(HANDOFF)/work

HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# Each entry tells the manifest how a file came about: copied or made,
# the file it comes from and the input stamp of the stage that wrote that.
HANDOFF_ENTRIES :=

# A copy of a file that a stage writes, taken once the stage is done. A
# side file of a stage names the stage's own target last. The file is
# tested, since a stage can leave a side file unwritten, and copied again
# whenever its content differs, as the stamps do, never for a date alone.
define handoff_copy
HANDOFF_ENTRIES += copy|$(1)|$(2)|$(3)

$(1): $(or $(4),$(2)) FORCE
	@test -s $(2) || { echo "hand-off input $(2) is missing or empty"; exit 1; }
	@mkdir -p $$(@D)
	@cmp -s $(2) $$@ || { echo "cp $(2) $$@"; cp $(2) $$@; }
endef

# ---------------------------------------------------------------------------
# Lane
# ---------------------------------------------------------------------------

$(eval $(call handoff_copy,$(HANDOFF_LANE)/gtc_lane.gds,$(LANE_VIEWS)/gtc_lane.gds,$(LANE)/gds.inputs))
$(eval $(call handoff_copy,$(HANDOFF_LANE)/gtc_lane.lef,$(LANE_VIEWS)/gtc_lane.lef,$(LANE)/views.inputs))
$(eval $(call handoff_copy,$(HANDOFF_LANE)/gtc_lane.v,$(LANE)/7_final.v,$(LANE)/finish.inputs,$(LANE)/7_final.odb))

$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_copy,$(HANDOFF_LANE)/gtc_lane_$(corner).lib,$(LANE_VIEWS)/gtc_lane_$(corner).lib,$(LANE)/views.inputs)) \
    $(eval $(call handoff_copy,$(HANDOFF_LANE)/gtc_lane_$(corner).spef,$(LANE_VIEWS)/gtc_lane_$(corner).spef,$(LANE)/views.inputs,$(LANE_VIEWS)/gtc_lane_$(corner).lib)))

$(foreach file,$(LANE_SDC), \
    $(eval $(call handoff_copy,$(HANDOFF_LANE)/$(notdir $(file)),$(file),-)))

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------

$(eval $(call handoff_copy,$(HANDOFF_TOP)/gtc_top.gds,$(TOP)/views/gtc_top.gds,$(TOP)/gds.inputs))
$(eval $(call handoff_copy,$(HANDOFF_TOP)/gtc_top.v,$(TOP)/8_eco.v,$(TOP)/eco.inputs,$(TOP)/8_eco.odb))

$(foreach file,$(TOP_SDC), \
    $(eval $(call handoff_copy,$(HANDOFF_TOP)/$(notdir $(file)),$(file),-)))

# The top's final layout is extracted by OpenROAD at each corner, as the
# finish and the repair round read it, with the nominal rules added for
# the typical corner.
HANDOFF_TOP_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/gtc_top_$(corner).spef)
HANDOFF_TOP_RULES := $(TOP_RC_RULES).max.calibre $(TOP_RC_RULES).nom.calibre $(TOP_RC_RULES).min.calibre
HANDOFF_ENTRIES   += $(foreach spef,$(HANDOFF_TOP_SPEFS),made|$(spef)|$(TOP)/8_eco.def|$(HANDOFF_WORK)/top_extract.inputs)

$(HANDOFF_WORK)/top_extract.inputs: $(TOP)/8_eco.odb FORCE
	$(call stamp,$(TOP)/8_eco.def $(TOP_ANTENNA_LEFS) $(HANDOFF_TOP_RULES) flow/kit.tcl flow/gtc_top/extract.tcl,$(VIEW_VERSION))

$(HANDOFF_TOP_SPEFS) &: $(HANDOFF_WORK)/top_extract.inputs
	@mkdir -p $(HANDOFF_TOP)
	FLOW_EXTRACT_DEF=$(TOP)/8_eco.def FLOW_EXTRACT_LEFS="$(TOP_ANTENNA_LEFS)" \
	    FLOW_EXTRACT_RULES="$(HANDOFF_TOP_RULES)" FLOW_EXTRACT_SPEFS="$(HANDOFF_TOP_SPEFS)" \
	    $(VIEW) flow/gtc_top/extract.tcl 2>&1 | tee $(HANDOFF_WORK)/extract.log
	@for spef in $(HANDOFF_TOP_SPEFS); do test -s $$spef || { echo "$$spef was not written"; exit 1; }; done

# The abstract and the timing views are written from the final DEF, each
# in a session of its own.
$(HANDOFF_WORK)/top_views.inputs: $(TOP)/8_eco.odb FORCE
	$(call stamp,$(TOP)/8_eco.def $(TOP_CORNER_VIEWS) $(TOP_FLOW) $(TOP_SDC) flow/gtc_top/handoff.tcl,$(LAYOUT_VERSION))

define handoff_top_view
HANDOFF_ENTRIES += made|$(HANDOFF_TOP)/$(2)|$(TOP)/8_eco.def|$(HANDOFF_WORK)/top_views.inputs

$(HANDOFF_TOP)/$(2): $(HANDOFF_WORK)/top_views.inputs $(3)
	@mkdir -p $(HANDOFF_TOP)
	$(TOP_ENV) FLOW_VIEW=$(1) FLOW_VIEW_DEF=$(TOP)/8_eco.def FLOW_VIEW_SPEF=$(3) FLOW_VIEW_OUT=$$@ \
	    $(LAYOUT) flow/gtc_top/handoff.tcl 2>&1 | tee $(HANDOFF_WORK)/view_$(1).log
	@test -s $$@ || { echo "$$@ was not written"; exit 1; }
endef

$(eval $(call handoff_top_view,lef,gtc_top.lef,))
$(eval $(call handoff_top_view,slow,gtc_top_ss_100C_1v60.lib,$(HANDOFF_TOP)/gtc_top_ss_100C_1v60.spef))
$(eval $(call handoff_top_view,typ,gtc_top_tt_025C_1v80.lib,$(HANDOFF_TOP)/gtc_top_tt_025C_1v80.spef))
$(eval $(call handoff_top_view,fast,gtc_top_ff_n40C_1v95.lib,$(HANDOFF_TOP)/gtc_top_ff_n40C_1v95.spef))

# ---------------------------------------------------------------------------
# Manifest
# ---------------------------------------------------------------------------

# Only databases that passed their final checks are handed over. The
# manifest is written on every call, since the checkout may have changed,
# and removed before the first file is touched, so that a run that stops
# halfway leaves none behind.
HANDOFF_CHECKS := $(LANE)/7_final.passed $(TOP)/8_eco.passed $(TOP)/8_eco.antennas.passed
HANDOFF_FILES  := $(foreach entry,$(HANDOFF_ENTRIES),$(word 2,$(subst |, ,$(entry))))

$(HANDOFF_FILES) $(HANDOFF_WORK)/top_extract.inputs $(HANDOFF_WORK)/top_views.inputs: | handoff-start

handoff-start:
	@rm -f $(HANDOFF)/MANIFEST.txt

$(HANDOFF)/MANIFEST.txt: $(HANDOFF_FILES) $(HANDOFF_CHECKS) FORCE
	@python3 scripts/handoff_manifest.py --out $@ --root $(HANDOFF) --signoff $(SIGNOFF_OUT) \
	    --level $(HANDOFF_LANE) --level $(HANDOFF_TOP) $(foreach entry,$(HANDOFF_ENTRIES),'$(entry)')

.PHONY: handoff handoff-start clean-handoff

handoff: $(HANDOFF)/MANIFEST.txt

clean-handoff:
	rm -rf $(HANDOFF)
