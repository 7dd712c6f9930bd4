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
take about 15 s together. The same runs pass on the synthesized and the
final netlists of both levels (sign-off's gatesim, runs L6 and T4).

2 Coverage and mutants
======================

The figures below come from the sign-off command's coverage and mutants
checks in runs L6 and T4.

.. table:: Coverage and mutants

   =====  ===========  ==========  ===================  ===================
   Level  Lines        Branches    Mutants, all         Mutants, control
   =====  ===========  ==========  ===================  ===================
   lane   100%         98.95%      29 of 30 caught      17 of 20 caught
   top    99.85%       98.57%      29 of 30 caught      17 of 20 caught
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
holds. On the final databases (runs L6 and T4) all pass but the lane port
budgets in flat timing, which stand in signoff/pending with their figures.
