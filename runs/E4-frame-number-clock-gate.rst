.. ===========================================================================
.. E4-frame-number-clock-gate.rst  New clock gate beside the output gate
.. ===========================================================================

=========================================
E4: New Clock Gate Beside the Output Gate
=========================================

With the gate built like its neighbour, the layout tool gave setup
+0.367 ns at ss and hold +0.082 ns at ff, with 171 cells added and 2
removed. Sign-off's frozen check, run alone on this database, passed all
seven items once frozen.except named the changes:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 2 changes
           note: clock_tree: frozen.except allows 55 changes
   figures: cells_added=171 cells_removed=2 cells_resized=0 cells_moved=0 nets_rerouted=208

The worst hold path left was an existing scan path (spare[31] into
output_record[28].SCD), whose capture clock passes clkbuf_leaf_15_clk,
which now also drove the new gate: the gate's load and the leaf's new route
delayed the capture. Flat timing was not run on E4. On E3's database it
had given +0.041 ns for dr_ready into u_defect_merge.taken, whose clock
also passes that leaf (release 1.0: +0.091 ns).

Fix (E5): the gate too hangs from a copy of its neighbour's leaf.
