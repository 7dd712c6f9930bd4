.. ===========================================================================
.. H3-hold-release-signoff.rst  Release-mode sign-off of the 2.2 and 3.1 tops
.. ===========================================================================

=================================================
H3: Release-Mode Sign-off of the 2.2 and 3.1 Tops
=================================================

H3 judged run H2's tops again with ``--release``, in which nothing may be
open and the record check compares every main figure with
runs/signoff.csv. It ran in the working tree of commit 8fb5749, whose
sources, stages and sign-off configurations of 2.2 and 3.1 are those of
commit 8e7b391, on H2's databases. Those are byte for byte the databases
that release run R10 built from a clean checkout (10_hold.def
4e448f6c..., 9_hold.def 15d550b5..., merged GDS 011a7f0d... and
7d270b7a...). gtc_top_base_3_hold ran first and gtc_top_hold after it,
each at 4 threads beside R10.

.. code-block:: text

   SIGNOFF PASS gtc_top_base_3_hold: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS gtc_top_hold: 32 passed; not applicable: rebuilt, faults

Both passed their record checks (23 of 23 items), so every main figure
lies within 2% of the figures that H2 recorded. The table gives the
main figures, which equal H2's.

.. table:: Release-mode sign-off of the 2.2 and 3.1 tops (H3)

   ===========================  ============  ============
   Figure                       2.2           3.1
   ===========================  ============  ============
   setup at ss (ns)             +0.701        +0.103
   hold at ff (ns)              +0.114        +0.105
   lines, branches covered      99.85%,       99.85%,
                                98.54%        98.57%
   mutants caught, all          29 of 30      28 of 30
   mutants caught, control      18 of 20      18 of 20
   ===========================  ============  ============

The lanes' release-mode runs are R10's (gtc_lane_base_2 and
gtc_lane_base_3, SIGNOFF PASS with 30 checks each), since H3's tops read
the lane reports of H2's non-release lane runs. runs/reports/
release_2.2_3.1_release_signoff.txt holds the check lines of both runs.
