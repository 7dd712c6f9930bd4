# ===========================================================================
# checks.mk  Equivalence, floorplan checks and the CI test
# ===========================================================================

include tools/equivalence.mk

EQUIV     ?= build/equiv
CHECKS    ?= build/checks
CI_OUT    ?= build/ci
CHECK_TOP ?= build/gtc_top

# ---------------------------------------------------------------------------
# Lane equivalence
# ---------------------------------------------------------------------------

# The last netlist of the CI flow, the stitched global placement, against
# the lane's RTL in functional mode (scan_en held low)
EQUIV_LANE    := $(EQUIV)/gtc_lane
EQUIV_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
EQUIV_WALL    := 900
LANE_SOURCES  := rtl/common/gtc_pkg.sv $(filter-out rtl/common/gtc_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                 $(sort $(wildcard $(LANE_RTL)/*.sv))

$(EQUIV_LANE).inputs: $(LANE)/4_2_scan.odb FORCE
	$(call stamp,$(LANE)/4_2_scan.odb $(LANE_SOURCES) scripts/write_netlist.tcl tools/equivalence.mk $(EQUIV_JOB),$(EQUIV_VERSION) / $(LAYOUT_VERSION))

$(EQUIV_LANE).passed: $(EQUIV_LANE).inputs
	rm -rf $(EQUIV_LANE)
	mkdir -p $(EQUIV_LANE)/in
	cp -r $(LANE)/synth/stages $(EQUIV_LANE)/in/stages
	CHECK_DESIGN=$(LANE)/4_2_scan.odb CHECK_NETLIST=$(EQUIV_LANE)/in/netlist.v CHECK_REMOVED_PORTS='scan_out*' \
	    $(LAYOUT) scripts/write_netlist.tcl 2>&1 | tee $(EQUIV_LANE)/netlist.log
	$(call equiv_reference,gtc_lane,$(EQUIV_LANE)/in/reference.v,scan_out,$(LANE_SOURCES)) 2>&1 | tee $(EQUIV_LANE)/reference.log
	$(call equiv_job,gtc_lane,clk,scan_en: 0,$(EQUIV_LANE)/job.yaml)
	$(call equiv_run,$(EQUIV_LANE)) 2>&1 | tee $(EQUIV_LANE)/run.log
	touch $@

# ---------------------------------------------------------------------------
# Floorplan and scan checks
# ---------------------------------------------------------------------------

CHECK_LANE_DESIGN ?= $(LANE)/4_2_scan.odb
CHECK_LANE_PLACED ?= $(LANE)/4_4_detail.odb
CHECK_TOP_DESIGN  ?= $(firstword $(wildcard $(CHECK_TOP)/4_4_detail.odb $(CHECK_TOP)/4_3_repair.odb $(CHECK_TOP)/4_2_scan.odb))

check-floorplan-lane: $(CHECK_LANE_DESIGN)
	@mkdir -p $(CHECKS)/gtc_lane
	CHECK_LEVEL=gtc_lane CHECK_DESIGN=$(CHECK_LANE_DESIGN) CHECK_RESULTS=$(CHECKS)/gtc_lane \
	    $(LAYOUT) scripts/check_floorplan.tcl 2>&1 | tee $(CHECKS)/gtc_lane/floorplan.log

# The kept repeaters are checked again on the finished lane, where the
# other rules no longer apply.
CHECK_LANE_FINAL ?= $(LANE)/7_final.odb

check-repeaters-lane: $(CHECK_LANE_FINAL)
	@mkdir -p $(CHECKS)/gtc_lane_final
	CHECK_LEVEL=gtc_lane CHECK_DESIGN=$(CHECK_LANE_FINAL) CHECK_RESULTS=$(CHECKS)/gtc_lane_final \
	    CHECK_RULES='kept repeaters' $(LAYOUT) scripts/check_floorplan.tcl 2>&1 | tee $(CHECKS)/gtc_lane_final/floorplan.log

# database, which utilization.tcl writes out first.
$(CHECKS)/gtc_lane_placed/utilization.txt: $(CHECK_LANE_PLACED) scripts/utilization.tcl scripts/open_design.tcl
	@mkdir -p $(@D)
	CHECK_LEVEL=gtc_lane CHECK_DESIGN=$(CHECK_LANE_PLACED) CHECK_RESULTS=$(@D) \
	    $(LAYOUT) scripts/utilization.tcl 2>&1 | tee $(@D)/utilization.log

CHECK_TOP_ENV = CHECK_LEVEL=gtc_top CHECK_DESIGN=$(CHECK_TOP_DESIGN) CHECK_RESULTS=$(CHECKS)/gtc_top \
    CHECK_PARTITION_AREA=$(CHECKS)/gtc_lane_placed/utilization.txt

check-floorplan-top: $(CHECKS)/gtc_lane_placed/utilization.txt
	@test -n "$(CHECK_TOP_DESIGN)" || { echo "no placed top in $(CHECK_TOP)"; exit 1; }
	@mkdir -p $(CHECKS)/gtc_top
	$(CHECK_TOP_ENV) $(LAYOUT) scripts/check_floorplan.tcl 2>&1 | tee $(CHECKS)/gtc_top/floorplan.log

utilization-top: $(CHECKS)/gtc_lane_placed/utilization.txt
	@test -n "$(CHECK_TOP_DESIGN)" || { echo "no placed top in $(CHECK_TOP)"; exit 1; }
	@mkdir -p $(CHECKS)/gtc_top
	$(CHECK_TOP_ENV) $(LAYOUT) scripts/utilization.tcl 2>&1 | tee $(CHECKS)/gtc_top/utilization.log

# ---------------------------------------------------------------------------
# Sign-off runs of CI
# ---------------------------------------------------------------------------

# The top's synthesized netlist comes from the top's own rule where its
# make file has one.
ifneq ($(shell grep -s '^synth-top *:' flow/gtc_top/rules.mk),)
CHECK_TOP_NETLIST := synth-top
else
CHECK_TOP_NETLIST := $(CHECK_TOP)/synth/gtc_top.v

$(CHECK_TOP)/synth.inputs: FORCE
	$(call stamp,rtl/common/*.sv rtl/top/*.sv rtl/lane/gtc_lane.sv constraints/gtc_top_func.sdc tools/synth.tcl flow/kit.tcl,$(SYNTH_VERSION))

$(CHECK_TOP)/synth/gtc_top.v: $(CHECK_TOP)/synth.inputs
	@mkdir -p $(CHECK_TOP)/logs
	$(SYNTH) gtc_top $(CHECK_TOP)/synth 2>&1 | tee $(CHECK_TOP)/logs/synth.log
endif

# The bench passes and the RTL is frozen, so mutants and coverage run too.
CI_BENCH_CHECKS := lock,design,bench,coverage,mutants

ci-bench:
	signoff run -j $(FLOW_THREADS) signoff/gtc_top.toml --only $(CI_BENCH_CHECKS) --out $(CI_OUT)/bench

# The frame-number bench runs on the patched sources.
ci-bench-frame-number: frame-number-sources
	signoff run -j $(FLOW_THREADS) signoff/gtc_top_frame_number.toml --only lock,design,bench --out $(CI_OUT)/bench_frame_number

# The variance-floor bench runs on release 1.2's patched sources.
ci-bench-variance-floor: variance-floor-sources
	signoff run -j $(FLOW_THREADS) signoff/gtc_top_variance_floor.toml --only lock,design,bench --out $(CI_OUT)/bench_variance_floor

# The variance-floor lane's lock, design and bench on the patched
# sources. Its bench is the top's bench, judged at the lane's instance.
ci-design-lane-variance-floor: variance-floor-sources
	signoff run signoff/gtc_lane_variance_floor.toml --only lock,design,bench -j $(FLOW_THREADS) --out $(CI_OUT)/design_lane_variance_floor

ci-early-lane: $(LANE)/4_2_scan.odb
	signoff run -j $(FLOW_THREADS) signoff/gtc_lane.toml --early $(LANE)/4_2_scan.def --out $(CI_OUT)/early_lane

ci-early-top: $(CHECK_TOP_NETLIST)
	signoff run -j $(FLOW_THREADS) signoff/gtc_top.toml --early $(CHECK_TOP)/synth/gtc_top.v --out $(CI_OUT)/early_top

# ---------------------------------------------------------------------------
# CI test
# ---------------------------------------------------------------------------

# The steps run in three queues side by side, at FLOW_THREADS each: 3.1
# with 3.0's lane, 2.2 with 2.1, and the releases before them. Each queue
# stops at its first failure. A queue holds every step that touches its
# releases' build folders, since two makes that stamp the same inputs at
# once can collide. Each queue's log is printed when all have ended, and
# the closing line counts the steps of all three.
CI_QUEUE_1 := ci-bench-hold-3.1 config-crossing-hold-3.1 ci-bench-base-3 ci-design-lane-base-3 ci-lane-base-3 \
              ci-equiv-lane-base-3 ci-floorplan-lane-base-3 ci-early-lane-base-3 ci-early-top-base-3
CI_QUEUE_2 := ci-bench-hold-2.2 config-crossing-hold-2.2 ci-bench-throttle ci-early-top-throttle
CI_QUEUE_3 := ci-bench ci-bench-frame-number ci-bench-variance-floor ci-design-lane-variance-floor ci-bench-base-2 \
              ci-lane-base-2 equiv-lane-base-2 check-floorplan-lane-base-2 ci-early-lane-base-2 ci-early-top-base-2
CI_STEPS   := $(CI_QUEUE_1) $(CI_QUEUE_2) $(CI_QUEUE_3)

test:
	@mkdir -p $(CI_OUT)
	@run_queue() { \
	    queue=$$1; shift; log=$(CI_OUT)/queue_$$queue.log; : > $$log; failed=0; \
	    for step in "$$@"; do \
	        echo "=== $$step" >> $$log; start=$$SECONDS; \
	        if $(MAKE) --no-print-directory $$step >> $$log 2>&1; then verdict=passed; else verdict=failed; failed=1; fi; \
	        echo "=== $$step $$verdict in $$((SECONDS - start)) s" | tee -a $$log; \
	        test $$failed -eq 0 || break; \
	    done; \
	    test $$failed -eq 0; \
	}; \
	start=$$SECONDS; \
	run_queue 1 $(CI_QUEUE_1) & first=$$!; \
	run_queue 2 $(CI_QUEUE_2) & second=$$!; \
	run_queue 3 $(CI_QUEUE_3) & third=$$!; \
	wait $$first; wait $$second; wait $$third; \
	for queue in 1 2 3; do echo "=== queue $$queue"; cat $(CI_OUT)/queue_$$queue.log; done; \
	passed=$$(cat $(CI_OUT)/queue_*.log | grep -c '^=== [^ ]* passed in [0-9]* s$$'); \
	failed=$$(cat $(CI_OUT)/queue_*.log | grep -c '^=== [^ ]* failed in [0-9]* s$$'); \
	echo "$$passed passed, $$failed failed, $$(( $(words $(CI_STEPS)) - passed - failed )) not run, in $$((SECONDS - start)) s"; \
	test $$passed -eq $(words $(CI_STEPS))

.PHONY: equiv-lane check-floorplan-lane check-repeaters-lane check-floorplan-top utilization-top ci-bench ci-bench-frame-number \
        ci-bench-variance-floor ci-design-lane-variance-floor ci-early-lane ci-early-top test

equiv-lane: $(EQUIV_LANE).passed

# ---------------------------------------------------------------------------
# Pictures for the documents
# ---------------------------------------------------------------------------

# The committed pictures are these rules' output, scaled from the flow's
# own pictures of the latest stage of each level.
DOC_IMAGES := doc/images

$(DOC_IMAGES)/gtc_lane.png: $(LANE)/routed.png
	@mkdir -p $(@D)
	convert $< -resize 480x -strip $@

$(DOC_IMAGES)/gtc_top.png: $(firstword $(wildcard $(CHECK_TOP)/routed.png) $(CHECK_TOP)/placed.png)
	@mkdir -p $(@D)
	convert $< -resize 800x -strip $@

pictures: $(DOC_IMAGES)/gtc_lane.png $(DOC_IMAGES)/gtc_top.png

# ---------------------------------------------------------------------------
# Crossing congestion
# ---------------------------------------------------------------------------

# The table is written from the top's crossing report as it stands, so a
# global route that stopped on an overflow is documented too. A missing or
# unreadable report fails. CROSSINGS_RUN names the run in the header.
.PHONY: crossings-doc

crossings-doc:
	python3 scripts/crossings_doc.py $(CHECK_TOP)/reports/crossings.txt doc/crossing_congestion.rst \
	    --stage $(CHECK_TOP)/6_1_groute.odb --previous $(CHECK_TOP)/5_cts.odb $(if $(CROSSINGS_RUN),--run $(CROSSINGS_RUN))
