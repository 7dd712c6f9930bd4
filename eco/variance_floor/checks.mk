# ===========================================================================
# checks.mk  Own checks of the variance-floor ECO
# ===========================================================================

VARIANCE_FLOOR ?= build/variance_floor

VARIANCE_CHECKS          ?= $(VARIANCE_FLOOR)/checks
VARIANCE_CHECK_LANE      ?= $(VARIANCE_FLOOR)/lane
VARIANCE_CHECK_STITCH    ?= $(VARIANCE_FLOOR)/logs/variance_floor.log
VARIANCE_CHECK_STAGE     := 8_variance_floor
VARIANCE_CHECK_DB        ?= $(VARIANCE_CHECK_LANE)/$(VARIANCE_CHECK_STAGE).odb
VARIANCE_CHECK_NETLIST   ?= $(VARIANCE_CHECK_LANE)/$(VARIANCE_CHECK_STAGE).v
VARIANCE_CHECK_WIRES     := $(VARIANCE_CHECK_LANE)/$(VARIANCE_CHECK_STAGE)
VARIANCE_CHECK_SPEFS     := $(VARIANCE_CHECK_WIRES)_slow.spef $(VARIANCE_CHECK_WIRES)_fast.spef
VARIANCE_CHECK_LEF       := $(VARIANCE_CHECK_LANE)/views/gtc_lane.lef
VARIANCE_CHECK_DESIGN    := eco/variance_floor/gtc_top.json
VARIANCE_CHECK_RTL       := $(shell python3 -c 'import json; print(*json.load(open("$(VARIANCE_CHECK_DESIGN)"))["files"])')
VARIANCE_CHECK_BENCH     := $(shell python3 -c 'import json; print(*json.load(open("$(VARIANCE_CHECK_DESIGN)"))["bench"]["files"])')
VARIANCE_CHECK_LANE_RTL  := $(shell python3 -c 'import json; print(*json.load(open("eco/variance_floor/gtc_lane.json"))["files"])')

# Release 1.1's top, which takes the new lane unchanged
VARIANCE_CHECK_TOP_STAGE  := 9_frame_number
VARIANCE_CHECK_TOP_DB     := $(FRAME_NUMBER)/$(VARIANCE_CHECK_TOP_STAGE).odb
VARIANCE_CHECK_TOP_DEF    := $(FRAME_NUMBER)/$(VARIANCE_CHECK_TOP_STAGE).def
VARIANCE_CHECK_TOP_SPEFS  := $(FRAME_NUMBER)/$(VARIANCE_CHECK_TOP_STAGE)_slow.spef \
                             $(FRAME_NUMBER)/$(VARIANCE_CHECK_TOP_STAGE)_fast.spef
VARIANCE_CHECK_TOP_STITCH := $(FRAME_NUMBER)/logs/frame_number.log

# Release 1.0's lane
VARIANCE_CHECK_RELEASED_LEF    := $(LANE)/views/gtc_lane.lef
VARIANCE_CHECK_RELEASED_STITCH := $(LANE)/logs/place_scan.log

# Each check is the 1.0 check's own rule, run in a make of its own with
# the ECO lane and release 1.1's top in place of 1.0's, and its results
# in $(VARIANCE_CHECKS).
VARIANCE_CHECK_MAKE := $(MAKE) --no-print-directory

# ---------------------------------------------------------------------------
# Lane abstract
# ---------------------------------------------------------------------------

# The top of release 1.1 is placed and routed against a view made from
# release 1.0's lane abstract, so every check of the top with the new
# lane first requires the new abstract to equal 1.0's, byte for byte.
.PHONY: abstract-variance-floor

abstract-variance-floor:
	@$(call sim_require,$(VARIANCE_CHECK_LEF) $(VARIANCE_CHECK_RELEASED_LEF))
	cmp $(VARIANCE_CHECK_LEF) $(VARIANCE_CHECK_RELEASED_LEF)

# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------

# The lane is timed at all four places on its own extraction, and the top
# on the extraction that its stage wrote, as release 1.1's flat timing.
VARIANCE_CHECK_FLAT_INPUTS := $(VARIANCE_CHECK_TOP_DEF) $(VARIANCE_CHECK_TOP_SPEFS) $(VARIANCE_CHECK_NETLIST) \
                              $(VARIANCE_CHECK_SPEFS) $(VARIANCE_CHECK_LEF)

VARIANCE_CHECK_FLAT := $(VARIANCE_CHECK_MAKE) FLAT=$(VARIANCE_CHECKS)/flat FLAT_TOP=$(FRAME_NUMBER) \
                       FLAT_STAGES=$(VARIANCE_CHECK_TOP_STAGE) FLAT_TOP_PARASITICS=$(FRAME_NUMBER) \
                       FLAT_LANE_LEF=$(VARIANCE_CHECK_LEF) FLAT_LANE_NETLIST=$(VARIANCE_CHECK_NETLIST) \
                       FLAT_LANE_WIRES=$(VARIANCE_CHECK_WIRES)

.PHONY: flat-setup-variance-floor flat-hold-variance-floor flat-shift-variance-floor flat-variance-floor

flat-setup-variance-floor: abstract-variance-floor
	@$(call sim_require,$(VARIANCE_CHECK_FLAT_INPUTS))
	$(VARIANCE_CHECK_FLAT) flat-slow-func

flat-hold-variance-floor: abstract-variance-floor
	@$(call sim_require,$(VARIANCE_CHECK_FLAT_INPUTS))
	$(VARIANCE_CHECK_FLAT) flat-fast-func

flat-shift-variance-floor: abstract-variance-floor
	@$(call sim_require,$(VARIANCE_CHECK_FLAT_INPUTS))
	$(VARIANCE_CHECK_FLAT) flat-slow-shift flat-fast-shift

flat-variance-floor: abstract-variance-floor
	@$(call sim_require,$(VARIANCE_CHECK_FLAT_INPUTS))
	$(VARIANCE_CHECK_FLAT) flat

# ---------------------------------------------------------------------------
# Floorplan and scan
# ---------------------------------------------------------------------------

# The lane's rules on the routed ECO database, as on 1.0's finished lane.
# Utilization has a check of its own below, since its band belongs to
# the placed lane.
VARIANCE_CHECK_RULES := outline,pin edges,feedthrough heights,kept repeaters,layers,supply pins,scan flops,scan chains,taps

# The chains that the check walks in the database must be those that the
# stage logged, and must hold release 1.0's flops and the test step's
# eight copies of K2 (u_detect.test_k2).
VARIANCE_CHECK_ADDED_FLOPS := 8

variance_chains = sed -n 's/^$(1) *chains of \(.*\) flops$$/\1/p' $(2)
variance_sum    = echo "$(1)" | tr , '\n' | awk '{ sum += $$1 } END { print sum + 0 }'

.PHONY: check-floorplan-variance-floor

check-floorplan-variance-floor:
	@$(call sim_require,$(VARIANCE_CHECK_DB) $(VARIANCE_CHECK_STITCH) $(VARIANCE_CHECK_RELEASED_STITCH))
	CHECK_RULES='$(VARIANCE_CHECK_RULES)' $(VARIANCE_CHECK_MAKE) CHECKS=$(VARIANCE_CHECKS) \
	    CHECK_LANE_DESIGN=$(VARIANCE_CHECK_DB) check-floorplan-lane
	@walked="$$($(call variance_chains,PASS  scan chains,$(VARIANCE_CHECKS)/gtc_lane/floorplan.rpt))"; \
	logged="$$($(call variance_chains,scan stitch:,$(VARIANCE_CHECK_STITCH)))"; \
	released="$$($(call variance_chains,scan stitch:,$(VARIANCE_CHECK_RELEASED_STITCH)))"; \
	echo "chains walked $$walked, logged $$logged, release 1.0 $$released"; \
	test -n "$$logged" || { echo "no chain lengths in $(VARIANCE_CHECK_STITCH)"; exit 1; }; \
	test "$$walked" = "$$logged" || { echo "the database's chains differ from the stage's log"; exit 1; }; \
	added=$$(( $$($(call variance_sum,$$logged)) - $$($(call variance_sum,$$released)) )); \
	test $$added -eq $(VARIANCE_CHECK_ADDED_FLOPS) || \
	    { echo "the chains hold $$added flops more than release 1.0's, not $(VARIANCE_CHECK_ADDED_FLOPS)"; exit 1; }

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------

# The floorplan check holds the placed lane's cells within its band, before
# the clock tree and hold repair. The ECO adds to the finished lane, so
# the 1.2 lane is held to that band by release 1.0's placed figure plus
# the cell area that the ECO added to release 1.0's finished lane, each
# read by the utilization script. The finished figures are printed too.
VARIANCE_CHECK_UTILIZATION := $(VARIANCE_CHECKS)/utilization
VARIANCE_UTILIZATION_PLACED = $(CHECKS)/gtc_lane_placed/utilization.txt

variance_figure = sed -n 's/^$(1)  *//p' $(2)
VARIANCE_COMMA := ,
variance_target = sed -n 's/^set target($(1)) *//p' scripts/check_floorplan.tcl

.PHONY: utilization-variance-floor

utilization-variance-floor:
	@$(call sim_require,$(VARIANCE_CHECK_DB) $(LANE)/7_final.odb $(CHECK_LANE_PLACED))
	$(VARIANCE_CHECK_MAKE) $(VARIANCE_UTILIZATION_PLACED)
	$(VARIANCE_CHECK_MAKE) CHECKS=$(VARIANCE_CHECK_UTILIZATION)/release_1.0 CHECK_LANE_PLACED=$(LANE)/7_final.odb \
	    $(VARIANCE_CHECK_UTILIZATION)/release_1.0/gtc_lane_placed/utilization.txt
	$(VARIANCE_CHECK_MAKE) CHECKS=$(VARIANCE_CHECK_UTILIZATION)/release_1.2 CHECK_LANE_PLACED=$(VARIANCE_CHECK_DB) \
	    $(VARIANCE_CHECK_UTILIZATION)/release_1.2/gtc_lane_placed/utilization.txt
	@placed_pct=$$($(call variance_figure,cells_pct,$(VARIANCE_UTILIZATION_PLACED))); \
	core=$$($(call variance_figure,core_area_um2,$(VARIANCE_UTILIZATION_PLACED))); \
	released=$$($(call variance_figure,cell_area_um2,$(VARIANCE_CHECK_UTILIZATION)/release_1.0/gtc_lane_placed/utilization.txt)); \
	eco=$$($(call variance_figure,cell_area_um2,$(VARIANCE_CHECK_UTILIZATION)/release_1.2/gtc_lane_placed/utilization.txt)); \
	eco_pct=$$($(call variance_figure,cells_pct,$(VARIANCE_CHECK_UTILIZATION)/release_1.2/gtc_lane_placed/utilization.txt)); \
	eco_taps=$$($(call variance_figure,utilization_pct,$(VARIANCE_CHECK_UTILIZATION)/release_1.2/gtc_lane_placed/utilization.txt)); \
	wanted=$$($(call variance_target,gtc_lane$(VARIANCE_COMMA)utilization)); \
	band=$$($(call variance_target,utilization_band)); \
	for value in "$$placed_pct" "$$core" "$$released" "$$eco" "$$eco_pct" "$$eco_taps" "$$wanted" "$$band"; do \
	    [[ "$$value" =~ ^[0-9]+(\.[0-9]+)?$$ ]] || { echo "a utilization figure or target was not read ($$value)"; exit 1; }; \
	done; \
	awk -v placed=$$placed_pct -v core=$$core -v released=$$released -v eco=$$eco -v eco_pct=$$eco_pct \
	    -v eco_taps=$$eco_taps -v wanted=$$wanted -v band=$$band 'BEGIN { \
	    added = eco - released; figure = placed + 100 * added / core; \
	    printf "release 1.2 lane, finished: cells %.1f%%, with taps %.1f%%\n", eco_pct, eco_taps; \
	    printf "release 1.0 lane, placed: cells %.1f%%; cell area added by the ECO %.1f um2\n", placed, added; \
	    printf "release 1.2 lane at placement: cells %.2f%% (target %.0f%% within %.0f points)\n", figure, wanted, band; \
	    exit (figure - wanted > band || wanted - figure > band) }' || \
	    { echo "the 1.2 lane is outside the floorplan's utilization band"; exit 1; }

# ---------------------------------------------------------------------------
# Simulations
# ---------------------------------------------------------------------------

# The lane's chains are traced in its ECO netlist against the lengths in
# the stage's log, and the top's in release 1.1's netlist with the new
# lane at every place.
VARIANCE_CHECK_SIM := $(VARIANCE_CHECK_MAKE) SIM=$(VARIANCE_CHECKS)/sim SIM_DESIGN=$(VARIANCE_CHECK_DESIGN) \
                      SIM_LANE_NETLIST=$(VARIANCE_CHECK_NETLIST) SIM_LANE_REPORT=$(VARIANCE_CHECK_STITCH) \
                      SIM_TOP_DESIGN=$(VARIANCE_CHECK_TOP_DB) SIM_TOP_REPORT=$(VARIANCE_CHECK_TOP_STITCH) \
                      SIM_TOP_FINAL=$(VARIANCE_CHECK_TOP_DB)

.PHONY: shift-lane-variance-floor shift-top-variance-floor fourstate-variance-floor fourstate-final-variance-floor \
        roundtrip-variance-floor

shift-lane-variance-floor:
	@$(call sim_require,$(VARIANCE_CHECK_NETLIST) $(VARIANCE_CHECK_STITCH))
	$(VARIANCE_CHECK_SIM) shift-lane

shift-top-variance-floor: abstract-variance-floor
	@$(call sim_require,$(VARIANCE_CHECK_TOP_DB) $(VARIANCE_CHECK_TOP_STITCH) $(VARIANCE_CHECK_NETLIST) $(VARIANCE_CHECK_STITCH))
	$(VARIANCE_CHECK_SIM) shift-top

fourstate-variance-floor: $(VARIANCE_FLOOR)/src.patched
	@$(call sim_require,$(VARIANCE_CHECK_RTL) $(VARIANCE_CHECK_BENCH))
	$(VARIANCE_CHECK_SIM) $(VARIANCE_CHECKS)/sim/fourstate/rtl.passed

fourstate-final-variance-floor: $(VARIANCE_FLOOR)/src.patched abstract-variance-floor
	@$(call sim_require,$(VARIANCE_CHECK_TOP_DB) $(VARIANCE_CHECK_NETLIST) $(VARIANCE_CHECK_BENCH))
	$(VARIANCE_CHECK_SIM) fourstate-final

# The top's routed stage is dated against release 1.0's abstract, which
# it was built with and which the new lane keeps, since the new netlist
# is younger than the top by design.
roundtrip-variance-floor: $(VARIANCE_FLOOR)/src.patched abstract-variance-floor
	@$(call sim_require,$(VARIANCE_CHECK_TOP_DB) $(VARIANCE_CHECK_NETLIST) $(VARIANCE_CHECK_RTL) $(VARIANCE_CHECK_BENCH))
	$(VARIANCE_CHECK_MAKE) SIM_DESIGN=$(VARIANCE_CHECK_DESIGN) SIM_RT=$(VARIANCE_CHECKS)/sim_rt \
	    ROUNDTRIP=$(VARIANCE_CHECKS)/roundtrip SIM_RT_DESIGN=$(VARIANCE_CHECK_TOP_DB) \
	    SIM_LANE_NETLIST=$(VARIANCE_CHECK_NETLIST) SIM_RT_LANE_BUILD=$(VARIANCE_CHECK_RELEASED_LEF) \
	    ROUNDTRIP_TRACKED="rtl tb model eco/frame_number eco/variance_floor" \
	    ROUNDTRIP_TRACKED_TEXT="rtl, tb, model, eco/frame_number or eco/variance_floor" \
	    ROUNDTRIP_LEGEND="worst is the highest lane, figure the bench's round_trip_cycles_measured where it prints one, else its round_trip_cycles" \
	    roundtrip

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

# The ECO's netlist against the patched lane RTL in functional mode
# (scan_en held low), with the patched synthesis's stages as hints. The
# copy without scan outputs is written from the netlist that the other
# checks read, which must then equal the one written from the ECO's
# database without fill.
VARIANCE_CHECK_EQUIV  := $(VARIANCE_CHECKS)/equiv
VARIANCE_CHECK_STAGES := $(VARIANCE_FLOOR)/synth/stages

$(VARIANCE_CHECK_EQUIV).inputs: $(VARIANCE_FLOOR)/synth/gtc_lane.v FORCE
	@$(call sim_require,$(VARIANCE_CHECK_NETLIST) $(VARIANCE_CHECK_DB) $(VARIANCE_CHECK_LANE_RTL))
	@test -d $(VARIANCE_CHECK_STAGES) || { echo "$(VARIANCE_CHECK_STAGES) is missing"; exit 1; }
	$(call stamp,$(VARIANCE_CHECK_NETLIST) $(VARIANCE_CHECK_DB) $(VARIANCE_CHECK_LANE_RTL) $(VARIANCE_FLOOR)/synth/gtc_lane.v \
	    eco/variance_floor/equiv_netlist.tcl scripts/sim_netlist.tcl tools/equivalence.mk $(EQUIV_JOB),$(EQUIV_VERSION) / $(LAYOUT_VERSION))

$(VARIANCE_CHECK_EQUIV).passed: $(VARIANCE_CHECK_EQUIV).inputs
	rm -rf $(VARIANCE_CHECK_EQUIV)
	mkdir -p $(VARIANCE_CHECK_EQUIV)/in
	cp -r $(VARIANCE_CHECK_STAGES) $(VARIANCE_CHECK_EQUIV)/in/stages
	CHECK_NETLIST_IN=$(VARIANCE_CHECK_NETLIST) CHECK_NETLIST=$(VARIANCE_CHECK_EQUIV)/in/netlist.v CHECK_REMOVED_PORTS='scan_out*' \
	    $(LAYOUT) eco/variance_floor/equiv_netlist.tcl 2>&1 | tee $(VARIANCE_CHECK_EQUIV)/netlist.log
	$(call equiv_reference,gtc_lane,$(VARIANCE_CHECK_EQUIV)/in/reference.v,scan_out,$(VARIANCE_CHECK_LANE_RTL)) 2>&1 \
	    | tee $(VARIANCE_CHECK_EQUIV)/reference.log
	$(call equiv_job,gtc_lane,clk,scan_en: 0,$(VARIANCE_CHECK_EQUIV)/job.yaml)
	$(call equiv_run,$(VARIANCE_CHECK_EQUIV)) 2>&1 | tee $(VARIANCE_CHECK_EQUIV)/run.log
	$(call sim_netlist,$(VARIANCE_CHECK_DB),$(VARIANCE_CHECK_EQUIV)/database/gtc_lane.v)
	cmp $(VARIANCE_CHECK_EQUIV)/database/gtc_lane.v $(VARIANCE_CHECK_NETLIST)
	touch $@

.PHONY: equiv-variance-floor

equiv-variance-floor: $(VARIANCE_CHECK_EQUIV).passed

# ---------------------------------------------------------------------------
# All checks
# ---------------------------------------------------------------------------

# Every check runs to the end with its log in $(VARIANCE_CHECKS)/logs, and
# a failure of any is counted.
# Sign-off's frozen check can't compare release 1.2's top with release
# 1.1's, since it refuses a start equal to the final layout, so the DEF
# that sign-off reads is compared with run R2's hash instead.
.PHONY: top-unchanged-variance-floor

top-unchanged-variance-floor: $(VARIANCE_FLOOR_TOP_DEF)
	@hash=$$(grep -v '^#' $(RELEASE_1.1_HASHES) | grep ' build/frame_number/9_frame_number.def$$' | cut -d ' ' -f 1); \
	test -n "$$hash" || { echo "no hash of 9_frame_number.def in $(RELEASE_1.1_HASHES)"; exit 1; }; \
	echo "$$hash  $(VARIANCE_FLOOR_TOP_DEF)" | sha256sum --check --strict

# Every start cell's pins against release 1.0's netlist: only loads moved
# to the nets of new cells, and only the removed cells that the stage logs
.PHONY: pins-variance-floor

pins-variance-floor:
	@$(call sim_require,$(LANE)/7_final.v $(VARIANCE_FLOOR_STAGE).v $(VARIANCE_FLOOR)/logs/variance_floor.log)
	python3 eco/variance_floor/pins.py $(LANE)/7_final.v $(VARIANCE_FLOOR_STAGE).v \
	    --log $(VARIANCE_FLOOR)/logs/variance_floor.log

VARIANCE_CHECK_TARGETS := top-unchanged-variance-floor release-1.1-fails-variance-floor pins-variance-floor \
                          utilization-variance-floor abstract-variance-floor check-floorplan-variance-floor equiv-variance-floor \
                          shift-lane-variance-floor shift-top-variance-floor fourstate-variance-floor \
                          fourstate-final-variance-floor roundtrip-variance-floor flat-setup-variance-floor \
                          flat-hold-variance-floor flat-shift-variance-floor

.PHONY: own-checks-variance-floor

own-checks-variance-floor:
	@mkdir -p $(VARIANCE_CHECKS)/logs
	@failed=0; \
	for check in $(VARIANCE_CHECK_TARGETS); do \
	    start=$$SECONDS; \
	    if $(VARIANCE_CHECK_MAKE) $$check > $(VARIANCE_CHECKS)/logs/$$check.log 2>&1; then verdict=PASS; \
	    else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    printf '%-5s %-32s %5d s\n' $$verdict $$check $$((SECONDS - start)); \
	done; \
	echo "$$failed of $(words $(VARIANCE_CHECK_TARGETS)) checks failed"; \
	test $$failed -eq 0
