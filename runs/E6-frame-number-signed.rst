.. ===========================================================================
.. E6-frame-number-signed.rst  Frame-number ECO kept and signed off
.. ===========================================================================

========================================
E6: Frame-Number ECO Kept and Signed Off
========================================

E6 copies a weak parent of a copied leaf too (clkbuf_14_14__f_clk, a
clkbuf_4), so the new clock gate's branch starts on the net of
clkbuf_13_8_0_clk, a clkbuf_16. Rebuilt by make from the committed stage,
it gave the same DEF as the run by hand (SHA-256 9bc1627d...), so the stage
repeats at four threads.

.. table:: The ECO's frozen figures (sign-off's frozen check, run E6)

   ================  =====  =====================================================
   Figure            Count  What
   ================  =====  =====================================================
   cells added       173    48 scan flops, 1 clock gate, 8 clock buffers, 93
                            gates of the cones and 23 repair buffers
   cells removed     2      rebuffer485 and rebuffer490, the inverters that drove
                            the constant of dr_data[15:0]
   cells resized     0
   cells moved       0
   nets rerouted     210    187 whose wires the stage destroyed, and others
                            that the router extended or moved
   ================  =====  =====================================================

The stage destroyed the wires of 187 signal nets, the new ones and every
start net that gained or lost a pin, and the router wired them again with
no violation in its own checker (0 markers) and no antenna. Against the
start DEF, 18 more nets have new wires: four clock nets that gained the
input of a copied buffer, whose wires the stage keeps and the router
extended, and 14 signal nets that the router moved beside the change or
that repair split. Sign-off's frozen check counts 210 nets rerouted (run
E4's database gave 208). The 48 registers joined the clk chain of
scan_in[18], which grew from 1,111 to 1,159 flops.

.. table:: Slack before and after (release 1.0's top against E6)

   =============================  ============  ===========
   Figure                         1.0 (T9/R1)   E6
   =============================  ============  ===========
   sign-off setup at ss (ns)      +0.528        +0.510
   sign-off hold at ff (ns)       +0.116        +0.085
   flat setup at ss (ns)          +0.101        +0.101
   flat hold at ff (ns)           +0.091        +0.052
   flat shift setup at ss (ns)    +6.008        +6.008
   worst slew (ns)                0.711         0.711
   IR drop, VPWR                  0.378%        0.378%
   power at tt, workload (mW)     115.5         115.5
   =============================  ============  ===========

Sign-off's hold and flat hold both fall on dr_ready into
u_defect_merge.taken: the capture clock of that register passes the
branch from which the new gate's copies hang, and arrives 0.04 ns later
at ff.

The sign-off run gave 31 checks passed and failed only the record check,
since runs/signoff.csv had no row for the new configuration yet. A run
with ``--record`` on the same database followed and gave SIGNOFF PASS
with 31 checks, the record check not applicable as it wrote the 21
figures of the row. Coverage of the patched design was 99.85% of
lines and 98.53% of branches, and the mutant check caught 29 of 30 and 17
of 20, with three survivors known from release 1.0 (status word one pclk
later, unreset tr_valid, read_enable stuck at 1) and one new one,
next_frame[12] stuck at 0, which shows only after 4,096 frames. The merge's
wrap bench (make wrap-frame-number) fails on that mutant at frame 4,096;
sign-off's mutant check runs the top's twelve runs only, which reach about
20 frames. Every own check passed on E6 (make own-checks-frame-number).
The summary is kept in runs/reports/gtc_top_frame_number_signoff.txt.
