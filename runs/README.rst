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

   =====  ===========================  ==============  ======  =======  ======  ========  ====  ===========
   Run    Change                       Stage reached   WNS     TNS      Hold    Overflow  DRC   Area (um²)
   =====  ===========================  ==============  ======  =======  ======  ========  ====  ===========
   L1     first lane, N_OFF = 9        detailed place   0.000    0.000  --      --        --    68,950
   L2     N_OFF = 15, 1.2 ns crossing  final           -0.192  -22.197   0.133  4         0     --
   L3     1.5 ns crossing              final, signoff   0.145    0.000   0.141  0         0     112,850
   L4     o21ai_0 barred               final            0.033    0.000   0.146  0         0     --
   =====  ===========================  ==============  ======  =======  ======  ========  ====  ===========

The area of L1 is the synthesized area; that of L3 is sign-off's
cell_area_um2.
