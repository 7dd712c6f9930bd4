.. ===========================================================================
.. T1-top-trial-route.rst  First placement and trial global route of the top
.. ===========================================================================

=====================================
T1: Top Placement and Trial Route
=====================================

The first floorplan of the top put the lanes along the south edge with
19.3 um channels, a 100 um pin channel above them, the template tier with
a 60 um west passage and 60 um gaps, and the shared tier above it, on a die
of 3,471.16 x 1,735.36 um derived from the measured areas at 44%. The top
placed with +0.435 ns setup at the slow corner (ideal clocks), and a trial
global route with met1 and met2 reserves of 0.45 and 0.35 gave the
crossing congestion in the bus plan (section 3).

.. code-block:: text

   pin channel        met1  H   ...  use 40.8 %  overflow 385  full 133 %
   pin channel        met3  H   ...  use 41.1 %  overflow  53  full 109 %
   u_tb1 | u_tb2      met2  V   ...  use 86.5 %  overflow  13  full 127 %
   west passage       met2  V   ...  use 65.3 %  overflow  15  full 113 %
   total overflow 849 tracks (met1 644, met2 59, met3 109, met4 6, met5 31)

The congestion map and the placement picture showed the cause: the
alignment solver (about 14,000 um² of cells) sat in the pin channel under
u_tb2 at the placer's full density, and its own nets took 87% of the
horizontal wire there, while the row sequencer, the template fill and the
pixel input packed the 60 um gap between the tiers. Met1 had also lost 59%
of its tracks to the rails and the reserve. The fixes went into run T2.
