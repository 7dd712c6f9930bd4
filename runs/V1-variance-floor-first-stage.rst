.. ===========================================================================
.. V1-variance-floor-first-stage.rst  First variance-floor ECO stage on the lane
.. ===========================================================================

==========================================
V1: First Variance-Floor Stage on the Lane
==========================================

V1 is the first run of the variance-floor stage (make eco-variance-floor)
on release 1.0's routed lane, 7_final. The edit list came out as planned
(logs/plan.log): eight new registers u_detect.test_k2[7:0], and one net of
the start netlist to mend, _03503_, the output of the AND gate that formed
the old defect signal. Its two loads (pixel_defect and the keep gate) move
to the output of a copied and3 that adds the floor compare, a cone of 14
gates (a nor4 and maj3 chain for (sq >> 8) > 16·K2). Of the 12 candidate
nets that mend every changed register over the 4,096 register states, the
stage takes the one nearest the registers.

.. code-block:: text

   cones: 8 new registers, 18 changed register inputs, 0 changed output ports
   cones: mend _03503_ (19 gates after it) with _03225_ (14 gates)

Repair ran with the lane flow's margins (0.25 ns setup, 0.15 ns hold)
and every start cell do-not-touch. Since the start lane holds hold paths
at +0.141 ns at ff, under the margin, repair buffered start paths across
the whole lane.

.. table:: Stage report of V1 against release 1.0's 7_final

   =======================  ===========  =====
   Figure                   1.0 7_final  V1
   =======================  ===========  =====
   cells added              --           222
   hold buffers added       --           193
   setup buffers added      --           6
   nets rerouted            --           451
   worst setup at ss (ns)   0.101        0.121
   worst hold at ff (ns)    0.141        0.173
   =======================  ===========  =====

The result breaks the goal of at most 150 added cells and changes paths
that the floor does not touch. Fix (V2): the start lane meets both checks
with no margin, so repair aims at zero slack and acts only where the new
cells miss.
