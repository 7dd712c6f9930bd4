# ===========================================================================
# tools.mk  Commands of the team's tools
# ===========================================================================

# Every tool is pinned to the same thread count, so runs repeat exactly.
export FLOW_THREADS := 4

SYNTH          := gatesyn tools/synth.tcl
SYNTH_VERSION  := $(shell gatesyn --version 2>&1 | head -n 1)

LAYOUT         := laypnr -threads $(FLOW_THREADS) -no_splash -exit
LAYOUT_VERSION := $(shell laypnr --version 2>&1 | head -n 1)
LAYOUT_HOOKS   := tools/hooks
