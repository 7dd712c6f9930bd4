# ===========================================================================
# checks.mk  Own checks of release 2.0
# ===========================================================================

BASE_2_CHECKS := $(BASE_2)/checks

BASE_2_LANE_SCAN    := $(BASE_2_LANE)/4_2_scan.odb
BASE_2_LANE_PLACED  := $(BASE_2_LANE)/4_4_detail.odb
BASE_2_LANE_FINAL   := $(BASE_2_LANE)/7_final.odb
BASE_2_LANE_NETLIST := $(BASE_2_LANE)/7_final.v
BASE_2_LANE_STITCH  := $(BASE_2_LANE)/logs/place_scan.log
BASE_2_TOP_PLACED   := $(BASE_2_TOP)/4_4_detail.odb
BASE_2_TOP_FINAL    := $(BASE_2_TOP)/8_eco.odb
BASE_2_TOP_STITCH   := $(BASE_2_TOP)/logs/place_scan.log

# The patched sources as the design file lists them, moved to $(BASE_2)
# where the build lies elsewhere
BASE_2_DESIGN := base_2/gtc_top.json
base_2_files   = $(patsubst build/base_2/%,$(BASE_2)/%,$(shell python3 -c 'import json; print(*json.load(open("$(BASE_2_DESIGN)"))$(1))'))
BASE_2_RTL    := $(call base_2_files,["files"])
BASE_2_BENCH  := $(call base_2_files,["bench"]["files"])

# Each check is release 1.0's own rule, run in the 2.0 build's make with
# its results in $(BASE_2_CHECKS). The checks judge the databases as they
# stand. Every stage's database is marked up to date (-o), because a stamp
# names its inputs by path and a copy of the build would otherwise be laid
# out again from synthesis.
BASE_2_STAGES := 2_floorplan 3_pdn 4_1_global 4_2_scan 4_3_repair 4_4_detail 5_cts 6_1_groute 6_2_route 7_final
BASE_2_BUILT  := $(BASE_2_LANE)/synth/gtc_lane.v $(BASE_2_TOP)/synth/gtc_top.v $(BASE_2_TOP_FINAL) \
                 $(foreach stage,$(BASE_2_STAGES),$(BASE_2_LANE)/$(stage).odb $(BASE_2_TOP)/$(stage).odb)

BASE_2_CHECK_MAKE := $(BASE_2_MAKE) $(addprefix -o ,$(BASE_2_BUILT)) CHECKS=$(BASE_2_CHECKS) CHECK_TOP=$(BASE_2_TOP)

# ---------------------------------------------------------------------------
# Floorplan, scan and utilization
# ---------------------------------------------------------------------------

.PHONY: check-floorplan-lane-base-2 check-repeaters-lane-base-2 check-floorplan-top-base-2 utilization-top-base-2

check-floorplan-lane-base-2: $(BASE_2)/src.patched
	@$(call sim_require,$(BASE_2_LANE_SCAN))
	$(BASE_2_CHECK_MAKE) check-floorplan-lane

check-repeaters-lane-base-2:
	@$(call sim_require,$(BASE_2_LANE_FINAL))
	$(BASE_2_CHECK_MAKE) check-repeaters-lane

# The top's rules take the 2.0 lane's placed area for its four lanes.
check-floorplan-top-base-2:
	@$(call sim_require,$(BASE_2_TOP_PLACED) $(BASE_2_LANE_PLACED))
	$(BASE_2_CHECK_MAKE) check-floorplan-top

utilization-top-base-2:
	@$(call sim_require,$(BASE_2_TOP_PLACED) $(BASE_2_LANE_PLACED))
	$(BASE_2_CHECK_MAKE) utilization-top

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

.PHONY: equiv-lane-base-2

equiv-lane-base-2: $(BASE_2)/src.patched
	@$(call sim_require,$(BASE_2_LANE_SCAN))
	$(BASE_2_CHECK_MAKE) EQUIV=$(BASE_2_CHECKS)/equiv equiv-lane

# ---------------------------------------------------------------------------
# Simulations
# ---------------------------------------------------------------------------

BASE_2_CHECK_SIM := $(BASE_2_CHECK_MAKE) SIM=$(BASE_2_CHECKS)/sim SIM_DESIGN=$(BASE_2_DESIGN) \
                    SIM_RTL="$(BASE_2_RTL)" SIM_BENCH="$(BASE_2_BENCH)"

.PHONY: shift-lane-base-2 shift-top-base-2 fourstate-base-2 fourstate-final-base-2 roundtrip-base-2

shift-lane-base-2:
	@$(call sim_require,$(BASE_2_LANE_NETLIST) $(BASE_2_LANE_STITCH))
	$(BASE_2_CHECK_SIM) shift-lane

shift-top-base-2:
	@$(call sim_require,$(BASE_2_TOP_FINAL) $(BASE_2_TOP_STITCH) $(BASE_2_LANE_NETLIST) $(BASE_2_LANE_STITCH))
	$(BASE_2_CHECK_SIM) shift-top

fourstate-base-2: $(BASE_2)/src.patched
	@$(call sim_require,$(BASE_2_RTL) $(BASE_2_BENCH))
	$(BASE_2_CHECK_SIM) $(BASE_2_CHECKS)/sim/fourstate/rtl.passed

fourstate-final-base-2: $(BASE_2)/src.patched
	@$(call sim_require,$(BASE_2_TOP_FINAL) $(BASE_2_LANE_NETLIST) $(BASE_2_BENCH))
	$(BASE_2_CHECK_SIM) fourstate-final

roundtrip-base-2: $(BASE_2)/src.patched
	@$(call sim_require,$(BASE_2_TOP_FINAL) $(BASE_2_LANE_NETLIST) $(BASE_2_RTL) $(BASE_2_BENCH))
	$(BASE_2_CHECK_SIM) SIM_RT=$(BASE_2_CHECKS)/sim_rt ROUNDTRIP=$(BASE_2_CHECKS)/roundtrip \
	    ROUNDTRIP_TRACKED="rtl tb model eco/frame_number eco/variance_floor base_2" \
	    ROUNDTRIP_TRACKED_TEXT="rtl, tb, model, eco/frame_number, eco/variance_floor or base_2" \
	    ROUNDTRIP_LEGEND="worst is the highest lane, figure the bench's round_trip_cycles_measured where it prints one, else its round_trip_cycles" \
	    roundtrip

# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------

# The top is timed on its own extraction of 8_eco, so a missing SPEF fails
# here rather than falling back to wires estimated from the placement.
BASE_2_FLAT_FILES := $(BASE_2_TOP)/8_eco.def $(BASE_2_TOP)/8_eco_slow.spef $(BASE_2_TOP)/8_eco_fast.spef \
                     $(BASE_2_LANE_NETLIST) $(BASE_2_LANE)/7_final_slow.spef $(BASE_2_LANE)/7_final_fast.spef \
                     $(BASE_2_LANE)/views/gtc_lane.lef

BASE_2_CHECK_FLAT := $(BASE_2_CHECK_MAKE) FLAT=$(BASE_2_CHECKS)/flat FLAT_TOP=$(BASE_2_TOP) FLAT_STAGES=8_eco

.PHONY: flat-setup-base-2 flat-hold-base-2 flat-shift-base-2

flat-setup-base-2:
	@$(call sim_require,$(BASE_2_FLAT_FILES))
	$(BASE_2_CHECK_FLAT) flat-slow-func

flat-hold-base-2:
	@$(call sim_require,$(BASE_2_FLAT_FILES))
	$(BASE_2_CHECK_FLAT) flat-fast-func

flat-shift-base-2:
	@$(call sim_require,$(BASE_2_FLAT_FILES))
	$(BASE_2_CHECK_FLAT) flat-slow-shift flat-fast-shift

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# $(call base_2_spares,level,database)
define base_2_spares
	@$(call sim_require,$(2))
	@mkdir -p $(BASE_2_CHECKS)/$(1)_spares
	CHECK_LEVEL=$(1) CHECK_DESIGN=$(2) CHECK_RESULTS=$(BASE_2_CHECKS)/$(1)_spares \
	    $(LAYOUT) base_2/check_spares.tcl 2>&1 | tee $(BASE_2_CHECKS)/$(1)_spares/spares.log
endef

.PHONY: spares-lane-base-2 spares-top-base-2

spares-lane-base-2:
	$(call base_2_spares,gtc_lane,$(BASE_2_LANE_FINAL))

spares-top-base-2:
	$(call base_2_spares,gtc_top,$(BASE_2_TOP_FINAL))

# ---------------------------------------------------------------------------
# All checks
# ---------------------------------------------------------------------------

# Every check runs to the end with its log in $(BASE_2_CHECKS)/logs, and
# a failure of any is counted.
BASE_2_CHECK_TARGETS := check-floorplan-lane-base-2 check-repeaters-lane-base-2 check-floorplan-top-base-2 \
                        utilization-top-base-2 equiv-lane-base-2 shift-lane-base-2 shift-top-base-2 \
                        fourstate-base-2 fourstate-final-base-2 roundtrip-base-2 flat-setup-base-2 \
                        flat-hold-base-2 flat-shift-base-2 spares-lane-base-2 spares-top-base-2

.PHONY: own-checks-base-2

own-checks-base-2:
	@mkdir -p $(BASE_2_CHECKS)/logs
	@failed=0; \
	for check in $(BASE_2_CHECK_TARGETS); do \
	    start=$$SECONDS; \
	    if $(MAKE) --no-print-directory $$check > $(BASE_2_CHECKS)/logs/$$check.log 2>&1; then verdict=PASS; \
	    else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    printf '%-5s %-28s %5d s\n' $$verdict $$check $$((SECONDS - start)); \
	done; \
	echo "$$failed of $(words $(BASE_2_CHECK_TARGETS)) checks failed"; \
	test $$failed -eq 0
