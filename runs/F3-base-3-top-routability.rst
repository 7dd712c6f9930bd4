.. ===========================================================================
.. F3-base-3-top-routability.rst  Runs F3 to F11, the 3.0 top's routes
.. ===========================================================================

=================================================
F3 to F11: Routability of the 3.0 Top
=================================================

Runs F3 to F11 took the top from F2's RTL to the RTL that is frozen,
and from global routes that overflowed to a routed top. The lane of run
F2 was used unchanged throughout, since its RTL and constraints did not
change.

RTL
===

F3 cut fsw_ready's path to the collector's count to one select between
two values prepared from registers (seven gates in F2). F6 changed the
collector's three waiting slots from a ring written in turn to a chain
that shifts on every arrival, so each ``ftw_`` bit loads the first slot
and the fsw register only, instead of all four registers. After F10 the
fill gained two assertions from the review by cases (``fsr_ready`` only
with a pair in progress and no restart pending), and a stale comment in
the pixel input was corrected. The bench passed all 16 runs at 12.0 ns
after each change, with a round trip of 14 by the table and 3.9996
pixels a cycle.

Global routing
==============

Every run from F3 to F10 stopped at the global-route stage, on overflows
of 1 to 13 tracks in single gcells with 0.0% of the die above capacity.
The spot moved with each change, so each run's report was read for the
nets in the worst gcells before the next change was made.

.. table:: Global-route overflow of the top, runs F3 to F11

   ====  ===============================================  ========  ==================================
   Run   Change                                           Overflow  Where
   ====  ===============================================  ========  ==================================
   F3    count as a select                                11        collector registers (met1, met3)
   F4    collector registers padded, 2 sites a side       5         collector, pin channel
   F5    padding of 4 sites                               2         collector, pin channel
   F6    waiting slots as a shift chain                   2         pin channel above lane 2, tier gap
   F7    placement density 0.50 (0.45 in F7b)             4 (3)     pin channel, tier gap
   F8    soft blockage over the pin channel               10        tier gap, gap of u_tb2 and u_tb3
   F9    tier gap 180 um (and pin channel 200 in F9b)     13 (4)    gap of u_tb2 and u_tb3
   F10   SRAM gaps 100 um (no channel blockage in F10b)   13 (6)    SRAM gap (collector in F10b)
   F11   met1 and met2 reserves 0.25 (were 0.30)          0 (7)     -- (F11b without the blockage)
   ====  ===============================================  ========  ==================================

The solver's registers stood in the pin channel above lane 2 in F6 and
F7, among the buses from the template tier to the lanes, which is why
the channel was blocked for the placer. The blockage pushed cells into
the tier gap and the SRAM gaps, which the wider tiers and gaps of F9 and
F10 made room for. What ended the overflow was the reserve. Release 1.0
held back 30% of met1 and met2 for pin access and vias, and at 12.0 ns
the repair's extra buffers took the last tracks in a few gcells. With
25% held back, F11 routed globally with no overflow, and the detailed
router left 0 violations. The density trials of F7 were not kept.

The top of run F11
==================

F11 keeps all these settings: collector padding, the pin-channel
blockage, tier gap 180 um, pin channel 200 um, SRAM gaps 100 um, and
met1 and met2 reserves of 0.25, with release 2.0's die and pins.

.. table:: Worst slacks of the top in run F11 (the router's timer)

   ============================  ========  ===========  ========  ========  ==========
   Figure                        Placed    Clock tree   Global    Final     ECO stage
   ============================  ========  ===========  ========  ========  ==========
   setup at ss (ns)              +0.432    +0.034       -0.154    -0.239    -0.144
   hold at ff (ns)               +0.274    +0.127       +0.124    +0.102    +0.102
   port registers off mean, ss   --        0.122        0.219     0.195     0.195
   ============================  ========  ===========  ========  ========  ==========

The paths that still miss are the frame-store ports that F2 describes,
with their registers clocked up to 0.195 ns before the mean at ss. That
is less than F2's 0.388 ns. The run was repeated from a clean build
folder after the trial settings became fixed values in the scripts, to
show that it repeats.

Sign-off of F11's top
=====================

The first plain run of gtc_top_base_3 passed 29 checks and failed slack,
levels and record. Its levels check failed because a run of the lane's
configuration, started while the top's run was going, emptied the lane's
report folder, which levels reads. The lane was then signed off in a
recorded run (SIGNOFF PASS, 28 checks), and the top's second run, with
tb/pending in place, gave SIGNOFF OPEN with 30 checks passed:

.. code-block:: text

   OPEN  slack        44 of 45 items passed, 653 s
         fail setup/func/ss_100C_1v60: -0.061844 ns (at least 0), fsr_data[125]
         to u_template_fill.write_data[125]$_DFF_P_/D; 6 of 12244 endpoints
         miss, by 0.2199 ns in all
   PASS  frozen       4 of 4 items passed
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN gtc_top_base_3 (not signed off): 30 passed; open: slack,
   record; not applicable: rebuilt, faults

Sign-off's hold at ff was +0.105 ns, power 125.5 mW and IR drop 0.40%.
Flat timing of F11's top with F2's lane (``make own-checks-base-3``)
gave setup +0.030 ns on fsr_data[101] into the same register, hold
+0.080 ns and shift setup +3.112 ns. It reads the lane flat, where
sign-off reads its timing view.
