.. ===========================================================================
.. R10-release-2.2-3.1.rst  Release run of releases 2.2 and 3.1
.. ===========================================================================

=========================================
R10: Release Run of Releases 2.2 and 3.1
=========================================

R10 built every release from a clean checkout of commit 8e7b391, with
build/ empty, by ``make signoff SIGNOFF_FLAGS=--release FLOW_THREADS=4``,
which now takes 33 steps. The commit adds releases 2.2 and 3.1 to the run:
the hash checks of 2.1's and 3.0's tops, both metal stages, a third group
of sign-off runs (gtc_top_hold and gtc_top_base_3_hold) and both sets of
own checks. It changes no RTL, constraint or stage script of releases 1.0
to 3.0.

Releases 1.0 to 3.0 were rebuilt to the hashes of their release runs
(all 18 files OK, 2.1's and 3.0's among them), and the stages of 2.2 and
3.1 gave run H2's databases byte for byte (10_hold.def 4e448f6c...,
merged GDS 011a7f0d..., 9_hold.def 15d550b5..., merged GDS
7d270b7a...). The builds took about 45 minutes and the four groups of
sign-off runs about two hours, slowed by run H3 and the CI trial that ran
beside them. Every sign-off run was a release run, with the lock and
record checks judged:

.. code-block:: text

   SIGNOFF PASS gtc_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS gtc_lane_variance_floor: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS gtc_lane_base_2: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS gtc_lane_base_3: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS gtc_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS gtc_top_frame_number: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS gtc_top_variance_floor: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS gtc_top_base_2: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS gtc_top_throttle: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS gtc_top_base_3: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS gtc_top_hold: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS gtc_top_base_3_hold: 32 passed; not applicable: rebuilt, faults

The own checks followed the sign-off runs. When this record was written,
48 had passed and 0 had failed: those of releases 1.0, 1.1 and 1.2,
and part of release 2.0's. The rest of 2.0's and those of 2.1, 3.0,
2.2 and 3.1 had not run, and the session's end stopped the run before
them and before the hand-off folders, so R10 gives no verdict for them.
Run H2 ran the ten own checks of each of 2.2 and 3.1 on the same
databases, all passed, and run R9 those of 1.0 to 3.0 on the same bytes.
The hand-off targets of 3.1 and 2.2 wrote their folders in the session's
build from H2's sign-off runs (24 files each), in a working tree with
local changes.

runs/reports/release_3.1_release_run_r10.txt holds the lines of the run
that give these results, selected from its log.
