# ===========================================================================
# crossing.mk  Configuration crossing through a presetn of its own
# ===========================================================================

# The bench runs gtc_word_sync at the configuration word's width with the
# resets of gtc_top, asserts presetn alone, most often just after a request
# rises, and gives every bit of the held word and the request into the clk
# side a delay below one clk cycle, drawn again at every launch. It needs a
# copy of gtc_word_sync whose capture reads held_word_late and whose request
# synchronizer reads request_late, both driven by the bench. The check
# passes only when the copy of the mended release passes at every period
# given, and the copy of the release that it mends fails there with a held
# word that changes while the clk side can capture it, or with a captured
# word that was never held whole.
# CONFIG_CROSSING_BENCH, where set, replaces the bench of the mended sources.
CONFIG_CROSSING_BENCH     ?=
config_crossing_bench      = $(or $(CONFIG_CROSSING_BENCH),$(1)/tb/gtc_config_crossing_tb.sv)
CONFIG_CROSSING_SYNC      := rtl/top/gtc_word_sync.sv
CONFIG_CROSSING_RTL       := rtl/common/gtc_sync.sv rtl/common/gtc_clock_gate.sv rtl/common/gtc_reset_sync.sv
CONFIG_CROSSING_ARGS      := +seed=1 +presetn_events=10000
CONFIG_CROSSING_MIN_INSIDE = 5000

# Each line that the copy changes must be in the source exactly once.
CONFIG_CROSSING_LINES := '  logic [WIDTH-1:0] held_word;' '  logic             request;' \
                         '    target_word <= held_word;' '    .d     (request),'

# $(call config_crossing_copy,source,copy)
define config_crossing_copy
	@for line in $(CONFIG_CROSSING_LINES); do \
	    test "$$(grep -c -x -F "$$line" $(1))" -eq 1 || { echo "'$$line' is not in $(1) exactly once"; exit 1; }; \
	done
	sed -e 's/^  logic \[WIDTH-1:0\] held_word;$$/&\n  logic [WIDTH-1:0] held_word_late;/' \
	    -e 's/^  logic             request;$$/&\n  logic             request_late;/' \
	    -e 's/^    target_word <= held_word;$$/    target_word <= held_word_late;/' \
	    -e 's/^    \.d     (request),$$/    .d     (request_late),/' \
	    $(1) > $(2)
	@test "$$(diff $(1) $(2) | grep -c '^[<>]')" -eq 6 && \
	    test "$$(grep -c -w held_word_late $(2))" -eq 2 && test "$$(grep -c -w request_late $(2))" -eq 2 || \
	    { echo "$(2) does not read held_word_late in its capture and request_late in its synchronizer"; exit 1; }
endef

# The mended copy must pass with no error printed. The copy as it stands
# must fail with at least one held word or captured word error and no
# other. Both must exit with 0 and give every summary line, with at least
# CONFIG_CROSSING_MIN_INSIDE presetn events inside a transfer.
define CONFIG_CROSSING_VERDICT
function finding(run, text) { why[run] = why[run] " " text "," }
function shown(value) { return value == "" ? "-" : value }
BEGIN {
    printf "%-4s %7s %4s %7s %6s %7s %6s %8s %8s %5s %17s %5s %8s %5s  %s\n", "copy", "period", "exit", "seconds",
           "result", "presetn", "inside", "launches", "captures", "cut", "launch to capture", "held", "captured",
           "other", "verdict"
}
FNR == 1 { run = FILENAME; sub(/.*\//, "", run); sub(/\.log$$/, "", run); found[run] = 1 }
/^config crossing of [0-9]+ bits, clk [0-9.]+ ns/ { period[run] = $$7; next }
/^presetn asserted [0-9]+ times, [0-9]+ of them inside a transfer/ { events[run] = $$3; inside[run] = $$5; next }
/^[0-9]+ launches, [0-9]+ captures, [0-9]+ of them from a cut transfer/ {
    launches[run] = $$1
    captures[run] = $$3
    cut[run]      = $$5
    next
}
/^launch to capture at most [0-9.]+ ns$$/ { take[run] = $$6; next }
/^BENCH PASS$$/ { result[run] = "PASS"; next }
/^BENCH FAIL: [0-9]+ errors \([0-9]+ held word, [0-9]+ captured word, [0-9]+ other\), first: / {
    counts = $$0
    sub(/, first: .*/, "", counts)
    gsub(/[^0-9]+/, " ", counts)
    split(counts, number, " ")
    result[run]   = "FAIL"
    held[run]     = number[2]
    captured[run] = number[3]
    other[run]    = number[4]
    if (number[1] != number[2] + number[3] + number[4]) unparsed[run]++
    next
}
/^BENCH ERROR at [0-9.]+ ns: held word changes / { printed_held[run]++; next }
/^BENCH ERROR at [0-9.]+ ns: captured word / { printed_captured[run]++; next }
/^BENCH ERROR/ { printed_other[run]++; next }
/^BENCH/ { unparsed[run]++; print run ": unparsed: " $$0; next }
/^exit [0-9]+ after [0-9]+ s$$/ { status[run] = $$2; seconds[run] = $$4 }
END {
    total = split(runs, order, " ")
    for (i = 1; i <= total; i++) {
        r = order[i]
        copy = r
        sub(/_.*/, "", copy)
        if (!found[r]) finding(r, "no log")
        else if (status[r] != "0") finding(r, "simulator exit " (status[r] == "" ? "missing" : status[r]))
        if (found[r] && (period[r] == "" || events[r] == "" || launches[r] == "" || take[r] == ""))
            finding(r, "a summary line is missing")
        if (unparsed[r] > 0) finding(r, unparsed[r] " unparsed result lines")
        if (events[r] != "" && inside[r] < $(CONFIG_CROSSING_MIN_INSIDE))
            finding(r, inside[r] " presetn events inside a transfer, fewer than $(CONFIG_CROSSING_MIN_INSIDE)")
        if (launches[r] != "" && cut[r] == 0) finding(r, "no capture of a cut transfer")
        if (printed_other[r] + other[r] > 0) finding(r, printed_other[r] + other[r] " other errors")
        if (copy == "new") {
            if (result[r] != "PASS") finding(r, "no BENCH PASS")
            if (printed_held[r] + printed_captured[r] > 0)
                finding(r, printed_held[r] + printed_captured[r] " errors printed")
        } else {
            if (result[r] != "FAIL") finding(r, "no BENCH FAIL")
            if (held[r] + captured[r] == 0 || printed_held[r] + printed_captured[r] == 0)
                finding(r, "no held word or captured word error")
        }
        sub(/,$$/, "", why[r])
        if (why[r] != "") wrong++
        printf "%-4s %7s %4s %7s %6s %7s %6s %8s %8s %5s %17s %5d %8d %5d  %s\n", copy, shown(period[r]),
               shown(status[r]), shown(seconds[r]), shown(result[r]), shown(events[r]), shown(inside[r]),
               shown(launches[r]), shown(captures[r]), shown(cut[r]), take[r] == "" ? "-" : take[r] " ns",
               held[r], captured[r], other[r] + printed_other[r],
               why[r] != "" ? "WRONG:" why[r] : copy == "new" ? "passes" : "fails on the crossing"
    }
    print ""
    print wrong ? "CONFIG CROSSING CHECK FAIL: " wrong " findings" : "CONFIG CROSSING CHECK PASS"
}
endef
export CONFIG_CROSSING_VERDICT

# Each copy runs with the common RTL of its own sources.
# $(call config_crossing_check,old sources,new sources,results,periods)
define config_crossing_check
	@$(call sim_require,$(addprefix $(1)/,$(CONFIG_CROSSING_SYNC) $(CONFIG_CROSSING_RTL)) \
	    $(addprefix $(2)/,$(CONFIG_CROSSING_SYNC) $(CONFIG_CROSSING_RTL)) $(call config_crossing_bench,$(2)))
	rm -rf $(3)
	mkdir -p $(3)/old $(3)/new
	$(call config_crossing_copy,$(1)/$(CONFIG_CROSSING_SYNC),$(3)/old/gtc_word_sync.sv)
	$(call config_crossing_copy,$(2)/$(CONFIG_CROSSING_SYNC),$(3)/new/gtc_word_sync.sv)
	@for period in $(4); do \
	    for copy in old new; do \
	        if test $$copy = old; then sources=$(1); else sources=$(2); fi; \
	        echo "$$copy copy at $$period ns"; \
	        log=$(3)/$${copy}_$$period.log; \
	        start=$$(date +%s); \
	        $(call simulate,gtc_config_crossing_tb,$(SIM_CELLS) $(addprefix $$sources/,$(CONFIG_CROSSING_RTL)) $(3)/$$copy/gtc_word_sync.sv $(call config_crossing_bench,$(2)),$(CONFIG_CROSSING_ARGS) +period_ns=$$period) > $$log 2>&1; \
	        echo "exit $$? after $$(( $$(date +%s) - start )) s" >> $$log; \
	    done; \
	done
	@awk -v runs="$(foreach period,$(4),new_$(period) old_$(period))" "$$CONFIG_CROSSING_VERDICT" $(3)/*.log > $(3)/verdict.txt
	@cat $(3)/verdict.txt
	@grep -q '^CONFIG CROSSING CHECK PASS$$' $(3)/verdict.txt
endef

.PHONY: config-crossing-hold-2.2 config-crossing-hold-3.1

config-crossing-hold-2.2: $(HOLD_2.2)/src.patched
	$(call config_crossing_check,$(THROTTLE_SRC),$(HOLD_2.2_SRC),$(HOLD_2.2)/checks/config_crossing,$(THROTTLE_PERIOD))

config-crossing-hold-3.1: $(HOLD_3.1)/src.patched
	$(call config_crossing_check,$(BASE_3_SRC),$(HOLD_3.1_SRC),$(HOLD_3.1)/checks/config_crossing,$(BASE_3_PERIOD) $(THROTTLE_PERIOD))
