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
$(SIM_SRAM): $(SIM_SRAM_SOURCE)
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	grep -q 'parameter VERBOSE = 0 ;' $@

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
# reads.
SIM_RTL       ?= $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
SIM_BENCH     ?= $(shell python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["files"])')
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
# Targets
# ---------------------------------------------------------------------------

.PHONY: shift-lane shift-top fourstate fourstate-final

shift-lane: $(SIM)/gtc_lane/shift.passed
shift-top:  $(SIM)/gtc_top/shift.passed

fourstate: $(SIM_FOURSTATE)
	@$(if $(wildcard $(SIM_TOP_FINAL)),,echo "no final netlist of the top in $(SIM_TOP); the RTL alone was run")

fourstate-final: $(SIM)/fourstate/final.passed
