.. ===========================================================================
.. V2-variance-floor-zero-margin.rst  Repair at zero margin, LEF differs
.. ===========================================================================

=========================================
V2: Repair at Zero Margin, LEF Differs
=========================================

With repair at zero margin, the stage added 23 cells (8 scan flops, 14
gates and one copy of the leaf clock buffer clkbuf_leaf_1__00008_ of the
test step's gated clock), removed the dead AND gate _11019_ and rerouted
59 nets. The router's slacks equal release 1.0's (setup +0.101 ns at ss,
hold +0.141 ns at ff), and the new logic has room at both corners.

.. code-block:: text

   new paths: u_detect.test_square[1] -> u_detect.update_mean[2]   slow  1.38 slack (MET)
   new paths: u_detect.square_k2[4] -> u_detect.test_k2[4]          fast  0.19 slack (MET)

The LEF written from the ECO database differed from release 1.0's in one
pin. The router had moved the wire of scan_in[2], which runs along the top
row, around two new flops placed there (test_k2[3] and test_k2[5] at
y = 459.68 um), so the pin's antenna figures grew.

.. code-block:: text

   PIN scan_in[2]
   <     ANTENNAPARTIALMETALAREA 30.210100 LAYER met3 ;
   >     ANTENNAPARTIALMETALAREA 32.260900 LAYER met3 ;
   <     ANTENNAPARTIALMETALSIDEAREA 162.528000 LAYER met3 ;
   >     ANTENNAPARTIALMETALSIDEAREA 173.936000 LAYER met3 ;

Against the start DEF, 13 nets that the stage did not touch had new wires,
scan_in[2] the only one at a pin. Fix (V3): new cells are legalized with a
blockage four rows deep along each core edge, where the pins' nets run,
and the blockages are taken off before routing.
