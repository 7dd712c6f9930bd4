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

   ==========================================================  ==========================
   Case                                                        Run
   ==========================================================  ==========================
   every record's frame field against the model                all twelve
   one-row frames beside a frame whose first two rows are       stalls, seeds 1 and 2
   clean, under stalls on every channel
   one-row frames with defects take no number, a frame with     edges
   clean rows 0 to 2, a frame without records still numbered
   a frame's last two records held on dr_data and in the        dense
   spare register while the next frame's clean first row
   is resolved
   the count kept through presetn (the frame after it reads 5)  apb
   rst_n cut three times in frame 1, the first frame after      reset
   each release numbered 0
   wrap from 65,534 through 65,535 and 0 to 1                   merge bench
                                                               (make wrap-frame-number)
   ==========================================================  ==========================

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
