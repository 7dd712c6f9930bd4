.. ===========================================================================
.. L7-lane-earliest-budgets.rst  Lane relaid with earliest and latest budgets
.. ===========================================================================

=====================================================
L7 to L9: Lane Relaid with Earliest-Time Budgets
=====================================================

1 L7: earliest times
====================

Every lane input had an earliest time of 0 ns, so hold repair padded the
inputs that the top in fact delivers well after the clock edge. On rst_n
it put a 1.1 ns delay cell, which cost 0.61 ns of reset recovery when the
latest times were widened after run T4, and px_lb\_ carried a 0.79 ns
delay cell (clkdlybuf4s50_1) in front of its first register.

Flat timing of run T4 gave the earliest arrival of each bus at the fast
corner over the four positions. Each input now has an earliest time 0.1 ns
below that arrival, and each latest time is the larger of the old budget
and the worst arrival at the slow corner plus 0.5 ns. The lane's sign-off
configuration states the same pairs, since sign-off requires the
constraints' earliest time to be at most the configuration's.

.. table:: Budgets changed (ns, from the lane's mean clock arrival)

   ==========  ==============  ===============  ==============  =====================
   Bus         Earliest (T4)   Earliest budget  Worst (T4)      Latest budget
   ==========  ==============  ===============  ==============  =====================
   tr\_        0.333           0.2              8.766           9.3
   px_lb\_     0.578           0.45             11.001          10.1, route fixed (T5)
   px_mr       7.137           0.45             9.428           9.7 to 10.0
   px_live\_   0.504           0.4              6.054           5.9 to 6.6
   px_pr\_     0.163           0.05             4.472           4.0 to 5.0
   al\_        0.313           0.2              3.163           4.3
   cf\_        0.271           0.15             4.666           5.9
   hold        0.220           0.1              3.344           3.5 to 3.9
   rst_n       0.445           0.3              4.504           6.5
   hx_w_in     0.230           0.1              1.950           6.667
   scan_in     0.315           0.2              9.937           9.7 to 10.5
   scan_out    --              --               9.346           9.3 to 9.9, 10.5 (L8)
   ==========  ==============  ===============  ==============  =====================

px_mr takes the earliest time of px_lb\_ rather than its own 7.1 ns, which
is conservative, because sign-off lets a named port entry only tighten the
default entry. The feedthrough slots keep their latest times and get
earliest times of 0.0 to 0.7 ns.

The lane relaid at +0.098 ns setup (ss) and +0.123 ns hold (ff) by the
router's timer. rst_n now passes a 0.29 ns delay cell (clkdlybuf4s50_1)
instead of 1.1 ns, and px_lb\_ a plain buf_1. Its sign-off run passed
every check but 'record', whose figures had moved (power 7.786 mW against
the recorded 7.588).

The lane's IR drop is now fed only where the top's met5 straps cross its
met4 supply pins, 64 points on VPWR and 81 on VGND, read from the routed
top's vias. All four positions have the same points.

2 L8 and L9: scan output and slew limit
=======================================

The top built on L7 (run T6) left scan_out 0.09 ns over at lane 1 and the
halo outputs over the top's slew limit, so L8 widened scan_out's latest
time to 10.5 ns and L9 holds every lane net to 1.0 ns of slew, as the top
does. A halo output had left the lane at up to 1.2 ns because its port
buffer (buf_2) drove 0.1 pF inside the lane; it now leaves at 0.44 ns with
no load. L8 had also lowered the halo inputs' earliest times to -0.2 ns on
the wrong guess that the top's hold buffers caused the detours; L9 put
them back to 0.1 and 0 ns.

L9's whole sign-off run, with the figures recorded:

.. code-block:: text

   PASS  slack        42 of 42     PASS  electrical   13 of 13
   PASS  drc           3 of 3      PASS  lvs           9 of 9
   PASS  ir            2 of 2      PASS  goals         2 of 2
   figures: synth_cells=9569 die_area_um2=2.2209e+05 cell_area_um2=1.1422e+05
            power_mw=7.6469 setup_slack_ns=0.28609 hold_slack_ns=0.14504
   SIGNOFF PASS gtc_lane: 28 passed

3 Before and after
==================

.. table:: Lane before and after

   ========================  ===========  ===========
   Figure                    L6           L9
   ========================  ===========  ===========
   setup (ss, sign-off)      +0.357 ns    +0.286 ns
   hold (ff, sign-off)       +0.135 ns    +0.145 ns
   delay cell on rst_n       1.1 ns       0.29 ns
   synthesized cells         9,552        9,569
   cell area                 112,792 um²  114,220 um²
   power (tt)                7.588 mW     7.647 mW
   IR drop, VPWR             0.01%        0.0131%
   fed at                    all met4     64 strap vias
                             supply pins
   ========================  ===========  ===========

The IR drop fed at the strap vias is 0.0131% on VPWR (0.24 mV) and 0.0079%
on VGND, against the lane's 1% share; the lane draws 7.6 mW, so its own
grid carries little current. The whole summary is in
runs/reports/gtc_lane_signoff.txt.
