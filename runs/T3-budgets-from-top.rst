.. ===========================================================================
.. T3-budgets-from-top.rst  Lane port budgets taken from the routed top
.. ===========================================================================

=====================================
T3: Lane Budgets from the Routed Top
=====================================

Flat timing of the routed top (T2) with both levels' netlists and extracted
parasitics met setup with +0.033 ns at the slow corner, but broke nine of
the lane's first-estimate port budgets, and every feedthrough destination
of fte.

.. code-block:: text

   Bus        Budget  u_lane0  u_lane1  u_lane2  u_lane3  Worst   Margin
   px_lb_       8.8    9.566    9.401    9.486    9.532   9.566  -0.766
   px_live_     3.5    4.078    3.635    4.773    5.410   5.410  -1.910
   cf_          3.5    5.366    4.752    3.282    2.039   5.366  -1.866
   sc_         10.433  10.867   10.409    9.675   10.388  10.867  -0.434
   fte 2 destination  5.104 ns against 3.000

The live pixel and configuration registers sit at the west edge and reach
the far lanes late, and the fte valid bits feed the merge's queue fill
logic before their register. Each lane budget became the worst over the
four positions plus about 0.5 ns, and a slot's destination budget the time
the cycle leaves after its source and crossings, less 0.5 ns. The lane
closed with the new budgets (run L5), the top was rebuilt on the new lane
views, and its global route then ended one met2 track over its reserve in
the west passage, which went from 90 to 120 um. The released reset then
reached lane 0 at 5.97 ns against its 4.6 ns budget, which went to 6.5 ns.
