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
# Frame number wrap
# ---------------------------------------------------------------------------

# The top's runs reach about 20 frames, so a frame counter that wraps at
# 4,096 passes them (mutant 97 of release 3.0's top, next_frame bit 12
# held at 0). Release 1.1's wrap bench drives the merge alone past 65,536
# frames. It runs on the release's merge, which must pass, and on a copy
# whose counter keeps bit 12 at 0, which must fail where frame 4,096 takes
# number 0. Later releases call the same recipe on their own sources. The
# simulator exits 0 on a failed bench, so every log is judged by its lines.
WRAP_SOURCES := rtl/common/gtc_pkg.sv rtl/common/gtc_clock_gate.sv rtl/top/gtc_record_queue.sv \
                rtl/top/gtc_defect_merge.sv model/gtc_model_pkg.sv tb/gtc_frame_wrap_tb.sv
WRAP_MERGE   := rtl/top/gtc_defect_merge.sv
WRAP_BENCH   := tb/gtc_frame_wrap_tb.sv
WRAP_COUNTER := next_frame <= next_frame + 16'd1;
WRAP_MUTANT  ?= next_frame <= (next_frame + 16'd1) & 16'hEFFF;
WRAP_ARGS    := +seed=1
WRAP_FRAMES  := 65542

# $(call wrap_run,sources,merge,log)
define wrap_run
	@start=$$(date +%s); \
	$(call simulate,gtc_frame_wrap_tb,$(SIM_CELLS) $(subst $(1)/$(WRAP_MERGE),$(2),$(addprefix $(1)/,$(WRAP_SOURCES))),$(WRAP_ARGS)) > $(3) 2>&1; \
	echo "exit $$? after $$(( $$(date +%s) - start )) s" >> $(3)
	@grep -E '^(BENCH (PASS|FAIL)|[0-9]+ frames across|checked|exit)' $(3) | sed 's|^|$(notdir $(basename $(3))): |'
endef

# Every input of the merge must be driven by the bench. An output that a
# later release adds (throttled in 2.1) may stay open.
# $(call wrap_check,sources,results)
define wrap_check
	@$(call sim_require,$(addprefix $(1)/,$(WRAP_SOURCES)))
	@inputs=$$(sed -n '/^module gtc_defect_merge/,/);/s/^ *input .* \([a-z_]*\),*$$/\1/p' $(1)/$(WRAP_MERGE)); \
	test -n "$$inputs" || { echo "no input of gtc_defect_merge found in $(1)/$(WRAP_MERGE)"; exit 1; }; \
	for port in $$inputs; do \
	    grep -q "\.$$port *(" $(1)/$(WRAP_BENCH) || { echo "the wrap bench leaves the merge's input $$port open"; exit 1; }; \
	done; \
	echo "the wrap bench drives every input of the merge:" $$inputs
	rm -rf $(2)
	mkdir -p $(2)/mutant
	cp $(1)/$(WRAP_MERGE) $(2)/mutant/gtc_defect_merge.sv
	@test "$$(grep -c -F "$(WRAP_COUNTER)" $(1)/$(WRAP_MERGE))" -eq 1 || \
	    { echo "$(WRAP_COUNTER) is not in $(WRAP_MERGE) exactly once"; exit 1; }
	sed -i "s/$(WRAP_COUNTER)/$(subst &,\&,$(WRAP_MUTANT))/" $(2)/mutant/gtc_defect_merge.sv
	@test "$$(diff $(1)/$(WRAP_MERGE) $(2)/mutant/gtc_defect_merge.sv | grep -c '^[<>]')" -eq 2 && \
	    test "$$(grep -c -F "$(WRAP_MUTANT)" $(2)/mutant/gtc_defect_merge.sv)" -eq 1 || \
	    { echo "the mutant is not one changed line of $(WRAP_MERGE)"; exit 1; }
	$(call wrap_run,$(1),$(1)/$(WRAP_MERGE),$(2)/written.log)
	$(call wrap_run,$(1),$(2)/mutant/gtc_defect_merge.sv,$(2)/mutant.log)
	@grep -q '^exit 0 ' $(2)/written.log && grep -q '^BENCH PASS$$' $(2)/written.log && \
	    ! grep -Eq '^BENCH (FAIL|ERROR)' $(2)/written.log && grep -q '^$(WRAP_FRAMES) frames across the wrap' $(2)/written.log || \
	    { echo "wrap: the merge as written did not pass across the wrap, see $(2)/written.log"; exit 1; }
	@grep -q '^exit 0 ' $(2)/mutant.log && grep -q '^BENCH FAIL: ' $(2)/mutant.log || \
	    { echo "wrap: the mutant did not fail, see $(2)/mutant.log"; exit 1; }
	@grep -m 1 '^BENCH ERROR' $(2)/mutant.log | grep -q 'frame 0) not expected; frame 4096 (number 4096)' || \
	    { echo "wrap: the mutant's first error is not frame 4,096 numbered 0, see $(2)/mutant.log"; exit 1; }
	@echo "wrap: the merge passes across the wrap and the mutant fails at frame 4,096"
endef

.PHONY: wrap-base-2

wrap-base-2: $(BASE_2)/src.patched
	$(call wrap_check,$(BASE_2_SRC),$(BASE_2_CHECKS)/wrap)

# ---------------------------------------------------------------------------
# All checks
# ---------------------------------------------------------------------------

# Every check runs to the end with its log in $(BASE_2_CHECKS)/logs, and
# a failure of any is counted.
BASE_2_CHECK_TARGETS := check-floorplan-lane-base-2 check-repeaters-lane-base-2 check-floorplan-top-base-2 \
                        utilization-top-base-2 equiv-lane-base-2 shift-lane-base-2 shift-top-base-2 \
                        fourstate-base-2 fourstate-final-base-2 roundtrip-base-2 flat-setup-base-2 \
                        flat-hold-base-2 flat-shift-base-2 spares-lane-base-2 spares-top-base-2 wrap-base-2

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
