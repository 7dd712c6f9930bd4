# ===========================================================================
# equivalence.mk  Commands of the equivalence check
# ===========================================================================

# The checks name the level, its clocks, its held inputs and the outputs
# that the netlist copy lacks. EQUIV_LIBERTY and EQUIV_WALL come from the
# including file. A level with macros or hardened blocks names their
# Liberty and its black boxes.
EQUIV_VERSION := $(shell eqcheck --version 2>&1 | head -n 1) / $(SYNTH_VERSION)
EQUIV_JOB     := tools/equivalence.yaml

EQUIV_MACRO_LIBERTY ?=
EQUIV_BOXES         ?=

equiv_comma := ,
equiv_space := $(subst ,, )

# ---------------------------------------------------------------------------
# Reference
# ---------------------------------------------------------------------------

# $(call equiv_reference,top,file,removed outputs,sources)
equiv_reference = gatesyn ref --top $(1) \
    $(strip $(addprefix --lib ,$(EQUIV_LIBERTY) $(EQUIV_MACRO_LIBERTY)) $(addprefix --blackbox ,$(EQUIV_BOXES))) \
    --findings $(2).findings $(addprefix --remove-port ,$(3)) -o $(2) $(4)

# ---------------------------------------------------------------------------
# Job
# ---------------------------------------------------------------------------

# eqcheck takes several clocks only with control_rule off, which leaves
# glitches and the crossings between them unchecked. The job turns it off
# where the clocks are a list.
# $(call equiv_job,top,clocks,held inputs,file)
equiv_job = sed -e 's|@TOP@|$(1)|' -e 's|@CLOCKS@|$(2)|' -e 's|@CONSTANTS@|$(3)|' \
    -e 's|@LIBERTY@|$(subst $(equiv_space),$(equiv_comma) ,$(realpath $(EQUIV_LIBERTY) $(EQUIV_MACRO_LIBERTY)))|' \
    -e 's|@THREADS@|$(FLOW_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL)|' $(EQUIV_JOB) > $(4)$(if $(findstring $(equiv_comma),$(2)), && \
    echo 'control_rule: off' >> $(4))

# The tool refuses a path through a symbolic link and inputs in its own
# folder, so the job runs in the real folder with its inputs in in/.
# Only exit 0 is a proof: 1 is a difference, 2 no answer in the budget.
# $(call equiv_run,folder)
equiv_run = (cd "$$(realpath $(1))" && eqcheck --config job.yaml)

# ---------------------------------------------------------------------------
# Mutant proofs
# ---------------------------------------------------------------------------

# Each mutant's RTL is the golden and the original's synthesized netlist
# the candidate, in mode reset: both designs start from a reset and the
# registers are not paired, so a change that only shows in states that the
# reset never reaches can pass. The original's own RTL and one caught
# mutant of each level run on the same job; the first must pass and the
# second must come out different, or the target fails.
MUTANTS        ?= build/mutants
MUTANT_THREADS := 3
MUTANT_WALL    := 600
MUTANT_KILL    := 900
MUTANT_ENTRIES := $(shell python3 scripts/mutant_sources.py list)
MUTANT_NAMES   := $(foreach entry,$(MUTANT_ENTRIES),$(firstword $(subst :, ,$(entry))))

MUTANT_SRAM_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

mutant_comma := ,
mutant_space := $(subst ,, )

# Settings by design: top module, libraries, black boxes, the claim's own
# keys and how the table names the proof
MUTANT_MODULE_gtc_lane          := gtc_lane
MUTANT_MODULE_gtc_top           := gtc_top
MUTANT_MODULE_gtc_top_flat      := gtc_top
MUTANT_MODULE_gtc_row_sequencer := gtc_row_sequencer

MUTANT_LIBERTY_gtc_lane          = $(EQUIV_LIBERTY)
MUTANT_LIBERTY_gtc_top           = $(EQUIV_LIBERTY) $(MUTANT_SRAM_LIBERTY)
MUTANT_LIBERTY_gtc_top_flat      = $(EQUIV_LIBERTY) $(MUTANT_SRAM_LIBERTY)
MUTANT_LIBERTY_gtc_row_sequencer = $(EQUIV_LIBERTY)

MUTANT_BOXES_gtc_top := --blackbox gtc_lane

MUTANT_CLAIM_gtc_lane          := 'clock: [clk]' 'reset: {rst_n: 0}' 'reset_cycles: 2' 'constants: {scan_en: 0}'
MUTANT_CLAIM_gtc_row_sequencer := 'clock: [clk]' 'reset: {rst_n: 0}' 'reset_cycles: 2'

# With two clocks a reset counts ticks only under settle_on: two_clocks,
# which takes one tick of each. The reset synchronizers are inside the
# design, so the core and status resets are still asserted after it.
MUTANT_CLAIM_gtc_top := 'clock: [clk, pclk]' 'control_rule: off' 'reset: {rst_n: 0, presetn: 0}' \
    'reset_cycles: 1' 'settle_on: two_clocks' 'constants: {scan_en: 0, test_mode: 0}'
MUTANT_CLAIM_gtc_top_flat := $(MUTANT_CLAIM_gtc_top)

MUTANT_PROOF_gtc_lane          := sequential from reset (2 clk), lane ports
MUTANT_PROOF_gtc_top           := sequential from reset (1 clk, 1 pclk), lanes boxed
MUTANT_PROOF_gtc_top_flat      := sequential from reset (1 clk, 1 pclk), lanes as RTL
MUTANT_PROOF_gtc_row_sequencer := sequential from reset (2 clk), module ports

# $(call mutant_job,design,file)
mutant_job = printf '%s\n' \
    'input_paths:' \
    '  - [in/reference.v, in/reference.v.boxes]' \
    '  - [in/netlist.v, in/reference.v.boxes]' \
    'verilog_design1_top: $(MUTANT_MODULE_$(1))' \
    'verilog_design2_top: $(MUTANT_MODULE_$(1))' \
    'liberty_files: [$(subst $(mutant_space),$(mutant_comma) ,$(strip $(MUTANT_LIBERTY_$(1))))]' \
    'mode: reset' \
    'golden_x: free' \
    'coarse_cells: true' \
    $(MUTANT_CLAIM_$(1)) \
    'hints: [in/stages]' \
    'threads: $(MUTANT_THREADS)' \
    'budget_wall_s: $(MUTANT_WALL)' \
    'report_json: report.json' \
    'trace_vcd: difference.vcd' \
    'log_file: eqcheck.log' > $(2)

# Exit 0 alone is a proof; 124 is the time-out kill past the budget.
# $(call mutant_result,exit code)
mutant_result = case $(1) in \
    0) echo "proved equal (exit 0)";; \
    1) echo "different (exit 1)";; \
    2) echo "no answer (exit 2)";; \
    124) echo "no answer (killed at $(MUTANT_KILL) s)";; \
    *) echo "refused (exit $(1))";; \
    esac

# ---------------------------------------------------------------------------
# Original netlists
# ---------------------------------------------------------------------------

# The levels go through the project's synthesis script, and the flat top
# is the top's netlist with the lane's beside it. The sequencer has no
# constraints of its own, so it takes the core period alone.
$(MUTANTS)/original/gtc_lane/gtc_lane.v: $(wildcard rtl/common/*.sv rtl/lane/*.sv) tools/synth.tcl
	@mkdir -p $(MUTANTS)/original
	FLOW_THREADS=$(MUTANT_THREADS) $(SYNTH) gtc_lane $(MUTANTS)/original/gtc_lane > $(MUTANTS)/original/gtc_lane.log 2>&1

$(MUTANTS)/original/gtc_top/gtc_top.v: $(wildcard rtl/common/*.sv rtl/top/*.sv) rtl/lane/gtc_lane.sv tools/synth.tcl
	@mkdir -p $(MUTANTS)/original
	FLOW_THREADS=$(MUTANT_THREADS) $(SYNTH) gtc_top $(MUTANTS)/original/gtc_top > $(MUTANTS)/original/gtc_top.log 2>&1

$(MUTANTS)/original/gtc_top_flat/gtc_top_flat.v: $(MUTANTS)/original/gtc_top/gtc_top.v $(MUTANTS)/original/gtc_lane/gtc_lane.v
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(MUTANTS)/original/gtc_top/stages $(@D)/stages
	cat $^ > $@

$(MUTANTS)/original/gtc_row_sequencer/gtc_row_sequencer.v: rtl/common/gtc_pkg.sv rtl/top/gtc_row_sequencer.sv
	@mkdir -p $(@D)
	gatesyn --top gtc_row_sequencer --lib $(EQUIV_LIBERTY) --period 13333 --registers keep --same-polarity \
	    --threads $(MUTANT_THREADS) --stages $(@D)/stages -o $@ $^ > $(@D)/synth.log 2>&1

# ---------------------------------------------------------------------------
# One proof
# ---------------------------------------------------------------------------

# Each proof waits for the one before it (order only), so that no two run
# at once whatever -j make is given. A proof is redone when the original
# netlist, the mutant list or this file changes, so a full record starts
# from an empty $(MUTANTS).
# $(call mutant_proof,name,design,previous name)
define mutant_proof
$(MUTANTS)/$(1)/result.txt: $(MUTANTS)/original/$(2)/$(2).v scripts/mutant_sources.py tools/equivalence.mk $(if $(filter-out start,$(3)),| $(MUTANTS)/$(3)/result.txt)
	rm -rf $(MUTANTS)/$(1)
	mkdir -p $(MUTANTS)/$(1)/in
	python3 scripts/mutant_sources.py write $(1) $(MUTANTS)/$(1)
	gatesyn ref --top $(MUTANT_MODULE_$(2)) $$(addprefix --lib ,$$(MUTANT_LIBERTY_$(2))) $(MUTANT_BOXES_$(2)) \
	    --findings $(MUTANTS)/$(1)/in/reference.v.findings -o $(MUTANTS)/$(1)/in/reference.v \
	    -f $(MUTANTS)/$(1)/sources.f > $(MUTANTS)/$(1)/reference.log 2>&1
	cp -r $(MUTANTS)/original/$(2)/stages $(MUTANTS)/$(1)/in/stages
	cp $(MUTANTS)/original/$(2)/$(2).v $(MUTANTS)/$(1)/in/netlist.v
	$$(call mutant_job,$(2),$(MUTANTS)/$(1)/job.yaml)
	cd "$$$$(realpath $(MUTANTS)/$(1))" && start=$$$$(date +%s); \
	    timeout $(MUTANT_KILL) eqcheck --config job.yaml > run.log 2>&1; code=$$$$?; \
	    echo $$$$code > exit; \
	    printf '%s|%s|%s|%s|%s|%s|%s s\n' $(1) "$$$$(python3 $(CURDIR)/scripts/mutant_sources.py list $(1) kind)" \
	        $(2) "$$$$(python3 $(CURDIR)/scripts/mutant_sources.py list $(1) module)" "$(MUTANT_PROOF_$(2))" \
	        "$$$$($$(call mutant_result,$$$$code))" $$$$(( $$$$(date +%s) - start )) > result.txt
endef

MUTANT_CHAIN = $(join $(addsuffix :,$(MUTANT_ENTRIES)),$(wordlist 1,$(words $(MUTANT_ENTRIES)),start $(MUTANT_NAMES)))

$(foreach link,$(MUTANT_CHAIN),$(eval $(call mutant_proof,$(word 1,$(subst :, ,$(link))),$(word 2,$(subst :, ,$(link))),$(word 3,$(subst :, ,$(link))))))

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

# The notes under the table give the verdict line of every run, since it
# says what a pass assumed or why none came, and for a difference the
# first point that differs and the length of the run that shows it.
mutant_witness = python3 -c 'import json, sys; d = json.load(open(sys.argv[1]))["comparison"]["differences"][0]; \
    print("first at %s after %s frames" % (d["golden"], d["frames"]))' $(1)

$(MUTANTS)/proofs.txt: $(foreach name,$(MUTANT_NAMES),$(MUTANTS)/$(name)/result.txt)
	{ echo "Mutated RTL against the synthesized netlist of the original RTL, commit $$(git rev-parse --short HEAD)"; \
	  echo "rtl/ as committed: $$(git status --porcelain rtl | grep -q . && echo no || echo yes)"; echo; \
	  { echo 'mutant|kind|design|mutated module|proof|result|time'; cat $^; } | column -t -s '|'; echo; \
	  for name in $(MUTANT_NAMES); do \
	      note="$$(grep -h 'Verdict:' $(MUTANTS)/$$name/run.log | tail -n 1 | sed 's/^.*Verdict: //')"; \
	      if [ "$$(cat $(MUTANTS)/$$name/exit)" = 1 ]; then \
	          note="$$note, $$($(call mutant_witness,$(MUTANTS)/$$name/report.json))"; \
	      fi; \
	      echo "$$name: $$note"; \
	  done; } > $@.new
	mv $@.new $@
	cat $@
	@failed=0; \
	for name in $(MUTANT_NAMES); do \
	    kind=$$(python3 scripts/mutant_sources.py list $$name kind); code=$$(cat $(MUTANTS)/$$name/exit); \
	    if [ "$$kind" = original ] && [ "$$code" != 0 ]; then echo "$$name: the original is not proved"; failed=1; fi; \
	    if [ "$$kind" = control ] && [ "$$code" != 1 ]; then echo "$$name: the caught mutant is not shown different"; failed=1; fi; \
	done; \
	test $$failed -eq 0

.PHONY: mutant-proofs

mutant-proofs: $(MUTANTS)/proofs.txt
