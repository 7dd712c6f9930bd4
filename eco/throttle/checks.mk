# ===========================================================================
# checks.mk  Own checks of release 2.1
# ===========================================================================

THROTTLE_CHECKS ?= $(THROTTLE)/checks

# ---------------------------------------------------------------------------
# Ledger
# ---------------------------------------------------------------------------

THROTTLE_LEDGER_START := $(BASE_2_TOP)/8_eco.odb
THROTTLE_LEDGER_FINAL := $(THROTTLE_TOP)/9_throttle.odb
THROTTLE_USE_LIST     ?= eco/throttle/use.tsv

# The check reads its inputs itself and fails on any that it can't read.
# $(call throttle_ledger,design,use list,results)
define throttle_ledger
	@mkdir -p $(3)
	CHECK_START=$(THROTTLE_LEDGER_START) CHECK_DESIGN=$(1) CHECK_USE_LIST=$(2) CHECK_RESULTS=$(3) \
	    $(LAYOUT) eco/throttle/check_ledger.tcl 2>&1 | tee $(3)/ledger.log
endef

.PHONY: ledger-throttle ledger-fails-unlisted-throttle

ledger-throttle:
	$(call throttle_ledger,$(THROTTLE_LEDGER_FINAL),$(THROTTLE_USE_LIST),$(THROTTLE_CHECKS)/ledger)

# The rehearsal's top uses spares of the merge cluster that the use list
# does not name, so the check must fail there for an unlisted spare. An
# empty list stands in until the stage's list exists.
THROTTLE_LEDGER_UNLISTED := $(THROTTLE_CHECKS)/ledger_unlisted

ledger-fails-unlisted-throttle:
	@$(call sim_require,$(REHEARSAL_TOP_STAGE).odb)
	@mkdir -p $(THROTTLE_LEDGER_UNLISTED)
	@if test -f $(THROTTLE_USE_LIST); then cp $(THROTTLE_USE_LIST) $(THROTTLE_LEDGER_UNLISTED)/use.tsv; \
	else echo '# no spare cells used' > $(THROTTLE_LEDGER_UNLISTED)/use.tsv; fi
	@if CHECK_START=$(THROTTLE_LEDGER_START) CHECK_DESIGN=$(REHEARSAL_TOP_STAGE).odb \
	    CHECK_USE_LIST=$(THROTTLE_LEDGER_UNLISTED)/use.tsv CHECK_RESULTS=$(THROTTLE_LEDGER_UNLISTED) \
	    $(LAYOUT) eco/throttle/check_ledger.tcl > $(THROTTLE_LEDGER_UNLISTED)/ledger.log 2>&1; then \
	    echo "the ledger check passed the rehearsal's top"; exit 1; fi
	@grep -q '^ledger check: FAIL$$' $(THROTTLE_LEDGER_UNLISTED)/ledger.log || \
	    { tail -n 20 $(THROTTLE_LEDGER_UNLISTED)/ledger.log; echo "the ledger check gave no verdict"; exit 1; }
	@grep -E '^ +spare_merge_[a-z0-9_]+ is not on the use list' $(THROTTLE_LEDGER_UNLISTED)/ledger.log || \
	    { grep -E '^(PASS|FAIL) |^ +' $(THROTTLE_LEDGER_UNLISTED)/ledger.log; echo "the ledger check failed, but for no unlisted spare"; exit 1; }
	@echo "the ledger check fails the rehearsal's top for its unlisted spares"

# ---------------------------------------------------------------------------
# Release 2.0's own checks on the 2.1 top
# ---------------------------------------------------------------------------

THROTTLE_DESIGN     := eco/throttle/gtc_top.json
THROTTLE_STAGE_NAME := 9_throttle
THROTTLE_DB         := $(THROTTLE_TOP)/$(THROTTLE_STAGE_NAME).odb

# The patched sources as the design file lists them, moved to $(THROTTLE)
# where the build lies elsewhere
throttle_files = $(patsubst build/throttle/%,$(THROTTLE)/%,$(shell python3 -c 'import json; print(*json.load(open("$(THROTTLE_DESIGN)"))$(1))'))
THROTTLE_RTL   := $(call throttle_files,["files"])
THROTTLE_BENCH := $(call throttle_files,["bench"]["files"])

# Each check is release 2.0's rule in release 2.0's make, with the 2.1 top
# in place of 2.0's and its results in $(THROTTLE_CHECKS). The lane is
# release 2.0's. The chains are 2.0's, since the change moves no scan
# connection, so the top's stitch log is 2.0's.
THROTTLE_CHECK_MAKE := $(BASE_2_CHECK_MAKE) CHECKS=$(THROTTLE_CHECKS) CHECK_TOP_DESIGN=$(THROTTLE_DB)

THROTTLE_CHECK_SIM := $(THROTTLE_CHECK_MAKE) SIM=$(THROTTLE_CHECKS)/sim SIM_DESIGN=$(THROTTLE_DESIGN) \
                      SIM_RTL="$(THROTTLE_RTL)" SIM_BENCH="$(THROTTLE_BENCH)" SIM_TOP_DESIGN=$(THROTTLE_DB) \
                      SIM_TOP_REPORT=$(BASE_2_TOP_STITCH) SIM_TOP_FINAL=$(THROTTLE_DB)

THROTTLE_FLAT_FILES := $(THROTTLE_TOP)/$(THROTTLE_STAGE_NAME).def $(THROTTLE_TOP)/$(THROTTLE_STAGE_NAME)_slow.spef \
                       $(THROTTLE_TOP)/$(THROTTLE_STAGE_NAME)_fast.spef $(BASE_2_LANE_NETLIST) \
                       $(BASE_2_LANE)/7_final_slow.spef $(BASE_2_LANE)/7_final_fast.spef $(BASE_2_LANE)/views/gtc_lane.lef

THROTTLE_CHECK_FLAT := $(THROTTLE_CHECK_MAKE) FLAT=$(THROTTLE_CHECKS)/flat FLAT_TOP=$(THROTTLE_TOP) \
                       FLAT_STAGES=$(THROTTLE_STAGE_NAME) FLAT_TOP_PARASITICS=$(THROTTLE_TOP)

.PHONY: check-floorplan-lane-throttle check-repeaters-lane-throttle check-floorplan-top-throttle \
        utilization-top-throttle equiv-lane-throttle shift-lane-throttle shift-top-throttle \
        fourstate-throttle fourstate-final-throttle roundtrip-throttle flat-setup-throttle \
        flat-hold-throttle flat-shift-throttle spares-lane-throttle

check-floorplan-lane-throttle:
	@$(call sim_require,$(BASE_2_LANE_SCAN))
	$(THROTTLE_CHECK_MAKE) check-floorplan-lane

check-repeaters-lane-throttle:
	@$(call sim_require,$(BASE_2_LANE_FINAL))
	$(THROTTLE_CHECK_MAKE) check-repeaters-lane

check-floorplan-top-throttle:
	@$(call sim_require,$(THROTTLE_DB) $(BASE_2_LANE_PLACED))
	$(THROTTLE_CHECK_MAKE) check-floorplan-top

utilization-top-throttle:
	@$(call sim_require,$(THROTTLE_DB) $(BASE_2_LANE_PLACED))
	$(THROTTLE_CHECK_MAKE) utilization-top

equiv-lane-throttle: $(BASE_2)/src.patched
	@$(call sim_require,$(BASE_2_LANE_SCAN))
	$(THROTTLE_CHECK_MAKE) EQUIV=$(THROTTLE_CHECKS)/equiv equiv-lane

shift-lane-throttle:
	@$(call sim_require,$(BASE_2_LANE_NETLIST) $(BASE_2_LANE_STITCH))
	$(THROTTLE_CHECK_SIM) shift-lane

shift-top-throttle:
	@$(call sim_require,$(THROTTLE_DB) $(BASE_2_TOP_STITCH) $(BASE_2_LANE_NETLIST) $(BASE_2_LANE_STITCH))
	$(THROTTLE_CHECK_SIM) shift-top

fourstate-throttle: $(THROTTLE)/src.patched
	@$(call sim_require,$(THROTTLE_RTL) $(THROTTLE_BENCH))
	$(THROTTLE_CHECK_SIM) $(THROTTLE_CHECKS)/sim/fourstate/rtl.passed

fourstate-final-throttle: $(THROTTLE)/src.patched
	@$(call sim_require,$(THROTTLE_DB) $(BASE_2_LANE_NETLIST) $(THROTTLE_BENCH))
	$(THROTTLE_CHECK_SIM) fourstate-final

roundtrip-throttle: $(THROTTLE)/src.patched
	@$(call sim_require,$(THROTTLE_DB) $(BASE_2_LANE_NETLIST) $(THROTTLE_RTL) $(THROTTLE_BENCH))
	$(THROTTLE_CHECK_SIM) SIM_RT=$(THROTTLE_CHECKS)/sim_rt ROUNDTRIP=$(THROTTLE_CHECKS)/roundtrip \
	    SIM_RT_DESIGN=$(THROTTLE_DB) \
	    ROUNDTRIP_TRACKED="rtl tb model eco/frame_number eco/variance_floor base_2 eco/throttle" \
	    ROUNDTRIP_TRACKED_TEXT="rtl, tb, model, eco/frame_number, eco/variance_floor, base_2 or eco/throttle" \
	    ROUNDTRIP_LEGEND="worst is the highest lane, figure the bench's round_trip_cycles_measured where it prints one, else its round_trip_cycles" \
	    roundtrip

flat-setup-throttle:
	@$(call sim_require,$(THROTTLE_FLAT_FILES))
	$(THROTTLE_CHECK_FLAT) flat-slow-func

flat-hold-throttle:
	@$(call sim_require,$(THROTTLE_FLAT_FILES))
	$(THROTTLE_CHECK_FLAT) flat-fast-func

flat-shift-throttle:
	@$(call sim_require,$(THROTTLE_FLAT_FILES))
	$(THROTTLE_CHECK_FLAT) flat-slow-shift flat-fast-shift

# The lane's spare check on 2.0's lane, which the change leaves alone. The
# top's is replaced by the ledger check below.
spares-lane-throttle:
	@$(call sim_require,$(BASE_2_LANE_FINAL))
	@mkdir -p $(THROTTLE_CHECKS)/gtc_lane_spares
	CHECK_LEVEL=gtc_lane CHECK_DESIGN=$(BASE_2_LANE_FINAL) CHECK_RESULTS=$(THROTTLE_CHECKS)/gtc_lane_spares \
	    $(LAYOUT) base_2/check_spares.tcl 2>&1 | tee $(THROTTLE_CHECKS)/gtc_lane_spares/spares.log

# ---------------------------------------------------------------------------
# All checks
# ---------------------------------------------------------------------------

# Every check runs to the end with its log in $(THROTTLE_CHECKS)/logs, and
# a failure of any is counted. The ledger check takes the place of release
# 2.0's spare check of the top, which a metal fix fails by design.
THROTTLE_CHECK_TARGETS := check-floorplan-lane-throttle check-repeaters-lane-throttle check-floorplan-top-throttle \
                          utilization-top-throttle equiv-lane-throttle shift-lane-throttle shift-top-throttle \
                          fourstate-throttle fourstate-final-throttle roundtrip-throttle flat-setup-throttle \
                          flat-hold-throttle flat-shift-throttle spares-lane-throttle ledger-throttle \
                          release-2.0-fails-throttle

.PHONY: own-checks-throttle

own-checks-throttle:
	@mkdir -p $(THROTTLE_CHECKS)/logs
	@failed=0; \
	for check in $(THROTTLE_CHECK_TARGETS); do \
	    start=$$SECONDS; \
	    if $(MAKE) --no-print-directory $$check > $(THROTTLE_CHECKS)/logs/$$check.log 2>&1; then verdict=PASS; \
	    else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    printf '%-5s %-30s %5d s\n' $$verdict $$check $$((SECONDS - start)); \
	done; \
	echo "$$failed of $(words $(THROTTLE_CHECK_TARGETS)) checks failed"; \
	test $$failed -eq 0
