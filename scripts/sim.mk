# ===========================================================================
# sim.mk  Scan shift and four-state simulations
# ===========================================================================

include tools/simulation.mk

SIM ?= build/sim

SIM_CELL_DIR    := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_CELLS       := $(SIM_CELL_DIR)/primitives.v $(SIM_CELL_DIR)/sky130_fd_sc_hd.v
SIM_SRAM_SOURCE := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
SIM_SRAM        := $(SIM)/sram_model.v
SIM_RESULTS     := ^(chain +[0-9]+:|SCAN SHIFT|BENCH|UNKNOWN CHECK|checked)|unknown control output

# $(call sim_require,files)
sim_require = for file in $(1); do test -f $$file || { echo "$$file is missing"; exit 1; }; done

# One simulation into its log, with the result lines shown, or the log's
# end where a failed run has none.
# $(call sim_run,top,sources,plusargs,defines,log)
define sim_run
	$(call simulate,$(1),$(2),$(3),$(4)) > $(5) 2>&1 || { grep -E '$(SIM_RESULTS)' $(5) || tail -n 20 $(5); exit 1; }
	@grep -E '$(SIM_RESULTS)' $(5)
endef

# A netlist of a saved stage, written by the layout tool without fill cells
# $(call sim_netlist,database,netlist)
define sim_netlist
	@mkdir -p $(dir $(2))
	SIM_DESIGN=$(1) SIM_NETLIST=$(2) $(LAYOUT) scripts/sim_netlist.tcl 2>&1 | tee $(basename $(2)).log
endef

# The kit's SRAM model prints every access. A run-time copy is quiet.
define sim_quiet_sram
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	grep -q 'parameter VERBOSE = 0 ;' $@
endef

$(SIM_SRAM): $(SIM_SRAM_SOURCE)
	$(sim_quiet_sram)

# ---------------------------------------------------------------------------
# Lane scan shift
# ---------------------------------------------------------------------------

# The lane's final netlist, and the log in which the flow stitched its
# chains, come from the lane's own build and are not rebuilt from here.
SIM_LANE_NETLIST ?= $(LANE)/7_final.v
SIM_LANE_REPORT  ?= $(LANE)/logs/place_scan.log
SIM_SHIFT        := scripts/scan_shift.py scripts/scan_tb.sv

$(SIM)/gtc_lane/shift.inputs: FORCE
	@$(call sim_require,$(SIM_LANE_NETLIST) $(SIM_LANE_REPORT))
	$(call stamp,$(SIM_LANE_NETLIST) $(SIM_LANE_REPORT) $(SIM_SHIFT) tools/simulation.mk,$(SIM_VERSION))

$(SIM)/gtc_lane/shift.passed: $(SIM)/gtc_lane/shift.inputs
	python3 scripts/scan_shift.py $(SIM_LANE_NETLIST) --top gtc_lane \
	    --report gtc_lane=$(SIM_LANE_REPORT) --plusargs $(@D)/chains.f 2>&1 | tee $(@D)/trace.log
	$(call sim_run,scan_tb,$(SIM_CELLS) $(SIM_LANE_NETLIST) scripts/scan_tb.sv,$$(cat $(@D)/chains.f),,$(@D)/shift.log)
	grep -q '^SCAN SHIFT PASS' $(@D)/shift.log
	touch $@

# ---------------------------------------------------------------------------
# Top scan shift
# ---------------------------------------------------------------------------

# The top's latest stitched stage, with each lane as its final netlist.
# The top's rules come later in the Makefile, so its folder is set here too.
SIM_TOP ?= $(or $(TOP),build/gtc_top)
SIM_TOP_STAGES := 4_2_scan 4_3_repair 4_4_detail 5_cts 6_1_groute 6_2_route 7_final 8_eco
SIM_TOP_SAVED   = $(wildcard $(addprefix $(SIM_TOP)/,$(addsuffix .odb,$(SIM_TOP_STAGES))))
SIM_TOP_DESIGN ?= $(if $(SIM_TOP_SAVED),$(firstword $(shell ls -t $(SIM_TOP_SAVED))))

# Chosen once, so that a stage saved during the run can't change it
SIM_TOP_DESIGN := $(SIM_TOP_DESIGN)
SIM_TOP_REPORT ?= $(SIM_TOP)/logs/place_scan.log

$(SIM)/gtc_top/shift.inputs: FORCE
	@test -n "$(SIM_TOP_DESIGN)" || { echo "no stitched top in $(SIM_TOP)"; exit 1; }
	@$(call sim_require,$(SIM_TOP_DESIGN) $(SIM_TOP_REPORT) $(SIM_LANE_NETLIST) $(SIM_LANE_REPORT))
	$(call stamp,$(SIM_TOP_DESIGN) $(SIM_TOP_REPORT) $(SIM_LANE_NETLIST) $(SIM_LANE_REPORT) $(SIM_SHIFT) scripts/sim_netlist.tcl tools/simulation.mk,$(SIM_VERSION) / $(LAYOUT_VERSION))

$(SIM)/gtc_top/shift.passed: $(SIM)/gtc_top/shift.inputs $(SIM_SRAM)
	$(call sim_netlist,$(SIM_TOP_DESIGN),$(@D)/gtc_top.v)
	python3 scripts/scan_shift.py $(@D)/gtc_top.v --top gtc_top --macro $(SIM_LANE_NETLIST):gtc_lane \
	    --report gtc_top=$(SIM_TOP_REPORT) --report gtc_lane=$(SIM_LANE_REPORT) \
	    --plusargs $(@D)/chains.f 2>&1 | tee $(@D)/trace.log
	$(call sim_run,scan_tb,$(SIM_CELLS) $(SIM_SRAM) $(SIM_LANE_NETLIST) $(@D)/gtc_top.v scripts/scan_tb.sv,$$(cat $(@D)/chains.f),SCAN_TOP,$(@D)/shift.log)
	grep -q '^SCAN SHIFT PASS' $(@D)/shift.log
	touch $@

# ---------------------------------------------------------------------------
# Four-state runs
# ---------------------------------------------------------------------------

# The bench's reset run drives the traffic, and a monitor bound into
# gtc_top checks the control outputs. The sources are those that sign-off
# reads from SIM_DESIGN.
SIM_DESIGN    ?= design.json
SIM_RTL       ?= $(shell python3 -c 'import json; print(*json.load(open("$(SIM_DESIGN)"))["files"])')
SIM_BENCH     ?= $(shell python3 -c 'import json; print(*json.load(open("$(SIM_DESIGN)"))["bench"]["files"])')
SIM_MONITOR   := scripts/unknown_monitor.sv
SIM_RUN       := +test=reset +seed=10
SIM_TOP_FINAL ?= $(SIM_TOP)/8_eco.odb

define fourstate_check
	grep -q '^BENCH PASS' $(1)
	grep -q '^UNKNOWN CHECK PASS' $(1)
endef

$(SIM)/fourstate/rtl.inputs: FORCE
	$(call stamp,$(SIM_RTL) $(SIM_BENCH) $(SIM_MONITOR) tools/simulation.mk,$(SIM_VERSION))

$(SIM)/fourstate/rtl.passed: $(SIM)/fourstate/rtl.inputs $(SIM_SRAM)
	$(call sim_run,gtc_tb,$(SIM_CELLS) $(SIM_SRAM) $(SIM_RTL) $(SIM_BENCH) $(SIM_MONITOR),$(SIM_RUN),,$(@D)/rtl.log)
	$(call fourstate_check,$(@D)/rtl.log)
	touch $@

$(SIM)/fourstate/final.inputs: FORCE
	@$(call sim_require,$(SIM_TOP_FINAL) $(SIM_LANE_NETLIST))
	$(call stamp,$(SIM_TOP_FINAL) $(SIM_LANE_NETLIST) $(SIM_BENCH) $(SIM_MONITOR) scripts/sim_netlist.tcl tools/simulation.mk,$(SIM_VERSION) / $(LAYOUT_VERSION))

$(SIM)/fourstate/final.passed: $(SIM)/fourstate/final.inputs $(SIM_SRAM)
	$(call sim_netlist,$(SIM_TOP_FINAL),$(@D)/gtc_top.v)
	$(call sim_run,gtc_tb,$(SIM_CELLS) $(SIM_SRAM) $(SIM_LANE_NETLIST) $(@D)/gtc_top.v $(SIM_BENCH) $(SIM_MONITOR),$(SIM_RUN),,$(@D)/final.log)
	$(call fourstate_check,$(@D)/final.log)
	touch $@

# The final netlist joins the run once the top has one.
SIM_FOURSTATE := $(SIM)/fourstate/rtl.passed $(if $(wildcard $(SIM_TOP_FINAL)),$(SIM)/fourstate/final.passed)

# ---------------------------------------------------------------------------
# Round trip at every lane
# ---------------------------------------------------------------------------

SIM_RT    ?= build/sim_rt
ROUNDTRIP ?= build/roundtrip

ROUNDTRIP_RUNS          := workload stalls_1 stalls_2
ROUNDTRIP_ARGS_workload := +test=workload
ROUNDTRIP_ARGS_stalls_1 := +test=stalls +seed=1
ROUNDTRIP_ARGS_stalls_2 := +test=stalls +seed=2
ROUNDTRIP_PERIOD        := $(shell python3 -c 'import json; print(json.load(open("$(SIM_DESIGN)"))["clocks"][0]["period_ns"])')
ROUNDTRIP_LOGS          := $(foreach netlist,rtl final,$(foreach run,$(ROUNDTRIP_RUNS),$(SIM_RT)/$(netlist)/$(run).log))

# The top's most recently written routed stage, chosen once
SIM_RT_STAGES := 6_2_route 7_final 8_eco
SIM_RT_SAVED  := $(wildcard $(addprefix $(SIM_TOP)/,$(addsuffix .odb,$(SIM_RT_STAGES))))
SIM_RT_DESIGN ?= $(if $(SIM_RT_SAVED),$(firstword $(shell ls -t $(SIM_RT_SAVED))))
SIM_RT_DESIGN := $(SIM_RT_DESIGN)
SIM_RT_STAGE  := $(basename $(notdir $(SIM_RT_DESIGN)))

$(SIM_RT)/sram_model.v: $(SIM_SRAM_SOURCE)
	$(sim_quiet_sram)

$(SIM_RT)/rtl.inputs: FORCE
	$(call stamp,$(SIM_RTL) $(SIM_BENCH) tools/simulation.mk,$(SIM_VERSION))

# The top's routed stage must be no older than the lane file that it was
# built against, which is the lane's netlist unless set otherwise.
SIM_RT_LANE_BUILD ?= $(SIM_LANE_NETLIST)

$(SIM_RT)/final.inputs: FORCE
	@test -n "$(SIM_RT_DESIGN)" || { echo "no routed stage of the top in $(SIM_TOP)"; exit 1; }
	@$(call sim_require,$(SIM_RT_DESIGN) $(SIM_LANE_NETLIST))
	@test ! $(SIM_RT_LANE_BUILD) -nt $(SIM_RT_DESIGN) || \
	    { echo "$(SIM_RT_LANE_BUILD) is newer than $(SIM_RT_DESIGN), whose lanes are an older build"; exit 1; }
	$(call stamp,$(SIM_RT_DESIGN) $(SIM_LANE_NETLIST) $(SIM_BENCH) scripts/sim_netlist.tcl tools/simulation.mk,$(SIM_VERSION) / $(LAYOUT_VERSION))

$(SIM_RT)/netlist/gtc_top.v: $(SIM_RT)/final.inputs
	$(call sim_netlist,$(SIM_RT_DESIGN),$@)

# A run keeps its log whatever its result, and the log ends with the
# simulator's exit status, which the table judges.
# $(call roundtrip_run,design sources)
define roundtrip_run
	@mkdir -p $(@D)
	@echo "$(ROUNDTRIP_ARGS_$*) on $(notdir $(@D))"
	@start=$$(date +%s); \
	$(call simulate,gtc_tb,$(SIM_CELLS) $(SIM_RT)/sram_model.v $(1) $(SIM_BENCH),$(ROUNDTRIP_ARGS_$*) +period_ns=$(ROUNDTRIP_PERIOD)) > $@.run 2>&1; \
	echo "exit $$? after $$(( $$(date +%s) - start )) s" >> $@.run
	@mv $@.run $@
endef

$(SIM_RT)/rtl/%.log: $(SIM_RT)/rtl.inputs $(SIM_RT)/sram_model.v
	$(call roundtrip_run,$(SIM_RTL))

$(SIM_RT)/final/%.log: $(SIM_RT)/final.inputs $(SIM_RT)/sram_model.v $(SIM_RT)/netlist/gtc_top.v
	$(call roundtrip_run,$(SIM_LANE_NETLIST) $(SIM_RT)/netlist/gtc_top.v)

# One row of the table from a run's log. The run passes when the simulator
# exits with 0, the bench prints BENCH PASS and no error, and all five
# round-trip figures are there, each from 11 to 14 cycles. A bench that
# names the workload's measured frames round_trip_cycles_measured shows
# that figure in the table, and its round_trip_cycles must then be the
# worst lane.
define ROUNDTRIP_ROW
/^FIGURE round_trip_cycles_lane[0-3] [0-9]+$$/  { lane[substr($$2, 23)] = $$3 }
/^FIGURE round_trip_cycles [0-9]+$$/            { figure = $$3 }
/^FIGURE round_trip_cycles_measured [0-9]+$$/   { measured = $$3 }
/^BENCH PASS$$/                                 { passed = 1 }
/^BENCH (FAIL|ERROR)/                          { failed = 1 }
/^exit [0-9]+ after [0-9]+ s$$/                 { status = $$2; seconds = $$4 }
END {
    worst = 0
    why   = ""
    if (status == "") why = why " no exit status,"
    else if (status != 0) why = why " exit " status ","
    if (!passed || failed) why = why " no BENCH PASS,"
    if (figure == "") why = why " no round_trip_cycles,"
    else if (figure < 11 || figure > 14) why = why " round_trip_cycles " figure ","
    for (n = 0; n < 4; n++) {
        if (!(n in lane)) { why = why " no lane" n ","; lane[n] = "-"; continue }
        if (lane[n] < 11 || lane[n] > 14) why = why " lane" n " " lane[n] ","
        if (lane[n] > worst) worst = lane[n]
    }
    if (measured != "") {
        if (measured < 11 || measured > 14) why = why " round_trip_cycles_measured " measured ","
        if (figure != "" && figure != worst) why = why " round_trip_cycles " figure " is not the worst lane,"
        figure = measured
    }
    sub(/,$$/, "", why)
    printf "%-20s %-7s %5s %5s %5s %5s %5s %7s %7s  %s\n", run, netlist, lane[0], lane[1], lane[2], lane[3],
           worst, figure == "" ? "-" : figure, seconds == "" ? "-" : seconds, why == "" ? "pass" : "FAIL" why
}
endef
export ROUNDTRIP_ROW

# The header names the sources whose local changes it flags and what the
# figure column holds.
ROUNDTRIP_TRACKED      ?= rtl tb model
ROUNDTRIP_TRACKED_TEXT ?= rtl, tb or model
ROUNDTRIP_LEGEND       ?= worst is the highest lane, figure the bench's round_trip_cycles

$(ROUNDTRIP)/roundtrip.txt: $(ROUNDTRIP_LOGS) FORCE
	@mkdir -p $(@D)
	@{ echo "Round trip of each lane in cycles, less those with fsw_ready low, worst over the run"; \
	   echo "commit    $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- $(ROUNDTRIP_TRACKED) || echo ', with local changes in $(ROUNDTRIP_TRACKED_TEXT)')"; \
	   echo "rtl       sources sha256 $$(cat $(SIM_RTL) | sha256sum | cut -c1-64)"; \
	   echo "final     gtc_top $(SIM_RT_STAGE) odb sha256 $$(sha256sum < $(SIM_RT_DESIGN) | cut -c1-64)"; \
	   echo "          gtc_top $(SIM_RT_STAGE) netlist sha256 $$(sha256sum < $(SIM_RT)/netlist/gtc_top.v | cut -c1-64)"; \
	   echo "          gtc_lane $(basename $(notdir $(SIM_LANE_NETLIST))) netlist sha256 $$(sha256sum < $(SIM_LANE_NETLIST) | cut -c1-64)"; \
	   echo "$(ROUNDTRIP_LEGEND)"; \
	   echo; \
	   printf '%-20s %-7s %5s %5s %5s %5s %5s %7s %7s  %s\n' run netlist lane0 lane1 lane2 lane3 worst figure seconds result; \
	   $(foreach log,$(ROUNDTRIP_LOGS),awk -v run='$(ROUNDTRIP_ARGS_$(basename $(notdir $(log))))' -v netlist=$(notdir $(patsubst %/,%,$(dir $(log)))) "$$ROUNDTRIP_ROW" $(log);) \
	} > $@.new
	@mv $@.new $@

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

.PHONY: shift-lane shift-top fourstate fourstate-final roundtrip

shift-lane: $(SIM)/gtc_lane/shift.passed
shift-top:  $(SIM)/gtc_top/shift.passed

fourstate: $(SIM_FOURSTATE)
	@$(if $(wildcard $(SIM_TOP_FINAL)),,echo "no final netlist of the top in $(SIM_TOP); the RTL alone was run")

fourstate-final: $(SIM)/fourstate/final.passed

roundtrip: $(ROUNDTRIP)/roundtrip.txt
	@cat $<
	@test $$(grep -c ' pass$$' $<) -eq $(words $(ROUNDTRIP_LOGS)) || { echo "roundtrip: a run failed, see $<"; exit 1; }
