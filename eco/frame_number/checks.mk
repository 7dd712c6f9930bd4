# ===========================================================================
# checks.mk  Own checks of the frame-number ECO
# ===========================================================================

FRAME_NUMBER ?= build/frame_number

FRAME_CHECKS       := $(FRAME_NUMBER)/checks
FRAME_CHECK_DESIGN := eco/frame_number/design.json
FRAME_CHECK_STAGE  := 9_frame_number
FRAME_CHECK_DB     := $(FRAME_NUMBER)/$(FRAME_CHECK_STAGE).odb
FRAME_CHECK_DEF    := $(FRAME_NUMBER)/$(FRAME_CHECK_STAGE).def
FRAME_CHECK_STITCH := $(FRAME_NUMBER)/logs/frame_number.log
FRAME_CHECK_RTL    := $(shell python3 -c 'import json; print(*json.load(open("$(FRAME_CHECK_DESIGN)"))["files"])')
FRAME_CHECK_BENCH  := $(shell python3 -c 'import json; print(*json.load(open("$(FRAME_CHECK_DESIGN)"))["bench"]["files"])')

# Each check is the 1.0 check's own rule, run in a make of its own with
# the ECO's database, logs and sources in place of 1.0's and its results
# in $(FRAME_CHECKS).
FRAME_CHECK_MAKE := $(MAKE) --no-print-directory

# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------

# The ECO is timed on the extraction that its stage writes, as release
# 1.0's flat timing reads its last stage's. A missing SPEF fails here
# rather than falling back to wires estimated from the placement.
FRAME_CHECK_PARASITICS := $(FRAME_NUMBER)
FRAME_CHECK_SPEFS      := $(FRAME_CHECK_PARASITICS)/$(FRAME_CHECK_STAGE)_slow.spef \
                          $(FRAME_CHECK_PARASITICS)/$(FRAME_CHECK_STAGE)_fast.spef

FRAME_CHECK_FLAT := $(FRAME_CHECK_MAKE) FLAT=$(FRAME_CHECKS)/flat FLAT_TOP=$(FRAME_NUMBER) \
                    FLAT_STAGES=$(FRAME_CHECK_STAGE) FLAT_TOP_PARASITICS=$(FRAME_CHECK_PARASITICS)

.PHONY: flat-setup-frame-number flat-hold-frame-number flat-shift-frame-number flat-frame-number

flat-setup-frame-number:
	@$(call sim_require,$(FRAME_CHECK_DEF) $(FRAME_CHECK_SPEFS))
	$(FRAME_CHECK_FLAT) flat-slow-func

flat-hold-frame-number:
	@$(call sim_require,$(FRAME_CHECK_DEF) $(FRAME_CHECK_SPEFS))
	$(FRAME_CHECK_FLAT) flat-fast-func

flat-shift-frame-number:
	@$(call sim_require,$(FRAME_CHECK_DEF) $(FRAME_CHECK_SPEFS))
	$(FRAME_CHECK_FLAT) flat-slow-shift flat-fast-shift

flat-frame-number:
	@$(call sim_require,$(FRAME_CHECK_DEF) $(FRAME_CHECK_SPEFS))
	$(FRAME_CHECK_FLAT) flat

# ---------------------------------------------------------------------------
# Floorplan, scan and utilization
# ---------------------------------------------------------------------------

FRAME_CHECK_FLOORPLAN := $(FRAME_CHECK_MAKE) CHECKS=$(FRAME_CHECKS) CHECK_TOP_DESIGN=$(FRAME_CHECK_DB)

.PHONY: check-floorplan-frame-number utilization-frame-number

check-floorplan-frame-number:
	@$(call sim_require,$(FRAME_CHECK_DB))
	$(FRAME_CHECK_FLOORPLAN) check-floorplan-top

utilization-frame-number:
	@$(call sim_require,$(FRAME_CHECK_DB))
	$(FRAME_CHECK_FLOORPLAN) utilization-top

# ---------------------------------------------------------------------------
# Simulations
# ---------------------------------------------------------------------------

# The ECO adds flops to the top's chains, so the chains are traced in the
# ECO's netlist against the lengths that the ECO stage logged.
FRAME_CHECK_SIM := $(FRAME_CHECK_MAKE) SIM=$(FRAME_CHECKS)/sim SIM_DESIGN=$(FRAME_CHECK_DESIGN) \
                   SIM_TOP_DESIGN=$(FRAME_CHECK_DB) SIM_TOP_REPORT=$(FRAME_CHECK_STITCH) SIM_TOP_FINAL=$(FRAME_CHECK_DB)

.PHONY: shift-frame-number fourstate-frame-number fourstate-final-frame-number roundtrip-frame-number

shift-frame-number:
	@$(call sim_require,$(FRAME_CHECK_DB) $(FRAME_CHECK_STITCH))
	$(FRAME_CHECK_SIM) shift-top

fourstate-frame-number:
	@$(call sim_require,$(FRAME_CHECK_RTL) $(FRAME_CHECK_BENCH))
	$(FRAME_CHECK_SIM) $(FRAME_CHECKS)/sim/fourstate/rtl.passed

fourstate-final-frame-number:
	@$(call sim_require,$(FRAME_CHECK_DB) $(FRAME_CHECK_BENCH))
	$(FRAME_CHECK_SIM) fourstate-final

# The patched bench names the workload's measured frames
# round_trip_cycles_measured, which the table shows where it is printed.
roundtrip-frame-number:
	@$(call sim_require,$(FRAME_CHECK_DB) $(FRAME_CHECK_RTL) $(FRAME_CHECK_BENCH))
	$(FRAME_CHECK_MAKE) SIM_DESIGN=$(FRAME_CHECK_DESIGN) SIM_RT=$(FRAME_CHECKS)/sim_rt \
	    ROUNDTRIP=$(FRAME_CHECKS)/roundtrip SIM_RT_DESIGN=$(FRAME_CHECK_DB) \
	    ROUNDTRIP_TRACKED="rtl tb model eco/frame_number" \
	    ROUNDTRIP_TRACKED_TEXT="rtl, tb, model or eco/frame_number" \
	    ROUNDTRIP_LEGEND="worst is the highest lane, figure the bench's round_trip_cycles_measured where it prints one, else its round_trip_cycles" \
	    roundtrip

# The merge alone, driven by made-up lane records over more than 65,536
# frames of one output row, shows the frame number's wrap, which the top's
# bench can't reach in its time. The simulator exits 0 on a failed bench,
# so the log must hold BENCH PASS and no BENCH FAIL or ERROR.
FRAME_CHECK_WRAP         := $(FRAME_CHECKS)/wrap
FRAME_CHECK_WRAP_SOURCES := $(SIM_CELLS) \
                            $(addprefix $(FRAME_NUMBER)/src/,rtl/common/gtc_pkg.sv rtl/common/gtc_clock_gate.sv \
                            rtl/top/gtc_record_queue.sv rtl/top/gtc_defect_merge.sv model/gtc_model_pkg.sv \
                            tb/gtc_frame_wrap_tb.sv)

.PHONY: wrap-frame-number

wrap-frame-number: $(FRAME_NUMBER)/src.patched
	@mkdir -p $(FRAME_CHECK_WRAP)
	$(call sim_run,gtc_frame_wrap_tb,$(FRAME_CHECK_WRAP_SOURCES),+seed=1,,$(FRAME_CHECK_WRAP)/wrap.log)
	@grep -q '^BENCH PASS$$' $(FRAME_CHECK_WRAP)/wrap.log || { echo "wrap: no BENCH PASS in $(FRAME_CHECK_WRAP)/wrap.log"; exit 1; }
	@! grep -Eq '^BENCH (FAIL|ERROR)' $(FRAME_CHECK_WRAP)/wrap.log || { echo "wrap: the bench failed, see $(FRAME_CHECK_WRAP)/wrap.log"; exit 1; }

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

# The ECO's routed netlist against the patched RTL in functional mode
# (scan_en held low). The lanes are black boxes and the SRAMs are compared
# at their pins. With two clocks the proof leaves out glitches and the
# crossings between clk and pclk, which sign-off's crossing check covers.
FRAME_CHECK_EQUIV        := $(FRAME_CHECKS)/equiv
FRAME_CHECK_SRAM_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
FRAME_CHECK_STAGES       := $(FRAME_NUMBER)/synth/stages

$(FRAME_CHECK_EQUIV).inputs: FORCE
	@$(call sim_require,$(FRAME_CHECK_DB) $(FRAME_CHECK_RTL) $(FRAME_NUMBER)/synth/gtc_top.v)
	@test -d $(FRAME_CHECK_STAGES) || { echo "$(FRAME_CHECK_STAGES) is missing"; exit 1; }
	$(call stamp,$(FRAME_CHECK_DB) $(FRAME_CHECK_RTL) $(FRAME_NUMBER)/synth/gtc_top.v scripts/write_netlist.tcl tools/equivalence.mk $(EQUIV_JOB),$(EQUIV_VERSION) / $(LAYOUT_VERSION))

$(FRAME_CHECK_EQUIV).passed: EQUIV_MACRO_LIBERTY := $(FRAME_CHECK_SRAM_LIBERTY)
$(FRAME_CHECK_EQUIV).passed: EQUIV_BOXES         := gtc_lane

$(FRAME_CHECK_EQUIV).passed: $(FRAME_CHECK_EQUIV).inputs
	rm -rf $(FRAME_CHECK_EQUIV)
	mkdir -p $(FRAME_CHECK_EQUIV)/in
	cp -r $(FRAME_CHECK_STAGES) $(FRAME_CHECK_EQUIV)/in/stages
	CHECK_DESIGN=$(FRAME_CHECK_DB) CHECK_NETLIST=$(FRAME_CHECK_EQUIV)/in/netlist.v CHECK_REMOVED_PORTS='scan_out*' \
	    $(LAYOUT) scripts/write_netlist.tcl 2>&1 | tee $(FRAME_CHECK_EQUIV)/netlist.log
	$(call equiv_reference,gtc_top,$(FRAME_CHECK_EQUIV)/in/reference.v,scan_out,$(FRAME_CHECK_RTL)) 2>&1 | tee $(FRAME_CHECK_EQUIV)/reference.log
	$(call equiv_job,gtc_top,clk$(equiv_comma) pclk,scan_en: 0,$(FRAME_CHECK_EQUIV)/job.yaml)
	$(call equiv_run,$(FRAME_CHECK_EQUIV)) 2>&1 | tee $(FRAME_CHECK_EQUIV)/run.log
	touch $@

.PHONY: equiv-frame-number

equiv-frame-number: $(FRAME_CHECK_EQUIV).passed

# ---------------------------------------------------------------------------
# All checks
# ---------------------------------------------------------------------------

# Every check runs to the end with its log in $(FRAME_CHECKS)/logs, and a
# failure of any is counted.
FRAME_CHECK_TARGETS := check-floorplan-frame-number utilization-frame-number equiv-frame-number \
                       shift-frame-number fourstate-frame-number fourstate-final-frame-number \
                       roundtrip-frame-number wrap-frame-number flat-setup-frame-number \
                       flat-hold-frame-number flat-shift-frame-number

.PHONY: own-checks-frame-number

own-checks-frame-number:
	@mkdir -p $(FRAME_CHECKS)/logs
	@failed=0; \
	for check in $(FRAME_CHECK_TARGETS); do \
	    start=$$SECONDS; \
	    if $(FRAME_CHECK_MAKE) $$check > $(FRAME_CHECKS)/logs/$$check.log 2>&1; then verdict=PASS; \
	    else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    printf '%-5s %-30s %5d s\n' $$verdict $$check $$((SECONDS - start)); \
	done; \
	test $$failed -eq 0
