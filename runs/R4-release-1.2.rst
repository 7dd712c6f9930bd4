.. ===========================================================================
.. R4-release-1.2.rst  Release run of version 1.2, signed off
.. ===========================================================================

=======================================
R4: Release Run of 1.2, Signed Off
=======================================

Run R3 left release 1.2's top open on its frozen check, whose start was
release 1.1's top DEF and so the top's own final layout (design review
D6). Commit 7b54615 set that start to release 1.0's top with the
frame-number ECO's keep, except and goals, removed the pending row, and
added the own check utilization-variance-floor. One plain run of the
changed configuration with ``--record`` gave SIGNOFF PASS (frozen 7 of 7)
and wrote the same figures that runs/signoff.csv already held.

The release run built every level from a clean checkout of commit
7b54615, with build/ empty, by ``make signoff SIGNOFF_FLAGS=--release``,
in a checkout placed where the lock check applies, and then wrote the
hand-off folders by ``make handoff handoff-1.1 handoff-1.0`` (2 minutes).
The sign-off part took 65 minutes at four threads.

Releases 1.0 and 1.1 were rebuilt unchanged:

.. code-block:: text

   sha256sum --check --strict eco/frame_number/release_1.0.sha256
   build/gtc_lane/7_final.def: OK
   build/gtc_top/8_eco.def: OK
   build/gtc_top/views/gtc_top.gds: OK
   sha256sum --check --strict eco/variance_floor/release_1.1.sha256
   build/frame_number/9_frame_number.def: OK
   build/frame_number/views/gtc_top.gds: OK

The variance-floor stage gave run V3's DEF again (SHA-256 3411551e...),
and the lane GDS and the merged top GDS of release 1.2 have the SHA-256
91f0aa44... and fd94c79f.... Every sign-off run was a release run, with
the lock check judged:

.. code-block:: text

   SIGNOFF PASS gtc_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS gtc_lane_variance_floor: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS gtc_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS gtc_top_frame_number: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS gtc_top_variance_floor: 32 passed; not applicable: rebuilt, faults

Release 1.2's top passed its frozen check against release 1.0's top
(7 of 7 items) with the frame-number ECO's figures, since its layout is
release 1.1's: 173 cells added, 2 removed, 0 resized, 0 moved and 210
nets rerouted, within the goals of 300 added and none moved. Its levels
check passed on the variance-floor lane's own report, and its record
check on 23 of 23 figures.

.. table:: Release 1.2 in R4 (sign-off figures)

   ============================  ===========  ===========
   Figure                        Lane         Top
   ============================  ===========  ===========
   setup at ss (ns)              +0.284       +0.510
   hold at ff (ns)               +0.145       +0.085
   power at tt (mW)              6.947        111.7
   ============================  ===========  ===========

Every own check passed: release 1.0's 13 (make own-checks), release
1.1's 11 (make own-checks-frame-number) and release 1.2's 15 (make
own-checks-variance-floor, with pins-variance-floor and
utilization-variance-floor). ``make signoff`` ended with "sign-off: 0 of
12 steps failed". The manifest of release 1.2's hand-off names both of
its sign-off runs as PASS, release runs. Its only local change was the
top's picture, which the build redraws. The summary of the run is kept in
runs/reports/release_1.2_signoff.txt.
