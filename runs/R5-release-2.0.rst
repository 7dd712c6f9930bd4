.. ===========================================================================
.. R5-release-2.0.rst  Release run of version 2.0
.. ===========================================================================

=========================
R5: Release Run of 2.0
=========================

The release run built every release from a clean checkout of commit
f46af0d, with build/ empty, by ``make signoff SIGNOFF_FLAGS=--release``,
in a checkout placed where the lock check applies, and then wrote the
hand-off folders by ``make handoff handoff-1.2 handoff-1.1 handoff-1.0``.
The sign-off part took 77 minutes at four threads, with the three lanes'
runs side by side and then the four tops'.

Releases 1.0, 1.1 and 1.2 were rebuilt unchanged:

.. code-block:: text

   sha256sum --check --strict eco/frame_number/release_1.0.sha256
   build/gtc_lane/7_final.def: OK
   build/gtc_top/8_eco.def: OK
   build/gtc_top/views/gtc_top.gds: OK
   sha256sum --check --strict eco/variance_floor/release_1.1.sha256
   build/frame_number/9_frame_number.def: OK
   build/frame_number/views/gtc_top.gds: OK
   sha256sum --check --strict base_2/release_1.2.sha256
   build/variance_floor/lane/8_variance_floor.def: OK
   build/variance_floor/lane/views/gtc_lane.gds: OK
   build/variance_floor/top/views/gtc_top.gds: OK

Release 2.0's build gave the databases of runs B3 (lane) and B8 (top)
byte for byte: lane 7_final.def SHA-256 64e9e829..., top 8_eco.def
b7d42079..., top GDS 7bdd9a36.... Every sign-off run was a release run,
with the lock check judged:

.. code-block:: text

   SIGNOFF PASS gtc_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS gtc_lane_variance_floor: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS gtc_lane_base_2: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS gtc_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS gtc_top_frame_number: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS gtc_top_variance_floor: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS gtc_top_base_2: 32 passed; not applicable: rebuilt, faults

.. table:: Release 2.0 in R5 (sign-off figures)

   ============================  ===========  ===========
   Figure                        Lane         Top
   ============================  ===========  ===========
   setup at ss (ns)              +0.337       +0.703
   hold at ff (ns)               +0.141       +0.114
   power at tt (mW)              7.04         112.3
   static IR drop                0.011%       0.378%
   cell area (um²)               115,826      179,910
   placed cells                  10,946       15,212
   ============================  ===========  ===========

Both 2.0 configurations passed their frozen checks against release 1.0's
final DEFs (ports, pins, pin order and outline), their record checks, and
the top its levels check on the 2.0 lane's own report. Every own check
passed: release 1.0's 13, release 1.1's 11, release 1.2's 15 and release
2.0's 15 (flat setup +0.028 ns and hold +0.099 ns, round trip 13 cycles
at every lane, both spare checks). ``make signoff`` ended with "sign-off:
0 of 17 steps failed". The manifest of release 2.0's hand-off names both
of its sign-off runs as PASS, release runs. The only local change in the
checkout was the 1.0 top's picture, which the build redraws.

The rehearsals are not part of the release run, and were run on the same
databases before it (runs B5 and B6). The summary of the run is kept in
runs/reports/release_2.0_signoff.txt.
