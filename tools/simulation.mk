# ===========================================================================
# simulation.mk  Commands of the simulator
# ===========================================================================

SIM_VERSION := $(shell poppy --version 2>&1 | head -n 1)

# Runs are four-state and every register starts unknown. The kit's cell
# models run without timing checks, and each flop and latch switches 1 ns
# after its clock while the clock tree's cells have no delay, so that no
# flop takes its neighbour's new value at the same edge.
SIM_OPTIONS := --threads $(FLOW_THREADS) --build-threads $(FLOW_THREADS) --timescale 1ns/1ps -nospecify \
               -DFUNCTIONAL -DUNIT_DELAY=\#1

# Compiles and runs at once. It exits non-zero on a compile error, an
# $error or a failed assertion.
# $(call simulate,top,sources,plusargs,defines)
simulate = poppy sim $(SIM_OPTIONS) $(addprefix -D,$(4)) --top $(1) $(2) $(3)
