.. ===========================================================================
.. bus_plan.rst  Top-to-lane buses, feedthroughs and crossing congestion
.. ===========================================================================

========
Bus Plan
========

1 Buses
=======

About 660 bits run between the top level and the lanes, counting each
broadcast bit once. The lane row lies along the south edge, the template
tier above it and the shared tier above that. Every bus from the shared
tier or the north band reaches the lanes down the gaps of the template tier
or the 120 um passage at its west end, then along the pin channel between
the lane row and the template tier. The lanes own met1 to met4 over their
outlines, and the SRAMs block met1 to met4 over theirs, so met5 between the
straps is the only way over either.

The table lists each bus with its route, stations, layers, repeaters and
feedthrough use. "Repair" repeaters are buffers that the top's timing repair
places along the route; "kept" repeaters are instances of the RTL's
repeater wrapper, fixed in place and excluded from optimization.

.. list-table:: Top-to-lane buses
   :header-rows: 1
   :widths: 10 8 32 8 14 14 14

   * - Bus
     - Bits
     - Route
     - Stations
     - Layers
     - Repeaters
     - Feedthrough
   * - ``tr_``
     - 4 x 33
     - u_tbI read port, straight down across the pin channel to lane I's north
       edge, shifted east or west by 121 um (lanes 1, 2) or 373 um (lanes 0,
       3) because the lane pitch (491 um) and the SRAM pitch (743 um) differ
       (floorplan of run T9)
     - none
     - met2, met4 down; met1, met3 along
     - repair
     - none
   * - ``px_`` line-buffer bytes
     - 4 x 16 + 2
     - u_lb0 and u_lb1 read ports in the shared tier, the 2:1 multiplexer,
       down the template-tier gaps, along the pin channel
     - none
     - met2, met4 down; met1, met3 along
     - repair
     - none
   * - ``px_mr``
     - 4 x 8
     - u_mr read port, down the gaps between u_tb1 and u_tb2, along the pin
       channel
     - none
     - met2, met4 down; met1, met3 along
     - repair
     - none
   * - ``px_live``, ``px_pr``
     - 4 x 8 + 7
     - pixel input register at the west edge, down the west passage, east
       along the pin channel
     - none
     - met2 down; met1, met3 along
     - repair
     - none
   * - ``al_``, ``cf_``, ``hold``
     - 28
     - solver and register copies, along the pin channel, one net a bit to
       all four lanes
     - none
     - met1, met3
     - repair
     - none
   * - ``sc_``
     - 4 x 26
     - lane north edges, along the pin channel to the solver
     - none
     - met1, met3
     - repair
     - none
   * - ``ftw_``
     - 4 x 33
     - through the lanes westward, out of lane 0's west edge to the
       collector in the west margin
     - none
     - met3 inside the lanes and across the channels
     - 3 kept a bit in each lane
     - slots 1 to 3
   * - ``fte_``
     - 4 x 32
     - through the lanes eastward, out of lane 3's east edge to the merge in
       the south-east region
     - none
     - met3 inside the lanes and across the channels
     - 3 kept a bit in each lane
     - slots 1 to 3
   * - ``hx_``
     - 3 x 18
     - lane to lane straight across each 19.3 um channel
     - none
     - met3
     - none
     - none

The fill from the fsr register to the template buffers and u_mr (160 bits)
and the line-buffer writes stay in the top and do not reach the lanes. The
fill crosses the die to u_tb3 in one cycle, inside the round trip.

2 Feedthroughs
==============

Slots rotate, so every lane has the same netlist. In ``ftw_``, slot 0 out is
the lane's own writeback and slot k in leaves as slot k + 1 out. In
``fte_`` the same holds eastward. Each feedthrough bit passes three kept
repeaters (``u_ftw_rep_east``, ``_mid``, ``_west`` and ``u_fte_rep_west``,
``_mid``, ``_east``), which the lane flow places in bands at the east edge,
the middle and the west edge at the height of their pins and marks
dont_touch. The floorplan check of the routed lane (run L9) finds all 585 of
them as sky130_fd_sc_hd__buf_4 in their bands, which lie at x = 9.7 to
12.4 um (west), 236.0 to 238.7 um (middle) and 459.5 to 462.8 um (east) in
the lane.

.. table:: Feedthrough nets at the top

   ==========  ===========  ===============  ===================  ===========
   Bus         Slot at end  Source           Lanes crossed        Destination
   ==========  ===========  ===============  ===================  ===========
   ftw\_       0            lane 0           none                 collector
   ftw\_       1            lane 1           lane 0               collector
   ftw\_       2            lane 2           lanes 1, 0           collector
   ftw\_       3            lane 3           lanes 2, 1, 0        collector
   fte\_       0            lane 3           none                 merge
   fte\_       1            lane 2           lane 3               merge
   fte\_       2            lane 1           lanes 2, 3           merge
   fte\_       3            lane 0           lanes 1, 2, 3        merge
   ==========  ===========  ===============  ===================  ===========

Every feedthrough net is budgeted in three segments. The source segment
runs from the clock edge at the source lane's register to its slot-0
output pin, each crossing from a lane's input pin to its output pin of the
next slot, and the destination segment from the last lane's output pin to
the top's register.

.. table:: Feedthrough segment budgets

   ===========================  ==========  ==================================
   Segment                      Budget      Basis
   ===========================  ==========  ==================================
   source                       2.5 ns      clock to output and the port buffer
   crossing, each               1.5 ns      three repeaters over 470 um (L2)
   destination, slot k          9.933 -     channel hop, wire, input logic
                                1.5·k ns
   setup uncertainty            0.4 ns      the specification's limit
   worst path (slot 3)          12.833 ns   2.5 + 3 x 1.5 + 5.433 + 0.4
   left of the 13.333 ns cycle  0.5 ns      margin
   ===========================  ==========  ==================================

The destination was first budgeted at 3.0 ns for the wire alone. The
routed top (run T3) showed every fte destination at 4.5 to 5.1 ns and the
ftw slot-0 destination at 3.4 ns, because the valid bits feed the merge's
queue fill logic and the collector's count before their first register.
The destination of slot k now takes what the cycle leaves after the
source and k crossings, less 0.5 ns.

The lane's constraints carry these budgets: slot k enters at 2.5 + 1.5·k ns
and leaves one crossing later. The project's flat timing script sets each
segment against its delay with extracted parasitics at all four positions
(section 4). Feedthrough List gives every feedthrough net with its own
segment delays from a flat run at the slow corner.

3 Crossing congestion
=====================

The trial global route of the placed top (run T1) gave the congestion below
over each crossing channel. Use is the share of the tracks left free by
obstructions, straps and layer adjustments that routed wires take;
overflow counts tracks over the adjusted capacity. The channels are found
from the placed macros by the report script.

.. table:: Crossing congestion, run T1 (trial global route)

   ===================  =====  ===  ======  ========
   Channel              Layer  Dir  Use %   Overflow
   ===================  =====  ===  ======  ========
   west passage         met2   V    65.3    15
   west passage         met4   V    43.2    2
   u_tb0 | u_tb1        met2   V    50.1    0
   u_tb1 | u_tb2        met2   V    86.5    13
   u_tb1 | u_tb2        met4   V    52.5    2
   u_tb2 | u_tb3        met2   V    47.3    0
   u_lb0 | u_mr         met2   V    41.6    0
   u_mr | u_lb1         met2   V    53.2    0
   pin channel          met1   H    40.8    385
   pin channel          met2   V    24.8    11
   pin channel          met3   H    41.1    53
   pin channel          met5   H    18.8    0
   lane channels        met3   H    35-38   0
   over the SRAMs       met5   H    2-53    0
   ===================  =====  ===  ======  ========

The die as a whole overflowed by 849 tracks (met1 644, met2 59, met3 109,
met4 6, met5 31). Most of it lies in the pin channel on met1, where the rails
and the adjustment block 59% of the tracks and the top's cells placed there
use the rest. The gap between u_tb1 and u_tb2 carries the median reference
and both line buffers' bytes for the two middle lanes and is the fullest
vertical crossing.

The final top (run T9) has a 171 um pin channel, a 122 um gap between the
tiers, a 120 um west passage and 60 um between the template buffers. Its
rows are kept 15 um clear of every macro's pin edge and cut in a 25 um
square at u_tb0's north-west corner (run record T6), and its met1 and met2
reserves are 0.30 (run record T2). Its global route has no overflow on any
layer of any crossing, and the gap between u_tb1 and u_tb2 is still the
fullest, at 78.9% of its free met2 tracks. Crossing Congestion gives the
tracks, use and overflow of every crossing by layer for that route,
generated from the route's own crossing report.

4 Segment timing
================

The project's flat timing script links both levels' netlists with their
extracted parasitics and sets every feedthrough segment against its budget.
On the final top (run T9 with lane L9) all 28 segments of the slots' worst
paths and all 260 feedthrough nets are within budget at the slow corner. The
crossings leave 0.37 to 0.46 ns of their 1.5 ns, the least (0.366 ns) at
lane 2 in ftw slot 3. The tightest destinations are fte slot 3's, with
0.832 ns left, and fte slot 2's, with 0.866 ns left.
