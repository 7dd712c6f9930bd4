.. ===========================================================================
.. R2-release-1.1.rst  Release run of version 1.1
.. ===========================================================================

========================
R2: Release Run of 1.1
========================

The release run built every level from a clean checkout of commit b6c712d,
with build/ empty, by ``make signoff SIGNOFF_FLAGS=--release``, in a
checkout placed where the lock check applies, and then wrote the hand-off
folders of both releases by ``make handoff`` and ``make handoff-1.0`` in
the same checkout. The sign-off part took 83 minutes at four threads.

Release 1.0 was rebuilt unchanged: the make target check-release-1.0
compared the rebuilt files with run R1's SHA-256.

.. code-block:: text

   sha256sum --check --strict eco/frame_number/release_1.0.sha256
   build/gtc_lane/7_final.def: OK
   build/gtc_top/8_eco.def: OK
   build/gtc_top/views/gtc_top.gds: OK

The ECO stage gave the same DEF as run E6 (SHA-256 9bc1627d...). Every
sign-off run was a release run (``--release``), with the lock check
judged:

.. code-block:: text

   SIGNOFF PASS gtc_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS gtc_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS gtc_top_frame_number: 32 passed; not applicable: rebuilt, faults

The ECO's configuration passed its frozen check (7 of 7 items: 173 cells
added, 2 removed, 0 resized, 0 moved, 210 nets rerouted) and its record
check (23 of 23 items).

Every own check passed on both tops, release 1.0's (make own-checks: the
floorplan, repeater, utilization, equivalence, scan shift, four-state,
round-trip and flat timing checks) and release 1.1's (make
own-checks-frame-number, eleven checks with the merge's wrap bench), and
``make signoff`` ended with "sign-off: 0 of 7 steps failed". The figures
of all three configurations lie within 2% of runs/signoff.csv (record
check), and release 1.1's top gave the same figures as run E6:
setup +0.510 ns at ss, hold +0.085 ns at ff, 115.5 mW.

The hand-off folders were written after the sign-off part: build/handoff
(release 1.1) and build/handoff_1.0. The manifest records the commit and
one local change, the top's picture, which the build redraws (its bytes
differ between builds, as in run R1).

The summary of the run is kept in runs/reports/release_1.1_signoff.txt.
