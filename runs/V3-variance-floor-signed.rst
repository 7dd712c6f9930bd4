.. ===========================================================================
.. V3-variance-floor-signed.rst  Variance-floor ECO kept and signed off
.. ===========================================================================

===========================================
V3: Variance-Floor ECO Kept and Signed Off
===========================================

V3 legalizes the new cells with a blockage four rows deep along each core
edge, taken off again before routing. The new flops now sit between
y = 402 and 446 um, clear of the pin nets, and the LEF written from the
ECO database equals release 1.0's byte for byte (SHA-256 885a649e...,
make views-variance-floor compares them). Rebuilt by make into a second
folder, the stage gave the same database and DEF (SHA-256 3411551e...), so
it repeats at four threads.

.. table:: The ECO's frozen figures (sign-off's frozen check, run V3)

   ================  =====  =====================================================
   Figure            Count  What
   ================  =====  =====================================================
   cells added       23     8 scan flops (u_detect.test_k2[7:0]), 14 gates of the
                            floor compare and the new defect gate, and one copy
                            of the test step's leaf clock buffer
   cells removed     1      _11019_, the AND gate of the old defect signal, left
                            driving nothing once its two loads moved
   cells resized     0
   cells moved       0
   nets rerouted     77     59 whose wires the stage destroyed, and others that
                            the router moved beside the change
   ================  =====  =====================================================

All eight flops joined the chain of scan_in[1], which grew from 454 to 462
flops: seven between square_k2[2] and square_k2[1], and test_k2[0]
between in_lb_older[5] and in_lb_sol. Each takes the scan enable of the
flop it follows. The top's shift length is set by its own chains of 1,110
and 1,111 flops, so it does not change.

.. table:: Lane and flat slack before and after (release 1.0 against V3)

   =============================  ============  ===========
   Figure                         1.0 (L9/R1)   V3
   =============================  ============  ===========
   lane setup at ss (ns)          +0.286        +0.284
   lane hold at ff (ns)           +0.145        +0.145
   flat setup at ss (ns)          +0.101        +0.101
   flat hold at ff (ns)           +0.052        +0.052
   flat shift setup at ss (ns)    +6.008        +6.008
   cell area (um²)                114,218       114,566
   wire length (um)               437,376       439,280
   =============================  ============  ===========

The worst paths through the new logic, from the stage's report
(reports/8_variance_floor.new_paths.rpt), keep wide margins: setup
through the new defect gate +1.38 ns at ss (test_square[1] into
update_mean[2]), hold into test_k2 +0.19 ns at ff (from square_k2[4]),
and hold into the next chain flop +0.20 ns. The lane's own worst paths are
release 1.0's. The router's checker found no violation and no antenna.

Sign-off of the lane (gtc_lane_variance_floor, with ``--record``) gave
SIGNOFF PASS with 29 checks. Coverage of the patched lane is 100% of lines
and 98.95% of branches, and the mutant check caught 29 of 30 and 17 of 20;
both mutants drawn in the new compare were caught, and the survivors are
release 1.0's. The lane's power on the workload fell from 7.647 to 6.947
mW because the patched bench's workload holds the floor scene, not
because of the change. Every own check of release 1.2 passed
(make own-checks-variance-floor, 13 checks), among them the flat timing
of release 1.1's top with the ECO lane at all four places, whose figures
equal 1.1's to the picosecond: setup +0.101 ns, hold +0.052 ns, shift
setup +6.008 ns, every port budget and feedthrough segment met.

Release 1.2's top (gtc_top_variance_floor) is release 1.1's DEF with the
new lane's views and GDS. Its sign-off run gave 30 checks passed, setup
+0.510 ns and hold +0.085 ns as in 1.1, IR drop 0.376%, and power 111.7
mW (the lanes' share 27.8 mW on the new workload), and failed only the
frozen check, which the command stops with "frozen.start is the final
layout itself": the top's layout is 1.1's by design. That item is pending
with a tool: reason, and make top-unchanged-variance-floor stands in.
The summaries are kept in runs/reports/gtc_lane_variance_floor_signoff.txt
and gtc_top_variance_floor_signoff.txt.
