.. ===========================================================================
.. R6-release-2.1.rst  First release run of version 2.1
.. ===========================================================================

==================================
R6: First Release Run of 2.1
==================================

R6 built every release from a clean checkout of commit e3ed76f, with
build/ empty, by ``make signoff SIGNOFF_FLAGS=--release`` at four
threads, in a checkout placed where the lock check applies. It took 73
minutes and ended with "sign-off: 1 of 21 steps failed".

Releases 1.0, 1.1, 1.2 and 2.0 were rebuilt to their hashes, and release
2.1's stage gave run M3's DEF byte for byte (SHA-256 0e72b4e2...) and
GDS (202187cc...). Every other configuration passed:

.. code-block:: text

   SIGNOFF PASS gtc_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS gtc_lane_variance_floor: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS gtc_lane_base_2: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS gtc_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS gtc_top_frame_number: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS gtc_top_variance_floor: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS gtc_top_base_2: 32 passed; not applicable: rebuilt, faults
   SIGNOFF FAIL gtc_top_throttle (not signed off): 18 passed; failed: design, bench, coverage, mutants, gatesim, size, equiv, rtl, macros, power, ir, levels, goals, record; not applicable: rebuilt, faults

Every own check passed: 13 of release 1.0, 11 of 1.1, 15 of 1.2, 15 of
2.0 and 17 of 2.1.

1 Cause
=======

gtc_top_throttle's checks that read the patched sources or their
synthesis found neither:

.. code-block:: text

   design  files  25 named files do not exist: build/throttle/src/rtl/common/gtc_pkg.sv, ...
   equiv   run    files.synth: there is no file build/throttle/gtc_top/synth/gtc_top.v

``make signoff`` builds release 2.1 by ``make final-throttle``, whose
stage starts from release 2.0's database and the use list and reads no
patched source. The sources and their synthesis are built by their own
targets, which the working checkout had run before run M3, so the gap
showed only in a clean checkout. The own checks that need the sources
build them themselves, which is why they ran after the sign-off runs.
The checks of gtc_top_throttle that read only the layout (frozen, DRC,
LVS, antenna, slack, electrical, crossings and the rest) passed.

2 Fix
=====

``final-throttle`` now also builds the patched sources and their
synthesis (commit f2d4986). In R6's checkout, with that change, ``make
final-throttle`` synthesized the reference and left the stage's DEF as
it was. The release run was made again as run R7.
