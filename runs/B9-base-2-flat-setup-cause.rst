.. ===========================================================================
.. B9-base-2-flat-setup-cause.rst  Cause of release 2.0's smaller flat setup
.. ===========================================================================

===============================================
B9: Cause of Release 2.0's Smaller Flat Setup
===============================================

Flat setup at ss fell from +0.101 ns in release 1.0 to +0.028 ns in
release 2.0. The lane's own setup at the router's timer fell from
+0.138 ns in run B2 to +0.028 ns in run B3. B9 compares the worst flat
paths of both releases and follows the 2.0 path back through the lane's
stages. Nothing was changed or rebuilt in either release.

1 Runs
======

Both flat setup checks were run again with their own rules into a scratch
folder, release 1.0's on build/gtc_lane and build/gtc_top (8_eco) and
release 2.0's on build/base_2 (lane of B3, top of B8):

.. code-block:: text

   make flat-slow-func FLAT=/var/cache/gtc/flat_work/release_1.0
   make flat-setup-base-2 BASE_2_CHECKS=/var/cache/gtc/flat_work/release_2.0

Both passed with the recorded figures:

.. code-block:: text

   release 1.0   worst setup slack        0.101 ns
                 0.101  u_lane0/u_window.pair_row[2]$_DFFE_PN0P_/Q  u_lane0/u_window.east_queue[63]$_DFF_P_/D
   release 2.0   worst setup slack        0.028 ns
                 0.028  u_lane0/u_correlator.reference[1]$_DFF_P_/Q  u_lane0/u_correlator.square_held[191]$_DFF_P_/D

A scratch script in /var/cache/gtc/flat_work/scripts sourced
scripts/flat_timing.tcl with the same settings and reported the chosen
paths of u_lane0 by ``report_checks -path_delay max -format
full_clock_expanded -fields {slew cap input_pins fanout}``, once with the
constraints' derates and once with the derates set to 1.0. A second
script opened each lane database from 4_3_repair to 7_final read-only and
timed the same endpoints at ss, on wires estimated from the placement
before routing and on the stage's extraction at 7_final. Its readings of
the lane's worst slack are within 6 ps of the stage reports, except at
6_1_groute, whose report times the global routes. The two make runs took
10 s and 13 s at four threads, every scripted run less than 6 s.

B2's lane databases are no longer on disk. A copy of the lane from before
run B2 is still in /var/cache/gtc/b2snap, and was timed in the flat run
with release 2.0's top. Its figures are B1's (110 spare cells, 1,072 um²,
setup +0.111 ns, hold +0.119 ns) and its synthesized netlist is B3's byte
for byte. It is called the pre-B2 lane here.

2 Worst Paths
=============

In both releases the worst flat path lies inside the lanes, and the flat
slack equals the lane's own slack at 7_final. The top's clock tree up to
each lane's clock pin is common to launch and capture, so the
reconvergence credit takes it out. In 2.0 the clock reaches u_lane0's pin
1.50 ns earlier than in 1.0 (2.457 ns against 3.956 ns, late), which
changes nothing on a path inside the lane. The derates cost 0.744 ns on
1.0's worst path and 0.739 ns on 2.0's.

The worst path moved from u_window to u_correlator. The table gives the
components of both worst paths and of the correlator's path to the same
endpoint in release 1.0 and in the pre-B2 lane. The components are sums of
the report's rounded figures and agree with the slack within 4 ps.

.. table:: Worst flat setup paths of u_lane0 at ss, func mode (ns)

   ================================  ==========  ==========  ==========  ==========
   Component                         1.0         2.0         1.0         pre-B2
                                     window      correlator  correlator  correlator
   ================================  ==========  ==========  ==========  ==========
   clock at u_lane0/clk, late        3.956       2.457       3.956       2.427
   launch clock at the startpoint    6.317       4.804       6.182       4.607
   capture clock at the endpoint     5.716       4.374       5.640       4.158
   reconvergence credit              0.438       0.308       0.476       0.293
   clock cost after the credit       0.163       0.122       0.066       0.156
   clock to Q                        0.880       0.800       0.796       0.757
   logic cells                       26          29          30          26
   logic delay                       11.301      11.464      10.993      10.895
   full adders on the path           5           8           5           5
   full adders' delay                4.974       5.526       4.424       5.089
   wire delay                        0.014       0.078       0.016       0.048
   data path                         12.198      12.346      11.813      11.705
   library setup time                0.473       0.437       0.437       0.429
   slack                             +0.101      +0.028      +0.618      +0.644
   slack without derates             +0.845      +0.767      +1.295      +1.346
   ================================  ==========  ==========  ==========  ==========

The window path is u_window.pair_row[2] to u_window.east_queue[63], and
has +0.319 ns in 2.0. The correlator path is
u_correlator.reference[1] to u_correlator.square_held[191]. Against 1.0's
worst path, 2.0's loses 0.163 ns in logic and 0.064 ns in wire, and gains
0.041 ns of clock, 0.080 ns of clock to Q and 0.036 ns of setup time. The
correlator path itself lost 0.590 ns from 1.0 to 2.0, and 0.533 ns of it
is in the data path. It has three more full adders, and the inverter
after reference[1] drives 40 loads instead of 17, with 0.076 ns of wire
instead of 0.013 ns.

3 The Correlator Path in 2.0
============================

2.0's lane is a new synthesis of the patched sources (9,593 cells against
9,569, with the variance floor's compare), so its adders are not 1.0's
cells, and the comparison with 1.0 only shows that the data path came out
longer. The pre-B2 lane has B3's synthesized netlist, and on it the same
path ends at +0.644 ns. The two lanes agree after the placement repair,
differ by 14 ps after detailed placement and part at the clock tree stage,
as the stage timing of the endpoint shows. 1.0's limiting endpoint is
given beside them.

.. table:: Worst setup slack at the endpoint through the lane's stages at
           ss (ns, estimated wires before 7_final)

   ============  ========================  ========================  ===================
   Stage         square_held[191], pre-B2  square_held[191], B3      east_queue[63], 1.0
   ============  ========================  ========================  ===================
   4_3_repair    +0.582                    +0.582                    +0.452
   4_4_detail    +0.480                    +0.466                    +0.322
   5_cts         +1.313                    +0.271                    +0.361
   6_1_groute    +0.926                    +0.427                    +0.519
   7_final       +0.644                    +0.028                    +0.101
   ============  ========================  ========================  ===================

The clock tree stage repairs setup to a margin of 0.25 ns on estimated
wires. In the pre-B2 lane that repair rebuilt the carry out of the first
adder (_12988_) from a clkinv_1 and an o21ai_1 and kept a buf_6
(fanout1055) that takes 15 of the 40 loads of the inverter after
reference[1]:

.. code-block:: text

   pre-B2  26  0.129  0.195  0.198  5.563 v u_lane0/_11481_/Y (sky130_fd_sc_hd__inv_6)
           15  0.066  0.119  0.362  5.965 v u_lane0/fanout1055/X (sky130_fd_sc_hd__buf_6)
            1  0.003  0.060  0.112  7.041 ^ u_lane0/remap1487/Y (sky130_fd_sc_hd__clkinv_1)
            1  0.005  0.128  0.144  7.185 v u_lane0/remap1490/Y (sky130_fd_sc_hd__o21ai_1)
   B3      40  0.188  0.210  0.180  5.783 v u_lane0/_11481_/Y (sky130_fd_sc_hd__inv_8)
            1  0.006  0.130  0.761  7.578 v u_lane0/_12988_/COUT (sky130_fd_sc_hd__fa_2)
            1  0.006  0.128  0.755  8.333 v u_lane0/_12989_/COUT (sky130_fd_sc_hd__fa_2)
            1  0.006  0.129  0.756  9.089 v u_lane0/_12990_/COUT (sky130_fd_sc_hd__fa_2)
            1  0.006  0.127  0.753  9.843 v u_lane0/_12991_/COUT (sky130_fd_sc_hd__fa_2)
            3  0.012  0.160  0.806 10.649 v u_lane0/_12992_/COUT (sky130_fd_sc_hd__fa_2)

In B3 the same repair removed fanout1055, sized the inverter up (inv_6 to
inv_12, an inv_8 at 7_final) and left the five adders _12988_ to _12992_
in series on the carry. It stopped at +0.271 ns, just over its margin.
From there to extraction the path lost 0.243 ns and ended at +0.028 ns.
1.0's window path left the same stage at +0.361 ns and lost 0.260 ns. The
0.073 ns is therefore the 0.090 ns by which the correlator path left the
clock tree stage lower, less the 0.017 ns by which extraction cost it
less.

The pre-B2 lane and B3 differ only in the spares of the scan stage (110
against 144 cells, the spare flops moved from the root clock onto gated
leaves, two more spare clock gates on the root). The clock tree stage had
the same scripts and hooks for both, by its stamp, yet built 120 clock
buffers in the pre-B2 lane and 158 in B3, with latency at ss of 2.260 and
2.452 ns at 5_cts. The square gate's net (_00029_) has 240 sinks in both
lanes and got 9 and 13 buffers. The repair after the tree started from a
different tree and took another course through the adder cone. The tree
does not cost the B3 path more than the pre-B2 one (0.122 against 0.156
ns), and its wires add 0.030 ns, so neither the tree nor the spares'
placement is the loss in itself.

Sign-off's own timing moves the other way. It gives B3's lane +0.337 ns of
setup against +0.286 ns for release 1.0's lane, so the 0.073 ns is a
figure of the flow's timer and extraction, which flat timing uses. No fix
follows in 2.0. For a later build the place to recover it is the clock
tree stage's repair of the correlator's adder cone, which reached
+1.313 ns in the pre-B2 lane.

4 Not Checked
=============

- B2's lane is gone, so the fall from B2's +0.138 ns to B3's +0.028 ns
  can't be split from the pre-B2 lane's. B3's two spare clock gates (g02,
  g20) were not timed apart from the rest of B3's spares.
- The pre-B2 lane's figures match B1's, but its test cluster holds
  two-input gates and not the maj3, nor4, nand4 and and3 cells that the B1
  record names, so it is not established which build it is.
- The repair of the clock tree stage was not replayed, so which paths drew
  it away from the adder cone is not established. The 6_1_groute figures
  above are estimated from the placement, not from the global routes that
  the repair of that stage used.
- Only setup at ss in func mode was run. Hold, shift mode and the fast
  corner were not run again, and no sign-off run was made.
