# ===========================================================================
# stage.mk  Held launch gates on the routed tops of releases 2.1 and 3.0
# ===========================================================================

HOLD_VIEW_NAMES := sky130_sram_2kbyte_1rw1r_32x512_8.lef sky130_sram_2kbyte_1rw1r_32x512_8.lib gtc_lane.lef

# Each release's stage opens the routed top that it starts from with that
# top's own extracted wires, and writes everything into its own folder.
# $(call hold_stage,release,start folder,start stage,stage,lane folder,constraints,revision,use list)
define hold_stage
HOLD_$(1)_STAGE := $$(HOLD_$(1)_TOP)/$(4)
HOLD_$(1)_START := $(2)/$(3).odb $(2)/$(3).def $(2)/$(3)_slow.spef $(2)/$(3)_fast.spef
HOLD_$(1)_VIEWS := $$(addprefix $$(HOLD_$(1)_TOP)/views/,$$(HOLD_VIEW_NAMES))
HOLD_$(1)_ENV   := FLOW_HOOKS=$$(LAYOUT_HOOKS) FLOW_LANE_VIEWS=$(5)/views FLOW_CONSTRAINTS=$(6)

$$(HOLD_$(1)_TOP)/stage.inputs: FORCE
	@$$(call sim_require,$$(HOLD_$(1)_START) $(addprefix $(2)/views/,$(HOLD_VIEW_NAMES)))
	$$(call stamp,$$(HOLD_$(1)_START) $(addprefix $(2)/views/,$(HOLD_VIEW_NAMES)) $(5)/views/gtc_lane_ss_100C_1v60.lib \
	    $(5)/views/gtc_lane_ff_n40C_1v95.lib $$(TOP_FLOW) $(addprefix $(6)/,gtc_top_func.sdc gtc_top_shift.sdc gtc_top_ports.sdc) \
	    eco/launch_hold/stage.tcl $(8),$$(LAYOUT_VERSION) / $(7))

$$(HOLD_$(1)_STAGE).odb: $$(HOLD_$(1)_TOP)/stage.inputs
	@mkdir -p $$(HOLD_$(1)_TOP) $$(HOLD_$(1))/logs
	$$(HOLD_$(1)_ENV) FLOW_RESULTS=$(2) FLOW_HOLD_START=$(3) FLOW_HOLD_RESULTS=$$(HOLD_$(1)_TOP) FLOW_HOLD_STAGE=$(4) \
	    FLOW_HOLD_USE=$(8) FLOW_HOLD_REVISION="$(7)" $$(LAYOUT) eco/launch_hold/stage.tcl 2>&1 | tee $$(HOLD_$(1))/logs/stage.log

$$(HOLD_$(1)_STAGE).def $$(HOLD_$(1)_STAGE).v $$(HOLD_$(1)_STAGE)_slow.spef $$(HOLD_$(1)_STAGE)_fast.spef: $$(HOLD_$(1)_STAGE).odb

# Every cell of the start keeps its master and place.
$$(HOLD_$(1)_TOP)/components.same: $$(HOLD_$(1)_STAGE).odb $(2)/$(3).def
	python3 base_2/rehearsal/components.py $(2)/$(3).def $$(HOLD_$(1)_STAGE).def | tee $$@

# Antennas with the macros' gate areas
$$(HOLD_$(1)_TOP)/antennas.inputs: $$(HOLD_$(1)_STAGE).odb FORCE
	$$(call stamp,$$(HOLD_$(1)_STAGE).def $(5)/views/gtc_lane.lef $(2)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	    flow/kit.tcl flow/gtc_top/antenna_check.tcl,$$(VIEW_VERSION))

$$(HOLD_$(1)_TOP)/antennas.passed: $$(HOLD_$(1)_TOP)/antennas.inputs
	@mkdir -p $$(HOLD_$(1))/logs $$(HOLD_$(1)_TOP)/reports
	FLOW_ANTENNA_DEF=$$(HOLD_$(1)_STAGE).def FLOW_ANTENNA_REPORT=$$(HOLD_$(1)_TOP)/reports/$(4).antennas \
	    FLOW_ANTENNA_LEFS="$(5)/views/gtc_lane.lef $(2)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef" FLOW_ANTENNA_FAIL=1 \
	    $$(VIEW) flow/gtc_top/antenna_check.tcl 2>&1 | tee $$(HOLD_$(1))/logs/antenna_check.log
	touch $$@

# Run-time copies of the start's SRAM views and lane abstract
$$(HOLD_$(1)_TOP)/views/%: $(2)/views/% FORCE
	@mkdir -p $$(@D)
	@cmp -s $$< $$@ || { echo "cp $$< $$@"; cp $$< $$@; }

$$(HOLD_$(1)_TOP)/check.inputs: $$(HOLD_$(1)_STAGE).odb $$(HOLD_$(1)_VIEWS) FORCE
	$$(call stamp,$$(HOLD_$(1)_STAGE).odb $$(HOLD_$(1)_VIEWS) $(5)/views/gtc_lane_ss_100C_1v60.lib flow/check.tcl $$(TOP_FLOW) \
	    $(addprefix $(6)/,gtc_top_func.sdc gtc_top_shift.sdc gtc_top_ports.sdc),$$(LAYOUT_VERSION))

$$(HOLD_$(1)_TOP)/check.passed: $$(HOLD_$(1)_TOP)/check.inputs
	@mkdir -p $$(HOLD_$(1))/logs
	for mode in func shift; do \
	    $$(HOLD_$(1)_ENV) FLOW_RESULTS=$$(HOLD_$(1)_TOP) FLOW_BLOCK=gtc_top FLOW_CHECK_STAGE=$(4) FLOW_CHECK_PLACED=1 \
	        FLOW_CHECK_SDC=$(6)/gtc_top_$$$$mode.sdc \
	        $$(LAYOUT) flow/check.tcl 2>&1 | tee $$(HOLD_$(1))/logs/check_$$$$mode.log || exit 1; \
	done
	touch $$@

# Streamed and merged as the start's top, with the start's lane
HOLD_$(1)_GDS       := $$(HOLD_$(1)_TOP)/views/gtc_top.gds
HOLD_$(1)_LEFS      := $$(LANE_LEFS) $(5)/views/gtc_lane.lef $(2)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
HOLD_$(1)_MACRO_GDS := $(5)/views/gtc_lane.gds $$(TOP_SRAM_GDS)

$$(HOLD_$(1)_TOP)/gds.inputs: $$(HOLD_$(1)_STAGE).odb FORCE
	$$(call stamp,$$(HOLD_$(1)_STAGE).def $$(LANE_CELL_GDS) $$(HOLD_$(1)_MACRO_GDS) $$(LANE_LYT) $$(HOLD_$(1)_LEFS) \
	    flow/gtc_top/merge_gds.py,$$(STREAM_VERSION))

$$(HOLD_$(1)_GDS): $$(HOLD_$(1)_TOP)/gds.inputs
	@mkdir -p $$(@D) $$(HOLD_$(1))/logs
	python3 $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(LANE_LYT) --output $$(HOLD_$(1)_TOP)/klayout.lyt \
	    --lef-files $$(HOLD_$(1)_LEFS) --reference-dir $$(HOLD_$(1)_TOP)
	GDS_ALLOW_EMPTY='^(gtc_lane|sky130_sram_2kbyte_1rw1r_32x512_8)$$$$' \
	    $$(STREAM) -rd design_name=gtc_top -rd in_def=$$(HOLD_$(1)_STAGE).def -rd in_files=$$(LANE_CELL_GDS) \
	    -rd seal_file= -rd layer_map= -rd tech_file=$$(HOLD_$(1)_TOP)/klayout.lyt -rd out_file=$$(HOLD_$(1)_STAGE)_cells.gds \
	    -r $$(FLOW_HOME)/util/def2stream.py 2>&1 | tee $$(HOLD_$(1))/logs/gds.log
	$$(STREAM) -rd in_gds=$$(HOLD_$(1)_STAGE)_cells.gds -rd out_gds=$$@ -rd cell=gtc_top \
	    -rd macros="$$(HOLD_$(1)_MACRO_GDS)" -r flow/gtc_top/merge_gds.py 2>&1 | tee -a $$(HOLD_$(1))/logs/gds.log

.PHONY: stage-hold-$(1) final-hold-$(1)

stage-hold-$(1): $$(HOLD_$(1)_STAGE).odb
final-hold-$(1): $$(HOLD_$(1)_TOP)/components.same $$(HOLD_$(1)_TOP)/antennas.passed $$(HOLD_$(1)_TOP)/check.passed \
                 $$(HOLD_$(1)_GDS) $$(HOLD_$(1))/src.patched $$(HOLD_$(1)_TOP)/synth/gtc_top.v
endef

# Release 2.2 on release 2.1's top: revision 0x21 to 0x22. Release 3.1 on
# release 3.0's top: revision 0x30 to 0x31.
$(eval $(call hold_stage,2.2,$(THROTTLE_TOP),9_throttle,10_hold,$(BASE_2_LANE),constraints,0 0 1 1,eco/launch_hold/use_2.2.tsv))
$(eval $(call hold_stage,3.1,$(BASE_3_TOP),8_eco,9_hold,$(BASE_3_LANE),constraints/base_3,0 1,eco/launch_hold/use_3.1.tsv))

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------

# The changed nets and the spares used, from the config launch gate east
# to the sync cluster and the end of the core reset leaf. The committed
# copies in doc/images are these rules'.
HOLD_2.2_PICTURE     := doc/images/gtc_top_hold_2.2.png
HOLD_2.2_PICTURE_BOX := 2440 120 3100 540
HOLD_3.1_PICTURE     := doc/images/gtc_top_hold_3.1.png
HOLD_3.1_PICTURE_BOX := 2550 160 3280 480

# $(call hold_picture,release,stage,use list)
define hold_picture
$$(HOLD_$(1)_TOP)/picture.inputs: $$(HOLD_$(1)_STAGE).odb FORCE
	$$(call stamp,$$(HOLD_$(1)_STAGE).def $$(HOLD_$(1)_TOP)/reports/$(2).rerouted $$(word 2,$$(LANE_LEFS)) $(3) \
	    eco/launch_hold/picture.py,$$(STREAM_VERSION) / $$(HOLD_$(1)_PICTURE_BOX))

$$(HOLD_$(1)_PICTURE): $$(HOLD_$(1)_TOP)/picture.inputs
	$$(STREAM) -rd in_def=$$(HOLD_$(1)_STAGE).def -rd lef=$$(word 2,$$(LANE_LEFS)) -rd use=$(3) \
	    -rd nets=$$(HOLD_$(1)_TOP)/reports/$(2).rerouted -rd box="$$(HOLD_$(1)_PICTURE_BOX)" -rd out=$$@ \
	    -r eco/launch_hold/picture.py
endef

$(eval $(call hold_picture,2.2,10_hold,eco/launch_hold/use_2.2.tsv))
$(eval $(call hold_picture,3.1,9_hold,eco/launch_hold/use_3.1.tsv))

.PHONY: pictures-hold

pictures-hold: $(HOLD_2.2_PICTURE) $(HOLD_3.1_PICTURE)
