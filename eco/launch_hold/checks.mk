# ===========================================================================
# checks.mk  Own checks of releases 2.2 and 3.1
# ===========================================================================

HOLD_2.2_CHECKS := $(HOLD_2.2)/checks
HOLD_3.1_CHECKS := $(HOLD_3.1)/checks
HOLD_2.2_DB     := $(HOLD_2.2_STAGE).odb
HOLD_3.1_DB     := $(HOLD_3.1_STAGE).odb
HOLD_2.2_DESIGN := eco/launch_hold/gtc_top_2.2.json
HOLD_3.1_DESIGN := eco/launch_hold/gtc_top_3.1.json

# The patched sources as each design file lists them, moved to the
# release's folder where the build lies elsewhere
hold_files = $(patsubst build/hold_$(1)/%,$(HOLD_$(1))/%,$(shell python3 -c 'import json; print(*json.load(open("$(HOLD_$(1)_DESIGN)"))$(2))'))
HOLD_2.2_RTL   := $(call hold_files,2.2,["files"])
HOLD_2.2_BENCH := $(call hold_files,2.2,["bench"]["files"])
HOLD_3.1_RTL   := $(call hold_files,3.1,["files"])
HOLD_3.1_BENCH := $(call hold_files,3.1,["bench"]["files"])

# ---------------------------------------------------------------------------
# Checks of the start's make on the changed top
# ---------------------------------------------------------------------------

# Each check is the start release's rule in the start's make, with the
# changed top in place of the start's and its results in the release's
# folder. The lanes and the scan chains are the start's, since the change
# moves no cell and no scan connection.
HOLD_2.2_CHECK_MAKE := $(BASE_2_CHECK_MAKE) CHECKS=$(HOLD_2.2_CHECKS) CHECK_TOP_DESIGN=$(HOLD_2.2_DB)
HOLD_3.1_CHECK_MAKE := $(BASE_3_CHECK_MAKE) CHECKS=$(HOLD_3.1_CHECKS)

HOLD_2.2_CHECK_SIM := $(HOLD_2.2_CHECK_MAKE) SIM=$(HOLD_2.2_CHECKS)/sim SIM_DESIGN=$(HOLD_2.2_DESIGN) \
                      SIM_RTL="$(HOLD_2.2_RTL)" SIM_BENCH="$(HOLD_2.2_BENCH)" SIM_TOP_DESIGN=$(HOLD_2.2_DB) \
                      SIM_TOP_REPORT=$(BASE_2_TOP_STITCH) SIM_TOP_FINAL=$(HOLD_2.2_DB)
HOLD_3.1_CHECK_SIM := $(HOLD_3.1_CHECK_MAKE) SIM=$(HOLD_3.1_CHECKS)/sim SIM_DESIGN=$(HOLD_3.1_DESIGN) \
                      SIM_RTL="$(HOLD_3.1_RTL)" SIM_BENCH="$(HOLD_3.1_BENCH)" SIM_TOP_DESIGN=$(HOLD_3.1_DB) \
                      SIM_TOP_REPORT=$(BASE_3_TOP_STITCH) SIM_TOP_FINAL=$(HOLD_3.1_DB) \
                      SIM_RUN="+test=reset +seed=10 +period_ns=$(BASE_3_PERIOD)"

HOLD_2.2_CHECK_FLAT := $(HOLD_2.2_CHECK_MAKE) FLAT=$(HOLD_2.2_CHECKS)/flat FLAT_TOP=$(HOLD_2.2_TOP) \
                       FLAT_STAGES=10_hold FLAT_TOP_PARASITICS=$(HOLD_2.2_TOP)
HOLD_3.1_CHECK_FLAT := $(HOLD_3.1_CHECK_MAKE) FLAT=$(HOLD_3.1_CHECKS)/flat FLAT_TOP=$(HOLD_3.1_TOP) \
                       FLAT_STAGES=9_hold FLAT_TOP_PARASITICS=$(HOLD_3.1_TOP) FLAT_PERIOD=$(BASE_3_PERIOD) \
                       FLAT_CONSTRAINTS=$(BASE_3_CONSTRAINTS) FLAT_LANE_PORTS=$(BASE_3_CONSTRAINTS)/gtc_lane_ports.sdc

HOLD_2.2_LANE_NETLIST := $(BASE_2_LANE_NETLIST)
HOLD_3.1_LANE_NETLIST := $(BASE_3_LANE_NETLIST)
HOLD_2.2_STITCH       := $(BASE_2_TOP_STITCH)
HOLD_3.1_STITCH       := $(BASE_3_TOP_STITCH)
HOLD_2.2_LANE         := $(BASE_2_LANE)
HOLD_3.1_LANE         := $(BASE_3_LANE)
HOLD_2.2_START        := $(THROTTLE_TOP)/9_throttle.odb
HOLD_3.1_START        := $(BASE_3_TOP)/8_eco.odb
HOLD_2.2_TRACKED      := rtl tb model eco/frame_number eco/variance_floor base_2 eco/throttle eco/launch_hold
HOLD_3.1_TRACKED      := rtl tb model eco/frame_number eco/variance_floor base_2 eco/throttle base_3 eco/launch_hold

# $(call hold_checks,release)
define hold_checks
.PHONY: shift-top-hold-$(1) fourstate-hold-$(1) fourstate-final-hold-$(1) roundtrip-hold-$(1) \
        flat-setup-hold-$(1) flat-hold-hold-$(1) flat-shift-hold-$(1) ledger-hold-$(1) status-crossing-hold-$(1)

shift-top-hold-$(1):
	@$$(call sim_require,$$(HOLD_$(1)_DB) $$(HOLD_$(1)_STITCH) $$(HOLD_$(1)_LANE_NETLIST))
	$$(HOLD_$(1)_CHECK_SIM) shift-top

fourstate-hold-$(1): $$(HOLD_$(1))/src.patched
	@$$(call sim_require,$$(HOLD_$(1)_RTL) $$(HOLD_$(1)_BENCH))
	$$(HOLD_$(1)_CHECK_SIM) $$(HOLD_$(1)_CHECKS)/sim/fourstate/rtl.passed

fourstate-final-hold-$(1): $$(HOLD_$(1))/src.patched
	@$$(call sim_require,$$(HOLD_$(1)_DB) $$(HOLD_$(1)_LANE_NETLIST) $$(HOLD_$(1)_BENCH))
	$$(HOLD_$(1)_CHECK_SIM) fourstate-final

roundtrip-hold-$(1): $$(HOLD_$(1))/src.patched
	@$$(call sim_require,$$(HOLD_$(1)_DB) $$(HOLD_$(1)_LANE_NETLIST) $$(HOLD_$(1)_RTL) $$(HOLD_$(1)_BENCH))
	$$(HOLD_$(1)_CHECK_SIM) SIM_RT=$$(HOLD_$(1)_CHECKS)/sim_rt ROUNDTRIP=$$(HOLD_$(1)_CHECKS)/roundtrip \
	    SIM_RT_DESIGN=$$(HOLD_$(1)_DB) ROUNDTRIP_TRACKED="$$(HOLD_$(1)_TRACKED)" \
	    ROUNDTRIP_TRACKED_TEXT="$$(subst $$(space),$$(comma) ,$$(HOLD_$(1)_TRACKED))" \
	    ROUNDTRIP_LEGEND="worst is the highest lane, figure the bench's round_trip_cycles_measured where it prints one, else its round_trip_cycles" \
	    roundtrip

flat-setup-hold-$(1):
	$$(HOLD_$(1)_CHECK_FLAT) flat-slow-func

flat-hold-hold-$(1):
	$$(HOLD_$(1)_CHECK_FLAT) flat-fast-func

flat-shift-hold-$(1):
	$$(HOLD_$(1)_CHECK_FLAT) flat-slow-shift flat-fast-shift

# The ledger check of release 2.1 against the release's own start and
# use list
ledger-hold-$(1):
	@mkdir -p $$(HOLD_$(1)_CHECKS)/ledger
	CHECK_START=$$(HOLD_$(1)_START) CHECK_DESIGN=$$(HOLD_$(1)_DB) CHECK_USE_LIST=eco/launch_hold/use_$(1).tsv \
	    CHECK_RESULTS=$$(HOLD_$(1)_CHECKS)/ledger $$(LAYOUT) eco/throttle/check_ledger.tcl 2>&1 | tee $$(HOLD_$(1)_CHECKS)/ledger/ledger.log

status-crossing-hold-$(1): $$(HOLD_$(1))/src.patched
	$$(call crossing_check,$$(HOLD_$(1)_SRC),$$(HOLD_$(1)_CHECKS)/crossing,$$(HOLD_$(1)_PERIODS))
endef

comma := ,
space := $(subst ,, )

HOLD_2.2_PERIODS := $(THROTTLE_PERIOD)
HOLD_3.1_PERIODS := $(BASE_3_PERIOD) $(THROTTLE_PERIOD)

$(eval $(call hold_checks,2.2))
$(eval $(call hold_checks,3.1))

# ---------------------------------------------------------------------------
# All checks
# ---------------------------------------------------------------------------

# Checks of the changed top and its sources. The lanes, the placement and
# the scan chains are the start's, byte for byte, so the start's checks
# of them stand.
hold_targets = shift-top-hold-$(1) fourstate-hold-$(1) fourstate-final-hold-$(1) roundtrip-hold-$(1) \
               flat-setup-hold-$(1) flat-hold-hold-$(1) flat-shift-hold-$(1) ledger-hold-$(1) \
               status-crossing-hold-$(1) config-crossing-hold-$(1)

HOLD_2.2_CHECK_TARGETS := $(call hold_targets,2.2)
HOLD_3.1_CHECK_TARGETS := $(call hold_targets,3.1)

# $(call hold_own_checks,release)
define hold_own_checks
.PHONY: own-checks-hold-$(1)

own-checks-hold-$(1):
	@mkdir -p $$(HOLD_$(1)_CHECKS)/logs
	@failed=0; \
	for check in $$(HOLD_$(1)_CHECK_TARGETS); do \
	    start=$$$$SECONDS; \
	    if $$(MAKE) --no-print-directory $$$$check > $$(HOLD_$(1)_CHECKS)/logs/$$$$check.log 2>&1; then verdict=PASS; \
	    else verdict=FAIL; failed=$$$$((failed + 1)); fi; \
	    printf '%-5s %-28s %5d s\n' $$$$verdict $$$$check $$$$((SECONDS - start)); \
	done; \
	echo "$$$$failed of $$(words $$(HOLD_$(1)_CHECK_TARGETS)) checks failed"; \
	test $$$$failed -eq 0
endef

$(eval $(call hold_own_checks,2.2))
$(eval $(call hold_own_checks,3.1))
