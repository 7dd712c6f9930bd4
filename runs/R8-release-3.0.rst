.. ===========================================================================
.. R8-release-3.0.rst  Release run of version 3.0
.. ===========================================================================

=========================
R8: Release Run of 3.0
=========================

R8 built every release from a clean checkout of commit ba17265, with
build/ empty, by ``make signoff SIGNOFF_FLAGS=--release FLOW_THREADS=4``,
in a checkout placed where the lock check applies, and then wrote the
hand-off folders by ``make handoff handoff-2.1 handoff-2.0 handoff-1.2
handoff-1.1 handoff-1.0`` (3 minutes). The whole run took 86 minutes.
The four lanes' sign-off runs went side by side, then the three 1.x
tops', then the 2.0, 2.1 and 3.0 tops'.

Releases 1.0, 1.1, 1.2 and 2.0 were rebuilt to the hashes of runs R1,
R2, R4 and R5 (every one of the twelve files OK), and release 2.1's stage
gave run M3's DEF (SHA-256 0e72b4e2...) and merged GDS (202187cc...)
byte for byte. Release 3.0's lane and top came out equal byte for byte
to runs F2 and F15 (top DEF e971eea6..., merged GDS 695d274e...). Every
sign-off run was a release run, with the lock check judged:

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

Both 3.0 configurations passed their record check against the figures
that runs F2 and F15 recorded (0 figures missing, 0 unmeasured), and
gtc_top_base_3 passed its frozen check against release 2.0's routed top
and its levels check on the gtc_lane_base_3 report of the same run. The
table gives release 3.0's figures beside release 2.1's top in this run.

.. table:: Release 3.0 in R8 (sign-off figures)

   ============================  ===========  ===========  ===========
   Figure                        2.1 top      3.0 lane     3.0 top
   ============================  ===========  ===========  ===========
   clock period (ns)             13.333       12.0         12.0
   setup at ss (ns)              +0.702       +0.186       +0.104
   hold at ff (ns)               +0.114       +0.130       +0.105
   port skew at ss (ns)          0.156        0.091        0.221
   power at tt (mW)              112.1        7.53         125.5
   static IR drop                0.377%       0.015%       0.402%
   cell area (um²)               179,910      115,324      190,506
   synthesized cells             7,804        9,928        8,315
   lines, branches covered       99.85%,      100%,        99.85%,
                                 98.54%       98.95%       98.57%
   mutants caught, all/control   28/30,       29/30,       27/30,
                                 18/20        16/20        18/20
   ============================  ===========  ===========  ===========

Every own check passed, 86 in all: release 1.0's 13, release 1.1's 11,
release 1.2's 15, release 2.0's 15, release 2.1's 17 and release 3.0's 15
(flat setup +0.144 ns, hold +0.080 ns and shift setup +3.112 ns at
12.0 ns). ``make signoff`` ended with "sign-off: 0 of 25 steps failed".
The manifest of release 3.0's hand-off (build/handoff) names
gtc_lane_base_3 and gtc_top_base_3 as PASS, release runs, and those of
releases 2.1 to 1.0 name theirs as PASS too. The only local change in the
checkout was the 1.0 top's picture, which the build redraws, so the
manifests say "tree not clean" for that file alone.
runs/reports/release_3.0_release_run.txt holds the summary.

CI passed on the same commit in a clean clone with HOME unset, in 752 s,
while R8 was building (.ci/run, make test).
