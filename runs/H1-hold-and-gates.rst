.. ===========================================================================
.. H1-hold-and-gates.rst  Held launch gates by an and2 on each enable
.. ===========================================================================

===============================================
H1: Held Launch Gates by an AND2 on Each Enable
===============================================

H1 was the first stage of release 2.2 on release 2.1's top (9_throttle
of run M3). It closed each launch gate of the two word crossings while
the source side is in reset by a spare and2 of the sync cluster after
the gate's enable, with the source's synchronized reset as the other
input. In u_config_sync the and2 (spare_sync_and2_1_0) took the output
of the nor2 that makes the enable (``_06176_``, a nor2_1), and its output
drove the gate's GATE pin.

1 Stage
=======

The sync cluster lies about 250 um east of the configuration launch
gate, so the nor2_1 now drove about 270 um of wire to the spare's A pin
in place of its short wire to the gate. The stage report gave two slew
misses and one load miss. The table sets the figures at the nor2's output
against run H2.

.. table:: Configuration enable in H1 and H2 (stage reports)

   ============================  =====================  =======================
   Figure                        H1 (and2 after the     H2 (mux2 into the
                                 nor2)                  nor2)
   ============================  =====================  =======================
   slew at ``_06176_/Y``         2.04 ns (limit 1.0)    within the limit
   load at ``_06176_/Y``         0.07 pF (limit 0.05)   within the limit
   slew and load misses          2 and 1                0 and 0
   nor2's wire                   to the spare, about    to the gate, as in 2.1
                                 270 um
   ============================  =====================  =======================

The nor2_1 can't drive that wire within the slew limit, so the layout of
H1 was not used. Run H2 keeps the nor2
on its short wire to the gate and changes its input instead: a spare
mux2 forms ``acknowledge_seen | ~source_rst_n`` and drives the nor2's
acknowledge input, so the long wires are driven by the mux2 and by the
acknowledge synchronizer's flop.

2 Not checked
=============

H1 was not signed off and had no own checks, and its status enable was
judged only by the stage report. Its reports were replaced when H2 built
the stage again in the same folder, so the figures above are those read
from them at the time, and the wire length is approximate.
