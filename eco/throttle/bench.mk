# ===========================================================================
# bench.mk  Throttle bench against release 2.0's RTL
# ===========================================================================

# Release 2.0's sources with release 2.1's bench, that is without the
# throttle RTL patch
THROTTLE_ON_2.0         ?= $(THROTTLE)/on_release_2.0
THROTTLE_ON_2.0_PATCHES ?= $(BASE_2_PATCHES) eco/throttle/tb.patch

THROTTLE_ON_2.0_DESIGN := eco/throttle/gtc_top.json
THROTTLE_ON_2.0_FILES  := $(shell python3 -c 'import json; d = json.load(open("$(THROTTLE_ON_2.0_DESIGN)")); print(*d["files"], *d["bench"]["files"])')
THROTTLE_ON_2.0_SOURCES = $(patsubst $(THROTTLE)/src/%,$(THROTTLE_ON_2.0)/src/%,$(THROTTLE_ON_2.0_FILES))

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

$(THROTTLE_ON_2.0)/src.inputs: FORCE
	$(call stamp,$(THROTTLE_ON_2.0_PATCHES) $(FRAME_NUMBER_BASE),$(PATCH_VERSION))

$(THROTTLE_ON_2.0)/src.patched: $(THROTTLE_ON_2.0)/src.inputs
	rm -rf $(THROTTLE_ON_2.0)/src $@
	mkdir -p $(THROTTLE_ON_2.0)/src
	cp -r rtl model tb $(THROTTLE_ON_2.0)/src
	for file in $(THROTTLE_ON_2.0_PATCHES); do \
	    echo "patch $$file"; \
	    patch -p1 -d $(THROTTLE_ON_2.0)/src --batch --fuzz=0 --no-backup-if-mismatch < $$file || exit 1; \
	done
	touch $@

$(THROTTLE_ON_2.0)/sram_model.v: $(SIM_SRAM_SOURCE)
	$(sim_quiet_sram)

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# All twelve runs of the design file, with +keep_going so that each runs
# to its end and prints every error and its THROTTLED line. A run keeps
# its log whatever its result, and the log ends with the simulator's exit
# status.
THROTTLE_ON_2.0_RUNS          := workload stalls_1 stalls_2 fsw_hold align window dense flush edges apb reset fsw_last
THROTTLE_ON_2.0_ARGS_workload := +test=workload
THROTTLE_ON_2.0_ARGS_stalls_1 := +test=stalls +seed=1
THROTTLE_ON_2.0_ARGS_stalls_2 := +test=stalls +seed=2
THROTTLE_ON_2.0_ARGS_fsw_hold := +test=fsw_hold +seed=3
THROTTLE_ON_2.0_ARGS_align    := +test=align +seed=4
THROTTLE_ON_2.0_ARGS_window   := +test=window +seed=5
THROTTLE_ON_2.0_ARGS_dense    := +test=dense +seed=6 +records=140000
THROTTLE_ON_2.0_ARGS_flush    := +test=flush +seed=7
THROTTLE_ON_2.0_ARGS_edges    := +test=edges +seed=8
THROTTLE_ON_2.0_ARGS_apb      := +test=apb +seed=9
THROTTLE_ON_2.0_ARGS_reset    := +test=reset +seed=10
THROTTLE_ON_2.0_ARGS_fsw_last := +test=fsw_last +seed=11
THROTTLE_ON_2.0_PERIOD        := $(shell python3 -c 'import json; print(json.load(open("$(THROTTLE_ON_2.0_DESIGN)"))["clocks"][0]["period_ns"])')
THROTTLE_ON_2.0_LOGS          := $(foreach run,$(THROTTLE_ON_2.0_RUNS),$(THROTTLE_ON_2.0)/$(run).log)

# the plusargs of the design file, to hold the list above to them
THROTTLE_ON_2.0_PLUSARGS := $(shell python3 -c 'import json; print(*json.load(open("$(THROTTLE_ON_2.0_DESIGN)"))["bench"]["plusargs"], sep=",")')
THROTTLE_ON_2.0_ORDER    := $(foreach run,$(THROTTLE_ON_2.0_RUNS),$(THROTTLE_ON_2.0_ARGS_$(run)),)

$(THROTTLE_ON_2.0)/%.log: $(THROTTLE_ON_2.0)/src.patched $(THROTTLE_ON_2.0)/sram_model.v eco/throttle/bench.mk $(THROTTLE_ON_2.0_DESIGN)
	@echo "$(THROTTLE_ON_2.0_ARGS_$*) on release 2.0's RTL"
	@start=$$(date +%s); \
	$(call simulate,gtc_tb,$(SIM_CELLS) $(THROTTLE_ON_2.0)/sram_model.v $(THROTTLE_ON_2.0_SOURCES),$(THROTTLE_ON_2.0_ARGS_$*) +keep_going +period_ns=$(THROTTLE_ON_2.0_PERIOD)) > $@.run 2>&1; \
	echo "exit $$? after $$(( $$(date +%s) - start )) s" >> $@.run
	@mv $@.run $@

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

# One row for every run, in the design file's order and with its
# plusargs. Release 2.0 reads ID as 0x47544320 and STATUS bit 17 as 0, so
# every run must fail, every error must be an ID that reads 0x47544320 or
# a THROTTLED that reads 0 where 1 is expected, and every error must be
# printed. A run whose THROTTLED line expects 1 must have failed on the
# bit. Over the runs both kinds must show.
define THROTTLE_ERROR_TABLE
BEGIN {
    printf "%-9s %6s %10s %6s %9s %5s  %s\n", "run", "ID", "THROTTLED", "other", "expected", "read", "result"
}
FNR == 1 { run = FILENAME; sub(/.*\//, "", run); sub(/\.log$$/, "", run) }
/^BENCH ERROR at cycle [0-9]+: / {
    message = $$0
    sub(/^BENCH ERROR at cycle [0-9]+: /, "", message)
    printed[run]++
    if (message ~ /^ID reads 47544320, expected 47544321/) id[run]++
    else if (message ~ /^THROTTLED reads 0, expected 1 /) throttled[run]++
    else { other[run]++; print run ": " message }
}
/^BENCH FAIL: [0-9]+ errors/ { errors[run] = $$3 }
/^THROTTLED expected [01] read [01]$$/ { expected[run] = $$3; read[run] = $$5 }
/^exit [0-9]+ after/ { status[run] = $$2 }
END {
    count = split("$(THROTTLE_ON_2.0_RUNS)", runs, " ")
    listed = split("$(THROTTLE_ON_2.0_PLUSARGS)", plusargs, ",")
    split("$(THROTTLE_ON_2.0_ORDER)", order, ",")
    if (count != listed) { print count " runs, where the design file has " listed; wrong++ }
    for (i = 1; i <= count; i++) {
        r = runs[i]
        why = ""
        gsub(/^ +| +$$/, "", order[i])
        if (order[i] != plusargs[i]) why = why " runs " order[i] " for " plusargs[i] ","
        if (status[r] != "0") why = why " simulator exit " status[r] ","
        if (errors[r] == "") why = why " no BENCH FAIL,"
        else if (errors[r] != printed[r]) why = why " " printed[r] + 0 " of " errors[r] " errors printed,"
        if (id[r] == 0) why = why " ID never failed,"
        if (other[r] > 0) why = why " " other[r] " other errors,"
        if (expected[r] == "") why = why " no THROTTLED line,"
        else if (expected[r] == 1 && (throttled[r] == 0 || read[r] != 0)) why = why " THROTTLED never failed,"
        sub(/,$$/, "", why)
        if (why != "") wrong++
        total_id += id[r]
        total_throttled += throttled[r]
        printf "%-9s %6d %10d %6d %9s %5s  %s\n", r, id[r], throttled[r], other[r], expected[r] == "" ? "-" : expected[r],
               read[r] == "" ? "-" : read[r], why != "" ? "WRONG:" why : throttled[r] ? "fails on ID and THROTTLED" : "fails on ID"
    }
    print ""
    if (total_id == 0) { print "no run failed on ID"; wrong++ }
    if (total_throttled == 0) { print "no run failed on THROTTLED"; wrong++ }
    print wrong ? "RELEASE 2.0 THROTTLE CHECK FAIL: " wrong " findings" : "RELEASE 2.0 THROTTLE CHECK PASS"
}
endef
export THROTTLE_ERROR_TABLE

$(THROTTLE_ON_2.0)/errors.txt: $(THROTTLE_ON_2.0_LOGS) eco/throttle/bench.mk
	@awk "$$THROTTLE_ERROR_TABLE" $(THROTTLE_ON_2.0_LOGS) > $@.new
	@mv $@.new $@

.PHONY: release-2.0-fails-throttle

release-2.0-fails-throttle: $(THROTTLE_ON_2.0)/errors.txt
	@cat $<
	@grep -q '^RELEASE 2.0 THROTTLE CHECK PASS$$' $<
