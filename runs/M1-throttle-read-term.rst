.. ===========================================================================
.. M1-throttle-read-term.rst  Throttle read term ahead of the read register
.. ===========================================================================

=============================================
M1: Throttle Read Term Ahead of the Register
=============================================

M1 was the first layout of release 2.1's metal change on a copy of
release 2.0's routed top (8_eco of run B8), made by the stage script
eco/throttle/stage.tcl as the plan describes it. The sticky bit, the held
bit and the captured bit were built as in run M3. The read term (STATUS
gating AND captured bit) was ORed into bit 17 of the register unit's read
data ahead of ``apb_prdata[17]``'s register, with spare_apb_or2_1_1
between the read multiplexer's last gate and the register's D.

1 Result
========

The stage's slew report listed one net over the limit:

.. code-block:: text

   net       driver                 wire to the load         slew at ss   limit
   _06903_   a22o_1 at (3097, 122)  428 um, spare_apb_or2_1_1   1.13 ns    1.0 ns

_06903_ is the output of the read multiplexer's last gate for bit 17.
In 2.0 it drove the register's D a few micrometres away. Every spare gate
of the top lies about 400 um or more from the register unit's read
multiplexer, because the clusters stand beside their units' centres and
the read multiplexer sits at the pin channel beside ``apb_prdata``'s
output buffers. An a22o_1 gains about 15 ns/pF of output transition at
ss, so the wire and the OR's input (about 75 fF) take it past the limit.

2 Diagnosis
===========

The gate can't be resized and no buffer can be added, so the miss can be
met only by a shorter or lighter wire or by moving the read term to a
point whose driver is strong enough. Run M2 tried the wire first.

3 Not checked
=============

No sign-off run was made on M1's database. Its setup and hold figures
were not recorded, and the database was overwritten by M2 and M3.
