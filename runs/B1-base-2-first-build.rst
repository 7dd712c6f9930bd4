.. ===========================================================================
.. B1-base-2-first-build.rst  First build of release 2.0 at both levels
.. ===========================================================================

=========================================
B1: First Build of Release 2.0
=========================================

B1 is the first build of release 2.0 (base_2) from the patched sources
(frame number, variance floor, revision) through both levels, with release
1.0's stage scripts, 2.0's floorplan stage on release 1.0's outline and
2.0's scan stage, which places the spare clusters before it stitches the
chains. Both levels went from synthesis to GDS in one pass: the lane in
about 10 minutes and the top in 8 at four threads.

The floorplan scripts derived a lane die of 471.96 x 473.28 um from 2.0's
synthesized area (94,686 um², 194 um² more than release 1.0's) and a top
die of 3,476.68 x 1,738.08 um, as design review N2 foretold. Both were set
to release 1.0's figures (471.96 x 470.56 um and 3,471.16 x 1,735.36 um),
and the top's macros landed at release 1.0's places, read from its
floorplan report.

Two faults stopped the first lane run and were fixed in the spare script:

- The detailed placer's check failed with DPL-0011 (padding) on 20 spares
  that abutted their cluster's tie cell, since the flow pads conb_1 by a
  site on each side. Each tie now takes a free stretch one site wider on
  both sides.
- The floorplan check failed its scan-flop rule: "SCE of
  spare_test_sdlclkp_1_0 comes from cell spare_test_tie, not scan_en".
  The spare clock gate's test enable now takes the scan enable, like every
  other gate.

.. table:: Release 2.0's lane and top in B1 (the router's timer)

   ============================  ===========  ===========  ===========
   Figure                        Lane 1.0     Lane B1      Top B1
   ============================  ===========  ===========  ===========
   placed utilization (cells)    52.3%        52.7%        --
   spare cells, clusters         --           110, 10      345, 13
   spare area (um²)              --           1,072        4,200
   setup at ss, final (ns)       +0.101       +0.111       +0.412
   hold at ff, final (ns)        +0.141       +0.119       +0.111
   checker violations, antennas  0, 0         0, 0         0, 0
   ============================  ===========  ===========  ===========

Sign-off of B1's lane (gtc_lane_base_2, first run, no record yet) gave 29
checks passed, the frozen check's four items among them (ports, pins, pin
order and outline equal to release 1.0's lane), setup +0.316 ns and hold
+0.136 ns, and failed only its record check, since no figures were
recorded for the new configuration. B1's lane was not kept: the spare mix
of the test step's cluster changed in run B2.
