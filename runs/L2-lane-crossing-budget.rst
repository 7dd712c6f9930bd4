.. ===========================================================================
.. L2-lane-crossing-budget.rst  Lane routed at N_OFF = 15, crossing miss
.. ===========================================================================

=====================================
L2: Lane Routed, Feedthrough Crossing
=====================================

The lane at N_OFF = 15 (9,259 synthesized cells, die 470.12 x 470.56 um)
was routed for the first time with the plan's crossing budget of 1.2 ns.

.. table:: L2 figures at the final stage

   ==========================  ===========  ==========
   Item                        Slow         Fast
   ==========================  ===========  ==========
   worst setup (ns)            -0.192       0.731
   setup TNS (ns)              -22.197      0.000
   worst hold (ns)             0.479        0.133
   clock skew (ns)             0.106        0.056
   ==========================  ===========  ==========

Every failing endpoint was a feedthrough output (ftw_out or fte_out slots 1
to 3). The crossing is three fixed buf_4 repeaters plus the input and
output port buffers over the lane's width, and at 470 um it took about
1.39 ns at the slow corner. The plan's 1.2 ns had been set for a 640 um lane
with no port buffers. The budget was widened to 1.5 ns a crossing (run L3).
The worst slot, lane 3's writeback to the collector, then costs 2.5 ns of
source time, 4.5 ns of crossings and 3.0 ns of destination, which leaves
2.9 ns of the 13.333 ns cycle for setup uncertainty, derates and the three
channel hops.
