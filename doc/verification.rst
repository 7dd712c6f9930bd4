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

Each surviving mutant was worked through, and none can be shown at an
output by any input.

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no input shows it
   * - lane, correlator starts summing at column 3
     - the sums restart at column W = 7, so columns 3 to 6 never reach a
       score
   * - lane, frame_first loaded on other pixels
     - the top holds px_pr_sof for the whole row, so the loaded value is
       the same
   * - lane, a pre-read counter bit stuck at 1
     - the reads before column 0 are always the pre-read; a repeated read
       slot arrives while hold freezes the lane
   * - lane, window column never reset
     - every row starts with its start-of-line marker, which forces
       column 0
   * - top, status word captured one pclk cycle later
     - the word holds the same value then
   * - top, tr_valid loses its reset
     - its input is reset, so it clears on the first clock edge in reset
   * - top, line-buffer read enable stuck at 1
     - the extra reads are ignored, or frozen by hold
   * - top, lane 3's correlator start
     - the same as the first lane mutant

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
