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
   =====  ===============================  ==============  ======  =======  ======  ========  ====  ===========

The area of L1 and T1 is the synthesized area with the scan swap; those of
L3, L6, T2 and T4 are sign-off's cell_area_um2. L3, L6, T2 and T4 give the
sign-off command's slacks, the others the router's. The top's WNS and hold
are its own paths with the lanes timed by their views; flat timing across
both levels is in the T4 record.
