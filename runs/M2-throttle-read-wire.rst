.. ===========================================================================
.. M2-throttle-read-wire.rst  Routing-only attempts on the read term's wire
.. ===========================================================================

===========================================
M2: Routing-Only Attempts on the Read Wire
===========================================

M2 kept M1's connections and tried to bring the slew of _06903_ (the
read multiplexer's a22o_1 for bit 17, 428 um from spare_apb_or2_1_1)
under the 1.0 ns limit by routing alone. Both attempts ran the stage in a
scratch folder under /var/cache on the same copy of release 2.0's top.

1 Attempts
==========

The table gives the slew at the OR's input at ss for each attempt.

.. table:: Slew of _06903_ at ss

   =======  =============================================  =========  =================================
   Attempt  Routing of _06903_                             Slew (ns)  Other effect
   =======  =============================================  =========  =================================
   M1       default layers and rules                       1.13       --
   E1       the net held to met4 and met5                  1.23       the router added antenna diodes
   E2       non-default rule with double spacing           1.21       --
   =======  =============================================  =========  =================================

Neither attempt gained. The wire stays about 430 um long whatever its
layers, and the a22o_1 can't drive that length within the limit. Why E1
came out worse than the default route was not analysed beyond the
figure; its antenna diodes alone rule it out, since the change may add no
cell.

2 Diagnosis
===========

The wire's length is fixed by where the spares stand, and no routing of
it lowers the a22o_1's load far enough. The read term must meet the read
data where the driver is a register or a spare buffer. Run M3 gives the
read term its own register below the read gate and ORs it after the
register.

3 Not checked
=============

Neither attempt was judged by the sign-off command. The scratch folders
were not kept.
