.. ===========================================================================
.. L3-lane-first-signoff.rst  First whole sign-off run of the lane
.. ===========================================================================

==========================
L3: First Lane Sign-off
==========================

With the 1.5 ns crossing the lane routed with +0.145 ns setup at the slow
corner and +0.141 ns hold at the fast corner by the router's timer, with 0
global-route overflow, 0 router violations and 0 antennas. A whole
sign-off run of the lane followed. Its summary lines were:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          8 of 8 items passed
   PASS  equiv        5 of 5 items passed
   PASS  rtl          6 of 6 items passed
   FAIL  structure    5 of 6 items passed
           fail unread_input: al_shift[8], al_shift[9], test_mode
   FAIL  drc          3 of 4 items passed
           fail rule/npc.2: 3 of 'npc.2 : min. npc spacing ...'
   FAIL  sdc          14 of 22 items passed
           fail driver/func: ... no [[timing.port]] gives its driver
   figures: setup_slack_ns=0.3801 hold_slack_ns=0.14817 cell_area_um2=1.1285e+05

The bench, coverage, mutants, gatesim, power and ir checks could not run,
because the testbench did not build yet. The record check needs a
recorded row.

Causes and fixes:

- The three npc.2 faults each lay where an o21ai_0 abutted an and2_0. The
  cell is now barred in synthesis and repair (run L4).
- The unread inputs are the sign copies al_shift[9:8] at N_OFF = 15 and the
  lane's test_mode, which has no reset synchronizer to bypass. They are
  listed with their reasons.
- The sdc failures were port entries missing from the lane's configuration.
  Its first port budgets are now listed there.
