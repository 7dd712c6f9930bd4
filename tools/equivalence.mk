# ===========================================================================
# equivalence.mk  Commands of the equivalence check
# ===========================================================================

# The checks name the level, its clocks, its held inputs and the outputs
# that the netlist copy lacks. EQUIV_LIBERTY and EQUIV_WALL come from the
# including file.
EQUIV_VERSION := $(shell eqcheck --version 2>&1 | head -n 1) / $(SYNTH_VERSION)
EQUIV_JOB     := tools/equivalence.yaml

# ---------------------------------------------------------------------------
# Reference
# ---------------------------------------------------------------------------

# $(call equiv_reference,top,file,removed outputs,sources)
equiv_reference = gatesyn ref --top $(1) --lib $(EQUIV_LIBERTY) --findings $(2).findings \
    $(addprefix --remove-port ,$(3)) -o $(2) $(4)

# ---------------------------------------------------------------------------
# Job
# ---------------------------------------------------------------------------

# $(call equiv_job,top,clocks,held inputs,file)
equiv_job = sed -e 's|@TOP@|$(1)|' -e 's|@CLOCKS@|$(2)|' -e 's|@CONSTANTS@|$(3)|' \
    -e 's|@LIBERTY@|$(realpath $(EQUIV_LIBERTY))|' -e 's|@THREADS@|$(FLOW_THREADS)|' \
    -e 's|@WALL@|$(EQUIV_WALL)|' $(EQUIV_JOB) > $(4)

# The tool refuses a path through a symbolic link and inputs in its own
# folder, so the job runs in the real folder with its inputs in in/.
# Only exit 0 is a proof: 1 is a difference, 2 no answer in the budget.
# $(call equiv_run,folder)
equiv_run = (cd "$$(realpath $(1))" && eqcheck --config job.yaml)
