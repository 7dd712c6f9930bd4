# ===========================================================================
# checks.mk  Own checks of release 2.1
# ===========================================================================

THROTTLE_CHECKS ?= $(THROTTLE)/checks

# ---------------------------------------------------------------------------
# Ledger
# ---------------------------------------------------------------------------

THROTTLE_LEDGER_START := $(BASE_2_TOP)/8_eco.odb
THROTTLE_LEDGER_FINAL := $(THROTTLE_TOP)/9_throttle.odb
THROTTLE_USE_LIST     ?= eco/throttle/use.tsv

# The check reads its inputs itself and fails on any that it can't read.
# $(call throttle_ledger,design,use list,results)
define throttle_ledger
	@mkdir -p $(3)
	CHECK_START=$(THROTTLE_LEDGER_START) CHECK_DESIGN=$(1) CHECK_USE_LIST=$(2) CHECK_RESULTS=$(3) \
	    $(LAYOUT) eco/throttle/check_ledger.tcl 2>&1 | tee $(3)/ledger.log
endef

.PHONY: ledger-throttle ledger-fails-unlisted-throttle

ledger-throttle:
	$(call throttle_ledger,$(THROTTLE_LEDGER_FINAL),$(THROTTLE_USE_LIST),$(THROTTLE_CHECKS)/ledger)

# The rehearsal's top uses spares of the merge cluster that the use list
# does not name, so the check must fail there for an unlisted spare. An
# empty list stands in until the stage's list exists.
THROTTLE_LEDGER_UNLISTED := $(THROTTLE_CHECKS)/ledger_unlisted

ledger-fails-unlisted-throttle:
	@$(call sim_require,$(REHEARSAL_TOP_STAGE).odb)
	@mkdir -p $(THROTTLE_LEDGER_UNLISTED)
	@if test -f $(THROTTLE_USE_LIST); then cp $(THROTTLE_USE_LIST) $(THROTTLE_LEDGER_UNLISTED)/use.tsv; \
	else echo '# no spare cells used' > $(THROTTLE_LEDGER_UNLISTED)/use.tsv; fi
	@if CHECK_START=$(THROTTLE_LEDGER_START) CHECK_DESIGN=$(REHEARSAL_TOP_STAGE).odb \
	    CHECK_USE_LIST=$(THROTTLE_LEDGER_UNLISTED)/use.tsv CHECK_RESULTS=$(THROTTLE_LEDGER_UNLISTED) \
	    $(LAYOUT) eco/throttle/check_ledger.tcl > $(THROTTLE_LEDGER_UNLISTED)/ledger.log 2>&1; then \
	    echo "the ledger check passed the rehearsal's top"; exit 1; fi
	@grep -q '^ledger check: FAIL$$' $(THROTTLE_LEDGER_UNLISTED)/ledger.log || \
	    { tail -n 20 $(THROTTLE_LEDGER_UNLISTED)/ledger.log; echo "the ledger check gave no verdict"; exit 1; }
	@grep -E '^ +spare_merge_[a-z0-9_]+ is not on the use list' $(THROTTLE_LEDGER_UNLISTED)/ledger.log || \
	    { grep -E '^(PASS|FAIL) |^ +' $(THROTTLE_LEDGER_UNLISTED)/ledger.log; echo "the ledger check failed, but for no unlisted spare"; exit 1; }
	@echo "the ledger check fails the rehearsal's top for its unlisted spares"

# ---------------------------------------------------------------------------
# Release 2.0's own checks on the 2.1 top
# ---------------------------------------------------------------------------

THROTTLE_DESIGN     := eco/throttle/gtc_top.json
THROTTLE_STAGE_NAME := 9_throttle
THROTTLE_DB         := $(THROTTLE_TOP)/$(THROTTLE_STAGE_NAME).odb

# The patched sources as the design file lists them, moved to $(THROTTLE)
# where the build lies elsewhere
throttle_files = $(patsubst build/throttle/%,$(THROTTLE)/%,$(shell python3 -c 'import json; print(*json.load(open("$(THROTTLE_DESIGN)"))$(1))'))
THROTTLE_RTL   := $(call throttle_files,["files"])
THROTTLE_BENCH := $(call throttle_files,["bench"]["files"])

# Each check is release 2.0's rule in release 2.0's make, with the 2.1 top
# in place of 2.0's and its results in $(THROTTLE_CHECKS). The lane is
# release 2.0's. The chains are 2.0's, since the change moves no scan
# connection, so the top's stitch log is 2.0's.
THROTTLE_CHECK_MAKE := $(BASE_2_CHECK_MAKE) CHECKS=$(THROTTLE_CHECKS) CHECK_TOP_DESIGN=$(THROTTLE_DB)

THROTTLE_CHECK_SIM := $(THROTTLE_CHECK_MAKE) SIM=$(THROTTLE_CHECKS)/sim SIM_DESIGN=$(THROTTLE_DESIGN) \
                      SIM_RTL="$(THROTTLE_RTL)" SIM_BENCH="$(THROTTLE_BENCH)" SIM_TOP_DESIGN=$(THROTTLE_DB) \
                      SIM_TOP_REPORT=$(BASE_2_TOP_STITCH) SIM_TOP_FINAL=$(THROTTLE_DB)

THROTTLE_FLAT_FILES := $(THROTTLE_TOP)/$(THROTTLE_STAGE_NAME).def $(THROTTLE_TOP)/$(THROTTLE_STAGE_NAME)_slow.spef \
                       $(THROTTLE_TOP)/$(THROTTLE_STAGE_NAME)_fast.spef $(BASE_2_LANE_NETLIST) \
                       $(BASE_2_LANE)/7_final_slow.spef $(BASE_2_LANE)/7_final_fast.spef $(BASE_2_LANE)/views/gtc_lane.lef

THROTTLE_CHECK_FLAT := $(THROTTLE_CHECK_MAKE) FLAT=$(THROTTLE_CHECKS)/flat FLAT_TOP=$(THROTTLE_TOP) \
                       FLAT_STAGES=$(THROTTLE_STAGE_NAME) FLAT_TOP_PARASITICS=$(THROTTLE_TOP)

.PHONY: check-floorplan-lane-throttle check-repeaters-lane-throttle check-floorplan-top-throttle \
        utilization-top-throttle equiv-lane-throttle shift-lane-throttle shift-top-throttle \
        fourstate-throttle fourstate-final-throttle roundtrip-throttle flat-setup-throttle \
        flat-hold-throttle flat-shift-throttle spares-lane-throttle

check-floorplan-lane-throttle:
	@$(call sim_require,$(BASE_2_LANE_SCAN))
	$(THROTTLE_CHECK_MAKE) check-floorplan-lane

check-repeaters-lane-throttle:
	@$(call sim_require,$(BASE_2_LANE_FINAL))
	$(THROTTLE_CHECK_MAKE) check-repeaters-lane

check-floorplan-top-throttle:
	@$(call sim_require,$(THROTTLE_DB) $(BASE_2_LANE_PLACED))
	$(THROTTLE_CHECK_MAKE) check-floorplan-top

utilization-top-throttle:
	@$(call sim_require,$(THROTTLE_DB) $(BASE_2_LANE_PLACED))
	$(THROTTLE_CHECK_MAKE) utilization-top

equiv-lane-throttle: $(BASE_2)/src.patched
	@$(call sim_require,$(BASE_2_LANE_SCAN))
	$(THROTTLE_CHECK_MAKE) EQUIV=$(THROTTLE_CHECKS)/equiv equiv-lane

shift-lane-throttle:
	@$(call sim_require,$(BASE_2_LANE_NETLIST) $(BASE_2_LANE_STITCH))
	$(THROTTLE_CHECK_SIM) shift-lane

shift-top-throttle:
	@$(call sim_require,$(THROTTLE_DB) $(BASE_2_TOP_STITCH) $(BASE_2_LANE_NETLIST) $(BASE_2_LANE_STITCH))
	$(THROTTLE_CHECK_SIM) shift-top

fourstate-throttle: $(THROTTLE)/src.patched
	@$(call sim_require,$(THROTTLE_RTL) $(THROTTLE_BENCH))
	$(THROTTLE_CHECK_SIM) $(THROTTLE_CHECKS)/sim/fourstate/rtl.passed

fourstate-final-throttle: $(THROTTLE)/src.patched
	@$(call sim_require,$(THROTTLE_DB) $(BASE_2_LANE_NETLIST) $(THROTTLE_BENCH))
	$(THROTTLE_CHECK_SIM) fourstate-final

roundtrip-throttle: $(THROTTLE)/src.patched
	@$(call sim_require,$(THROTTLE_DB) $(BASE_2_LANE_NETLIST) $(THROTTLE_RTL) $(THROTTLE_BENCH))
	$(THROTTLE_CHECK_SIM) SIM_RT=$(THROTTLE_CHECKS)/sim_rt ROUNDTRIP=$(THROTTLE_CHECKS)/roundtrip \
	    SIM_RT_DESIGN=$(THROTTLE_DB) \
	    ROUNDTRIP_TRACKED="rtl tb model eco/frame_number eco/variance_floor base_2 eco/throttle" \
	    ROUNDTRIP_TRACKED_TEXT="rtl, tb, model, eco/frame_number, eco/variance_floor, base_2 or eco/throttle" \
	    ROUNDTRIP_LEGEND="worst is the highest lane, figure the bench's round_trip_cycles_measured where it prints one, else its round_trip_cycles" \
	    roundtrip

flat-setup-throttle:
	@$(call sim_require,$(THROTTLE_FLAT_FILES))
	$(THROTTLE_CHECK_FLAT) flat-slow-func

flat-hold-throttle:
	@$(call sim_require,$(THROTTLE_FLAT_FILES))
	$(THROTTLE_CHECK_FLAT) flat-fast-func

flat-shift-throttle:
	@$(call sim_require,$(THROTTLE_FLAT_FILES))
	$(THROTTLE_CHECK_FLAT) flat-slow-shift flat-fast-shift

# The lane's spare check on 2.0's lane, which the change leaves alone. The
# top's is replaced by the ledger check below.
spares-lane-throttle:
	@$(call sim_require,$(BASE_2_LANE_FINAL))
	@mkdir -p $(THROTTLE_CHECKS)/gtc_lane_spares
	CHECK_LEVEL=gtc_lane CHECK_DESIGN=$(BASE_2_LANE_FINAL) CHECK_RESULTS=$(THROTTLE_CHECKS)/gtc_lane_spares \
	    $(LAYOUT) base_2/check_spares.tcl 2>&1 | tee $(THROTTLE_CHECKS)/gtc_lane_spares/spares.log

# ---------------------------------------------------------------------------
# Long count
# ---------------------------------------------------------------------------

# Bit 17 of the register unit's read data rises only past 2^17 records,
# which the dense run reaches with +records. Sign-off's dense run takes
# +records=140000 since release 3.0's hand-off, and this check keeps the
# simulator's own run of it, where DEFECTS must read with bit 17 set on
# the patched sources and must fail on a copy with that term tied to 0.
LONG_COUNT         := $(THROTTLE_CHECKS)/long_count
LONG_COUNT_RECORDS ?= 140000
LONG_COUNT_ARGS    := +test=dense +seed=6 +records=$(LONG_COUNT_RECORDS) +keep_going +period_ns=$(THROTTLE_ON_2.0_PERIOD)
LONG_COUNT_FILE    := rtl/top/gtc_top.sv
LONG_COUNT_TERM    := read_data[17] | throttled_read
LONG_COUNT_MUTANT  := 1'b0 | throttled_read

LONG_COUNT_SOURCES_patched = $(THROTTLE_RTL) $(THROTTLE_BENCH)
LONG_COUNT_SOURCES_mutant  = $(patsubst $(THROTTLE_SRC)/%,$(LONG_COUNT)/mutant/src/%,$(THROTTLE_RTL) $(THROTTLE_BENCH))

$(LONG_COUNT)/run.inputs: FORCE
	$(call stamp,$(SIM_SRAM_SOURCE),$(LONG_COUNT_ARGS) $(SIM_VERSION))

$(LONG_COUNT)/sram_model.v: $(SIM_SRAM_SOURCE)
	$(sim_quiet_sram)

$(LONG_COUNT)/mutant.patched: $(THROTTLE)/src.patched
	rm -rf $(LONG_COUNT)/mutant $@
	mkdir -p $(LONG_COUNT)/mutant
	cp -r $(THROTTLE_SRC) $(LONG_COUNT)/mutant/src
	@test "$$(grep -o -F "$(LONG_COUNT_TERM)" $(THROTTLE_SRC)/$(LONG_COUNT_FILE) | wc -l)" -eq 1 || \
	    { echo "$(LONG_COUNT_TERM) is not in $(LONG_COUNT_FILE) exactly once"; exit 1; }
	sed -i "s/read_data\[17\] | throttled_read/$(LONG_COUNT_MUTANT)/" $(LONG_COUNT)/mutant/src/$(LONG_COUNT_FILE)
	@test "$$(diff $(THROTTLE_SRC)/$(LONG_COUNT_FILE) $(LONG_COUNT)/mutant/src/$(LONG_COUNT_FILE) | grep -c '^[<>]')" -eq 2 && \
	    test "$$(grep -c -F "$(LONG_COUNT_MUTANT)" $(LONG_COUNT)/mutant/src/$(LONG_COUNT_FILE))" -eq 1 || \
	    { echo "the mutant is not one changed line of $(LONG_COUNT_FILE)"; exit 1; }
	touch $@

# The mutant's run waits for the other so that the two never share the
# CPUs under make -j.
$(LONG_COUNT)/patched.log: $(THROTTLE)/src.patched
$(LONG_COUNT)/mutant.log: $(LONG_COUNT)/mutant.patched | $(LONG_COUNT)/patched.log

$(LONG_COUNT)/%.log: $(LONG_COUNT)/run.inputs $(LONG_COUNT)/sram_model.v
	@echo "$(LONG_COUNT_ARGS) on the $* sources"
	@start=$$(date +%s); \
	$(call simulate,gtc_tb,$(SIM_CELLS) $(LONG_COUNT)/sram_model.v $(LONG_COUNT_SOURCES_$*),$(LONG_COUNT_ARGS)) > $@.run 2>&1; \
	echo "exit $$? after $$(( $$(date +%s) - start )) s" >> $@.run
	@mv $@.run $@

# The patched run must pass and end with a DEFECTS read that equals the
# count and has bit 17 set. Every error of the mutant's run must be a
# DEFECTS or ROWS read that lacks exactly bit 17 (the counter column), and
# there must be one.
define LONG_COUNT_VERDICT
function hex(text,    i, value) {
    value = 0
    text  = tolower(text)
    for (i = 1; i <= length(text); i++) value = value * 16 + index("0123456789abcdef", substr(text, i, 1)) - 1
    return value
}
function bit17(value) { return int(value / 131072) % 2 }
function finding(run, text) { why[run] = why[run] " " text "," }
BEGIN {
    printf "%-8s %4s %6s %6s %7s %8s %10s %8s %6s  %s\n", "sources", "exit", "result", "errors", "counter",
           "DEFECTS", "hex", "records", "bit 17", "verdict"
}
FNR == 1 { run = FILENAME; sub(/.*\//, "", run); sub(/\.log$$/, "", run); runs = runs " " run }
/^BENCH PASS$$/ { result[run] = "PASS"; next }
/^BENCH FAIL: [0-9]+ errors, first: / { result[run] = "FAIL"; errors[run] = $$3; next }
/^BENCH ERROR at cycle [0-9]+: register (01c|020) reads [0-9a-f]+, expected [0-9a-f]+$$/ {
    printed[run]++
    read     = $$9
    sub(/,$$/, "", read)
    read     = hex(read)
    expected = hex($$11)
    if (bit17(expected) && expected - read == 131072) count_errors[run]++
    else { other[run]++; print run ": " $$0 }
    next
}
/^BENCH/ { printed[run]++; other[run]++; print run ": " $$0; next }
/^DEFECTS reads [0-9]+ \([0-9a-f]+\) after [0-9]+ dr records$$/ { defects[run] = $$3; code[run] = $$4; records[run] = $$6; next }
/^DEFECTS/ { other[run]++; print run ": unparsed: " $$0; next }
/^exit [0-9]+ after [0-9]+ s$$/ { status[run] = $$2 }
END {
    if (runs != " patched mutant") { print "logs" runs ", where patched and mutant are wanted"; wrong++ }
    split("patched mutant", order, " ")
    for (i = 1; i <= 2; i++) {
        r = order[i]
        if (status[r] != "0") finding(r, "simulator exit " (status[r] == "" ? "missing" : status[r]))
        if (defects[r] == "") finding(r, "no DEFECTS line")
        else if (records[r] < $(LONG_COUNT_RECORDS)) finding(r, records[r] " records, fewer than $(LONG_COUNT_RECORDS)")
        else if (!bit17(records[r])) finding(r, "the count never set bit 17")
        if (other[r] > 0) finding(r, other[r] " other errors")
        if (r == "patched") {
            if (result[r] != "PASS") finding(r, "no BENCH PASS")
            if (printed[r] > 0) finding(r, printed[r] " errors printed")
            if (defects[r] != "" && defects[r] != records[r]) finding(r, "DEFECTS is not the count")
            if (defects[r] != "" && !bit17(defects[r])) finding(r, "DEFECTS has bit 17 clear")
        } else {
            if (result[r] != "FAIL") finding(r, "no BENCH FAIL")
            else if (errors[r] != printed[r]) finding(r, printed[r] + 0 " of " errors[r] " errors printed")
            if (count_errors[r] == 0) finding(r, "no failed DEFECTS or ROWS read")
            if (defects[r] != "" && records[r] - defects[r] != 131072) finding(r, "DEFECTS does not lack exactly bit 17")
        }
        sub(/,$$/, "", why[r])
        if (why[r] != "") wrong++
        printf "%-8s %4s %6s %6d %7d %8s %10s %8s %6s  %s\n", r, status[r] == "" ? "-" : status[r],
               result[r] == "" ? "-" : result[r], count_errors[r] + other[r], count_errors[r],
               defects[r] == "" ? "-" : defects[r], code[r] == "" ? "-" : code[r], records[r] == "" ? "-" : records[r],
               defects[r] == "" ? "-" : bit17(defects[r]), why[r] != "" ? "WRONG:" why[r] : r == "patched" ? "passes" : "fails on bit 17"
    }
    print ""
    print wrong ? "LONG COUNT CHECK FAIL: " wrong " findings" : "LONG COUNT CHECK PASS"
}
endef
export LONG_COUNT_VERDICT

$(LONG_COUNT)/verdict.txt: $(LONG_COUNT)/patched.log $(LONG_COUNT)/mutant.log eco/throttle/checks.mk
	@awk "$$LONG_COUNT_VERDICT" $(LONG_COUNT)/patched.log $(LONG_COUNT)/mutant.log > $@.new
	@mv $@.new $@

.PHONY: long-count-throttle

long-count-throttle: $(LONG_COUNT)/verdict.txt
	@cat $<
	@grep -q '^LONG COUNT CHECK PASS$$' $<

# ---------------------------------------------------------------------------
# Frame number wrap
# ---------------------------------------------------------------------------

# Release 2.0's recipe on the 2.1 merge, which adds the throttled output
.PHONY: wrap-throttle

wrap-throttle: $(THROTTLE)/src.patched
	$(call wrap_check,$(THROTTLE_SRC),$(THROTTLE_CHECKS)/wrap)

# ---------------------------------------------------------------------------
# Status crossing
# ---------------------------------------------------------------------------

# The top's runs have no delays, so the status crossing passes them with
# its request synchronizer's output inverted (mutant 19 of release 3.0's
# top), though it then takes the held word as the clk side launches the
# next. The crossing's own bench runs gtc_word_sync at the status word's
# width from gtc_top, with every bit of the held word reaching the capture
# register after a delay of up to one clk cycle, drawn again at every
# launch, and it reads the pclk copy in every pclk cycle. The bench needs a
# copy of gtc_word_sync whose capture reads held_word_late, which the bench
# drives. The check passes only when that copy passes at every period given
# and a second copy with the mutant fails there on words read.
#
# The mutant inverts the request synchronizer's output of this instance
# alone, so both readers of request_seen take its complement. gtc_sync
# itself is left alone, since the acknowledge synchronizer is one too.
# CROSSING_BENCH, where set, replaces the bench of the release's sources.
CROSSING_BENCH ?=
crossing_bench  = $(or $(CROSSING_BENCH),$(1)/tb/gtc_status_crossing_tb.sv)
CROSSING_SYNC  := rtl/top/gtc_word_sync.sv
CROSSING_RTL   := rtl/common/gtc_sync.sv rtl/common/gtc_clock_gate.sv
CROSSING_ARGS  := +seed=1 +pclk_cycles=100000

THROTTLE_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(THROTTLE_DESIGN)"))["clocks"][0]["period_ns"])')

# The written copy must pass with no error. The mutant's copy must fail
# with at least one word read that is not a count reached or that falls,
# and with captures taken while word bits were in flight.
define CROSSING_VERDICT
BEGIN {
    printf "%-8s %7s %4s %6s %7s %8s %9s %17s %12s %11s %6s  %s\n", "sources", "period", "exit", "result", "reads",
           "captures", "in flight", "launch to capture", "worst lag", "pclk cycles", "errors", "verdict"
}
function finding(run, text) { why[run] = why[run] " " text "," }
FNR == 1 { run = FILENAME; sub(/.*\//, "", run); sub(/\.log$$/, "", run); found[run] = 1 }
/^crossing of [0-9]+ bits, clk [0-9.]+ ns/ { period[run] = $$6; next }
/^[0-9]+ words read after target_loaded/ { reads[run] = $$1; next }
/^[0-9]+ launches, [0-9]+ captures, [0-9]+ of them with word bits in flight/ { captures[run] = $$3; flight[run] = $$5; next }
/^launch to capture [0-9.]+ to [0-9.]+ ns, worst lag [0-9.]+ ns, [0-9]+ pclk cycles$$/ {
    take[run]   = $$4
    lag[run]    = $$10
    cycles[run] = $$12
    next
}
/^BENCH PASS$$/ { result[run] = "PASS"; next }
/^BENCH FAIL: [0-9]+ errors/ { result[run] = "FAIL"; errors[run] = $$3; next }
/^BENCH ERROR at [0-9.]+ ns: read [0-9a-f]+ (is not a count reached|falls below the previous read)/ { wrong_read[run]++; next }
/^BENCH ERROR/ { other[run]++; next }
/^exit [0-9]+ after [0-9]+ s$$/ { status[run] = $$2 }
END {
    count = split(runs, order, " ")
    for (i = 1; i <= count; i++) {
        r = order[i]
        copy = r
        sub(/_.*/, "", copy)
        if (!found[r]) finding(r, "no log")
        else if (status[r] != "0") finding(r, "simulator exit " (status[r] == "" ? "missing" : status[r]))
        if (found[r] && reads[r] + 0 == 0) finding(r, "no words read")
        if (copy == "written") {
            if (result[r] != "PASS") finding(r, "no BENCH PASS")
            if (wrong_read[r] + other[r] > 0) finding(r, wrong_read[r] + other[r] " errors printed")
        } else {
            if (result[r] != "FAIL") finding(r, "no BENCH FAIL")
            if (wrong_read[r] == 0) finding(r, "no read word that was not reached or fell")
            if (flight[r] + 0 == 0) finding(r, "no capture with bits in flight")
        }
        sub(/,$$/, "", why[r])
        if (why[r] != "") wrong++
        printf "%-8s %7s %4s %6s %7s %8s %9s %17s %12s %11s %6s  %s\n", copy, period[r] == "" ? "-" : period[r],
               status[r] == "" ? "-" : status[r], result[r] == "" ? "-" : result[r], reads[r] == "" ? "-" : reads[r],
               captures[r] == "" ? "-" : captures[r], flight[r] == "" ? "-" : flight[r],
               take[r] == "" ? "-" : take[r] " ns", lag[r] == "" ? "-" : lag[r] " ns", cycles[r] == "" ? "-" : cycles[r],
               errors[r] + 0,
               why[r] != "" ? "WRONG:" why[r] : copy == "written" ? "passes" : "fails on words read"
    }
    print ""
    print wrong ? "STATUS CROSSING CHECK FAIL: " wrong " findings" : "STATUS CROSSING CHECK PASS"
}
endef
export CROSSING_VERDICT

# $(call crossing_check,sources,results,periods)
define crossing_check
	@$(call sim_require,$(addprefix $(1)/,$(CROSSING_SYNC) $(CROSSING_RTL) rtl/top/gtc_top.sv) $(call crossing_bench,$(1)))
	rm -rf $(2)
	mkdir -p $(2)/written $(2)/mutant
	@awk '/\.WIDTH *\(/ { width = $$0; gsub(/[^0-9]/, "", width) } /\) u_status_sync \(/ { print width; exit }' \
	    $(1)/rtl/top/gtc_top.sv > $(2)/width
	@grep -Eqx '[0-9]+' $(2)/width || { echo "no width of u_status_sync in $(1)/rtl/top/gtc_top.sv"; exit 1; }
	@echo "u_status_sync is $$(cat $(2)/width) bits wide"
	sed -e 's/^  logic \[WIDTH-1:0\] held_word;$$/&\n  logic [WIDTH-1:0] held_word_late;/' \
	    -e 's/^    target_word <= held_word;$$/    target_word <= held_word_late;/' \
	    $(1)/$(CROSSING_SYNC) > $(2)/written/gtc_word_sync.sv
	@test "$$(diff $(1)/$(CROSSING_SYNC) $(2)/written/gtc_word_sync.sv | grep -c '^[<>]')" -eq 3 && \
	    test "$$(grep -c -w held_word_late $(2)/written/gtc_word_sync.sv)" -eq 2 || \
	    { echo "the copy's capture does not read held_word_late"; exit 1; }
	@test "$$(grep -c -w request_seen $(2)/written/gtc_word_sync.sv)" -eq 4 || \
	    { echo "request_seen is not declared, driven and read in the capture and the acknowledge alone"; exit 1; }
	sed -e 's/^  assign capture = request_seen & ~acknowledge;$$/  assign capture = ~request_seen \& ~acknowledge;/' \
	    -e 's/^      acknowledge   <= request_seen;$$/      acknowledge   <= ~request_seen;/' \
	    $(2)/written/gtc_word_sync.sv > $(2)/mutant/gtc_word_sync.sv
	@test "$$(diff $(2)/written/gtc_word_sync.sv $(2)/mutant/gtc_word_sync.sv | grep -c '^[<>]')" -eq 4 && \
	    test "$$(grep -c -F '~request_seen' $(2)/mutant/gtc_word_sync.sv)" -eq 2 || \
	    { echo "the mutant does not invert both reads of request_seen"; exit 1; }
	@width=$$(cat $(2)/width); \
	for period in $(3); do \
	    for copy in written mutant; do \
	        echo "$$copy copy at $$period ns"; \
	        log=$(2)/$${copy}_$$period.log; \
	        start=$$(date +%s); \
	        $(call simulate,gtc_status_crossing_tb,$(SIM_CELLS) $(addprefix $(1)/,$(CROSSING_RTL)) $(2)/$$copy/gtc_word_sync.sv $(call crossing_bench,$(1)),$(CROSSING_ARGS) +period_ns=$$period,STATUS_WIDTH=$$width) > $$log 2>&1; \
	        echo "exit $$? after $$(( $$(date +%s) - start )) s" >> $$log; \
	    done; \
	done
	@awk -v runs="$(foreach period,$(3),written_$(period) mutant_$(period))" "$$CROSSING_VERDICT" $(2)/*.log > $(2)/verdict.txt
	@cat $(2)/verdict.txt
	@grep -q '^STATUS CROSSING CHECK PASS$$' $(2)/verdict.txt
endef

.PHONY: status-crossing-throttle

status-crossing-throttle: $(THROTTLE)/src.patched
	$(call crossing_check,$(THROTTLE_SRC),$(THROTTLE_CHECKS)/crossing,$(THROTTLE_PERIOD))

# ---------------------------------------------------------------------------
# All checks
# ---------------------------------------------------------------------------

# Every check runs to the end with its log in $(THROTTLE_CHECKS)/logs, and
# a failure of any is counted. The ledger check takes the place of release
# 2.0's spare check of the top, which a metal fix fails by design.
THROTTLE_CHECK_TARGETS := check-floorplan-lane-throttle check-repeaters-lane-throttle check-floorplan-top-throttle \
                          utilization-top-throttle equiv-lane-throttle shift-lane-throttle shift-top-throttle \
                          fourstate-throttle fourstate-final-throttle roundtrip-throttle flat-setup-throttle \
                          flat-hold-throttle flat-shift-throttle spares-lane-throttle ledger-throttle \
                          release-2.0-fails-throttle long-count-throttle wrap-throttle status-crossing-throttle

.PHONY: own-checks-throttle

own-checks-throttle:
	@mkdir -p $(THROTTLE_CHECKS)/logs
	@failed=0; \
	for check in $(THROTTLE_CHECK_TARGETS); do \
	    start=$$SECONDS; \
	    if $(MAKE) --no-print-directory $$check > $(THROTTLE_CHECKS)/logs/$$check.log 2>&1; then verdict=PASS; \
	    else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    printf '%-5s %-30s %5d s\n' $$verdict $$check $$((SECONDS - start)); \
	done; \
	echo "$$failed of $(words $(THROTTLE_CHECK_TARGETS)) checks failed"; \
	test $$failed -eq 0
