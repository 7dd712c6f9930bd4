.. ===========================================================================
.. R1-release-1.0.rst  Release run of version 1.0
.. ===========================================================================

========================
R1: Release Run of 1.0
========================

The release run built both levels from a clean checkout of commit 1cbe5d2,
with build/ empty, by ``make signoff``, and then wrote the hand-off
folders by ``make handoff`` in the same checkout. It took 43 minutes at
four threads, and the hand-off 2 minutes more.

The rebuilt databases equal those of runs L9 and T9 byte for byte: the
lane's 7_final.def, the top's 8_eco.def and the merged GDS of the top have
the same SHA-256 in both builds. The build's pictures differ in their
bytes, not in their content.

.. code-block:: text

   SIGNOFF PASS gtc_lane: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS gtc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   PASS  check-floorplan-lane    PASS  check-repeaters-lane   PASS  check-floorplan-top
   PASS  utilization-top         PASS  equiv-lane             PASS  shift-lane
   PASS  shift-top               PASS  fourstate              PASS  fourstate-final
   PASS  roundtrip               PASS  flat-setup             PASS  flat-hold
   PASS  flat-shift

Both verdicts compared every figure with runs/signoff.csv (record check,
22 items at the top). The lock check, which compares the locked limits
with the project's, was not judged: the release checkout lay outside the
workspace that holds the locked copies, so the check had nothing to
compare and reported itself not applicable. In the working checkout
``signoff lock`` passed. The run was a plain sign-off run, not a release
run (``--release``). The summary of the run is kept in
runs/reports/release_1.0_signoff.txt, without the lock check's lines.
