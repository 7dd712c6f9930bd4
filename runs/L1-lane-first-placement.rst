.. ===========================================================================
.. L1-lane-first-placement.rst  First placement of the lane
.. ===========================================================================

=================================
L1: First Placement of the Lane
=================================

The first lane RTL (N_OFF = 9) was synthesized at the slow corner and
carried through floorplan, power grid, global placement, scan stitch,
repair and detailed placement, at four threads.

.. table:: L1 figures

   =============================  ==========================
   Item                           Value
   =============================  ==========================
   synthesized cells              6,789 (1,352 flip-flops)
   synthesized area               68,950 um²
   die                            404.80 x 405.28 um
   placed utilization             53.0%
   placed WNS / TNS               0.000 / 0.000 ns
   scan chains                    4 of 338 flops
   crossing repeaters             585 in three bands
   =============================  ==========================

The lane came out at 40% of its planned 17,000 cells. Trial synthesis of
the same RTL over N_OFF gave 5,219 cells at 5 and 9,323 at 15, so N_OFF was
set to 15, the value nearest the plan, and the outline follows from the
measured area at 50%. The hold miss of -0.236 ns at this stage was the
removal check of rst_n before any clock tree, which the tree removed.
