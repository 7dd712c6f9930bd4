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
