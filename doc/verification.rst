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

At release 1.2 the lane's sign-off ran the workload alone, so its scene
holds every kind. Column 511 in the APB run is tested while the next row's ``K2`` is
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
APB run's exact compare of ID covers. No test was added for a survivor at
this release. The own check wrap-base-2, added at release 3.0's hand-off,
fails on next_frame[12] stuck at 0 (section 9.3).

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

Sign-off's coverage and mutants checks of gtc_top_throttle give the
figures below, in run M3 and, with the longer dense run of release 3.0's
hand-off, in run R9. No point of the new logic is among those not
reached.

.. table:: Coverage and mutants of release 2.1's top (runs M3 and R9)

   =====  ===========  ==========  ===================  ===================
   Run    Lines        Branches    Mutants, all         Mutants, control
   =====  ===========  ==========  ===================  ===================
   M3     99.85%       98.54%      28 of 30 caught      18 of 20 caught
   R9     99.85%       98.54%      29 of 30 caught      18 of 20 caught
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

Since the hand-off of release 3.0, sign-off's own dense run takes
+records=140000 at this top, so survivor 20 is caught in sign-off's
mutants check. The configuration went from 28 of 30 in run R8 to 29 of 30
in run R9 with coverage unchanged, and its survivors are now 11, 96 and
104. Section 9.3 gives the change and its figures.

Twenty-two mutants drawn by hand in the new logic (the sticky flop, bit
75 of the status word, the read term, the read register, the OR and the
revision bits) were all caught by the twelve runs in the simulator. The
lost reset of the sticky flop and an ungated read term are caught only by
the reset run.

9 Release 3.0
=============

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
release 2.0's. Section 9.2 gives each survivor. These are the figures at
the RTL freeze, and section 9.3 gives them after the tests that the
hand-off added.

9.2 Surviving mutants
---------------------

The top's mutants are run in all twelve runs. The lane's are placed in
lane 0 of the top (instance u_lane0) and run in the runs that the lane's
configuration lists. At the RTL freeze that was the workload run alone,
and since the hand-off it is the workload and both stalls runs (section
9.3). The entries give each survivor as the sign-off runs at the RTL
freeze found it. Each comes from reading the mutation in the mutants list
of those runs, the RTL and the bench of build/base_3/src. Three scratch
runs back some of the entries, and none of them is kept:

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
table gives each survivor with its change and the reason no sign-off run
at the RTL freeze showed it. The last column names the test that now
catches it and where that test runs, or says why no test can.

.. list-table:: Surviving mutants of release 3.0 (sign-off runs of run F11's top and run F2's lane)
   :header-rows: 1
   :widths: 8 14 20 30 28

   * - Mutant
     - Unit and line
     - Change
     - Why no run shows it
     - Test that catches it, or why none can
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
     - None. Only a read that demanded a lag under 9.6 pclk cycles would
       show it. The interface allows 16 (GTC Interface: Ports and
       Registers, section 2), so such a check would fail a conforming
       design. The survivor stays listed as a weakness, as release 1.0's
       top 11 (section 2), and sign-off's mutants check still counts it.
   * - top 19
     - gtc_sync, line 14 (request synchronizer of u_status_sync)
     - The synchronized request is inverted, so the pclk side takes the
       word while the request is low, which is when the clk side
       launches the next word.
     - In simulation without delays every word taken is whole, and the
       copy refreshes twice as often (worst lag 3.6 pclk cycles in the
       scratch run), which every check of the bench accepts at the
       bench's fixed clock phase. In the same run every capture fell 4.5
       to 11.7 ns after its word was launched, against 84 ns or more as
       written, so in silicon the 76 bits could be taken while they
       change.
     - The own checks status-crossing-base-3 of release 3.0 (12.0 and
       13.333 ns) and status-crossing-throttle of release 2.1 (13.333
       ns), which delay each bit of the held word by up to one clk cycle
       (section 9.3). Sign-off's mutants check still counts it, because
       it simulates without delays. The crossing bench also showed that
       at 13.333 ns the mutant can stop for good. The request's low
       pulse lasts two clk cycles (26.7 ns), shorter than a pclk cycle,
       so a pclk edge can miss it, and both sides then wait for each
       other.
   * - top 20
     - gtc_top, line 130 (STATUS bit 17)
     - Bit 17 of the read register is held at 0 ahead of the OR with the
       THROTTLED read bit.
     - The read register's bit 17 is 1 only on a read of DEFECTS or ROWS
       at 2^17 or more, and no sign-off run at the RTL freeze sent that
       many records.
     - Sign-off's dense run, which takes +records=140000 since the
       hand-off (section 9.3). Its DEFECTS reads after the count passes
       2^17 lack bit 17 with the mutant, and sign-off's mutants check
       catches it (run R9).
   * - top 97
     - gtc_defect_merge, line 300 (frame counter)
     - Bit 12 of next_frame is held at 0, so frame numbers run from 0 to
       4,095 and then start again.
     - The top's runs reach about 20 frames.
     - The own check wrap-base-3 of release 3.0, and wrap-base-2 and
       wrap-throttle on the merges of releases 2.0 and 2.1 (section
       9.3). They run the merge's wrap bench past 65,536 frames, and the
       mutant fails at frame 4,096. Sign-off's mutants check still
       counts it. Through the top, 4,097 frames take about 4.2 million
       cycles (section 5), or about two minutes of simulation against
       the 40 s guideline for all twelve runs.
   * - top 105
     - gtc_row_sequencer, line 171 (tr_valid to the lanes)
     - tr_valid loses its asynchronous reset.
     - Its input process_enable is reset, so tr_valid clears on the
       first clk edge in reset. Until that edge it can stay high after
       rst_n falls, while the lanes are already held in reset by the
       same core reset. A reset that starts and ends between two clk
       edges, which needs test_mode high so that rst_n bypasses its
       synchronizer, carries the stale tr_valid into the released lanes.
       The stray column then leaves as one fsw writeback, the fill's
       outstanding count wraps from 0 to 31, and the block gives no
       output until the next reset. This breaks the specification
       (section 9.2: a frame cut by ``rst_n`` gives no further output)
       in test mode only.
     - The own check reset-pulse-base-3 of release 3.0 (section 9.3),
       whose reset run cuts rst_n for 2 ns between clk edges in test
       mode. No run of sign-off's bench does so, and its mutants check
       still counts it.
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
       do not shift it while hold freezes the lane. All twelve runs pass
       with it in the scratch run. As release 1.0's lane 97 (section
       2).
     - No test at the ports, since the top never sends a line-buffer
       read between the pre-read and column 0 without a column beside
       it. A monitor in the bench was not added. The bench may not reach
       inside the design, and sign-off's mutant netlist is a flattened
       gtc_lane without the window module, so a bound monitor would sit
       only in the unmutated lanes. The window's assertion (a column
       taken from the reads with no pre-read beat) holds the same rule.
       It runs in the project's own simulator runs, so the own checks
       fourstate-base-3 and roundtrip-base-3 fail on the mutant, as a
       scratch copy showed (section 9.3). Sign-off's mutants check runs
       the RTL without assertions and still counts it.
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
     - The stalls runs, which every lane configuration lists since the
       hand-off (section 9.3). Sign-off's mutants check catches it in
       the stalls run with seed 1 (run R9). In the scratch run both
       seeds failed with the mutant in lane 0, on the records of the
       stalled row (seed 1: the run from column 0 missing and three runs
       at band edges not joined, seed 2: one run at a band edge not
       joined), and the other ten runs passed.

The scratch runs without a mutant passed in every case.

9.3 Tests added at the hand-off
-------------------------------

The hand-off of release 3.0 added tests for the survivors of section 9.2
and changed no RTL, constraint or layout. Two are runs of sign-off's
benches, set in the design files' run lists, and three are own checks,
two of which also run on earlier releases. Each was seen to pass on the
design as written and to fail on its mutant. The tests are listed below.

.. table:: Tests added at the hand-off

   ==============================  ===============================  ==============
   Test                            Runs in                          Mutant of 3.0
   ==============================  ===============================  ==============
   dense run with +records=140000  sign-off's bench of              top 20
                                   gtc_top_base_3 and
                                   gtc_top_throttle
   stalls runs, seeds 1 and 2      sign-off's bench of every lane   lane 110
                                   configuration
   wrap-base-3, wrap-base-2,       own checks of releases 3.0, 2.0  top 97
   wrap-throttle                   and 2.1
   status-crossing-base-3,         own checks of releases 3.0 and   top 19
   status-crossing-throttle        2.1
   reset-pulse-base-3              own check of release 3.0         top 105
   ==============================  ===============================  ==============

The two tops that read STATUS bit 17, gtc_top_throttle and
gtc_top_base_3, give the dense run +records=140000 in their design files.
The bench already took the argument (section 8.3), and each top keeps
twelve runs, the most that sign-off allows. The run sends the same dense
frames until 140,000 records have gone out and then ends with its reads
of DEFECTS and ROWS. At 3.0's top it read DEFECTS 140,370 (0x00022452)
after 140,370 records and 686 output rows in 14.4 s, and at 2.1's top the
same in 13.7 s (sign-off's bench check, run R9). With mutant 20 the
DEFECTS reads after the count passes 2^17 lack bit 17, and sign-off's
mutants check catches it at both tops. Sign-off's gatesim passes the
longer run on the synthesized and final netlists of both tops, from three
random starting states and from all ones, each reading DEFECTS 140,370 in
21.4 to 35.4 s with three tops' sign-off runs side by side (run R9). ``make release-2.0-fails-throttle`` gives its
own dense run the same count and still passed (44 s), with no error other
than ID and THROTTLED.

Every lane configuration (gtc_lane, gtc_lane_variance_floor,
gtc_lane_base_2 and gtc_lane_base_3) lists the stalls runs with seeds 1
and 2 after the workload. All four packers hold held_valid, and those of
releases 1.2, 2.0 and 3.0 are release 1.0's byte for byte. In
gtc_lane_base_3 the stalls run with seed 1 catches lane 110, which takes
the lane's control mutants from 16 to 17 of 20. The same change in the
lanes of releases 1.0, 1.2 and 2.0 was already caught by their workload
at 13.333 ns, and sign-off now credits it to a stalls run. Sign-off's
gatesim of each lane runs all three runs (6 items, against 2 before).

The wrap checks (wrap-base-2, wrap-throttle and wrap-base-3) run release
1.1's wrap bench (section 5), which the later patches leave unchanged, on
the release's merge and on a copy whose frame counter holds bit 12 at 0.
The copy changes one line to ``next_frame <= (next_frame + 16'd1) &
16'hEFFF;``, and the check confirms that exactly this line changed. The
merge as written must print BENCH PASS after 65,542 frames with no
error, and the copy must print BENCH FAIL with its first error at frame
4,096, numbered 0. The check also fails when the bench leaves an input
of the merge open, while the output throttled that releases 2.1 and 3.0
add stays open. The three releases gave the same figures, listed below
(``make`` of each target at commit 5d3b0b0). Each check takes 7 to 8 s.

.. table:: Wrap checks of releases 2.0, 2.1 and 3.0

   ==========  ======  =================  ===============  ======  ==============================
   Merge       Frames  Records checked    Result           Errors  First error
   ==========  ======  =================  ===============  ======  ==============================
   as written  65,542  65,647             BENCH PASS       0       --
   mutant      --      4,114              BENCH FAIL       61,538  cycle 24,608, frame 4,096
                                                                   numbered 0
   ==========  ======  =================  ===============  ======  ==============================

The wrap check was seen to fail on a merge whose record_frame drops bit
12 (the merge as written then fails at frame 4,096), with a harmless
change of spacing as the mutant (the mutant passes), with bit 15 masked
in place of bit 12 (the first error is not at frame 4,096), with a mutant
equal to the original, and on a merge that already carries the mutant
(the line is not found).

The crossing checks run a bench of their own, tb/gtc_status_crossing_tb.sv,
on gtc_word_sync alone at the width at which gtc_top instantiates
u_status_sync (76 bits in releases 2.1 and 3.0). They compile a copy of
gtc_word_sync whose capture register reads held_word_late, and the bench
drives each bit of held_word_late from held_word after a delay of its
own, drawn from 0 to one clk cycle at every launch. The word is a count
that climbs by 1 in half of the clk cycles. The pclk copy is read in
every pclk cycle of 40 ns, from a random first phase, with one low phase
in every 64 stretched by a random amount. Every read after target_loaded
must be a count that was reached and must not fall below the previous
read. A run also fails on 100 pclk cycles without a capture, on fewer
than 1,000 captures, on a last read other than the final count, and at
its watchdog. Each run has 100,000 pclk cycles with seed 1. The mutant
copy inverts both reads of request_seen in this instance, which is
sign-off's mutant 19 written in the source, and leaves gtc_sync alone,
since the acknowledge synchronizer is another instance of it. A check
passes only when the copy as written passes and the mutant fails at
every period, with at least one wrong read and at least one capture
taken while word bits were in flight. status-crossing-base-3 runs at
12.0 and 13.333 ns on 3.0's sources and status-crossing-throttle at
13.333 ns on 2.1's. gtc_word_sync, gtc_sync and gtc_clock_gate are the
same from release 1.1 to 3.0.

The figures of both checks are listed below (``make`` of each target at
commit 5d3b0b0). status-crossing-throttle gave the same 13.333 ns rows as
status-crossing-base-3. Each check takes 4 to 7 s.

.. table:: Crossing checks (76 bits, seed 1, 100,000 pclk cycles)

   ==========  ========  =======  ========  ==================  =================  ==================  ======
   Copy        clk (ns)  Reads    Captures  Captured in flight  Launch to capture  Worst lag           Errors
   ==========  ========  =======  ========  ==================  =================  ==================  ======
   as written  12.0      100,060  16,677    0                   84.020 to          375.180 ns,         0
                                                                225.540 ns         9 pclk edges
   mutant      12.0      100,062  33,359    12,725              from 4.020 ns      --                  11,669
   as written  13.333    100,060  16,676    0                   80.002 to          372.672 ns,         0
                                                                220.718 ns         10 pclk edges
   mutant      13.333    100,062  2,547     1,702               from 0.002 ns      --                  1,009
   ==========  ========  =======  ========  ==================  =================  ==================  ======

At 13.333 ns the mutant crossing stops for good. The request's low pulse
lasts two clk cycles (26.7 ns), shorter than a pclk cycle, so a pclk
edge can miss it, and both sides then wait for each other. With seed 1
this happened at 307.5 us, which is why the mutant took so few captures
at that period. Twenty seeds at each period, run by hand and not kept,
passed as written (worst lag 9 pclk edges at 12.0 ns and 10 at
13.333 ns, shortest launch to capture 84.000 and 80.001 ns) and failed
with the mutant, and the crossing stopped in every seed at 13.333 ns and
in none at 12.0 ns. The top's bench therefore accepts the mutant only at
its own fixed clock phase. The crossing check was seen to fail with the
design's request synchronizer input inverted (the copy never loads), on
a source whose spacing was changed (the edit does not apply), on a top
without u_status_sync, with the bench missing, and with its watchdog
shortened.

The reset-pulse check runs tb/gtc_reset_pulse_tb.sv, a wrapper around
the unchanged bench, with the reset run (``+test=reset +seed=10``) at
12.0 ns. After the power-on reset it waits for the reset run's first
cut, which falls in the middle of a row with the fetch at column 200 or
later. It raises the bench's rst_n 2.0 ns later and forces test_mode high
from that cut on, so that the pulse reaches the registers without the
reset synchronizers. It prints its pulse line only when no clk edge came
inside the pulse and the design sees test_mode and rst_n high after it,
and RESET PULSE FAIL otherwise. The check runs 3.0's RTL as written,
which must print the pulse line and BENCH PASS with no error, and a copy
of gtc_row_sequencer.sv in which tr_valid loses its asynchronous reset,
which must print the pulse line and BENCH FAIL. The copy is checked to
have exactly the two reset lines removed and the new line added. The
mutant's exit status is not judged, because its assertions fail too. The
results are listed below (``make reset-pulse-base-3`` at commit 5d3b0b0,
5.3 s).

.. table:: Reset-pulse check (rst_n low at 49,258.440 ns for 2.000 ns, 4.440 ns after a clk edge)

   ==========  ==========  ================================================================
   RTL         Result      Bench output
   ==========  ==========  ================================================================
   as written  BENCH PASS  8,381 fsw beats, 16 output rows, 715 records, round trip 11 to
                           14 cycles
   mutant      BENCH FAIL  at cycle 4,114, fsw beat of row 3, column 190, fetched before
                           rst_n, with 4 failures of the window's assertion
   ==========  ==========  ================================================================

With a pulse of 9 ns, which spans a clk edge, the wrapper printed RESET
PULSE FAIL and the check stopped on the design as written (the mutant
then passes). The edit guard, a mutant that does not fail, and a missing
pulse line were shown by running the recipe's commands by hand. Pulses of
0.5, 1, 4, 7 and 7.5 ns gave the same verdicts, and without test_mode
forced, or in the plain reset run, the mutant passed. In sign-off's own
mutant build (Verilator, mutant 105) a scratch copy of the pulse bench
failed at cycle 4,141 and passed without the mutant.

Lane 98 is caught by the window's assertion, which the project's own
simulator runs compile. A scratch copy with the mutant in the window
module, and so in all four lanes, gave 33,240 assertion failures in the
reset run of fourstate-base-3 (8,310 a lane, make exit 2) and 203,616 in
the workload of roundtrip-base-3 (50,904 a lane, 101 rows of 504
columns, exit 1). The sources as written gave none. The two own checks
would therefore fail on the mutant, while sign-off's mutants check runs
the RTL without assertions.

Sign-off's coverage and mutants checks gave the figures below for every
configuration that the hand-off touched, before in the release run R8 and
after in run R9. Coverage did not move, and in each configuration every
other mutant kept its verdict.

.. table:: Coverage and mutants before and after the hand-off's tests (runs R8 and R9)

   =======================  ========  ======  ========  =============  =============
   Configuration            Runs      Lines   Branches  Mutants, all   Mutants,
                                                                       control
   =======================  ========  ======  ========  =============  =============
   gtc_top_base_3           12        99.85%  98.57%    27, now 28     18, now 18
   gtc_top_throttle         12        99.85%  98.54%    28, now 29     18, now 18
   gtc_lane_base_3          1, now 3  100%    98.95%    29, now 29     16, now 17
   gtc_lane                 1, now 3  100%    98.95%    29, now 29     17, now 17
   gtc_lane_variance_floor  1, now 3  100%    98.95%    29, now 29     17, now 17
   gtc_lane_base_2          1, now 3  100%    98.95%    29, now 29     17, now 17
   =======================  ========  ======  ========  =============  =============

Mutants are counted of 30 drawn over all modules and of 20 in control
logic. The survivors after the tests are top 13, 19, 97 and 105 at
3.0's top, 11, 96 and 104 at 2.1's, and lanes 20, 92, 98 and 100 at
3.0's lane (lane 103 set aside by the rule for RAM pins). The lanes of
releases 1.0, 1.2 and 2.0 keep their survivors.

The longer dense run more than doubles the simulation time of the tops.
The table gives sign-off's simulation time of all runs of each bench, in
both release runs with three sign-off runs side by side, so the figures
carry the machine's load. In R9 the tops' twelve runs took 25.8 and
24.2 s together, under the 40 s guideline, and on a lightly loaded
machine, one thread and one run after another, they took 20 to 23 s
against 8 to 11 s before.

.. table:: Simulation time of the bench (s, sign-off's bench check, runs R8 and R9)

   =======================  ======  ======
   Configuration            R8      R9
   =======================  ======  ======
   gtc_top_base_3           10.099  25.800
   gtc_top_throttle         10.787  24.157
   gtc_lane_base_3          1.531   6.739
   gtc_lane                 1.380   3.224
   gtc_lane_variance_floor  2.482   5.975
   gtc_lane_base_2          1.587   5.142
   =======================  ======  ======

Every figure that runs/signoff.csv records for these configurations came
out the same, so none was recorded again. Only gtc_lane's
bench_max_round_trip_cycles, which is not recorded, went from 11 to 13,
the figure that the stalls runs print.

9.4 Weak points found
---------------------

The work on the survivors found the weak points below. None of them was
fixed, since the RTL and the bench of release 3.0 stay as released.

- The merge's assertion at line 377 (``throttled == $past(throttled) |
  $past(|crowded)``, disabled while rst_n is low) fires on the design as
  written when a reset that starts and ends between two clk edges comes
  while THROTTLED is set. Such a reset is possible in test mode only.
- The fill has no check that fsw_taken never comes while its outstanding
  count is 0. With mutant 105 the count wraps silently from 0 to 31 and
  the block hangs until the next reset.
- The bench's protocol checker samples rst_n only at clk edges, so it
  cannot model a reset shorter than a clk cycle. A short pulse while an
  fsw beat waits gives a false "fsw beat withdrawn". For this reason and
  the assertion above, the reset-pulse check shortens only the reset
  run's first cut.
- The crossing bench delays only the held word's path to the capture.
  Its synchronizers have no delay and no metastability, the check runs
  one seed at each period, and the count starts at a random value, so
  only its low bits toggle and not the real status fields. A stretched
  pclk cycle is longer than 40 ns. The mutant is a source edit equivalent
  to sign-off's and not sign-off's netlist, and the bench was not tried
  in Verilator.
- The reset-pulse check tries one spot: a 2 ns pulse, 4.44 ns after a
  clk edge, at the first cut of seed 10. It runs in test mode only, on
  the RTL only, without the unknown-value monitor, and any BENCH FAIL
  counts for the mutant. The wrapper reaches inside the bench, so a
  renamed signal stops the build, which fails the check. It runs on
  3.0's sources alone, and release 2.1's survivor 104, the same change,
  has no own check.
- The two simulators draw different random values for the same seed. The
  dense run of 140,000 records sends 140,370 records in sign-off's
  Verilator run and 140,580 in ``make long-count-throttle``. The scratch
  reset-pulse run without a mutant checked 8,395 fsw beats and 686
  records in Verilator and 8,434 and 715 in the simulator. A figure of
  one simulator is therefore not a figure of the other.
- Sign-off's mutants check still counts top 13, 19, 97 and 105 as
  survivors at 3.0's top, since its runs have no delays, no sub-cycle
  reset and about 20 frames. The top meets the bars of 26 of 30 and 14
  of 20 with 28 and 18.

10 Releases 2.2 and 3.1
=======================

Releases 2.2 and 3.1 keep the benches of releases 2.1 and 3.0. Their
revision patches change the expected ID to 0x47544322 and 0x47544331 and
nothing else, and sign-off runs each bench at its grade's clock. The
model is unchanged. The change of gtc_word_sync, which keeps the launch
gate closed while the source side is in reset (specification, section
9.1), is judged by a bench of its own that eco/launch_hold/tb.patch adds.

10.1 Configuration crossing bench
---------------------------------

tb/gtc_config_crossing_tb.sv runs gtc_word_sync at the 28 bits of the
configuration word (CTRL, K2, ALPHA, VPHASE and SHIFT_INIT) with
gtc_top's two reset synchronizers, pclk at 40 ns and clk at the period
given, and steps the phase between the clocks at random. It compiles
against a copy of gtc_word_sync whose capture register reads
``held_word_late`` and whose request synchronizer reads
``request_late``. The bench drives every bit of both from ``held_word``
and ``request`` after a delay of its own below one clk period, drawn
again at every launch, which is the bound that the constraints set on
these paths. The copy is made by sed, and each line that it edits must
occur exactly once in the source. The source word is a random programmed
word that differs from the previous one in 8 bits or more, and the
register defaults while ``presetn`` is asserted. ``presetn`` is asserted
alone 10,000 times, 70% of them aimed just after a request rises, for
2 ns to 160 ns (from a fraction of a pclk period to four periods). Two
checkers judge every run:

1. Held word: the held word changes while the acknowledge is low and the
   delayed request, the request synchronizer's first stage or
   ``request_seen`` is high.
2. Captured word: the clk side captures a word that the held word never
   held whole.

``make config-crossing-hold-2.2`` runs the bench at 13.333 ns on the
mended copy and on release 2.1's gtc_word_sync, and ``make
config-crossing-hold-3.1`` at 12.0 and 13.333 ns on the mended copy and
on release 3.0's. A check passes only when, at every period, the mended
copy prints BENCH PASS with no error and the unmended copy prints BENCH
FAIL with at least one error of either checker and no other error. Both
must exit with 0 and print every summary line, and each run must have at
least 5,000 ``presetn`` events inside a transfer and at least one capture
of a transfer that ``presetn`` cut short.

10.2 Results
------------

The table gives config-crossing-hold-3.1 with seed 1 (run H2).
config-crossing-hold-2.2 gave the same 13.333 ns rows, since release
2.1's gtc_word_sync is release 3.0's. Each run takes about 1 s.

.. table:: Configuration crossing check (28 bits, seed 1, 10,000 presetn events, run H2)

   ==========  ========  ===========  ========  ========  ========  =============  ======  ========  ==========
   Copy        clk (ns)  Inside a     Launches  Captures  Of a cut  Latest         Held    Captured  Result
                         transfer                         transfer  capture after  word    word
                                                                    launch
   ==========  ========  ===========  ========  ========  ========  =============  ======  ========  ==========
   mended      12.0      8,894        22,398    21,275    5,547     47.860 ns      0       0         BENCH PASS
   unmended    12.0      8,903        61,609    21,110    5,551     47.820 ns      791     664       BENCH FAIL
   mended      13.333    8,982        21,471    20,232    5,822     53.099 ns      0       0         BENCH PASS
   unmended    13.333    8,999        60,967    20,344    5,894     53.255 ns      2,554   2,197     BENCH FAIL
   ==========  ========  ===========  ========  ========  ========  =============  ======  ========  ==========

The unmended copy counts about three times as many launches, because
its gate stays open while ``presetn`` is asserted. Seeds 2 to 21 at both
periods, run by hand and not kept, passed on the mended copy and failed
on the unmended one, with 1,313 to 1,495 errors at 12.0 ns and 4,603 to
4,920 at 13.333 ns. With no delay on the request, the unmended copy
passed at 12.0 ns with three seeds and failed with two of three at
13.333 ns (1 and 4 errors), so the request path's delay is what shows the
case at 12.0 ns.

The check was seen to fail with the mended line reverted in the mended
copy (CONFIG CROSSING CHECK FAIL), with too few ``presetn`` events,
without the bench, with a summary line missing and with a bench that does
not compile, and the copy step stops when a line to edit is not found in
the source.

10.3 Own checks, coverage and mutants
-------------------------------------

Each release has ten own checks (``make own-checks-hold-2.2`` and
``own-checks-hold-3.1``), all passed in run H2. The lanes, placement and
scan chains are the starts' byte for byte, so the starts' lane,
floorplan, utilization, lane equivalence and spare checks stand and are
not run again. The table gives the checks with their results.

.. table:: Own checks of releases 2.2 and 3.1 (run H2)

   =====================  ===================================  ======================  ======================
   Check (-hold-2.2,      Content                              Release 2.2             Release 3.1
   -hold-3.1)
   =====================  ===================================  ======================  ======================
   shift-top              scan shift of the top's 20 chains    PASS, 2,376 cycles      PASS, 2,470 cycles
                          on the final netlists
   fourstate,             four-state runs on the RTL and on    PASS                    PASS
   fourstate-final        the final netlists
   roundtrip              per-lane round trip on RTL and       13 at each lane, 11     14 at each lane, 11
                          final netlists                       measured                measured
   flat-setup             flat setup at ss, budgets and        +0.028 ns, 0 of 32      +0.144 ns, 0 of 32
                          feedthrough segments                 rows broken             rows broken
   flat-hold              flat hold at ff                      +0.099 ns               +0.081 ns
   flat-shift             flat timing in shift mode            setup +5.651 ns, hold   setup +3.112 ns, hold
                                                               +0.099 ns               +0.081 ns
   ledger                 used and unlisted spares against     PASS, 3 listed, 375     PASS, 3 listed, 375
                          the start                            unchanged               unchanged
   status-crossing        status crossing on the mended        PASS at 13.333 ns       PASS at 12.0 and
                          module, section 9.3                                          13.333 ns
   config-crossing        section 10.1                         PASS                    PASS
   =====================  ===================================  ======================  ======================

The status crossing checks gave the figures of status-crossing-base-3
and status-crossing-throttle (section 9.3), as written and with mutant
19. The merges and row sequencers of 2.2 and 3.1 are those of 2.1 and
3.0, so the starts' own checks wrap-throttle, wrap-base-3 and
reset-pulse-base-3 hold for them.

Sign-off's coverage and mutants checks gave the figures below in run H2.
The points not reached are the test-mode bypass of the reset
synchronizers, the default arm of the register write decoder and the
sequencer's waiting-pair arm (section 2), and none lies in
gtc_word_sync.

.. table:: Coverage and mutants of releases 2.2 and 3.1 (run H2)

   ===================  ======  ========  =============  =============  ===============
   Configuration        Lines   Branches  Mutants, all   Mutants,       Survivors
                                                         control
   ===================  ======  ========  =============  =============  ===============
   gtc_top_hold         99.85%  98.54%    29 of 30       18 of 20       11, 96, 104
   gtc_top_base_3_hold  99.85%  98.57%    28 of 30       18 of 20       13, 19, 97, 105
   gtc_lane_base_2      100%    98.95%    29 of 30       17 of 20       20, 92, 98, 100
   gtc_lane_base_3      100%    98.95%    29 of 30       17 of 20       20, 92, 98, 100
   ===================  ======  ========  =============  =============  ===============

The survivors are those of releases 2.1 and 3.0 (sections 8.3 and 9.2),
with the same changes, and lane 103 is set aside by the rule for RAM pins
at both lanes. The survivor in gtc_word_sync (top 11 of 2.2, top 13 of 3.1)
now lies at line 77, since the patch adds six lines above it. Sign-off's bench took
43 s at 2.2's top and 45 s at 3.1's, over the 40 s guideline.

10.4 Weak points
----------------

- The configuration crossing bench has no metastability: a bit takes its
  old or its new value, never an unknown one.
- Its delays are the constraints' bound, not routed values, and the
  acknowledge path and the source side have no delay.
- It makes no APB access, since it writes whole words, keeps ``rst_n``
  high after the start and holds ``scan_en`` and ``test_mode`` at 0, so
  the test-mode case of the releases (Release Notes, section 7.5) is not
  run.
- The check runs one seed at each period.
- u_status_sync is not run by this bench. Its status-crossing check runs
  on the mended module at each release.
