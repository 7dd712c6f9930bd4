.. ===========================================================================
.. README.rst  Table of layout and sign-off runs
.. ===========================================================================

====
Runs
====

1 Table
=======

Each run that decided something has a record beside this file. Slacks are
in ns, at the slow corner (ss_100C_1v60) for setup and the fast corner
(ff_n40C_1v95) for hold, from the router's own timer unless the run names
the sign-off command. Overflow is global-route overflow in tracks, DRC the
router's checker count, and area the standard-cell area.

.. table:: Runs

   =====  ===============================  ==============  ======  =======  ======  ========  ====  ===========
   Run    Change                           Stage reached   WNS     TNS      Hold    Overflow  DRC   Area (um²)
   =====  ===============================  ==============  ======  =======  ======  ========  ====  ===========
   L1     first lane, N_OFF = 9            detailed place   0.000    0.000  --      --        --    68,950
   L2     N_OFF = 15, 1.2 ns crossing      final           -0.192  -22.197   0.133  4         0     --
   L3     1.5 ns crossing                  final, signoff   0.145    0.000   0.141  0         0     112,850
   L4     o21ai_0 barred                   final            0.033    0.000   0.146  0         0     --
   L5     budgets from the routed top      final            0.096    0.000   0.134  0         0     --
   L6     and2_0 barred                    SIGNOFF PASS     0.357    0.000   0.135  0         0     112,792
   T1     first top floorplan              trial groute     0.435    0.000  --      849       --    125,758
   T2     congestion repair, route         final, signoff   0.868    0.000   0.118  0         0     169,815
   T3     lane budgets, 120 um passage     final            0.542    0.000   0.115  0         0     --
   T4     repair round on the final top    8_eco, signoff   0.398    0.000   0.099  0         0     163,490
   L7     earliest-time budgets            final, signoff   0.375    0.000   0.132  2         0     113,080
   T5     budgets at the top, test_mode    groute (fail)    --       --      --     1         --    --
   T6     rows cut at the west passage     8_eco, flat      0.707    0.000   0.117  0         0     --
   L8     scan_out latest 10.5 ns          final            0.099    0.000   0.132  --        0     --
   T7     feedthrough buffers, round       8_eco, flat     -0.899  --        0.134  0         0     --
   L9     lane nets held to 1.0 ns slew    SIGNOFF PASS     0.286    0.000   0.145  6         0     114,220
   T8     repair round reordered           8_eco, flat      0.001    0.000   0.140  0         0     --
   T9     feedthroughs timed on budgets    8_eco, signoff   0.528    0.000   0.116  0         0     170,590
   R1     release 1.0, clean checkout      SIGNOFF PASS     0.528    0.000   0.116  0         0     170,590
   E1     frame-number cones, no repair    9_frame_number   0.141    0.000   0.068  --        0     --
   E2     repair of the new cells          9_frame_number   0.367    0.000   0.042  --        0     --
   E3     leaf copies for new registers    9_frame_number   0.367    0.000  -0.030  --        0     --
   E4     gate beside the output gate      9_frame_number   0.367    0.000   0.082  --        0     --
   E5     gate on a copy of its leaf       9_frame_number   0.367    0.000   0.035  --        0     --
   E6     weak parent copied too           signoff          0.510    0.000   0.085  --        0     172,740
   R2     release 1.1, clean checkout      SIGNOFF PASS     0.510    0.000   0.085  --        0     172,740
   V1     variance floor, flow margins     lane ECO stage   0.121    0.000   0.173  --        0     --
   V2     repair at zero margin            lane ECO stage   0.101    0.000   0.141  --        0     --
   V3     new cells off the core edges     signoff          0.284    0.000   0.145  --        0     114,570
   R3     release 1.2, clean checkout      top open         0.284    0.000   0.145  --        0     114,570
   R4     1.2 top frozen from 1.0's top    SIGNOFF PASS     0.284    0.000   0.145  --        0     114,570
   B1     2.0 first build, lane            final            0.111    0.000   0.119  1         0     --
   B1     2.0 first build, top             8_eco            0.412    0.000   0.111  0         0     --
   B2     spare mix for a fix, lane        final            0.138    0.000   0.136  0         0     --
   B2     spare mix for a fix, top         8_eco            0.535    0.000   0.120  0         0     --
   B3     release candidate, lane          SIGNOFF PASS     0.337    0.000   0.141  1         0     115,826
   B3     release candidate, top           8_eco            0.275    0.000   0.088  0         0     --
   B4     top spares after case review     8_eco            0.172    0.000   0.051  0         0     --
   B5     floor fix from lane spares       8_rehearsal      0.337    0.000   0.141  --        0     --
   B6     merge bit and revision 1, top    8_rehearsal      0.259    0.000   0.125  --        0     --
   B7     every port's cell held, top      8_eco, signoff   0.049    0.000   0.120  0         0     --
   B8     input cells held, top            SIGNOFF PASS     0.703    0.000   0.114  0         0     179,910
   R5     release 2.0, clean checkout      SIGNOFF PASS     0.703    0.000   0.114  0         0     179,910
   B9     cause of 2.0's flat setup        flat, analysis   0.028    0.000  --      --        --    --
   M1     throttle, read term before reg   9_throttle       --       --     --      --        --    --
   M2     read wire on met4-5, wide rule   9_throttle       --       --     --      --        --    --
   M3     read register, OR after it       SIGNOFF PASS     0.702    0.000   0.114  --        0     179,910
   R6     release 2.1, clean checkout      top fail         0.702    0.000   0.114  --        0     179,910
   R7     reference built with the stage   SIGNOFF PASS     0.702    0.000   0.114  --        0     179,910
   F1     3.0 trial, 2.1's RTL, lane       final            0.043    0.000   0.132  --        0     --
   F1     3.0 trial, 2.1's RTL, top        clock tree      -1.097   -6.352   0.112  1         --    --
   F2     west-edge registers, lane        final, signoff   0.186    0.000   0.130  --        0     115,320
   F2     west-edge registers, top         8_eco           -0.157  -12.445   0.078  0         0     --
   F3     collector count as a select      clock tree       0.042    0.000  --      11        --    --
   F4     collector padded 2 sites         clock tree       0.123    0.000  --      5         --    --
   F5     collector padded 4 sites         clock tree      -0.247   --      --      2         --    --
   F6     waiting beats as a shift chain   clock tree      -1.182   --      --      2         --    --
   F7     density 0.50                     clock tree       0.101    0.000  --      4         --    --
   F8     pin channel blocked              clock tree      -0.157   --      --      10        --    --
   F9     tier gap 180 um                  clock tree       0.116    0.000  --      13        --    --
   F10    pin channel 200, SRAM gaps 100   clock tree       0.039    0.000  --      13        --    --
   F11    met1, met2 reserves 0.25, top    8_eco, signoff  -0.144   -0.977   0.102  0         0     --
   F12    fill registers in a west region  clock tree      -0.145   --      --      4         --    --
   F13    fill and collector regions       clock tree       0.155    0.000  --      16        --    --
   F14    fill regions beside u_tb0        clock tree      -0.088   --      --      1         --    --
   F15    hold delay trimmed, ECO stage    SIGNOFF PASS     0.104    0.000   0.105  0         0     190,506
   R8     release 3.0, clean checkout      SIGNOFF PASS     0.104    0.000   0.105  0         0     190,506
   R9     3.0 hand-off tests, clean        SIGNOFF PASS     0.104    0.000   0.105  0         0     190,506
   H1     2.2 stage, and2 on each enable   10_hold (miss)   --       --     --      --        --    --
   H2     2.2, mux2 into the enable nor2   SIGNOFF PASS     0.701    0.000   0.114  --        0     179,910
   H2     3.1, the same on 3.0's top       SIGNOFF PASS     0.103    0.000   0.105  --        0     190,506
   H3     2.2 top, --release on H2         SIGNOFF PASS     0.701    0.000   0.114  --        0     179,910
   H3     3.1 top, --release on H2         SIGNOFF PASS     0.103    0.000   0.105  --        0     190,506
   R10    2.2 and 3.1, clean checkout      SIGNOFF PASS     0.103    0.000   0.105  --        0     190,506
   =====  ===============================  ==============  ======  =======  ======  ========  ====  ===========

The area of L1 and T1 is the synthesized area with the scan swap; those of
L3, L6, L7, L9, T2, T4, T9 and R1 are sign-off's cell_area_um2 (R1 gives
the top's). Those runs give
the sign-off command's slacks, the others the router's; from T5 on, the
router's figure at the top includes the lane budgets that the flow sets
as maximum delays (run T7's -0.899 ns is a real path, T8's +0.001 ns a
budget). A lane's overflow is its first global route's, which the detailed
route clears; L8's was not read. The top's WNS and hold
are its own paths with the lanes timed by their views; flat timing across
both levels is in the T4 record. E1 to E6 are the frame-number ECO on
R1's top database (stage 9_frame_number), which is rerouted incrementally,
so no global-route overflow is read; E6's and R2's figures are the
sign-off command's for the ECO's top, with its cell_area_um2. V1 to V3
are the variance-floor ECO on R1's lane database (stage
8_variance_floor), also rerouted incrementally; V1 and V2 give the
router's lane slacks, V3 and R3 the sign-off command's for the ECO lane,
with its cell_area_um2. R3's top is release 1.1's, open on the frozen
check that the command refused since its start was the final layout (R3
record); R4 judged it against release 1.0's top and passed.

B1 to B4 are release 2.0's builds of both levels in build/base_2, with a
row for each level. B4 changed only the top, and its lane is B3's byte for
byte. The lane rows give the router's slacks except B3's, which gives the
sign-off command's for that lane (gtc_lane_base_2) with its cell_area_um2.
The router's timer gave +0.028 ns of setup and +0.128 ns of hold there.
B5 and B6 are the metal-only rehearsals on B4's lane and top, rerouted
incrementally, and give the figures of their scratch sign-off runs, which
ran five checks and ended SIGNOFF PARTIAL with all five passed.
B7 and B8 are the top again, with the cells that its ports meet held
(B7) and then only those that its inputs meet (B8). B7 gives the router's
slacks; its sign-off failed two output slews. B8 gives the sign-off
command's (gtc_top_base_2, SIGNOFF PASS) with its cell_area_um2, and is
release 2.0's candidate top with B3's lane. B6's rehearsal was run again
on B8 and passed.
R5 is release 2.0's release run, and gives the sign-off command's figures
for release 2.0's top (its lane: +0.337 ns and +0.141 ns).
B9 rebuilt nothing. It timed release 2.0's lane (B3) and top (B8) flat
against release 1.0's, and gives the flat setup at ss.
M1 to M3 are release 2.1's metal change of release 2.0's top (stage
9_throttle in build/throttle), rerouted incrementally. M1 failed one slew
and M2's two attempts were scratch runs, so neither has slack figures on
record. M3 gives the sign-off command's figures for gtc_top_throttle with
its cell_area_um2, which equals release 2.0's, since no cell changed.
R6 and R7 are release 2.1's release runs, and give the sign-off
command's figures for gtc_top_throttle. In R6 it failed every check that
reads the patched sources, which a clean checkout did not yet hold, while
its slack, frozen and layout checks passed.
F1 to F11 are release 3.0's runs in build/base_3, at 12.0 ns, with a
row for each level where a run built both. F2's lane gives the sign-off
command's figures for gtc_lane_base_3 and its cell_area_um2, and F3 to
F11 used that lane. The rows of F3 to F10 stop at global routing, which
overflowed, and give the clock-tree stage's setup and the overflow, each
from the run with the settings named (F7 to F10 also had a second run
with one setting changed, in F3's record). F11 gives the router's
figures at the ECO stage. Its sign-off (gtc_top_base_3) missed setup by
0.062 ns on six frame-store inputs. F12 to F14 were scratch trials on
that miss, not kept, and stopped at global routing.
F15 is F11's top with the ECO stage that trims unneeded hold delay on
late paths, and gives the sign-off command's figures for gtc_top_base_3
(SIGNOFF PASS, recorded) with its cell_area_um2. Its ECO stage read
+0.018 ns of setup and +0.102 ns of hold on the router's timer.
R8 is release 3.0's release run, which rebuilt every release, and gives
the sign-off command's figures for release 3.0's top (its lane: +0.186 ns
and +0.130 ns).
R9 is the release run after the tests that release 3.0's hand-off added
for its surviving mutants. It rebuilt every release to the same bytes
and gives the same figures as R8.
H1 and H2 are the metal changes of releases 2.2 and 3.1, which keep the
configuration word's launch gate closed while its source side is in
reset, on the routed tops of releases 2.1 (M3) and 3.0 (F15), rerouted
incrementally (stages 10_hold in build/hold_2.2 and 9_hold in
build/hold_3.1). H1 was the first 2.2 stage, with a spare and2 on each
launch enable. Its stage report gave two slew misses and one load miss
at the configuration enable's nor2, so it was not used and has no slack
figures on record. H2 gives a row for each release with the sign-off
command's figures for gtc_top_hold and gtc_top_base_3_hold and their
cell_area_um2, which equal their starts', since no cell changed. The
router's timer gave +0.615 ns and +0.091 ns at 2.2's stage and +0.017 ns
and +0.102 ns at 3.1's. The lanes' sign-off runs of H2 (gtc_lane_base_2
and gtc_lane_base_3) gave the figures of B3 and F2 again. H3 judged
H2's tops again with ``--release`` and gives the sign-off command's
figures, which equal H2's. R10 is the release run of 2.2 and 3.1, and
its row gives 3.1's top.
