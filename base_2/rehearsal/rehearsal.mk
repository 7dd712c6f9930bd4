# ===========================================================================
# rehearsal.mk  Metal-only rehearsals on release 2.0's lane and top
# ===========================================================================

REHEARSAL         := $(BASE_2)/rehearsal
REHEARSAL_LANE    := $(REHEARSAL)/lane
REHEARSAL_STAGE   := $(REHEARSAL_LANE)/8_rehearsal
REHEARSAL_GDS     := $(REHEARSAL_LANE)/gtc_lane.gds
REHEARSAL_CONFIG  := base_2/rehearsal/gtc_lane_rehearsal.toml
REHEARSAL_SIGNOFF ?= build/signoff/gtc_lane_rehearsal
REHEARSAL_CHECKS  := lock,frozen,equiv,rtl,slack

# ---------------------------------------------------------------------------
# Change
# ---------------------------------------------------------------------------

# The script opens the routed 2.0 lane with its own extracted wires and
# writes the changed lane beside it, never into the lane's folder.
$(REHEARSAL)/lane.inputs: FORCE
	@$(call sim_require,$(BASE_2_LANE)/7_final.odb $(BASE_2_LANE)/7_final_slow.spef $(BASE_2_LANE)/7_final_fast.spef)
	$(call stamp,$(BASE_2_LANE)/7_final.odb $(BASE_2_LANE)/7_final_slow.spef $(BASE_2_LANE)/7_final_fast.spef $(LANE_FLOW) $(LANE_SDC) base_2/rehearsal/lane.tcl,$(LAYOUT_VERSION))

$(REHEARSAL_STAGE).odb: $(REHEARSAL)/lane.inputs
	@mkdir -p $(REHEARSAL_LANE) $(REHEARSAL)/logs
	FLOW_RESULTS=$(BASE_2_LANE) FLOW_HOOKS=$(LAYOUT_HOOKS) FLOW_REHEARSAL_RESULTS=$(REHEARSAL_LANE) \
	    $(LAYOUT) base_2/rehearsal/lane.tcl 2>&1 | tee $(REHEARSAL)/logs/lane.log

$(REHEARSAL_STAGE).def $(REHEARSAL_STAGE).v $(REHEARSAL_STAGE)_slow.spef $(REHEARSAL_STAGE)_fast.spef: $(REHEARSAL_STAGE).odb

# ---------------------------------------------------------------------------
# Cells unchanged
# ---------------------------------------------------------------------------

# Every component of the start, fill and taps included, with its master,
# status, place and orientation. The rule hangs on the database, which
# the script saves after the DEF, because make does not look at the DEF
# again after the script has run and would keep a stale result.
$(REHEARSAL_LANE)/components.same: $(REHEARSAL_STAGE).odb $(BASE_2_LANE)/7_final.def
	python3 base_2/rehearsal/components.py $(BASE_2_LANE)/7_final.def $(REHEARSAL_STAGE).def | tee $@

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

$(REHEARSAL_GDS): $(REHEARSAL_STAGE).def
	@mkdir -p $(REHEARSAL)/logs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(LANE_LYT) --output $(REHEARSAL_LANE)/klayout.lyt \
	    --lef-files $(LANE_LEFS) --reference-dir $(REHEARSAL_LANE)
	$(STREAM) -rd design_name=gtc_lane -rd in_def=$(REHEARSAL_STAGE).def -rd in_files=$(LANE_CELL_GDS) \
	    -rd seal_file= -rd layer_map= -rd tech_file=$(REHEARSAL_LANE)/klayout.lyt \
	    -rd out_file=$(REHEARSAL_STAGE)_merged.gds \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(REHEARSAL)/logs/gds.log
	$(STREAM) -rd in_gds=$(REHEARSAL_STAGE)_merged.gds -rd out_gds=$@ -rd cell=gtc_lane \
	    -r flow/gtc_lane/pin_shapes.py 2>&1 | tee -a $(REHEARSAL)/logs/gds.log

# ---------------------------------------------------------------------------
# Scratch sign-off
# ---------------------------------------------------------------------------

# The configuration names its files under build/base_2, and -D points it
# at the folder that this make was given.
.PHONY: rehearsal-lane-base-2

rehearsal-lane-base-2: $(REHEARSAL_LANE)/components.same $(REHEARSAL_GDS)
	signoff run $(REHEARSAL_CONFIG) -D base_2=$(BASE_2) --only $(REHEARSAL_CHECKS) -j $(FLOW_THREADS) \
	    --out $(REHEARSAL_SIGNOFF)

# ---------------------------------------------------------------------------
# Flat timing with the 2.0 top
# ---------------------------------------------------------------------------

# Both runs take release 2.0's top (8_eco with its own extraction), one
# with the start lane and one with the rehearsal's.
REHEARSAL_FLAT := $(BASE_2_CHECK_MAKE) FLAT_TOP=$(BASE_2_TOP) FLAT_STAGES=8_eco

.PHONY: rehearsal-flat-start-base-2 rehearsal-flat-lane-base-2

rehearsal-flat-start-base-2:
	@$(call sim_require,$(BASE_2_FLAT_FILES))
	$(REHEARSAL_FLAT) FLAT=$(REHEARSAL)/flat_start flat-slow-func flat-fast-func

rehearsal-flat-lane-base-2:
	@$(call sim_require,$(BASE_2_FLAT_FILES) $(REHEARSAL_STAGE).v $(REHEARSAL_STAGE)_slow.spef $(REHEARSAL_STAGE)_fast.spef)
	$(REHEARSAL_FLAT) FLAT=$(REHEARSAL)/flat_lane FLAT_LANE_NETLIST=$(REHEARSAL_STAGE).v \
	    FLAT_LANE_WIRES=$(REHEARSAL_STAGE) flat-slow-func flat-fast-func

# ---------------------------------------------------------------------------
# Top: sources and synthesis with metal revision 1
# ---------------------------------------------------------------------------

REHEARSAL_TOP         := $(REHEARSAL)/top
REHEARSAL_TOP_SRC     := $(REHEARSAL_TOP)/src
REHEARSAL_TOP_STAGE   := $(REHEARSAL_TOP)/8_rehearsal
REHEARSAL_TOP_CONFIG  := base_2/rehearsal/gtc_top_rehearsal.toml
REHEARSAL_TOP_SIGNOFF ?= build/signoff/gtc_top_rehearsal
REHEARSAL_REVISION    := 21

# A copy of release 2.0's patched sources with the register unit's
# REVISION set to the rehearsal's. The release's own copy is only read,
# so a stale stamp there never patches it again from here.
$(REHEARSAL_TOP)/src.inputs: FORCE
	@$(call sim_require,$(BASE_2)/src.patched)
	$(call stamp,$(BASE_2)/src.patched $(BASE_2_SRC)/rtl/top/gtc_apb_registers.sv,revision 0x$(REHEARSAL_REVISION))

$(REHEARSAL_TOP)/src.patched: $(REHEARSAL_TOP)/src.inputs
	rm -rf $(REHEARSAL_TOP_SRC) $@
	cp -r $(BASE_2_SRC) $(REHEARSAL_TOP_SRC)
	sed -i "s/\(REVISION *= *8'h\)20;/\1$(REHEARSAL_REVISION);/" $(REHEARSAL_TOP_SRC)/rtl/top/gtc_apb_registers.sv
	grep -q "REVISION *= *8'h$(REHEARSAL_REVISION);" $(REHEARSAL_TOP_SRC)/rtl/top/gtc_apb_registers.sv
	touch $@

# Synthesized as release 2.0's top is, for sign-off's equiv check,
# because ID differs from the release's netlist.
$(REHEARSAL_TOP)/synth/gtc_top.v: $(REHEARSAL_TOP)/src.patched
	@mkdir -p $(REHEARSAL)/logs
	$(SYNTH) gtc_top $(REHEARSAL_TOP)/synth $(REHEARSAL_TOP_SRC)/rtl/top 2>&1 | tee $(REHEARSAL)/logs/synth_top.log

# ---------------------------------------------------------------------------
# Top: change
# ---------------------------------------------------------------------------

REHEARSAL_TOP_START := $(BASE_2_TOP)/8_eco.odb $(BASE_2_TOP)/8_eco_slow.spef $(BASE_2_TOP)/8_eco_fast.spef

$(REHEARSAL)/top.inputs: FORCE
	@$(call sim_require,$(REHEARSAL_TOP_START) $(BASE_2_TOP)/8_eco.def)
	$(call stamp,$(REHEARSAL_TOP_START) $(TOP_FLOW) $(TOP_SDC) base_2/rehearsal/top.tcl,$(LAYOUT_VERSION))

$(REHEARSAL_TOP_STAGE).odb: $(REHEARSAL)/top.inputs
	@mkdir -p $(REHEARSAL_TOP) $(REHEARSAL)/logs
	FLOW_RESULTS=$(BASE_2_TOP) FLOW_HOOKS=$(LAYOUT_HOOKS) FLOW_LANE_VIEWS=$(BASE_2_LANE)/views \
	    FLOW_REHEARSAL_RESULTS=$(REHEARSAL_TOP) \
	    $(LAYOUT) base_2/rehearsal/top.tcl 2>&1 | tee $(REHEARSAL)/logs/top.log

$(REHEARSAL_TOP_STAGE).def $(REHEARSAL_TOP_STAGE).v $(REHEARSAL_TOP_STAGE)_slow.spef $(REHEARSAL_TOP_STAGE)_fast.spef: $(REHEARSAL_TOP_STAGE).odb

$(REHEARSAL_TOP)/components.same: $(REHEARSAL_TOP_STAGE).odb $(BASE_2_TOP)/8_eco.def
	python3 base_2/rehearsal/components.py $(BASE_2_TOP)/8_eco.def $(REHEARSAL_TOP_STAGE).def | tee $@

# ---------------------------------------------------------------------------
# Top: scratch sign-off and flat timing
# ---------------------------------------------------------------------------

.PHONY: rehearsal-top-base-2 rehearsal-flat-top-base-2

rehearsal-top-base-2: $(REHEARSAL_TOP)/components.same $(REHEARSAL_TOP)/synth/gtc_top.v
	signoff run $(REHEARSAL_TOP_CONFIG) -D base_2=$(BASE_2) --only $(REHEARSAL_CHECKS) -j $(FLOW_THREADS) \
	    --out $(REHEARSAL_TOP_SIGNOFF)

# The rehearsed top with release 2.0's lane, on the top's extraction
rehearsal-flat-top-base-2:
	@$(call sim_require,$(REHEARSAL_TOP_STAGE).def $(REHEARSAL_TOP_STAGE)_slow.spef $(REHEARSAL_TOP_STAGE)_fast.spef $(BASE_2_FLAT_FILES))
	$(BASE_2_CHECK_MAKE) FLAT=$(REHEARSAL)/flat_top FLAT_TOP=$(REHEARSAL_TOP) FLAT_STAGES=8_rehearsal \
	    flat-slow-func flat-fast-func
