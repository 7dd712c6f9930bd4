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

LANE_SDC  := constraints/gtc_lane_func.sdc constraints/gtc_lane_shift.sdc constraints/gtc_lane_ports.sdc
LANE_FLOW := flow/kit.tcl flow/common.tcl flow/scan.tcl flow/gtc_lane/setup.tcl $(wildcard $(LAYOUT_HOOKS)/*.tcl)
LANE_ENV  := FLOW_RESULTS=$(LANE) FLOW_HOOKS=$(LAYOUT_HOOKS)

$(LANE)/synth.inputs: FORCE
	$(call stamp,rtl/common/*.sv $(LANE_RTL)/*.sv $(LANE_SDC) tools/synth.tcl flow/kit.tcl,$(SYNTH_VERSION))

$(LANE)/synth/gtc_lane.v: $(LANE)/synth.inputs
	@mkdir -p $(LANE)/logs
	$(SYNTH) gtc_lane $(LANE)/synth $(LANE_RTL) 2>&1 | tee $(LANE)/logs/synth.log

# One layout stage: its script, the database it writes and the file it
# starts from
define lane_stage
$(LANE)/$(1).inputs: $(LANE)/$(3) FORCE
	$$(call stamp,$(LANE)/$(3) $(LANE_FLOW) $(LANE_SDC) flow/gtc_lane/$(1).tcl,$(LAYOUT_VERSION))

$(LANE)/$(2).odb: $(LANE)/$(1).inputs
	@mkdir -p $(LANE)/logs
	$(LANE_ENV) $(LAYOUT) flow/gtc_lane/$(1).tcl 2>&1 | tee $(LANE)/logs/$(1).log
endef

$(eval $(call lane_stage,floorplan,2_floorplan,synth/gtc_lane.v))
$(eval $(call lane_stage,pdn,3_pdn,2_floorplan.odb))
$(eval $(call lane_stage,place_global,4_1_global,3_pdn.odb))
$(eval $(call lane_stage,place_scan,4_2_scan,4_1_global.odb))
$(eval $(call lane_stage,place_repair,4_3_repair,4_2_scan.odb))
$(eval $(call lane_stage,place_detail,4_4_detail,4_3_repair.odb))

# Checks of a saved stage in both modes. Before detailed placement the
# cells are off the rails, so only the grid itself is checked for supplies.
define lane_check
$(LANE)/$(1).check.inputs: $(LANE)/$(1).odb FORCE
	$$(call stamp,$(LANE)/$(1).odb flow/check.tcl $(LANE_FLOW) $(LANE_SDC),$(LAYOUT_VERSION))

$(LANE)/$(1).passed: $(LANE)/$(1).check.inputs
	@mkdir -p $(LANE)/logs
	for mode in func shift; do \
	    $(LANE_ENV) FLOW_BLOCK=gtc_lane FLOW_CHECK_STAGE=$(1) FLOW_CHECK_PLACED=$(2) \
	        FLOW_CHECK_SDC=constraints/gtc_lane_$$$$mode.sdc \
	        $(LAYOUT) flow/check.tcl 2>&1 | tee $(LANE)/logs/check_$(1)_$$$$mode.log || exit 1; \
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
