# ===========================================================================
# flat.mk  Flat timing of the top with its routed lanes
# ===========================================================================

FLAT            ?= build/flat
FLAT_TOP        ?= build/gtc_top
FLAT_LANE_PORTS ?= constraints/gtc_lane_ports.sdc
FLAT_CONSTRAINTS ?= constraints
FLAT_PERIOD     ?= 13.333

# ---------------------------------------------------------------------------
# Top netlist and wires
# ---------------------------------------------------------------------------

# The most recently written stage of the top with a clock tree, since a
# rerun of an earlier stage leaves the later ones stale. Its netlist is
# written from its DEF, and its wires are those of its extraction at the
# corner where the top has one, else estimated from the placement.
FLAT_STAGES   ?= 8_eco 7_final 6_2_route 6_1_groute 5_cts
FLAT_DEFS     := $(wildcard $(addprefix $(FLAT_TOP)/,$(addsuffix .def,$(FLAT_STAGES))))
FLAT_STAGE    := $(basename $(notdir $(firstword $(if $(FLAT_DEFS),$(shell ls -t $(FLAT_DEFS))))))
FLAT_TOP_DEF  := $(FLAT_TOP)/$(FLAT_STAGE).def
FLAT_LANE_LEF := $(LANE)/views/gtc_lane.lef

FLAT_TOP_NETLIST  := $(FLAT)/top/gtc_top.v
FLAT_TOP_ESTIMATE := $(FLAT)/top/gtc_top_estimated.spef

# The folder of the top's extracted wires
FLAT_TOP_PARASITICS ?= $(FLAT_TOP)

flat_top_spef  = $(or $(wildcard $(FLAT_TOP_PARASITICS)/$(FLAT_STAGE)_$(1).spef),$(FLAT_TOP_ESTIMATE))
flat_top_wires = $(if $(wildcard $(FLAT_TOP_PARASITICS)/$(FLAT_STAGE)_$(1).spef),extracted,estimated)

$(FLAT)/top.inputs: FORCE
	@test -n "$(FLAT_STAGE)" || { echo "no stage of the top with a clock tree in $(FLAT_TOP)"; exit 1; }
	$(call stamp,$(FLAT_TOP_DEF) $(FLAT_LANE_LEF) scripts/flat_top.tcl flow/kit.tcl,$(LAYOUT_VERSION))

$(FLAT_TOP_NETLIST) $(FLAT_TOP_ESTIMATE) &: $(FLAT)/top.inputs
	@mkdir -p $(FLAT)/top
	FLAT_TOP_DEF=$(FLAT_TOP_DEF) FLAT_LANE_LEF=$(FLAT_LANE_LEF) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	    FLAT_TOP_ESTIMATE=$(FLAT_TOP_ESTIMATE) $(LAYOUT) scripts/flat_top.tcl 2>&1 | tee $(FLAT)/top/top.log

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# The lane's routed netlist, and its extraction at each corner
FLAT_LANE_NETLIST ?= $(LANE)/7_final.v
FLAT_LANE_WIRES   ?= $(LANE)/7_final

# One flat run of a corner and a mode. It is redone on every call,
# because the lane and the top are rebuilt by their own rules.
define flat_run
.PHONY: flat-$(1)-$(2)
flat-$(1)-$(2): $(FLAT_TOP_NETLIST) $(FLAT_TOP_ESTIMATE)
	@mkdir -p $(FLAT)/$(1)_$(2)
	FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_RESULTS=$(FLAT)/$(1)_$(2) FLAT_TOP_STAGE=$(FLAT_STAGE) \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(call flat_top_spef,$(1)) \
	    FLAT_TOP_WIRES=$(call flat_top_wires,$(1)) FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) \
	    FLAT_LANE_SPEF=$(FLAT_LANE_WIRES)_$(1).spef FLAT_LANE_PORTS=$(FLAT_LANE_PORTS) \
	    FLAT_CONSTRAINTS=$(FLAT_CONSTRAINTS) FLAT_PERIOD=$(FLAT_PERIOD) \
	    $(LAYOUT) scripts/flat_timing.tcl 2>&1 | tee $(FLAT)/$(1)_$(2)/flat.log
endef

$(eval $(call flat_run,slow,func))
$(eval $(call flat_run,fast,func))
$(eval $(call flat_run,slow,shift))
$(eval $(call flat_run,fast,shift))

.PHONY: flat-setup flat-hold flat-shift flat

flat-setup: flat-slow-func
flat-hold:  flat-fast-func
flat-shift: flat-slow-shift flat-fast-shift
flat:       flat-setup flat-hold flat-shift

# ---------------------------------------------------------------------------
# Documents
# ---------------------------------------------------------------------------

# The documents are written from the runs' results as they stand, so a
# failed run is documented too. A missing result fails.
.PHONY: feedthrough-list budgets-doc

feedthrough-list:
	python3 scripts/flat_docs.py feedthrough $(FLAT)/slow_func doc/feedthrough_list.rst

budgets-doc:
	python3 scripts/flat_docs.py budgets $(FLAT)/slow_func $(FLAT)/fast_func doc/budgets.rst
