.. ===========================================================================
.. F2-base-3-west-edge.rst  Frame-store pins on west-edge registers
.. ===========================================================================

==============================================
F2: Frame-Store Pins on West-Edge Registers
==============================================

F2 is release 3.0's first full pass at both levels, with the RTL changes
that run F1 called for (specification 13.1 and 13.2):

- The template fill takes ``fsr_valid`` and ``fsr_ready`` into one
  register, ``accepted``, and ``fsr_data`` into the beat register in every
  cycle, with no clock gate. The fetch state counts the beat from
  ``accepted`` a cycle later, and every output is formed from that state
  with the counted beat added, so writes, the fetched count and the
  restart keep release 2.1's cycles. The next ``fsr_ready`` takes every
  offered beat as accepted.
- ``issue_block`` is a register, so the issue stops a cycle later and the
  lanes freeze from t + 3. The collector keeps the fsw register and three
  beats behind it, and fsw_ready meets no clock gate.
- The lane's rst_n budget is 7.2 ns (was 6.5 ns).

No stage was added inside the template loop. The bench passed all 16
runs at 12.0 ns with a round trip of 14 cycles by the table (11
measured) and 3.9996 pixels a cycle. Synthesis gave 8,321 top cells
(F1: 7,923), and the lane's RTL is unchanged.

Both levels went to GDS. Every F1 class is gone from the top's worst
paths. What is left misses by up to 0.16 ns, on three port paths of the
frame-store link.

.. table:: Worst slacks of F2 (the router's timer; setup at ss, hold at ff)

   =====  ================  ==========  ===========  ==========  ==========
   Level  Figure            Placed      Clock tree   Final       ECO stage
   =====  ================  ==========  ===========  ==========  ==========
   lane   setup             --          --           +0.026      --
   lane   hold              --          --           +0.132      --
   top    setup             +0.672      +0.036       -0.229      -0.157
   top    hold              --          -0.009       +0.078      +0.078
   =====  ================  ==========  ===========  ==========  ==========

.. table:: Top paths that miss after the ECO stage (F2, ss)

   =========================================================  =======
   Path                                                       Slack
   =========================================================  =======
   fsw_ready to ``u_writeback_collector.count[2]``            -0.16
   fsr_data[69] to ``u_template_fill.write_data[69]``         -0.13
   fsw_ready to ``u_writeback_collector.fsw_data[78]``        -0.13
   =========================================================  =======

Their cause is the clock more than the logic. The west-edge registers'
clock branch is mostly wire, while the mean register lies behind a clock
gate and more cells. After routing the port registers were clocked up to
0.388 ns before the mean at ss (0.086 ns at the clock-tree stage), and
their budgets count from the mean. At ff the same registers come 0.17 ns
after the mean, so the repair put up to 1.41 ns (at ss) of hold delay on
inputs such as fsr_data[69], whose hold slack at ff was then +0.46 ns.
fsw_ready to count[2] also passed seven gates, which F3 cut to a select.

Sign-off of F2's lane (gtc_lane_base_3, plain run) passed 28 checks,
setup +0.186 ns and hold +0.130 ns, and failed only its record check,
since the new configuration has no recorded figures yet.
