.. ===========================================================================
.. T2-top-routed.rst  Congestion repair, clock tree and routing of the top
.. ===========================================================================

====================================
T2: Top Congestion Repair and Route
====================================

Run T1's overflow came from dense clusters of the top's own logic in the
channels. The changes:

- the pin channel from 100 to 170 um and the tier gap from 60 to 120 um,
  taking their room from the north band, and the west passage from 60 to
  90 um;
- rows cut 15 um short of each macro's pin edge, so the pin edge is free
  of rails and cells;
- met1 and met2 reserves of 0.30, also seen by the placer, and
  routability-driven placement aiming at 80% track use;
- an annealing pass of the detailed placer after the clock tree.

A soft blockage over the pin channel had pushed the solver into the tier
gap instead (7,307 tracks of overflow), and density-capped partial
blockages were ignored by the placer, so neither was kept.

.. table:: Pin channel overflow (tracks)

   ========  ====  ====  ====  ====  ====  =========
   Run       met1  met2  met3  met4  met5  whole die
   ========  ====  ====  ====  ====  ====  =========
   T1        385   11    53    0     0     849
   T2        0     0     0     0     0     0
   ========  ====  ====  ====  ====  ====  =========

The clk tree balances the lanes' clock pins (reached at 3.8 to 3.9 ns, plus
the lanes' own 2.1 ns) against the top's registers, with the SRAM clock pins
on register branches. The routed top had no router violation and no
antenna. The first sign-off run of its layout and timing checks failed
three:

.. code-block:: text

   FAIL  antenna      14 nets at lane pins, e.g. u_lane3/tr_data[7] ratio 839.36 (at most 400)
   FAIL  electrical   u_tb1.u_macro/dout1[7] 29.8 fF (at most 27.56)
   FAIL  slack        recovery/shift/ss_100C_1v60: -2.5265 ns, rst_n to RESET_B pins

The layout tool honoured the layer named on each gate area in the lane's
abstract and the sign-off tool did not, so the flow now repairs against a
copy of the lane LEF without those layers. The layout tool's extraction read
up to 30% less load than the sign-off tool's on some long nets, so the
finish stage now repairs on OpenROAD's parasitics. The resets and the scan
enable were bounded against the mean clock arrival, which counted the 6 ns
tree in; they are now bounded from their pins. After these, every checked
item passed:

.. code-block:: text

   PASS  placement    4 of 4      PASS  grid         7 of 7
   PASS  antenna      1 of 1      PASS  electrical  19 of 19
   PASS  slack       45 of 45     PASS  routing      6 of 6
   PASS  macros      11 of 11     PASS  clocks      16 of 16
   PASS  constrained 19 of 19     PASS  exceptions   3 of 3
   PASS  sdc         23 of 23
   figures: setup_slack_ns=0.86845 hold_slack_ns=0.11799 port_skew_ns=0.392
