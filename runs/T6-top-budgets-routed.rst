.. ===========================================================================
.. T6-top-budgets-routed.rst  Top routed with lane budgets, corner rows cut
.. ===========================================================================

=====================================
T6 to T8: Top Routed Against Budgets
=====================================

1 T6: rows cut at the west passage
==================================

The rows in a 25 um square at u_tb0's north-west corner were cut before
the taps went in (a placement blockage there would have covered taps),
and the top of run T5 then routed with no overflow. Flat timing of T6
with lane L7 showed what the budgets at the top had gained and what was
still open:

.. table:: Flat timing of T6 (slow corner, function mode)

   =======================================  ==========  ==========
   Item                                     T4          T6
   =======================================  ==========  ==========
   px_lb\_ at u_lane0 (budget 10.1 ns)      11.001      10.324
   scan_out after u_lane1 (budget 9.3/9.9)  9.346       9.990
   fte slot 1 crossing u_lane3 (1.5 ns)     1.136       1.552
   slew misses (flow's count)               0           42
   =======================================  ==========  ==========

The route from u_lb1 to lane 0 now took 2.1 ns to the multiplexer instead
of 3.7. The crossing of lane 3 grew because its east repeater, a kept
buf_4, drove 139 fF of the top's wire to the merge against the 15 fF of
the lane's budget. The 42 slew misses were the halo outputs hx_e_out of
lanes 0 to 2, which left the lane at up to 1.2 ns and got buffers from the
top's repair in the pin channel, 260 um away, since the channel between
two lanes has no rows.

2 T7: feedthrough buffers and a repair round with budgets
==========================================================

The outer feedthrough outputs (lane 0's ftw_out and lane 3's fte_out, 257
loaded pins) each got a buf_4 8 um outside the lane, and the closing
repair round (8_eco) repaired setup with the lane budgets on the extracted
wires. scan_out's latest time went to 10.5 ns (lane L8). The halo nets
kept their detours, because lane L8 had only lowered the halo inputs'
earliest times on a wrong guess that hold buffers had caused them; the
buffers were the repair's answer to the lane's slow outputs. The repair
round also split wires over 1 mm after its timing repair, with buf_2
stages that took 1.55 ns from fsw_ready's path to a clock gate:

.. code-block:: text

   8_eco  worst setup (ns)  -0.899 (slow)
   fsw_ready -> ... max_length8893 (buf_2, 0.63 ns slew) -> u_writeback_collector.u_second_gate

3 T8: lane outputs held to the slew limit
=========================================

Lane L9 holds every net, its outputs included, to the design's 1.0 ns
slew limit, and the halo inputs' earliest times went back to 0.1 and 0 ns.
A halo output now leaves the lane at 0.44 ns with no load. The repair round
splits long wires first and repairs timing after. T8 routed with no slew
miss at either level, and flat timing passed everything but one item:

.. code-block:: text

   FAULT fte slot 3: destination segment at merge takes 5.907 ns of 5.433 ns
   px_lb_   in  10.100  10.048  10.074   9.865  10.060  10.074  0.026
   scan_out out 10.500  10.036   8.219   8.661   8.419  10.036  0.464

The destination of fte slot 3 was 4.168 ns in T4. Its path runs from the
valid bit through four fa_1 full adders of the merge's occupancy count,
1.2 ns each, and the top's timer saw 2.4 ns of slack on it, because the
lanes' crossings take about 1.1 ns of their 1.5 ns budget. Run T9 times the
feedthroughs at the top with the lanes' source and crossing arcs set to
their budgets.

4 T9: feedthroughs timed against their budgets
==============================================

Before each timing repair, the lanes' feedthrough arcs at the top now take
their budgets (top_feedthrough_budgets): the source arc from each lane's
clock pin the view's clock tree delay plus 2.5 ns and the 0.5 ns margin,
each crossing 1.5 ns, both divided by the 1.05 late derate. The repair
then met slot 3's destination at the merge. The closing repair round no
longer splits wires over 1 mm, which had put px_lb\_ at lane 0 0.45 ns
over again on a first try; it repairs setup with the budgets on the
extracted wires and then slews and loads.

Flat timing of T9 with lane L9 passed in all four runs, and the whole
sign-off run of the top passed every check but one item, the pending row
of T4's slews, under which nothing failed any more:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed
           fail pending/slew/*: nothing fails under the pending row gtc_top:electrical:slew/*: remove the row
   PASS  slack        45 of 45     PASS  drc           3 of 3
   PASS  lvs          11 of 11     PASS  ir            2 of 2
   figures: cell_area_um2=1.7059e+05 power_mw=115.48
            setup_slack_ns=0.52828 hold_slack_ns=0.11624

.. table:: Top and flat timing before and after

   ===========================================  ===========  ===========
   Figure                                       T4           T9
   ===========================================  ===========  ===========
   worst slew (ss, sign-off)                    1.131 ns     0.711 ns
   setup (ss, sign-off)                         +0.398 ns    +0.528 ns
   hold (ff, sign-off)                          +0.099 ns    +0.116 ns
   IR drop VPWR (top, sign-off)                 0.38%        0.378%
   flat setup (ss) / hold (ff)                  +0.121 /     +0.101 /
                                                +0.060 ns    +0.091 ns
   lane bus rows over budget                    5 of 32      0 of 32
   px_lb\_ worst (budget 10.1 ns)               11.001 ns    9.826 ns
   feedthrough segments / nets over budget      0 / --       0 / 0 of 260
   fte slot 3 destination (5.433 ns)            4.168 ns     4.601 ns
   cell area                                    163,493 um²  170,590 um²
   ===========================================  ===========  ===========

The top's IR analysis draws the lanes' current: sign-off's notes say that
each gtc_lane counts with the power of its own run (7.6 mW), and its
analysis script lists u_lane0 to u_lane3 with that power. The worst top
drop anywhere is 0.378%, so the lane's drop (0.013%, run L9) plus the top's
drop at any lane's pins is at most 0.39%, against the shared 3%. The row
is removed from signoff/pending, which is now empty, and the own checks
all passed on T9 (make own-checks). The sign-off summary is kept in
runs/reports/gtc_top_signoff.txt.
