# ===========================================================================
# bench.mk  Variance-floor bench against release 1.1's RTL
# ===========================================================================

# Release 1.1's sources with the variance-floor model and bench, that is
# without the variance-floor RTL patch
FLOOR_ON_1.1         ?= $(VARIANCE_FLOOR)/on_release_1.1
FLOOR_ON_1.1_PATCHES ?= $(FRAME_NUMBER_PATCHES) eco/variance_floor/model.patch eco/variance_floor/tb.patch

FLOOR_ON_1.1_DESIGN := eco/variance_floor/gtc_top.json
FLOOR_ON_1.1_FILES  := $(shell python3 -c 'import json; d = json.load(open("$(FLOOR_ON_1.1_DESIGN)")); print(*d["files"], *d["bench"]["files"])')
FLOOR_ON_1.1_SOURCES = $(patsubst $(VARIANCE_FLOOR)/src/%,$(FLOOR_ON_1.1)/src/%,$(FLOOR_ON_1.1_FILES))

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

$(FLOOR_ON_1.1)/src.inputs: FORCE
	$(call stamp,$(FLOOR_ON_1.1_PATCHES) $(FRAME_NUMBER_BASE),$(PATCH_VERSION))

$(FLOOR_ON_1.1)/src.patched: $(FLOOR_ON_1.1)/src.inputs
	rm -rf $(FLOOR_ON_1.1)/src $@
	mkdir -p $(FLOOR_ON_1.1)/src
	cp -r rtl model tb $(FLOOR_ON_1.1)/src
	for file in $(FLOOR_ON_1.1_PATCHES); do \
	    echo "patch $$file"; \
	    patch -p1 -d $(FLOOR_ON_1.1)/src --batch --fuzz=0 --no-backup-if-mismatch < $$file || exit 1; \
	done
	touch $@

$(FLOOR_ON_1.1)/sram_model.v: $(SIM_SRAM_SOURCE)
	$(sim_quiet_sram)

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# The four runs that hold the floor's cases, with +keep_going so that each
# runs to its end and prints its CASE lines. A run keeps its log whatever
# its result, and the log ends with the simulator's exit status.
FLOOR_ON_1.1_RUNS          := workload stalls_1 stalls_2 apb
FLOOR_ON_1.1_ARGS_workload := +test=workload
FLOOR_ON_1.1_ARGS_stalls_1 := +test=stalls +seed=1
FLOOR_ON_1.1_ARGS_stalls_2 := +test=stalls +seed=2
FLOOR_ON_1.1_ARGS_apb      := +test=apb +seed=9
FLOOR_ON_1.1_PERIOD        := $(shell python3 -c 'import json; print(json.load(open("$(FLOOR_ON_1.1_DESIGN)"))["clocks"][0]["period_ns"])')
FLOOR_ON_1.1_LOGS          := $(foreach run,$(FLOOR_ON_1.1_RUNS),$(FLOOR_ON_1.1)/$(run).log)

$(FLOOR_ON_1.1)/%.log: $(FLOOR_ON_1.1)/src.patched $(FLOOR_ON_1.1)/sram_model.v
	@echo "$(FLOOR_ON_1.1_ARGS_$*) on release 1.1's RTL"
	@start=$$(date +%s); \
	$(call simulate,gtc_tb,$(SIM_CELLS) $(FLOOR_ON_1.1)/sram_model.v $(FLOOR_ON_1.1_SOURCES),$(FLOOR_ON_1.1_ARGS_$*) +keep_going +period_ns=$(FLOOR_ON_1.1_PERIOD)) > $@.run 2>&1; \
	echo "exit $$? after $$(( $$(date +%s) - start )) s" >> $@.run
	@mv $@.run $@

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

# One row for each kind of every run, from its CASE line. Below the floor
# (decayed, loaded_zero, low, v15) a kind whose tests include residuals
# that 1.1 flags and 1.2 passes must have mismatches. Every other kind
# must have none. Over the runs, decayed, loaded_zero and v15 must fail and
# v16, v17, k2_zero and largest must have been tested.
define FLOOR_CASE_TABLE
BEGIN {
    below["decayed"] = below["loaded_zero"] = below["low"] = below["v15"] = 1
    printf "%-9s %-12s %8s %8s %8s  %s\n", "run", "kind", "tests", "between", "misses", "result"
}
FNR == 1 { run = FILENAME; sub(/.*\//, "", run); sub(/\.log$$/, "", run) }
/^CASE / {
    kind = $$2; tests = $$4; between = $$6; misses = $$16
    lines[run]++
    total_tests[kind] += tests
    total_misses[kind] += misses
    if (kind in below) result = between == 0 ? "no difference" : misses > 0 ? "fails on 1.1" : "PASSES on 1.1"
    else result = misses == 0 ? "passes on 1.1" : "FAILS on 1.1"
    if (result ~ /^[A-Z]/) wrong++
    printf "%-9s %-12s %8d %8d %8d  %s\n", run, kind, tests, between, misses, result
}
/^BENCH FAIL/ { failed[run] = 1 }
/^exit [0-9]+ after/ { status[run] = $$2 }
END {
    print ""
    split("$(FLOOR_ON_1.1_RUNS)", runs, " ")
    for (i in runs) {
        if (lines[runs[i]] != 9) { print runs[i] ": " lines[runs[i]] + 0 " CASE lines, not 9"; wrong++ }
        if (status[runs[i]] != "0") { print runs[i] ": simulator exit " status[runs[i]]; wrong++ }
        if (!failed[runs[i]]) { print runs[i] ": no BENCH FAIL"; wrong++ }
    }
    split("decayed loaded_zero v15", needed, " ")
    for (i in needed) if (total_misses[needed[i]] == 0) { print needed[i] ": no mismatch on 1.1 in any run"; wrong++ }
    split("v16 v17 k2_zero largest", kept, " ")
    for (i in kept) if (total_tests[kept[i]] == 0) { print kept[i] ": not tested in any run"; wrong++ }
    print wrong ? "RELEASE 1.1 FLOOR CHECK FAIL: " wrong " findings" : "RELEASE 1.1 FLOOR CHECK PASS"
}
endef
export FLOOR_CASE_TABLE

$(FLOOR_ON_1.1)/cases.txt: $(FLOOR_ON_1.1_LOGS)
	@awk "$$FLOOR_CASE_TABLE" $^ > $@.new
	@mv $@.new $@

.PHONY: release-1.1-fails-variance-floor

release-1.1-fails-variance-floor: $(FLOOR_ON_1.1)/cases.txt
	@cat $<
	@grep -q '^RELEASE 1.1 FLOOR CHECK PASS$$' $<
