.. ===========================================================================
.. R3-release-1.2.rst  Release run of version 1.2
.. ===========================================================================

========================
R3: Release Run of 1.2
========================

The release run built every level from a clean checkout of commit c011251,
with build/ empty, by ``make signoff SIGNOFF_FLAGS=--release``, in a
checkout placed where the lock check applies, and then wrote the hand-off
folders of the three releases by ``make handoff handoff-1.1 handoff-1.0``
in the same checkout. The sign-off part took 69 minutes at four threads,
with the two lanes' runs side by side and then the three tops'.

Releases 1.0 and 1.1 were rebuilt unchanged. The make targets
check-release-1.0 and check-release-1.1 compared the rebuilt files with
the SHA-256 of runs R1 and R2.

.. code-block:: text

   sha256sum --check --strict eco/frame_number/release_1.0.sha256
   build/gtc_lane/7_final.def: OK
   build/gtc_top/8_eco.def: OK
   build/gtc_top/views/gtc_top.gds: OK
   sha256sum --check --strict eco/variance_floor/release_1.1.sha256
   build/frame_number/9_frame_number.def: OK
   build/frame_number/views/gtc_top.gds: OK

The variance-floor stage gave the same DEF as run V3 (SHA-256
3411551e...), and the lane's LEF written from it equals release 1.0's
(SHA-256 885a649e...). Every sign-off run was a release run, with the
lock check judged:

.. code-block:: text

   SIGNOFF PASS gtc_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS gtc_lane_variance_floor: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS gtc_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS gtc_top_frame_number: 32 passed; not applicable: rebuilt, faults
   SIGNOFF FAIL gtc_top_variance_floor (not signed off): 31 passed; failed: frozen; not applicable: rebuilt, faults

The variance-floor lane passed its frozen check (7 of 7 items: 23 cells
added, 1 removed, 0 resized, 0 moved, 77 nets rerouted), its goals and its
record check. Release 1.2's top passed 31 checks, its levels check on the
variance-floor lane's own report and its record check (23 of 23 items)
among them, and failed only the frozen check. The command stops that
check with "frozen.start is the final layout itself", since the top's DEF
is release 1.1's by design, and a release run allows no open item, so the
pending row with its tool: reason fails there. The stand-in, make
top-unchanged-variance-floor, passed: the DEF that sign-off reads equals
run R2's byte for byte, so every item that the frozen table keeps is
unchanged.

Every own check passed: release 1.0's 13 (make own-checks), release
1.1's 11 (make own-checks-frame-number) and release 1.2's 13 (make
own-checks-variance-floor, with release 1.1 failing the new bench only on
the cases that differ). ``make signoff`` ended with "sign-off: 1 of 12
steps failed", the step being the top's sign-off run above. The figures of
every configuration equal runs V3, E6, L9 and T9: for release 1.2 the
lane's setup +0.284 ns and hold +0.145 ns, the top's setup +0.510 ns and
hold +0.085 ns, flat setup +0.101 ns and hold +0.052 ns, and the top's
power 111.7 mW.

The summary of the run is kept in runs/reports/release_1.2_signoff.txt.
