.. ===========================================================================
.. E3-frame-number-leaf-copies.rst  Leaf copies for the new registers
.. ===========================================================================

======================================
E3: Leaf Copies for the New Registers
======================================

Five leaf copies clocked the 32 output_frame and spare_frame registers, and
the held_word path recovered. Hold at ff was then -0.030 ns, on the scan
path from output_record[34] into next_frame[0]. The frame counter's clock
gate, an sdlclkp_1 from synthesis, had been hung on the nearest clk sink,
which lay two tree levels deeper than the merge's other gates
(clkbuf_leaf_52_clk), and it drove its 16 registers with no buffer:

.. code-block:: text

   0.12    2.37 ^ clkbuf_leaf_52_clk/X (sky130_fd_sc_hd__clkbuf_8)
   0.39    2.77 ^ u_defect_merge.u_frame_gate.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_1)
  -0.03   slack (VIOLATED)

The clk register skew at ss rose from 0.385 to 1.093 ns.

Fix (E4): the new gate takes the cell of the nearest clock gate of the clk
tree (u_output_gate, an sdlclkp_4), hangs from that gate's clock net, and
drives its registers through a copy of that gate's first tree buffer (a
clkbuf_16), as the merge's other gated clocks do.
