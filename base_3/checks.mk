# ===========================================================================
# checks.mk  Own checks of release 3.0
# ===========================================================================

BASE_3_CHECKS      := $(BASE_3)/checks
BASE_3_CONSTRAINTS := constraints/base_3

BASE_3_LANE_SCAN    := $(BASE_3_LANE)/4_2_scan.odb
BASE_3_LANE_PLACED  := $(BASE_3_LANE)/4_4_detail.odb
BASE_3_LANE_FINAL   := $(BASE_3_LANE)/7_final.odb
BASE_3_LANE_NETLIST := $(BASE_3_LANE)/7_final.v
BASE_3_LANE_STITCH  := $(BASE_3_LANE)/logs/place_scan.log
BASE_3_TOP_PLACED   := $(BASE_3_TOP)/4_4_detail.odb
BASE_3_TOP_FINAL    := $(BASE_3_TOP)/8_eco.odb
BASE_3_TOP_STITCH   := $(BASE_3_TOP)/logs/place_scan.log

# The patched sources as the design file lists them, moved to $(BASE_3)
# where the build lies elsewhere, and the core clock's period
BASE_3_DESIGN := base_3/gtc_top.json
base_3_files   = $(patsubst build/base_3/%,$(BASE_3)/%,$(shell python3 -c 'import json; print(*json.load(open("$(BASE_3_DESIGN)"))$(1))'))
BASE_3_RTL    := $(call base_3_files,["files"])
BASE_3_BENCH  := $(call base_3_files,["bench"]["files"])
BASE_3_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(BASE_3_DESIGN)"))["clocks"][0]["period_ns"])')

# Each check is release 1.0's own rule, run in the 3.0 build's make with
# its results in $(BASE_3_CHECKS). The checks judge the databases as they
# stand, so every stage's database is marked up to date (-o) and no check
# lays a level out again.
BASE_3_STAGES := 2_floorplan 3_pdn 4_1_global 4_2_scan 4_3_repair 4_4_detail 5_cts 6_1_groute 6_2_route 7_final
BASE_3_BUILT  := $(BASE_3_LANE)/synth/gtc_lane.v $(BASE_3_TOP)/synth/gtc_top.v $(BASE_3_TOP_FINAL) \
                 $(foreach stage,$(BASE_3_STAGES),$(BASE_3_LANE)/$(stage).odb $(BASE_3_TOP)/$(stage).odb)

BASE_3_CHECK_MAKE := $(BASE_3_MAKE) $(addprefix -o ,$(BASE_3_BUILT)) CHECKS=$(BASE_3_CHECKS) CHECK_TOP=$(BASE_3_TOP)

# Both levels are still laid out again as 3.0's timing is closed, and a
# check that read one stage of a new run beside the last stage of an old
# one would judge two designs as one. A check fails while a level's final database
# is older than any earlier stage, or the top's older than the lane's.
# $(call base_3_settled,final database,earlier databases)
base_3_settled = for file in $(2); do test ! $$file -nt $(1) || \
                     { echo "$$file is newer than $(1), so the level is being laid out again"; exit 1; }; done

BASE_3_LANE_SETTLED = $(call base_3_settled,$(BASE_3_LANE_FINAL),$(foreach stage,$(BASE_3_STAGES),$(BASE_3_LANE)/$(stage).odb))
BASE_3_TOP_SETTLED  = $(BASE_3_LANE_SETTLED); \
                      $(call base_3_settled,$(BASE_3_TOP_FINAL),$(BASE_3_LANE_FINAL) $(foreach stage,$(BASE_3_STAGES),$(BASE_3_TOP)/$(stage).odb))

# ---------------------------------------------------------------------------
# Floorplan, scan and utilization
# ---------------------------------------------------------------------------

.PHONY: check-floorplan-lane-base-3 check-repeaters-lane-base-3 check-floorplan-top-base-3 utilization-top-base-3

check-floorplan-lane-base-3: $(BASE_3)/src.patched
	@$(call sim_require,$(BASE_3_LANE_SCAN))
	@$(BASE_3_LANE_SETTLED)
	$(BASE_3_CHECK_MAKE) check-floorplan-lane

check-repeaters-lane-base-3:
	@$(call sim_require,$(BASE_3_LANE_FINAL))
	@$(BASE_3_LANE_SETTLED)
	$(BASE_3_CHECK_MAKE) check-repeaters-lane

check-floorplan-top-base-3:
	@$(call sim_require,$(BASE_3_TOP_PLACED) $(BASE_3_LANE_PLACED))
	@$(BASE_3_TOP_SETTLED)
	$(BASE_3_CHECK_MAKE) check-floorplan-top

utilization-top-base-3:
	@$(call sim_require,$(BASE_3_TOP_PLACED) $(BASE_3_LANE_PLACED))
	@$(BASE_3_TOP_SETTLED)
	$(BASE_3_CHECK_MAKE) utilization-top

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

.PHONY: equiv-lane-base-3

equiv-lane-base-3: $(BASE_3)/src.patched
	@$(call sim_require,$(BASE_3_LANE_SCAN))
	@$(BASE_3_LANE_SETTLED)
	$(BASE_3_CHECK_MAKE) EQUIV=$(BASE_3_CHECKS)/equiv equiv-lane

# ---------------------------------------------------------------------------
# Simulations
# ---------------------------------------------------------------------------

# The bench's clock defaults to 13.333 ns, so the four-state runs are
# given the 3.0 period too. The round trip takes it from the design file,
# and the chains shift on the 40 ns shift clock, which 3.0 keeps.
BASE_3_CHECK_SIM := $(BASE_3_CHECK_MAKE) SIM=$(BASE_3_CHECKS)/sim SIM_DESIGN=$(BASE_3_DESIGN) \
                    SIM_RTL="$(BASE_3_RTL)" SIM_BENCH="$(BASE_3_BENCH)" \
                    SIM_RUN="+test=reset +seed=10 +period_ns=$(BASE_3_PERIOD)"

.PHONY: shift-lane-base-3 shift-top-base-3 fourstate-base-3 fourstate-final-base-3 roundtrip-base-3

shift-lane-base-3:
	@$(call sim_require,$(BASE_3_LANE_NETLIST) $(BASE_3_LANE_STITCH))
	@$(BASE_3_LANE_SETTLED)
	$(BASE_3_CHECK_SIM) shift-lane

shift-top-base-3:
	@$(call sim_require,$(BASE_3_TOP_FINAL) $(BASE_3_TOP_STITCH) $(BASE_3_LANE_NETLIST) $(BASE_3_LANE_STITCH))
	@$(BASE_3_TOP_SETTLED)
	$(BASE_3_CHECK_SIM) shift-top

fourstate-base-3: $(BASE_3)/src.patched
	@$(call sim_require,$(BASE_3_RTL) $(BASE_3_BENCH))
	$(BASE_3_CHECK_SIM) $(BASE_3_CHECKS)/sim/fourstate/rtl.passed

fourstate-final-base-3: $(BASE_3)/src.patched
	@$(call sim_require,$(BASE_3_TOP_FINAL) $(BASE_3_LANE_NETLIST) $(BASE_3_BENCH))
	@$(BASE_3_TOP_SETTLED)
	$(BASE_3_CHECK_SIM) fourstate-final

roundtrip-base-3: $(BASE_3)/src.patched
	@$(call sim_require,$(BASE_3_TOP_FINAL) $(BASE_3_LANE_NETLIST) $(BASE_3_RTL) $(BASE_3_BENCH))
	@$(BASE_3_TOP_SETTLED)
	$(BASE_3_CHECK_SIM) SIM_RT=$(BASE_3_CHECKS)/sim_rt ROUNDTRIP=$(BASE_3_CHECKS)/roundtrip \
	    ROUNDTRIP_TRACKED="rtl tb model eco/frame_number eco/variance_floor base_2 eco/throttle base_3" \
	    ROUNDTRIP_TRACKED_TEXT="rtl, tb, model, eco/frame_number, eco/variance_floor, base_2, eco/throttle or base_3" \
	    ROUNDTRIP_LEGEND="worst is the highest lane, figure the bench's round_trip_cycles_measured where it prints one, else its round_trip_cycles" \
	    roundtrip

# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------

# The top is timed on its own extraction of 8_eco with the 3.0
# constraints. Flat timing stops where the clock or the lane's budgets
# are not at the period given here.
BASE_3_FLAT_FILES := $(BASE_3_TOP)/8_eco.def $(BASE_3_TOP)/8_eco_slow.spef $(BASE_3_TOP)/8_eco_fast.spef \
                     $(BASE_3_LANE_NETLIST) $(BASE_3_LANE)/7_final_slow.spef $(BASE_3_LANE)/7_final_fast.spef \
                     $(BASE_3_LANE)/views/gtc_lane.lef

BASE_3_CHECK_FLAT := $(BASE_3_CHECK_MAKE) FLAT=$(BASE_3_CHECKS)/flat FLAT_TOP=$(BASE_3_TOP) FLAT_STAGES=8_eco \
                     FLAT_PERIOD=$(BASE_3_PERIOD) FLAT_CONSTRAINTS=$(BASE_3_CONSTRAINTS) \
                     FLAT_LANE_PORTS=$(BASE_3_CONSTRAINTS)/gtc_lane_ports.sdc

.PHONY: flat-setup-base-3 flat-hold-base-3 flat-shift-base-3

flat-setup-base-3:
	@$(call sim_require,$(BASE_3_FLAT_FILES))
	@$(BASE_3_TOP_SETTLED)
	$(BASE_3_CHECK_FLAT) flat-slow-func

flat-hold-base-3:
	@$(call sim_require,$(BASE_3_FLAT_FILES))
	@$(BASE_3_TOP_SETTLED)
	$(BASE_3_CHECK_FLAT) flat-fast-func

flat-shift-base-3:
	@$(call sim_require,$(BASE_3_FLAT_FILES))
	@$(BASE_3_TOP_SETTLED)
	$(BASE_3_CHECK_FLAT) flat-slow-shift flat-fast-shift

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# The clusters are placed by release 2.0's stage, so 2.0's check judges
# them.
# $(call base_3_spares,level,database,settled check)
define base_3_spares
	@$(call sim_require,$(2))
	@$(3)
	@mkdir -p $(BASE_3_CHECKS)/$(1)_spares
	CHECK_LEVEL=$(1) CHECK_DESIGN=$(2) CHECK_RESULTS=$(BASE_3_CHECKS)/$(1)_spares \
	    $(LAYOUT) base_2/check_spares.tcl 2>&1 | tee $(BASE_3_CHECKS)/$(1)_spares/spares.log
endef

.PHONY: spares-lane-base-3 spares-top-base-3

spares-lane-base-3:
	$(call base_3_spares,gtc_lane,$(BASE_3_LANE_FINAL),$(BASE_3_LANE_SETTLED))

spares-top-base-3:
	$(call base_3_spares,gtc_top,$(BASE_3_TOP_FINAL),$(BASE_3_TOP_SETTLED))

# ---------------------------------------------------------------------------
# Frame number wrap and status crossing
# ---------------------------------------------------------------------------

# Release 2.0's wrap recipe and release 2.1's crossing recipe on the 3.0
# sources. The crossing runs at the clk period of both grades, 12.0 ns
# for 3.0 and 13.333 ns for 2.1.
.PHONY: wrap-base-3 status-crossing-base-3

wrap-base-3: $(BASE_3)/src.patched
	$(call wrap_check,$(BASE_3_SRC),$(BASE_3_CHECKS)/wrap)

status-crossing-base-3: $(BASE_3)/src.patched
	$(call crossing_check,$(BASE_3_SRC),$(BASE_3_CHECKS)/crossing,$(BASE_3_PERIOD) $(THROTTLE_PERIOD))

# ---------------------------------------------------------------------------
# Short reset in test mode
# ---------------------------------------------------------------------------

# The reset run again, with its first cut made a pulse between two clk
# edges and test_mode held high from that cut on, so the pulse reaches the
# registers without the reset synchronisers. 3.0 as written must pass. A
# copy of the row sequencer whose tr_valid has lost its reset must fail,
# which the bench's own runs do not show. The mutant's exit code is not
# judged, because its assertions fail as well, so both logs must hold the
# pulse line and the bench's verdict.
BASE_3_PULSE_BENCH   ?= $(BASE_3_SRC)/tb/gtc_reset_pulse_tb.sv
BASE_3_PULSE_NS      ?= 2.0
BASE_3_PULSE         := $(BASE_3_CHECKS)/reset_pulse
BASE_3_PULSE_RUN     := +test=reset +seed=10 +period_ns=$(BASE_3_PERIOD) +pulse_ns=$(BASE_3_PULSE_NS)
BASE_3_SEQUENCER     := $(BASE_3_SRC)/rtl/top/gtc_row_sequencer.sv
BASE_3_PULSE_MUTANT  := $(BASE_3_PULSE)/gtc_row_sequencer.sv
BASE_3_PULSE_LINES   := ^(RESET PULSE|BENCH)

# $(call base_3_pulse_sources,rtl files)
base_3_pulse_sources = $(SIM_CELLS) $(BASE_3_PULSE)/sram_model.v $(1) $(BASE_3_BENCH) $(BASE_3_PULSE_BENCH)

$(BASE_3_PULSE)/sram_model.v: $(SIM_SRAM_SOURCE)
	$(sim_quiet_sram)

.PHONY: reset-pulse-base-3

reset-pulse-base-3: $(BASE_3)/src.patched $(BASE_3_PULSE)/sram_model.v
	@$(call sim_require,$(BASE_3_RTL) $(BASE_3_BENCH) $(BASE_3_PULSE_BENCH))
	rm -f $(BASE_3_PULSE)/*.log $(BASE_3_PULSE_MUTANT)

# as written
	$(call sim_run,gtc_reset_pulse_tb,$(call base_3_pulse_sources,$(BASE_3_RTL)),$(BASE_3_PULSE_RUN),,$(BASE_3_PULSE)/written.log)
	@grep -E '^RESET PULSE' $(BASE_3_PULSE)/written.log || true
	@grep -q '^RESET PULSE rst_n low' $(BASE_3_PULSE)/written.log || \
	    { echo "as written: no short pulse was applied, see $(BASE_3_PULSE)/written.log"; exit 1; }
	@grep -q '^BENCH PASS$$' $(BASE_3_PULSE)/written.log && ! grep -Eq '^BENCH (FAIL|ERROR)' $(BASE_3_PULSE)/written.log || \
	    { echo "as written: the bench failed, see $(BASE_3_PULSE)/written.log"; exit 1; }

# tr_valid without its reset
	@test -n "$(filter $(BASE_3_SEQUENCER),$(BASE_3_RTL))" || \
	    { echo "$(BASE_3_SEQUENCER) is not among the sources of $(BASE_3_DESIGN)"; exit 1; }
	sed -e "/^      tr_valid <= 1.b0;$$/d" -e "/^      tr_valid <= process_enable;$$/d" \
	    -e '/^endmodule/i\  always_ff @(posedge clk) tr_valid <= process_enable;\n' \
	    $(BASE_3_SEQUENCER) > $(BASE_3_PULSE_MUTANT)
	@test "$$(diff $(BASE_3_SEQUENCER) $(BASE_3_PULSE_MUTANT) | grep -c '^<')" = 2 && \
	    grep -qx '  always_ff @(posedge clk) tr_valid <= process_enable;' $(BASE_3_PULSE_MUTANT) || \
	    { echo "the edit that removes tr_valid's reset did not apply to $(BASE_3_SEQUENCER)"; exit 1; }
	$(call simulate,gtc_reset_pulse_tb,$(call base_3_pulse_sources,$(subst $(BASE_3_SEQUENCER),$(BASE_3_PULSE_MUTANT),$(BASE_3_RTL))),$(BASE_3_PULSE_RUN)) \
	    > $(BASE_3_PULSE)/mutant.log 2>&1; echo "mutant: the simulator exited with $$?"
	@grep -E '$(BASE_3_PULSE_LINES)' $(BASE_3_PULSE)/mutant.log || tail -n 20 $(BASE_3_PULSE)/mutant.log
	@grep -q '^RESET PULSE rst_n low' $(BASE_3_PULSE)/mutant.log || \
	    { echo "mutant: no short pulse was applied, see $(BASE_3_PULSE)/mutant.log"; exit 1; }
	@grep -q '^BENCH FAIL' $(BASE_3_PULSE)/mutant.log || \
	    { echo "mutant: the bench did not fail, so tr_valid without its reset goes unseen"; exit 1; }

# ---------------------------------------------------------------------------
# All checks
# ---------------------------------------------------------------------------

# Every check runs to the end with its log in $(BASE_3_CHECKS)/logs, and
# a failure of any is counted.
BASE_3_CHECK_TARGETS := check-floorplan-lane-base-3 check-repeaters-lane-base-3 check-floorplan-top-base-3 \
                        utilization-top-base-3 equiv-lane-base-3 shift-lane-base-3 shift-top-base-3 \
                        fourstate-base-3 fourstate-final-base-3 roundtrip-base-3 flat-setup-base-3 \
                        flat-hold-base-3 flat-shift-base-3 spares-lane-base-3 spares-top-base-3 \
                        wrap-base-3 status-crossing-base-3 reset-pulse-base-3

.PHONY: own-checks-base-3

own-checks-base-3:
	@mkdir -p $(BASE_3_CHECKS)/logs
	@failed=0; \
	for check in $(BASE_3_CHECK_TARGETS); do \
	    start=$$SECONDS; \
	    if $(MAKE) --no-print-directory $$check > $(BASE_3_CHECKS)/logs/$$check.log 2>&1; then verdict=PASS; \
	    else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    printf '%-5s %-28s %5d s\n' $$verdict $$check $$((SECONDS - start)); \
	done; \
	echo "$$failed of $(words $(BASE_3_CHECK_TARGETS)) checks failed"; \
	test $$failed -eq 0

# ---------------------------------------------------------------------------
# Generated documents
# ---------------------------------------------------------------------------

# 3.0's port budgets, feedthrough list and crossing congestion, written
# beside the earlier releases' by the same generators from the flat runs
# and the top's crossing report as they stand. BASE_3_DOC_RUN names the
# top's run in each. An ECO round keeps the global route of an earlier
# run, which BASE_3_CROSSINGS_RUN then names.
BASE_3_DOC_RUN       ?= F15
BASE_3_CROSSINGS_RUN ?= $(BASE_3_DOC_RUN)
BASE_3_DOC_FLAT      := $(BASE_3_CHECKS)/flat
BASE_3_DOC_SOURCES   := rtl eco constraints flow tools/synth.tcl tools/hooks tools/tools.mk base_2 base_3

# A flat run older than the top's final database timed an earlier
# layout, and would be documented under the new run's name.
# $(call base_3_timed,flat run folders)
base_3_timed = for run in $(1); do test ! $(BASE_3_TOP_FINAL) -nt $$run/summary.txt || \
                   { echo "$$run is older than $(BASE_3_TOP_FINAL); run flat-setup-base-3 and flat-hold-base-3 again"; exit 1; }; done

.PHONY: budgets-doc-base-3 feedthrough-list-base-3 crossings-doc-base-3 docs-base-3

budgets-doc-base-3:
	@$(BASE_3_TOP_SETTLED)
	@$(call base_3_timed,$(BASE_3_DOC_FLAT)/slow_func $(BASE_3_DOC_FLAT)/fast_func)
	python3 scripts/flat_docs.py budgets $(BASE_3_DOC_FLAT)/slow_func $(BASE_3_DOC_FLAT)/fast_func \
	    doc/budgets_base_3.rst --release 3.0 --period $(BASE_3_PERIOD) --run $(BASE_3_DOC_RUN) --target $@

feedthrough-list-base-3:
	@$(BASE_3_TOP_SETTLED)
	@$(call base_3_timed,$(BASE_3_DOC_FLAT)/slow_func)
	python3 scripts/flat_docs.py feedthrough $(BASE_3_DOC_FLAT)/slow_func doc/feedthrough_list_base_3.rst \
	    --release 3.0 --period $(BASE_3_PERIOD) --run $(BASE_3_DOC_RUN) --target $@

crossings-doc-base-3:
	@$(BASE_3_TOP_SETTLED)
	python3 scripts/crossings_doc.py $(BASE_3_TOP)/reports/crossings.txt doc/crossing_congestion_base_3.rst \
	    --stage $(BASE_3_TOP)/6_1_groute.odb --previous $(BASE_3_TOP)/5_cts.odb --run $(BASE_3_CROSSINGS_RUN) \
	    --release 3.0 --period $(BASE_3_PERIOD) --target $@ --sources $(BASE_3_DOC_SOURCES)

docs-base-3: budgets-doc-base-3 feedthrough-list-base-3 crossings-doc-base-3
