.. ===========================================================================
.. F15-base-3-hold-trim.rst  Hold delay trimmed on the top's late paths
.. ===========================================================================

===============================================
F15: Hold Delay Trimmed on the Top's Late Paths
===============================================

F15 closed the setup miss that sign-off found at the top in run F11.
Only the ECO stage changed. F15 starts from F11's routed database
(7_final), and every stage before it is F11's byte for byte.

1 Cause
=======

In F11 all six failing endpoints at ss were frame-store inputs into the
fill's beat register. The worst, from sign-off's report:

.. code-block:: text

   8.7000   14.2503 v input external delay
   0.0126   14.2629 v fsr_data[125] (in)
   0.5377   14.8006 v hold18256/X (sky130_fd_sc_hd__dlygate4sd1_1)
   0.3189   15.1195 v rebuffer17294/X (sky130_fd_sc_hd__buf_12)
   0.4783   15.5978 v hold11432/X (sky130_fd_sc_hd__clkbuf_1)
   ...
   0.1643   16.2042 v hold21377/X (sky130_fd_sc_hd__clkbuf_1)
   0.1547   16.3589 v hold21406/X (sky130_fd_sc_hd__clkbuf_1)
  -0.4315   16.2971   library setup time
            -0.0618   slack (VIOLATED)

Four hold cells took 1.34 ns of the path at ss. On the extracted wires
the hold slack of the same path at ff was +0.44 ns, so most of that delay
was not needed. The hold repair runs before the detailed route and
times the clock on estimated wires. At the global-route stage the port
registers stood up to 0.127 ns from the mean arrival at ff (stage
report), and the repair there took the top from 267 to 657 hold cells.
On the extracted wires the beat register is clocked 0.016 ns after
sign-off's reference register at ff (router's timer), and the delay
cells placed for the estimate stayed.

The register's clock offset is not what set the slack. Sign-off counts
the input delay from a reference register near the mean, and
against that register the beat register was clocked 0.11 ns later at ss
(5.399 ns against 5.286 ns without derates). The
rest of the clock's share is the 5% derate on about 5.3 ns of clock path
on each side, which the input delay does not share with the capture
clock. That share (0.53 ns) is the same for every port register of the
top, however its branch is built.

2 Fix
=====

The top's ECO stage of 3.0 (its own eco.tcl) runs a trim before its setup
repair, on the extracted wires of both corners. Each path that misses
the 0.25 ns setup margin at ss gives up one hold cell a round, the
slowest at ff first. A cell is removed where the hold slack through it at
ff, less its own delay there, stays at the flow's 0.15 ns hold margin.
Otherwise, or where the cell is a port's buffer and may not be removed,
it takes the fastest cell of a ladder (buf_2, buf_1, dlygate4sd1 to 4sd3)
that keeps that margin and is faster than itself. The repair's setup
round and the detailed route of the touched nets follow as before.

From the stage's trim report (build/base_3/gtc_top/reports/8_eco.hold_trim.rpt):

.. code-block:: text

   1 hold18323   removed  u_template_fill.write_data[117]  setup -0.170  fast delay 0.293  hold 0.466
   1 hold11432   buf_2    u_template_fill.write_data[125]  setup -0.064  fast delay 0.165  hold 0.407  now 0.126 0.362
   1 hold18204   buf_2    u_template_fill.accepted         setup -0.074  fast delay 0.299  hold 0.449  now 0.063 0.218
   cells removed 29
   cells resized 9

3 Result
========

The table gives the ECO stage's figures from the router's timer and the
sign-off command's (gtc_top_base_3, slack check), at ss for setup and ff
for hold.

.. table:: Top of release 3.0 before and after the trim

   ==========================  ===========  ===========
   Figure                      F11          F15
   ==========================  ===========  ===========
   hold cells                  657          628
   ECO stage setup (ns)        -0.144       +0.018
   ECO stage hold (ns)         +0.102       +0.102
   sign-off setup, ss (ns)     -0.062       +0.104
   sign-off hold, ff (ns)      +0.105       +0.105
   failing endpoints           6            0
   ==========================  ===========  ===========

The worst setup path at sign-off is now fsr_data[113] into its beat
register (+0.104 ns), then fsw_ready into the collector's fsw register
(+0.120 ns). fsr_data[113] still carries a delay buffer of the hold
repair that the repair named as its own (rebuffer8168, clkdlybuf4s50,
0.82 ns at ss), which the trim does not see, since it takes only the
cells named hold*. The port registers' offset from the mean of all the
top's registers is unchanged, since the tree was not touched: 0.195 ns
at ss and 0.075 ns at ff (stage report of 8_eco).

Flat timing on F15's top with F2's lane (make own-checks-base-3, all 15
checks passed) gave +0.144 ns of setup at ss and +0.080 ns of hold at ff
in the functional mode, and +3.112 ns and +0.080 ns in shift mode. The
frame-store paths are no longer among its worst.

Not tried: a clock branch for the port registers built like the mean
register's, and regions that hold the beat registers near their pins
(both candidates in the F12 record). The first would not change
the derate share above, and the second moved congestion into the west
passage in runs F12 to F14. Neither was needed once the unneeded hold
delay was gone.
