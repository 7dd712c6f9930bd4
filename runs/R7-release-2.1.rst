.. ===========================================================================
.. R7-release-2.1.rst  Release run of version 2.1
.. ===========================================================================

=========================
R7: Release Run of 2.1
=========================

R7 repeated run R6 after the fix of ``final-throttle`` (commit f2d4986).
It built every release from a clean checkout of that commit, with build/
empty, by ``make signoff SIGNOFF_FLAGS=--release``, in a checkout placed
where the lock check applies, and then wrote the hand-off folders by
``make handoff handoff-2.0 handoff-1.2 handoff-1.1 handoff-1.0`` (4
minutes). The sign-off part took 90 minutes at four threads, with the
three lanes' runs side by side, then the three 1.x tops', then the 2.0
and 2.1 tops'.

Releases 1.0, 1.1, 1.2 and 2.0 were rebuilt to the hashes of runs R1,
R2, R4 and R5 (every one of the twelve files OK), and release 2.1's stage
gave run M3's DEF (SHA-256 0e72b4e2...) and merged GDS (202187cc...) byte
for byte. Every sign-off run was a release run, with the lock check
judged (28 locked files, the RTL patches of releases 1.1 to 2.0 among
them):

.. code-block:: text

   SIGNOFF PASS gtc_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS gtc_lane_variance_floor: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS gtc_lane_base_2: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS gtc_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS gtc_top_frame_number: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS gtc_top_variance_floor: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS gtc_top_base_2: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS gtc_top_throttle: 32 passed; not applicable: rebuilt, faults

gtc_top_throttle passed its frozen check against release 2.0's routed top
(base_layers, ports, pins, pin order and outline with 0 changes; 0 cells
added, removed, resized or moved; 23 nets rerouted), its levels check on
the gtc_lane_base_2 report of the same run, and its record check (23 of
23 figures). The table gives its figures beside release 2.0's top in the
same run.

.. table:: Release 2.1's top in R7 (sign-off figures)

   ============================  ===========  ===========
   Figure                        2.0 top      2.1 top
   ============================  ===========  ===========
   setup at ss (ns)              +0.703       +0.702
   hold at ff (ns)               +0.114       +0.114
   power at tt (mW)              112.3        112.1
   static IR drop                0.378%       0.377%
   cell area (um²)               179,910      179,910
   synthesized cells             7,833        7,804
   lines, branches covered       --           99.85%, 98.54%
   mutants caught, all/control   --           28/30, 18/20
   ============================  ===========  ===========

Every own check passed: release 1.0's 13, release 1.1's 11, release
1.2's 15, release 2.0's 15 and release 2.1's 17 (flat setup +0.028 ns,
hold +0.099 ns and shift setup +5.651 ns, the ledger check, release 2.0
against the new bench and the long-count check among them). ``make
signoff`` ended with "sign-off: 0 of 21 steps failed". The manifest of
release 2.1's hand-off names gtc_lane_base_2 and gtc_top_throttle as
PASS, release runs. The only local change in the checkout was the 1.0
top's picture, which the build redraws, so the manifests say "tree not
clean" for that file alone. runs/reports/release_2.1_signoff.txt holds
the summary.
