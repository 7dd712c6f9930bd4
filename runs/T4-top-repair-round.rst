.. ===========================================================================
.. T4-top-repair-round.rst  Repair round on the final top and its sign-off
.. ===========================================================================

======================================
T4: Top Repair Round and Sign-off
======================================

After the lane was relaid with and2_0 barred (run L6), the top was rebuilt
on its views and went through a whole sign-off run. All checks but one
passed; the electrical check found two buffer inputs over the slew limit:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 2 pins over; worst max_cap7713/A 1.077 ns (at most 1)

Both buffers were load buffers that the finish stage had put beside their
loads in the pin channel, fed by an inv_6 in the north band over a 1.1 mm
wire. The layout tool's repair had read the finished wires' slews about a
third below the sign-off tool's on the same parasitics, and flagged
nothing. A scripted repair round on the finished layout (stage 8_eco) was
tried three ways:

.. table:: Repair round attempts

   ====================================  =======  ==========  ================
   Attempt                               Nets     Setup (ss)  Slew at the pins
   ====================================  =======  ==========  ================
   split wires over 1 mm                 83       +0.558 ns   1.131 ns
   split wires over 600 um               528      -1.193 ns   --
   1 mm and a 45% slew margin            429      -0.360 ns   --
   ====================================  =======  ==========  ================

At 600 um the round split the scan enable's tree as well and lost 1.2 ns
on its bound from the pin; the wider slew margin touched 429 nets. The
first attempt was kept. It leaves the two pins at 1.131 and 1.113 ns, listed
in signoff/pending.

The project's own checks passed on the final top, except the lane port
budgets in flat timing: the re-placed top moved five lane buses over their
budgets at one position each (``px_lb_`` 11.00 ns at u_lane0 against 10.1),
while every flat path met (setup +0.121 ns at ss, hold +0.060 ns at ff).
Budgets 1 ns wider made the lane miss its reset recovery by 0.61 ns,
because hold repair puts a 1.1 ns delay cell on rst_n, whose minimum delay
is budgeted at 0. Both misses are in signoff/pending. The sign-off run's
summary is kept in runs/reports/gtc_top_signoff.txt.
