.. ===========================================================================
.. R9-release-3.0-hand-off.rst  Release run after 3.0's hand-off tests
.. ===========================================================================

========================================
R9: Release Run after the Hand-off Tests
========================================

R9 built every release from a clean checkout of commit c4bba7a, with
build/ empty, by ``make signoff SIGNOFF_FLAGS=--release FLOW_THREADS=4``
in 103 minutes, and then wrote the hand-off folders by ``make handoff
handoff-2.1 handoff-2.0 handoff-1.2 handoff-1.1 handoff-1.0`` (151 s).
The commit changes no RTL, constraint or layout script against run R8's
ba17265. It adds the tests for 3.0's survivors (verification, section
9.3): the dense run to 140,000 records in the benches of gtc_top_throttle
and gtc_top_base_3, the two stalls runs in the bench of every lane, and
six own checks (wrap-base-2, wrap-throttle, wrap-base-3,
status-crossing-throttle, status-crossing-base-3 and reset-pulse-base-3).

Releases 1.0, 1.1, 1.2 and 2.0 were rebuilt to the hashes of runs R1,
R2, R4 and R5 (every one of the twelve files OK). Release 2.1's stage
gave run M3's DEF (SHA-256 0e72b4e2...) and merged GDS (202187cc...), and
release 3.0's lane and top came out equal byte for byte to runs F2 and
F15 (lane DEF b50ccfe6..., top DEF e971eea6..., merged GDS 695d274e...).
Every sign-off run was a release run, with the lock check judged:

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

Every configuration passed its record check (0 figures missing, 0
unmeasured). The added runs move no recorded figure, since the goals and
the record take the bench's figures from the workload run, so no
configuration was recorded again. The layout figures equal R8's, as the
databases do. The table gives what the added runs changed.

.. table:: Sign-off's bench, coverage and mutants of the configurations that the tests touched (R8 and R9)

   =======================  ========  ==============  ==============  ===========  ===========
   Configuration            Runs      Mutants, all    Mutants,        Bench (s),   Bench (s),
                                                      control         R8           R9
   =======================  ========  ==============  ==============  ===========  ===========
   gtc_top_base_3           12        27, now 28      18              10.1         25.8
   gtc_top_throttle         12        28, now 29      18              10.8         24.2
   gtc_lane_base_3          1, now 3  29              16, now 17      1.5          6.7
   gtc_lane                 1, now 3  29              17              1.4          3.2
   gtc_lane_variance_floor  1, now 3  29              17              2.5          6.0
   gtc_lane_base_2          1, now 3  29              17              1.6          5.1
   =======================  ========  ==============  ==============  ===========  ===========

Coverage is unchanged in all six. Top mutant 20 is caught at both tops
by the run ``test=dense,seed=6,records=140000``, which read DEFECTS
140,370 (0x00022452) after 140,370 records in 14.4 s at 3.0's top and
13.7 s at 2.1's. Gatesim ran it on the synthesized and final netlists of
both tops from three random starts and from all ones, each reading the
same count, in 21.4 to 35.4 s with three tops' runs side by side. Lane
mutant 110 of gtc_lane_base_3 is caught by ``test=stalls,seed=1``. The
bench times are those of three sign-off runs side by side, so they carry
the machine's load. The tops' twelve runs stay under 40 s together.

Every own check passed, 92 in all: release 1.0's 13, release 1.1's 11,
release 1.2's 15, release 2.0's 16, release 2.1's 19 and release 3.0's
18. The new ones and ``make release-2.0-fails-throttle``, whose dense run
now takes the same count, gave these lines:

.. code-block:: text

   PASS  wrap-base-2                      9 s
   PASS  release-2.0-fails-throttle        50 s
   PASS  long-count-throttle               61 s
   PASS  wrap-throttle                     10 s
   PASS  status-crossing-throttle           5 s
   PASS  wrap-base-3                      9 s
   PASS  status-crossing-base-3           6 s
   PASS  reset-pulse-base-3               6 s

``make signoff`` ended with "sign-off: 0 of 25 steps failed". The
manifest of release 3.0's hand-off (build/handoff) names gtc_lane_base_3
and gtc_top_base_3 as PASS, release runs, and those of releases 2.1 to
1.0 name theirs as PASS too. As in R8, the only local change in the
checkout was the 1.0 top's picture, which the build redraws, so the
manifests say "tree not clean" for that file alone.
runs/reports/release_3.0_release_run_r9.txt holds the summary.

CI passed on the same commit in a clean clone with HOME unset, in 727 s,
17 steps, while R9 was building (.ci/run, make test).
