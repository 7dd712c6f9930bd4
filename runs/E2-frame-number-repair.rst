.. ===========================================================================
.. E2-frame-number-repair.rst  Repair of the new logic in the ECO
.. ===========================================================================

================================
E2: Repair of the New Logic
================================

E2 ran slew, load and setup repair after the first legalization, with the
lane budgets and feedthrough budgets set as in release 1.0's own repair
round, and every start cell do-not-touch.

.. code-block:: text

   [INFO RSZ-0034] Found 13 slew violations.
   [INFO RSZ-0036] Found 7 capacitance violations.
   [INFO RSZ-0038] Inserted 23 buffers in 13 nets.
   [INFO RSZ-0098] No setup violations found

Setup came back to +0.367 ns at ss and no slew or load miss was left, with
165 cells added. Hold at ff fell from +0.130 to +0.042 ns, on the scan path
from u_status_sync.held_word[59] into output_record[3]: the four new
output_frame registers on the leaf clkbuf_leaf_4__01673_ (a clkbuf_2)
delayed its other registers by 0.14 ns.

Fix (E3): each new register takes its clock from a copy of its nearest
neighbour's leaf buffer, driven from the leaf's own input, at most eight
registers a copy, so the start leaves keep their loads.
