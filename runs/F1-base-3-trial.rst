.. ===========================================================================
.. F1-base-3-trial.rst  Release 3.0 trial on release 2.1's RTL
.. ===========================================================================

========================================
F1: Trial of Release 3.0 on 2.1's RTL
========================================

F1 took release 2.1's RTL, with only the revision constant changed to
0x30, through synthesis and both levels at the 12.0 ns constraints of
constraints/base_3, to find which paths the faster clock breaks before
any RTL change. The lane went to GDS, and the top was placed and its
clock tree built.

Synthesis gave 9,933 lane cells and 7,923 top cells, against 9,593 and
7,833 in release 2.0 at 13.333 ns. The lane's floorplan script derived a
die of 472.88 x 473.28 um from 106,303 um² of cells with their scan twins
at 50%, so the lane keeps about release 2.0's size.

Both levels met the trial target at placement, and the lane routed with
margin. The top failed once its clock tree was built, on every class of
frame-store path that architecture section 12.3 named.

.. table:: Worst setup at ss in run F1 (the router's timer)

   =====================  ==========  ===========  ==========
   Level                  Placed      Clock tree   Final
   =====================  ==========  ===========  ==========
   lane                   +0.281      --           +0.043
   top                    +0.051      -1.097       --
   =====================  ==========  ===========  ==========

.. table:: Failing path classes of the top after its clock tree (F1)

   ==========================================================  =======
   Path                                                        Slack
   ==========================================================  =======
   fsw_ready to the collector's clock gates (head load)        -1.10
   fsw_ready to the collector's second and third gates         -0.77
   fsw_ready to fsr_ready through issue_block and fetch_start  -0.52
   fsr_valid to the fill's beat clock gate                     -0.32
   u_core_reset.released to rst_n of lanes 0 and 1             -0.21
   ==========================================================  =======

A clock gate sits near the root of its branch, so its enable is timed
against an edge about half a nanosecond before the mean register's, and
the 3.3 ns that the frame-store link leaves inside does not cover an
enable that starts at a pin. fsw_ready also reached the row sequencer,
the pixel input and the fill in its own cycle, through the
combinational ``issue_block``, eight gates deep. The core reset reached
lanes 0 and 1 0.21 ns after release 2.0's lane budget of 6.5 ns.

Global routing then overflowed by one met1 track in the tier gap, and
the run was stopped there. The fixes went into run F2: the frame-store
pins meet only west-edge registers (specification 13.1 and 13.2), and
the lane's rst_n budget is 7.2 ns.
