.. ===========================================================================
.. L6-lane-signed-off.rst  Lane signed off
.. ===========================================================================

=======================
L6: Lane Signed Off
=======================

Run L3 had left the bench-dependent checks and two DRC classes open. The
bench was finished and strengthened (mutants 29 of 30 and 17 of 20
caught, coverage 100% of lines and 99% of branches), the lane's port
budgets were taken from the routed top (run T3), and a second whole run
still found two npc.2 faults:

.. code-block:: text

   FAIL  drc  fail rule/npc.2: 2 of 'npc.2 : min. npc spacing ...'
              at (429.26, 161.60) in gtc_lane, (224.10, 373.76) in gtc_lane

Both lay where an and2_0 had an o21ai_1 on its west side, so the fault
followed the and2_0, not the o21ai_0 barred after L3. With and2_0 barred as
well the lane relaid at +0.121 ns setup (ss) and +0.132 ns hold (ff) by the
router's timer, and its whole sign-off run passed:

.. code-block:: text

   PASS  slack        42 of 42     PASS  drc           3 of 3
   PASS  lvs           9 of 9      PASS  mutants       2 of 2
   PASS  gatesim       2 of 2      PASS  coverage      3 of 3
   PASS  power         3 of 3      PASS  ir            2 of 2
   figures: synth_cells=9552 cell_area_um2=1.1279e+05 power_mw=7.5882
            setup_slack_ns=0.35656 hold_slack_ns=0.13453
   SIGNOFF PASS gtc_lane: 27 passed

The IR figure (0.01%) feeds the grid over all its met4 supply pins, which
is the command's default, and not only where the top's met5 straps cross
them, so it is an estimate that is low. The whole summary is in
runs/reports/gtc_lane_signoff.txt. The GDS was later written without time
stamps, so that a rebuild gives the same file, and the run was repeated on
it.
