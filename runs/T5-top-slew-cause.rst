.. ===========================================================================
.. T5-top-slew-cause.rst  Cause of the top's slew misses, budgets at the top
.. ===========================================================================

===============================================
T5: Slew Misses Traced, Lane Budgets at the Top
===============================================

1 Slew misses on test_mode
==========================

Run T4 left two pins over the 1.0 ns slew limit, which the layout tool's
repair had not seen. The net was compared in both timers on the routed
top (stage 8_eco of T4), first on the layout tool's own extraction and then
on sign-off's.

.. table:: Net _01750_ (test_mode), driver _05949_ (inv_2), load max_length8005 (buf_4)

   ===============================  ============  ===========  ===========
   Parasitics and timer             Wire C (pF)   Slew at Y    Slew at A
   ===============================  ============  ===========  ===========
   flow's extraction, flow's timer  0.1438        0.00 ns      0.13 ns
   sign-off's SPEF, flow's timer    0.1529        0.00 ns      0.16 ns
   sign-off's SPEF, case lifted     0.1529        1.11 ns      1.13 ns
   sign-off's own report            --            1.113 ns     1.131 ns
   ===============================  ============  ===========  ===========

The two extractions differ by 6% on this net, and over the whole top the
median of sign-off's to the flow's net capacitance is 0.977 (1.03 for
nets over 0.1 pF), so the parasitic model was not the cause. The slew at
the driver was zero because the net is test_mode, which the functional
constraints hold at 0 by case analysis. The flow's timer gives a constant
net no slew, so repair never saw it, while sign-off judges slews on every
net. With the case analysis lifted the flow's timer read 1.111 and 1.129
ns, within 2 ps of sign-off. The earlier reading that the repair saw
slews a third low was wrong.

test_mode runs from its pin through an inv_1 and an inv_2 in the north
band to the clock gates, the reset synchronizers and all four lanes, and
the inv_2 sat 1.1 mm from the load buffers in the pin channel because
nothing had sized or buffered the net. Every electrical repair at the top
now runs with test_mode free (top_repair_design), so the net is buffered
like any other.

2 Lane budgets at the top
=========================

px_lb\_ reached lane 0 at 11.0 ns against 10.1 (run T4). The path was an
under-buffered 2 mm route from u_lb1's read port: an inv_2 drove 65 fF at
0.47 ns of slew, then three buf_2 stages took 1.7 ns before the 2:1
multiplexer beside lane 0. The mean clock of the lane and u_lb1's clock
are 0.17 ns apart, and the SRAM's clock-to-output is 0.44 ns, so the
route alone took 3.7 ns. The top's repair stopped there because the
lane's timing view allowed that arrival. Before each timing repair, every
lane input now gets a maximum delay that ends at its budget
(top_lane_budgets), wherever that is tighter than the view's own check;
the feedthrough inputs are left out, because a maximum delay to a pin
ends every path through it.

3 Result
========

The top rebuilt on lane L7 with both changes stopped at global routing,
with one track of overflow on met2 at the mouth of the west passage,
where 74 cells, mostly the repair's inverter pairs, had piled up against
u_tb0's north-west corner:

.. code-block:: text

   west passage  met2  V  6,647 126,1063  1020  15300  5461  3385  34.4  1  107
   FAULT global route overflows by 1 tracks

Doubling the congestion iterations left the one track. Run T6 cuts the
rows in that corner.
