.. ===========================================================================
.. verification.rst  Testbench, coverage, mutants and the own checks
.. ===========================================================================

============
Verification
============

1 Testbench
===========

The self-checking testbench ``gtc_tb`` drives ``gtc_top`` from the
specification: a pixel source, a frame store that follows ``fsr_restart``
and checks every writeback against the reference model beat by beat, a
record sink that compares each output row's records as a set, an APB
master, and checks of every handshake and of unknown control outputs. The
round trip is stamped at the fsr and fsw ports for every lane's slice, and
a column over 14 cycles plus the cycles of its life with ``fsw_ready`` low
fails the run. The twelve runs are listed at the head of tb/gtc_tb.sv and
take about 15 s together. Sign-off's gatesim passes all twelve on the top's
synthesized and final netlists (run T9) and the workload run on the lane's
(run L9), each from three random starting states and from all ones.

2 Coverage and mutants
======================

The figures below come from the sign-off command's coverage and mutants
checks in runs L9 and T9.

.. table:: Coverage and mutants (runs L9 and T9)

   =====  ===========  ==========  ===================  ===================
   Level  Lines        Branches    Mutants, all         Mutants, control
   =====  ===========  ==========  ===================  ===================
   lane   100%         98.95%      29 of 30 caught      17 of 20 caught
   top    99.84%       98.50%      29 of 30 caught      17 of 20 caught
   =====  ===========  ==========  ===================  ===================

The branches left are the test-mode bypass of the reset synchronizers,
which functional runs hold off, the default arm of the register write
decoder, which no mapped address reaches, and the sequencer's waiting-pair
arm, which never rises because a pair's fit is always ready about 20 cycles
before the pair.

Eight mutants survive in runs L9 and T9. Each is listed below by level and
number in the mutants check, with the reason, worked out from the RTL, why
no bench run shows it.

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 36 64

   * - Mutant
     - Why no bench run shows it
   * - lane 20, correlator starts summing at column 3
     - the sums restart at column W = 7, so columns 3 to 6 never reach a
       score
   * - lane 91, frame_first loaded on pixels without the start-of-line
       marker
     - the top holds px_pr_sof for the whole row, so the loaded value is
       the same
   * - lane 97, bit 1 of the pre-read counter stuck at 1
     - after the pre-read, a read reaches the lane only beside a column,
       and column 0 takes the pre-read at that edge. A repeated read slot
       arrives while hold freezes the lane.
   * - lane 99, window column never reset
     - every row starts with its start-of-line marker, which forces
       column 0
   * - top 11, status word captured one pclk cycle later
     - the bench reads the status copies in the middle of a row or once
       the block is idle, when the word has long been taken. An input does
       show it, see below.
   * - top 101, tr_valid loses its reset
     - its input is reset, so it clears on the first clock edge in reset.
       When rst_n falls in operation it stays high for up to one clk
       cycle, while the lanes are already in reset, and the lane
       registers it loads then are loaded again with the next valid
       column.
   * - top 108, line-buffer read enable stuck at 1
     - the extra reads are ignored, or frozen by hold
   * - top 110, lane 3's correlator starts summing at column 0
     - the sums restart at column W = 7, as for lane 20

Each survivor was also written back as RTL and compared with the original
by the equivalence checker (``make mutant-proofs``). The mutated RTL is the
reference and the synthesized netlist of the original RTL is the design
under check. Both start from a reset, with rst_n low for two clk cycles at
the lane and for one cycle of each clock at the top, and their registers
are not paired. A change that shows only in states that no run from reset
reaches would therefore pass, and a pass holds for every input sequence
from reset with no bound on its length. Only exit 0 counts as a proof.
Exit 1 comes with a run from reset that shows a difference, and exit 2 is
no answer within the budget of 600 s. The lane is compared at its own
ports. The top is compared once with the lanes as black boxes, whose pins
are compared, and once with the lanes' RTL, and the row sequencer is also
compared on its own.

The setup was checked in the same run. The original RTL passes against its
netlist in every design, in 7 s for the lane, 6 s for the top with boxed
lanes, 42 s with the lanes' RTL and under a second for the sequencer. Two
mutants that the bench catches come out different, so the check is seen
to fail on a bad input: lane 14 (held_last stuck at 1 in the packer) at
fte_out_data after 847 cycles, and top 94 (dr_valid never reset) at
dr_valid after 4 cycles.

No survivor was proved equal, so every claim in the table above rests on
reasoning. The checker's answers are listed below, from ``make
mutant-proofs`` at commit 1669d70, which writes them to
build/mutants/proofs.txt.

.. list-table:: Survivors against the original RTL (make mutant-proofs)
   :header-rows: 1
   :widths: 14 46 40

   * - Mutant
     - Checker's answer
     - Result
   * - lane 20
     - lane: no answer (exit 2), no relation between the registers found
       in 545 s
     - not proved: the claim rests on reasoning. The two designs hold
       different sums from column 3 until column 7 restarts them, and the
       checker found no relation between the registers that covers this.
   * - lane 91
     - lane: different (exit 1) at fte_out_data after 16 cycles, in a
       run whose px_pr_sof changes within a row. Top with the lanes' RTL:
       no answer (exit 2).
     - not proved: the claim rests on reasoning. The lane alone differs
       only for inputs that the top does not produce.
   * - lane 97
     - lane: different (exit 1) at ftw_out_data after 18 cycles, in a
       run that sends line-buffer reads with no column beside them. Top
       with the lanes' RTL: no answer (exit 2).
     - not proved: the claim rests on reasoning, as for lane 91
   * - lane 99
     - lane: different (exit 1) at sc_valid after 9 cycles, in a run
       whose first column after reset has no px_pr_sol. Top with the lanes'
       RTL: no answer (exit 2).
     - not proved: the claim rests on reasoning, as for lane 91
   * - top 11
     - top: different (exit 1) at apb_prdata after 69 cycles
     - shown by an input. A read of STATUS, DEFECTS or ROWS whose setup
       falls in the pclk cycle in which the original takes a new word
       returns the previous word, and after a reset the copies read zero
       for one pclk cycle more. The change adds one pclk cycle to every
       refresh. The interface allows a lag of 16 pclk cycles (GTC
       Interface: Ports and Registers, section 2). A scratch harness
       outside the bench, not kept, measured a worst lag of 8 to 9 pclk
       cycles for the original and 9 to 10 for the mutant at 75 and
       25 MHz, so both meet the interface. A check that killed the
       mutant would fail a design that meets its interface, so the bench
       is not tightened, and this survivor stays listed as a weakness.
   * - top 101
     - top with boxed lanes: no answer (exit 2) in 515 s. Sequencer
       alone: different (exit 1) at tr_valid after 12 cycles, where rst_n
       falls again in operation. Top with the lanes' RTL: no answer
       (exit 2).
     - not proved: the claim rests on reasoning. The checker shows the
       cycle in which tr_valid stays high after rst_n falls, and the lanes
       ignore it.
   * - top 108
     - top: different (exit 1) at the read select of a line-buffer SRAM
       (csb1) in the first cycle
     - not proved: the claim rests on reasoning. The extra reads are a
       real difference at the SRAM's pins, which the checker compares.
   * - top 110
     - lane: no answer (exit 2) in 544 s
     - not proved: the claim rests on reasoning, as for lane 20

Cycles above are clk cycles, or pclk cycles for the status word. The
checker's traces take two steps to a clock cycle and tick both clocks of
the top together. An earlier run of the same target with the same job
ended top 101 with a difference at lane 0's tr_valid pin after 2,063
cycles, again where rst_n falls in operation. Its search does not repeat
exactly from run to run, so only exit 0 would settle a survivor.

The target also stops on its own checks. With the exit codes of the lane's
original and of lane 14 set to 2 by hand, it named both and wrote no table.

3 Own checks
============

The project's own checks are listed in scripts/README.rst with what each
holds. All of them pass on the final databases (runs L9 and T9), the lane
port budgets in flat timing and the kept repeaters of the lane among them,
and signoff/pending has been removed.

4 Round trip at every lane
==========================

The bench prints the round trip of each lane as the figures
``round_trip_cycles_lane0`` to ``round_trip_cycles_lane3``. Each is the
worst over the run of the cycles from a column's fsr handshake to its fsw
handshake, less the cycles in between with ``fsw_ready`` low, and is
counted as in the round-trip table of the specification (section 6,
Pipeline and round trip). The four lanes share both handshakes, so a lane
counts only the beats in which its own slice carried the expected update.
Any other beat fails the run, and the four figures of a passing run are
therefore equal. ``FIGURE round_trip_cycles`` is the worst lane. It covers
the three measured frames in the workload run, which have no stalls, and
the whole run in every other run.

``make roundtrip`` runs the workload and both stall runs in the simulator on
the RTL and on the final netlists, and writes build/roundtrip/roundtrip.txt
with the five figures, time and result of each run, the commit, and the
stage names and SHA-256 hashes of the netlists. The final netlists are the
top's most recently written routed stage, written out without fill cells,
with the lane's final netlist in all four placements. They run four-state
from unknown, with the kit's cell models without timing and the kit's SRAM
model. A run fails when the simulator exits non-zero, when the bench prints
no BENCH PASS, or when one of the five figures is missing or lies outside
11 to 14 cycles. The target stops when a netlist is missing or when the
lane's netlist is newer than the top's stage.

The figures below come from ``make roundtrip`` on the databases of runs L9
and T9 (lane stage 7_final, top stage 8_eco), whose netlist hashes the
report records.

.. table:: Worst round trip of each lane (cycles, runs L9 and T9)

   ====================  =======  ======  ======  ======  ======  =================  ========
   Run                   Netlist  Lane 0  Lane 1  Lane 2  Lane 3  round_trip_cycles  Time (s)
   ====================  =======  ======  ======  ======  ======  =================  ========
   test=workload         RTL      13      13      13      13      11                 9
   test=stalls, seed=1   RTL      13      13      13      13      13                 7
   test=stalls, seed=2   RTL      13      13      13      13      13                 5
   test=workload         final    13      13      13      13      11                 8
   test=stalls, seed=1   final    13      13      13      13      13                 4
   test=stalls, seed=2   final    13      13      13      13      13                 3
   ====================  =======  ======  ======  ======  ======  =================  ========

Every lane stays within the 14 cycles of the specification on both
netlists, and the workload's measured frames give 11.

All twelve runs also pass on the RTL in the simulator (44 s, each run
compiled anew) and in Verilator (14 s after a 78 s build), with every lane
at 11 or 13 cycles. Sign-off's gatesim writes the bench's whole output into
its run logs, and its logs of runs L9 and T9 carry the five lines, with
every lane at 11 or 13 cycles on the final netlists. The final netlists
were run here from unknown only, while gatesim also starts them from
random values and from all ones.

5 Release 1.1: the frame number
===============================

The frame-number change of release 1.1 is verified on a patched copy of
the RTL, model and bench (build/frame_number/src, from the patches in
eco/frame_number). The model gives every expected record its frame
number, and the bench checks bits 15:0 of every record in all twelve runs
against it. The new cases went into existing runs, since sign-off allows
twelve:

.. table:: Frame-number cases and the runs that hold them

   ============================================================  ==========================
   Case                                                          Run
   ============================================================  ==========================
   every record's frame field against the model                  all twelve
   one-row frames beside a frame whose first two rows are        stalls, seeds 1 and 2
   clean, under stalls on every channel
   one-row frames with defects take no number, a frame with      edges
   clean rows 0 to 2, a frame without records still numbered
   a frame's last two records held on dr_data and in the         dense
   spare register while the next frame's clean first row
   is resolved
   the count kept through presetn (the frame after it reads 5)   apb
   rst_n cut three times in frame 1, the first frame after       reset
   each release numbered 0
   wrap from 65,534 through 65,535 and 0 to 1                    merge bench
                                                                 (make wrap-frame-number)
   ============================================================  ==========================

Release 1.0's reset run waited for two rows counted from reset, which had
already passed, so all three of its cuts fell in frame 0; the patched run
cuts in frame 1, where a count that never restarts would show. The bench
can't reach inside the design, so the spare register is inferred from
ROWS and the two outstanding records. The top's runs reach about 20 frame
numbers; the wrap is shown only by the merge's own bench with made-up lane
records, since reaching it through the top would take about 67 million
cycles.

The patched bench fails all twelve runs on release 1.0's RTL, and the wrap
bench fails on 1.0's merge and on the mutant below. All twelve runs take
16.2 s in Verilator, against 15.4 s for release 1.0's bench.

``FIGURE round_trip_cycles`` is now the worst lane over the whole run in
every run (13 in the workload), and the workload's measured frames have
their own figure, ``round_trip_cycles_measured`` (11). Sign-off's figures
bench_round_trip_cycles and bench_round_trip_cycles_measured follow them.

Sign-off's checks on the ECO's configuration (run E6) gave the figures
below for the patched design.

.. table:: Coverage and mutants of the patched top (run E6)

   ===========  ==========  ===================  ===================
   Lines        Branches    Mutants, all         Mutants, control
   ===========  ==========  ===================  ===================
   99.85%       98.53%      29 of 30 caught      17 of 20 caught
   ===========  ==========  ===================  ===================

Three survivors are release 1.0's (section 2: the status word taken one
pclk cycle later, the unreset tr_valid, read_enable stuck at 1). The new
one, next_frame[12] stuck at 0, shows only from frame 4,096 on. The merge's
wrap bench fails on it at frame 4,096 (checked on a copy of the merge with
that bit held at 0), but sign-off's mutant check runs the top's twelve runs
only, so it stays a survivor there.

The equivalence checker proves the ECO's routed netlist equal to the
patched RTL in functional mode, with the lanes as black boxes and the
SRAMs compared at their pins (make equiv-frame-number, 12 s). Sign-off's
equiv and rtl checks compare it with the resynthesized patched RTL and
with the patched RTL (run E6). The project's own checks run on the ECO's
top as on release 1.0 (make own-checks-frame-number): flat timing with the
lanes in both modes at ss and ff, lane budgets at all four positions and
every feedthrough segment, the floorplan and scan check, utilization,
scan shift through all 20 chains against the ECO's own stitch log, the
four-state runs on the patched RTL and the ECO's netlist, the per-lane
round trip on both, and the wrap bench. All pass on run E6.

6 Release 1.2: the variance floor
=================================

The variance floor of release 1.2 is verified on a patched copy of the
RTL, model and bench (build/variance_floor/src), made by the frame-number
patches and then by those in eco/variance_floor. The model tests every
pixel against K2·max(V, 16), and every writeback and record is checked
against it in all twelve runs, as before. The bench also works out each
test itself from the fetched template word, the resampled pixel and the
row's settings, and fails the run where the model's flag differs. With
release 1.1's model in place of the patched one, the workload failed at
the first pixel where the two thresholds differ (V = 0, K2 = 117), so the
floor reaches the bench through the model.

6.1 Kinds of test
-----------------

The bench sorts every pixel test into one of the kinds below, by the
variance of the fetched word and the row's ``K2`` and ``DETECT_EN``. Only
the first four can give a different result in releases 1.1 and 1.2.

.. table:: Kinds of pixel test

   ===========  ===========================================================
   Kind         Test
   ===========  ===========================================================
   decayed      V = 0 and K2 > 0, where the bench saw the update write the 0
   loaded_zero  V = 0 and K2 > 0, as loaded into the template
   low          V of 1 to 14 and K2 > 0
   v15          V = 15 and K2 > 0
   v16, v17     V = 16 or 17 and K2 > 0
   k2_zero      K2 = 0, any V
   largest      V = 65,535 with K2 = 255
   other        every other test, and every test with ``DETECT_EN`` = 0
   ===========  ===========================================================

For each kind the bench counts the tests, the tests whose (sq >> 8)
exceeds K2·V but not K2·max(V, 16) (between, where 1.1 flags and 1.2
passes), the defects, the edge tests (a residual one step of d from the
other verdict, on the passing and on the flagged side), the expected
records that hold the kind, and the mismatches. A mismatched writeback
counts for its pixel's kind. A mismatched or missing record counts for the
first kind below the floor in its span or beside it, since a pixel flagged
in error joins the runs of its neighbours, and otherwise for every kind in
its span. Every run ends with a CASE line for each kind. A scene checks
that the kinds it was built for occurred, and fails its run otherwise:
with V = 14 in place of 15 in a scratch copy, the workload failed with
"floor scene gave no between of kind v15".

A record of a later output row, told by its row and frame fields, now
ends the oldest row's missing records with an error. This changes nothing
in a passing run, but a run with ``+keep_going`` now stays in step after a
pixel flagged in error has joined a run, and the counts of later rows
stay right.

6.2 Cases and runs
------------------

The new cases went into four of the existing runs. Pixels of the cases
lie between quiet pixels (no residual, V = 1,000), which no release flags,
so that no run of defects joins two cases.

.. table:: Variance-floor cases and the runs that hold them

   ========================================================  ====================
   Case                                                      Run
   ========================================================  ====================
   every test against the floor, through the model           all twelve
   seven frames at K2 = 144, 255, 1, 0, 255, 16 and 15,      workload
   each with V = 0 (as loaded), 5, 15, 16, 17 and 65,535 at
   residuals of 0, 1/16 LSB, both sides of K2·V and of
   K2·max(V, 16) and one between them
   a region that decays from V = 12 to 0 in four frames      workload
   (ALPHA = 1, no residual) and then sees ±1 LSB for three
   frames under ALPHA = 7, which keeps V at 0. Release 1.2
   flags it only in the frame with K2 = 15.
   three frames of three output rows under the run's         stalls, seeds 1 and 2
   stalls, with K2, ALPHA and UPDATE_EN drawn (K2 = 0 in
   the last), V drawn from 0 to 20 or 65,535 at every
   second column and the residual near its thresholds
   K2 from 144 to 16 in the middle of a frame, with V = 0    apb
   and (sq >> 8) = 1,000 at column 511 of every band,
   which only the new value's floor flags
   ========================================================  ====================

The lane's sign-off runs the workload alone, so its scene holds every
kind. Column 511 in the APB run is tested while the next row's ``K2`` is
already loaded one step earlier in the lane, and the RTL takes the row's
value along with the pixel for the floor. A scratch copy of the RTL whose
floor read the earlier step's ``K2`` failed the APB run at row 2, column
511, the last row before the change. Pixels below the floor also arise
in the scenes of releases 1.0 and 1.1, where frames with ALPHA = 0 set V
to the sample, which is 0 for residuals under 0.25 LSB, and these count
in their kinds too.

The counts below are the CASE lines of the sign-off run with ``--only
lock,design,bench`` on signoff/gtc_top_variance_floor.toml with the
patches of commit e39a023 (out folder build/signoff_vf_bench), in which
all twelve runs passed. Each cell gives tests, between and defects, and every mismatch
count was 0.

.. table:: Tests of each kind in the runs with new cases (tests / between / defects)

   ===========  ==================  ==================  ==================  ==============
   Kind         workload            stalls, seed 1      stalls, seed 2      apb
   ===========  ==================  ==================  ==================  ==============
   decayed      1,470 / 943 / 343   1,525 / 20 / 1,489  0                   0
   loaded_zero  144 / 96 / 24       300 / 200 / 100     352 / 264 / 88      196 / 136 / 32
   low          7,389 / 1,958 /     3,921 / 2,417 /     3,820 / 2,428 /     0
                2,125               1,270               1,128
   v15          504 / 80 / 150      320 / 168 / 108     268 / 152 / 88      0
   v16          423 / 0 / 175       2,896 / 0 / 2,745   216 / 0 / 140       0
   v17          394 / 0 / 160       236 / 0 / 136       264 / 0 / 228       0
   k2_zero      2,048 / 0 / 96      6,144 / 0 / 2,228   6,144 / 0 / 2,288   0
   largest      48 / 0 / 24         0                   0                   0
   ===========  ==================  ==================  ==================  ==============

In the workload, v16, v17, k2_zero and largest each had 8 or more edge
tests on the passing side and 24 or more on the flagged side.

6.3 Release 1.1 against the new bench
-------------------------------------

``make release-1.1-fails-variance-floor`` builds release 1.1's sources
with the variance-floor model and bench, without the RTL patch, and runs
the workload, both stall runs and the APB run in the simulator with
``+keep_going``. It writes build/variance_floor/on_release_1.1/cases.txt
and passes only when every run ends in BENCH FAIL with all nine CASE
lines, every kind below the floor that has between tests has mismatches,
no other kind has any, decayed, loaded_zero and v15 mismatch in some run,
and v16, v17, k2_zero and largest were tested. The target passed at
commit 8984594 in 12 s, with the same table as a first run at commit
7080ec4. The kinds that failed are listed below; v16, v17,
k2_zero, largest and other had no mismatch in any run.

.. table:: Mismatches on release 1.1 (make release-1.1-fails-variance-floor)

   ========  ===========  =====  =======  ==========
   Run       Kind         Tests  Between  Mismatches
   ========  ===========  =====  =======  ==========
   workload  decayed      529    303      561
   workload  loaded_zero  144    96       180
   workload  low          1,789  439      844
   workload  v15          312    76       148
   stalls 1  loaded_zero  260    192      372
   stalls 1  low          3,800  2,352    4,704
   stalls 1  v15          228    140      280
   stalls 2  loaded_zero  268    204      364
   stalls 2  low          3,824  2,452    4,886
   stalls 2  v15          216    132      264
   apb       loaded_zero  196    136      264
   ========  ===========  =====  =======  ==========

The simulator draws other random values than Verilator, so its counts
differ from those of the sign-off run, and neither stall run had a
decayed pixel there. On release 1.2's sources (the variance-floor RTL
patch added to the target's patch list) the same target failed with 18
findings: the 11 rows above passed, no run ended in BENCH FAIL, and
decayed, loaded_zero and v15 had no mismatch in any run.

6.4 Run time, coverage and mutants
----------------------------------

Sign-off's bench check reported 12.2 s of simulation for the twelve runs
in the run above, and 18.6 s in the CI step's run (make
ci-bench-variance-floor, 45 s in all with the build), against the budget
of 40 s. Both ran while other jobs loaded the machine. Run one after the
other in Verilator on the same loaded machine, twice each, the twelve
runs took 13.3 and 14.3 s with release 1.1's bench and 13.8 and 16.5 s
with release 1.2's.

Sign-off's coverage and mutants checks gave the figures below, for the
top from signoff/gtc_top_variance_floor.toml (out folder
build/signoff_vf_mut) and for the lane from
signoff/gtc_lane_variance_floor.toml (out folder build/signoff_vf_mut_lane),
both with the patches of commit e39a023.

.. table:: Coverage and mutants of release 1.2

   =====  ===========  ==========  ===================  ===================
   Level  Lines        Branches    Mutants, all         Mutants, control
   =====  ===========  ==========  ===================  ===================
   lane   100%         98.95%      29 of 30 caught      17 of 20 caught
   top    99.85%       98.53%      29 of 30 caught      18 of 20 caught
   =====  ===========  ==========  ===================  ===================

The lines and branches left are those of section 2. The draw held two
mutants of the new compare, both caught: at the top, (sq >> 8) >
16·K2 inverted in lane 3 (by the flush run), and at the lane the same
compare stuck at 0 (by the workload). No survivor lies in the changed
logic. The top's three survivors are those of release 1.1 (section 5: the
status word taken one pclk cycle later, next_frame[12] stuck at 0, the
unreset tr_valid), and the lane's four are release 1.0's lane survivors of
section 2 (the correlator starting at column 3, frame_first loaded on
pixels without the start-of-line marker, bit 1 of the pre-read counter
stuck at 1, the window column never reset), under new numbers. One control
mutant of the lane was set aside by sign-off's rule for RAM pins and
redrawn. No test was added for a survivor.

7 Release 2.0
=============

Release 2.0 has release 1.2's function, so its bench is release 1.2's on
a copy patched in turn by the frame-number, variance-floor and revision
patches (build/base_2/src). The one change is the revision field of ID:
the APB run's first read of ID prints the value and fails unless it is
exactly 0x47544320, and the reads of ID after each reset compare with the
same value. A copy of the sources with the revision set to 0x01 failed
the apb, flush and reset runs ("ID reads 47544301, expected 47544320").
All twelve runs pass on the 2.0 sources (sign-off's bench check of
gtc_top_base_2, 16 items).

The spare cells are not in the RTL. Their function is checked on the
netlists: the own scan shift checks shift every chain of both levels with
the spare flops in them, and the four-state runs on the final netlists
hold every control output known after reset with the spares in place.
The review by cases (design review, section 7.1) ran throwaway benches
that reset the netlists, held function for 4,000 cycles and shifted a
pattern through every chain: every spare flop reset to 0, held 0 in
function and passed its bit in shift.

.. table:: Coverage and mutants of release 2.0 (sign-off runs of runs B3 and B8)

   =====  ===========  ==========  ===================  ===================
   Level  Lines        Branches    Mutants, all         Mutants, control
   =====  ===========  ==========  ===================  ===================
   lane   100%         98.95%      29 of 30 caught      17 of 20 caught
   top    99.85%       98.53%      29 of 30 caught      18 of 20 caught
   =====  ===========  ==========  ===================  ===================

No point of the revision tie wrapper is among those that the top's
coverage check lists as not reached.

The survivors are earlier releases' (sections 2 and 5): at the top the
status word's acknowledge inverted, next_frame[12] stuck at 0 and the
unreset tr_valid. No mutant was drawn in the revision field, which the
APB run's exact compare of ID covers. No test was added for a survivor.

8 Release 2.1
=============

Release 2.1 adds STATUS bit 17 (THROTTLED) and sets ID to 0x47544321.
Its bench is release 2.0's, patched by the throttle bench patch
(eco/throttle) on a copy of the sources, and it judges the block at its
ports only. Every read of ID compares the whole word with 0x47544321.
Every read of STATUS compares bit 17 with the run's own expectation, and
each run ends with a read of both.

8.1 Expectations
----------------

A queue can crowd only while ``dr_ready`` holds records back, so each
run's expectation follows from its scene and its ``dr_ready`` pattern.
Where random stalls may or may not have crowded a queue, the bit is open:
either value is accepted until it first reads 1, after which it must stay
1. A run must not end with the bit open. The table gives the expectation
of each run.

.. table:: THROTTLED in each run

   ==========  ==============================================================
   Run         STATUS bit 17
   ==========  ==============================================================
   workload,   open during the random stalls, then 1 from the crowding scene
   stalls,     at the run's end to its last read
   fsw_hold,
   align
   dense       1 once the dense records crowd a queue, to the run's end
   window,     0 in every read (records are sparse and ``dr_ready`` high)
   edges,
   fsw_last
   flush       0, with ``rst_n`` asserted while idle and a short scene of
               five records, one short of the crowding level of six
   apb         0, then 0 after the short scene, 1 from 16 pclk cycles after
               the crowding scene stops the fetch, 1 after a write of 0 to
               STATUS (which gives ``apb_pslverr``) and 1 after ``presetn``
   reset       0 in reads during and just after each ``rst_n``, 1 once a
               crowding scene has run, and 0 after the last cut
   ==========  ==============================================================

The short scene holds ``dr_ready`` low over five records, one short of
the level at which a queue is crowded (specification, section 7.2),
though the queue itself was seen to reach only three of them. The
crowding scene holds ``dr_ready`` low
until the fetch stops.
An RTL assertion in the merge, simulation only, holds the sticky flag to
the four crowded flags cycle by cycle.

8.2 Release 2.0 against the new bench
-------------------------------------

``make release-2.0-fails-throttle`` runs all twelve runs on release 2.0's
sources with the new bench and +keep_going, and passes only when every
run fails, every error is either ID read as 0x47544320 or STATUS bit 17
read as 0 where 1 is expected, and both kinds appear. All twelve runs
failed on ID, and workload, stalls (both seeds), fsw_hold, align, dense,
apb and reset also failed on THROTTLED. No other error was printed. The
check was seen to fail with the throttle RTL patch added to the copy,
with one error message edited and with the runs' arguments overridden.

8.3 Coverage and mutants
------------------------

Sign-off's coverage and mutants checks of gtc_top_throttle (run M3) give
the figures below. No point of the new logic is among those not reached.

.. table:: Coverage and mutants of release 2.1's top (run M3)

   =====  ===========  ==========  ===================  ===================
   Level  Lines        Branches    Mutants, all         Mutants, control
   =====  ===========  ==========  ===================  ===================
   top    99.85%       98.54%      28 of 30 caught      18 of 20 caught
   =====  ===========  ==========  ===================  ===================

Survivors 11, 96 and 104 are earlier releases' (section 7). Survivor 20
is in the new OR: bit 17 of ``apb_prdata``'s register stuck at 0 ahead
of the OR with the read register. That input carries 1 only on a read of
DEFECTS or ROWS at 2^17 or more, since ID's bit 17 is 0 and no other
register has the bit, and no sign-off run sends that many records.
The bench's dense run therefore takes +records=N, with which it sends
the same dense frames until N records have gone out, then ends as usual
with its reads of DEFECTS and ROWS and prints the DEFECTS value. ``make
long-count-throttle`` runs it with N = 140,000 in the simulator on the
patched RTL and on a copy with the mutant (``read_data[17]`` tied to 0 in
the OR), and passes only when the first passes with DEFECTS equal to the
count and bit 17 set, and the second fails, every error being a DEFECTS
or ROWS read that lacks exactly bit 17. The patched run sent 140,580
records (DEFECTS 0x00022524) in 719,308 cycles, and the mutant's three
DEFECTS reads after the count passed 2^17 missed bit 17. Each run took
about 30 s. With N = 120,000 the count never reached bit 17 and the check
failed. It runs on the RTL only, and ROWS never reaches 2^17.

Twenty-two mutants drawn by hand in the new logic (the sticky flop, bit
75 of the status word, the read term, the read register, the OR and the
revision bits) were all caught by the twelve runs in the simulator. The
lost reset of the sticky flop and an ungated read term are caught only by
the reset run.

9 Release 3.0, at the RTL freeze
================================

Release 3.0 keeps release 2.1's bench. Its bench patch changes the
expected ID to 0x47544330 and nothing else, and sign-off runs the bench
at the 12.0 ns clock (``+period_ns`` from the design file). The model is
unchanged, since no statement of the specification that it follows has
changed. The fill and the collector, the two units that 3.0 changes, were
also reviewed by cases in throwaway benches against release 2.1's units
(design review, section 11), and those runs are not part of the project.

9.1 Results
-----------

All twelve runs pass on the RTL, and sign-off's bench and gatesim checks
pass on the netlists of the released lane and top (runs F2 and F15,
repeated in the release run R8). The workload
gives 3.9996 pixels a cycle and a round trip of 14 cycles by the table at
every lane, 11 measured. ``make own-checks-base-3`` gives 14 cycles at
every lane on the RTL and on the final netlists. The worst round trip of
the stall runs, net of the stall cycles, is 14, where release 2.1 gave
13, because a column fetched right after a stall can wait the whole lead
(specification 13.2).

The table gives coverage and mutants from the sign-off runs of run F11's
top and run F2's lane.

.. table:: Coverage and mutants of release 3.0 at the RTL freeze

   =====  ===========  ==========  ===================  ===================
   Level  Lines        Branches    Mutants, all         Mutants, control
   =====  ===========  ==========  ===================  ===================
   top    99.85%       98.57%      27 of 30 caught      18 of 20 caught
   lane   100%         98.95%      29 of 30 caught      16 of 20 caught
   =====  ===========  ==========  ===================  ===================

One further mutant of the top was proved equivalent, and one control
mutant of the lane was set aside by sign-off's rule for RAM pins and
redrawn. Ten mutants survive, five at each level, and none lies in the
fill or the collector, the two units that 3.0 changes. The lane's RTL is
release 2.0's. Section 9.2 gives each survivor.

9.2 Surviving mutants
---------------------

The top's mutants are run in all twelve runs. The lane's are placed in
lane 0 of the top (instance u_lane0) and run in the workload run alone,
which is the only run that the lane's configuration lists. The bench and
its patches are fixed for this stage of release 3.0, so no test was
added for a survivor. Each entry comes from reading the mutation in the
mutants list of the sign-off runs above, the RTL and the bench of
build/base_3/src. Three scratch runs back some of the entries, and none
of them is kept:

* the status crossing (gtc_word_sync) alone in the simulator at 12 ns
  and 40 ns, as written and with mutants 13 and 19, five random clock
  phases each over 200 us, with a count of clk cycles as the word,
* the top's mutants bench as sign-off built it, run again by hand in
  the dense run with +records=140000, without a mutant and with mutant
  20,
* the lane's mutants bench as sign-off built it, run again by hand in
  all twelve runs, without a mutant and with each of the lane's five
  survivors in lane 0.

The equivalence checker was not run on any survivor of release 3.0. The
table gives each survivor with its change, the reason no sign-off run
shows it, and the test that would catch it.

.. list-table:: Surviving mutants of release 3.0 (sign-off runs of run F11's top and run F2's lane)
   :header-rows: 1
   :widths: 8 14 20 30 28

   * - Mutant
     - Unit and line
     - Change
     - Why no run shows it
     - Test that would catch it
   * - top 13
     - gtc_word_sync, line 71 (u_status_sync)
     - The acknowledge is inverted in the capture term, so the pclk copy
       takes each word one pclk cycle later and takes it again while the
       acknowledge stays high.
     - The copy lags one pclk cycle more. In the scratch run of the
       crossing the worst lag was 9.6 pclk cycles against 8.7 as
       written. The bench reads STATUS, DEFECTS and ROWS in the middle of
       a row, once the block is idle, or 16 pclk cycles after the event,
       and both lags meet those reads.
     - Only a read that demanded a lag under 9.6 pclk cycles. The
       interface allows 16 (GTC Interface: Ports and Registers, section
       2), so such a check would fail a conforming design. The survivor
       stays listed as a weakness, as release 1.0's top 11 (section 2).
   * - top 19
     - gtc_sync, line 14 (request synchronizer of u_status_sync)
     - The synchronized request is inverted, so the pclk side takes the
       word while the request is low, which is when the clk side
       launches the next word.
     - In simulation without delays every word taken is whole, and the
       copy refreshes twice as often (worst lag 3.6 pclk cycles in the
       scratch run), which every check of the bench accepts. In the same
       run every capture fell 4.5 to 11.7 ns after its word was
       launched, against 84 ns or more as written, so in silicon the 76
       bits could be taken while they change.
     - None at the ports in a simulation without delays. A run with
       delays of up to one clk cycle on the held word's bits, DEFECTS
       climbing under dense records and read back to back, and a check
       that every read is a count that was reached and never falls,
       would catch it. Sign-off's mutants check simulates without
       delays.
   * - top 20
     - gtc_top, line 130 (STATUS bit 17)
     - Bit 17 of the read register is held at 0 ahead of the OR with the
       THROTTLED read bit.
     - The read register's bit 17 is 1 only on a read of DEFECTS or ROWS
       at 2^17 or more, and no sign-off run sends that many records.
     - The dense run with +records=140000, which the bench already
       offers, and its DEFECTS reads. In the scratch run it passed as
       written (140,370 records, DEFECTS 0x00022452, 21 s) and failed
       with the mutant, whose three DEFECTS reads after the count passed
       2^17 lacked bit 17 (26 s). It is not one of the twelve runs
       because of its length (section 8.3).
   * - top 97
     - gtc_defect_merge, line 300 (frame counter)
     - Bit 12 of next_frame is held at 0, so frame numbers run from 0 to
       4,095 and then start again.
     - The top's runs reach about 20 frames.
     - A run of 4,097 frames or more, with every record's frame field
       checked against the model as every run already does. Through the
       top that is about 4.2 million cycles (section 5), or about two
       minutes of simulation against the budget of 40 s for all twelve
       runs. The merge's own wrap bench (make wrap-frame-number) failed
       on this change at frame 4,096 in release 1.1 (section 5), and it
       was not run on release 3.0's merge.
   * - top 105
     - gtc_row_sequencer, line 171 (tr_valid to the lanes)
     - tr_valid loses its asynchronous reset.
     - Its input process_enable is reset, so tr_valid clears on the
       first clk edge in reset. Until that edge it can stay high after
       rst_n falls, while the lanes are already held in reset by the
       same core reset, and a lane register loaded then is loaded again
       by the next valid column.
     - Only a reset that starts and ends between two clk edges carries
       the stale tr_valid into released lanes, and that needs test_mode
       high, so that rst_n bypasses its synchronizer. Such a run would
       pulse rst_n for under one clk cycle while columns are in flight
       and check the next frame's writebacks and records against the
       model. Whether the stray column then reaches an output has not
       been worked out. As release 1.0's top 101 (section 2).
   * - lane 20
     - gtc_lane_correlator, line 67
     - The sums start at column 3 in place of column W = 7.
     - Columns 3 to 6 add squares to the sums, but column 7 restarts
       every sum before any is sent, and a shift of the sending sums
       takes priority over a square. Scores are unchanged, and only the
       sums' clock runs four more cycles a row.
     - None. By this reading the change shows at no output from reset,
       and only a proof would retire it. All twelve runs pass with it in
       the scratch run. The equivalence checker gave no answer in 545 s
       on release 1.0's same change (section 2).
   * - lane 92
     - gtc_lane_packer, line 89
     - frame_first is loaded on every pixel except the one with the
       start-of-line marker.
     - The top holds px_pr_sof for the whole row, so the value loaded
       from column 1 on is the one that column 0 would load. No record
       leaves on column 0, since a run from column 0 waits for the
       row-end record.
     - Only a lane driven alone with px_pr_sof changing within a row,
       which the top never sends. Through the top no test can show it.
       All twelve runs pass with it in the scratch run. As release 1.0's
       lane 91 (section 2).
   * - lane 98
     - gtc_lane_window, line 103
     - Bit 1 of the pre-read counter is held at 1, so the count never
       reaches 0 and every line-buffer read shifts the pre-read
       register.
     - After the eight pre-read beats a read reaches the lane only
       beside a column. Column 0 takes the pre-read at the edge at which
       the read of column 8 arrives, and the next row's eight pre-read
       beats refill the register before column 0 uses it again. Reads
       do not shift it while hold freezes the lane.
     - Only a lane driven alone with a line-buffer read between the
       pre-read and column 0 and no column beside it, which the top
       never sends. By reading, the window's assertion (a column taken
       from the reads with no pre-read beat) would fire on every column
       up to 503 with the mutant, but sign-off's mutants check runs the
       RTL without its assertions. All twelve runs pass with it in the scratch run. As
       release 1.0's lane 97 (section 2).
   * - lane 100
     - gtc_lane_window, line 194
     - window_column loses its asynchronous reset.
     - Every row's first column carries the start-of-line marker, which
       sets the next column to 0 whatever window_column holds, and
       window_column is used only when a column is taken.
     - Only a lane driven alone whose first column after reset lacks
       px_pr_sol. The top's sequencer starts every row at column 0 with
       the marker, so no test through the top can show it. All twelve
       runs pass with it in the scratch run. As release 1.0's lane 99
       (section 2).
   * - lane 110
     - gtc_lane_packer, line 170
     - held_valid takes a new value in every cycle, as if hold were low,
       while the rest of the packer is frozen.
     - When hold starts in the cycle after column 511, in which the
       row-end record is due, held_valid clears during the hold, and the
       row-end record then leaves without the run that waited from
       column 0. The workload run does not stall lane 0 in that cycle.
     - The stalls runs, which the lane's configuration does not list.
       In the scratch run both seeds failed with the mutant in lane 0,
       on the records of the stalled row (seed 1: the run from column 0
       missing and three runs at band edges not joined, seed 2: one run
       at a band edge not joined), and the other ten runs passed.

The scratch runs without a mutant passed in every case.
