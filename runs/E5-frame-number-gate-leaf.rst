.. ===========================================================================
.. E5-frame-number-gate-leaf.rst  Clock gate on a copy of its leaf
.. ===========================================================================

====================================
E5: Clock Gate on a Copy of its Leaf
====================================

The copy of clkbuf_leaf_15_clk for the new gate hung on the net of
clkbuf_14_14__f_clk, a clkbuf_4. The extra load and the rerouted net slowed
that buffer from 0.09 to 0.16 ns at ff, and every leaf below it with it.
The layout tool gave hold +0.035 ns at ff, and flat timing across both
levels failed:

.. code-block:: text

   flat timing fast func: worst hold -0.001 ns, TNS -0.001 ns, ... FAIL
   -0.001  dr_ready                               u_defect_merge.taken$_DFF_PP0_/D

Fix (E6): where a copied leaf's input comes from a weak buffer (clkbuf_4 or
smaller), that buffer is copied as well, so the new branch starts on the
net of a clkbuf_16.
