.. ===========================================================================
.. B4-base-2-review-fixes.rst  Release 2.0's top after the review by cases
.. ===========================================================================

===============================================
B4: Release 2.0's Top After the Review by Cases
===============================================

The review of release 2.0 by cases (design review, section 7) read run
B3's databases and showed four faults of the top's spares, which B4 fixes
in the spare script. The lane's script did not change, and B4's lane is
B3's byte for byte.

- S1: the apb and sync clusters' spare flops ran on ``pclk`` but took
  their reset from the ``clk`` domain's synchronizer, since a spare took
  the reset of the nearest register that had one. Sign-off's crossing
  check of B3's top failed on the same fault: "16 crossings with no
  [[crossing]] entry: u_core_reset.released (clk) to
  spare_sync_sdfrtp_1_7 (pclk)". A spare now takes the reset of the
  nearest register of its own clock's domain. The spare check traces each
  spare flop's reset to its source, and failed B3's top on the 16 flops
  ("RESET_B of spare_apb_sdfrtp_1_0 (pclk) comes from rebuffer4550, which
  resets registers on clk only").
- S2: every top unit cluster hung all its spare flops below one gate, so
  the register unit's could serve no writable register. Half of each top
  cluster's flops now hang on the ungated clock, as B3 did for the merge.
- S4: the pixel cluster stood 371 um from the nearest register, at the
  centroid of the pixel input's two groups of registers. The pixel input
  now has two clusters, pixel (by its data registers at the west edge)
  and linebuf (by its line-buffer control), and the spare check holds
  every top cluster with flops within 150 um of a register.
- S7: channel0 stood 384 um east of the west passage. It now stands in
  the passage, halfway between the core's west edge and u_tb0.

Rebuilt into a second folder first, B4's top gave the same DEF and GDS as
the build in build/base_2, and its lane is B3's.

.. table:: Release 2.0's top in B3 and B4 (router's timer; spare check)

   ============================  ==============  ============
   Figure                        B3              B4
   ============================  ==============  ============
   spare cells, clusters         345, 13         378, 14
   spare flops, clock buffers    72, 9           80, 10
   spare area (um²)              4,200.3         4,628.2
   spare check                   FAIL (S1, S4)   PASS, 4 rules
   setup at ss, final (ns)       +0.275          +0.172
   hold at ff, final (ns)        +0.088          +0.051
   checker violations, antennas  0, 0            0, 0
   ============================  ==============  ============

Sign-off of B4's top failed one electrical item, which run B7 records.
