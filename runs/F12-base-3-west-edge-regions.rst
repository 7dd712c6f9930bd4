.. ===========================================================================
.. F12-base-3-west-edge-regions.rst  Trials on the top's frame-store miss
.. ===========================================================================

=====================================================
F12 and F13: West-Edge Regions for the Port Registers
=====================================================

F12 to F14 were three trials on the setup miss that sign-off found in
run F11, each in a scratch build folder from the frozen RTL and F11's
settings. None was kept, and the committed stage scripts are F11's.

F11's worst path starts at fsr_data[125], whose pin lies on the west
edge at y = 1,035 um, beside the template tier's first SRAM, and ends at
``u_template_fill.write_data[125]``, which the placer put about 840 um
east of the pin, near the template buffers' write ports that the beat
register feeds. Three hold cells and three repair buffers lie on the
wire between them. Across all 161 of the fill's west-edge registers,
the placement runs from x = 105 um to x = 1,672 um, with a mean of
817 um. The registers are west-edge registers in the RTL, but the
layout did not keep them there.

.. table:: Trials with placement regions at the west edge

   ====  =====================================================  ===========  ==========  ========
   Run   Regions, each 150 um deep beside its pins               Placed WNS   Tree WNS    Overflow
   ====  =====================================================  ===========  ==========  ========
   F11   none                                                    +0.432       +0.034      0
   F12   fill's 161 registers (x 5.5 to 120.6 um)                +0.114       -0.145      4
   F13   fill's 161 and the collector's 134 registers            +0.519       +0.155      16
   F14   fill's registers south or north of u_tb0, by pin        -1.975       -0.088      1
   ====  =====================================================  ===========  ==========  ========

At the clock-tree stage F13 led F11 by 0.12 ns, and its
worst paths no longer ran from fsr_data or fsw_ready. Both trials,
however, overflowed global routing in the west passage between the die's
edge and the template tier (x 0 to 125 um). The beat register's 160
outputs, with the ``fsr_`` pins' wires and two clock leaves, run vertically
there to get round the first SRAM. F12 and F13 stopped at global
routing.

F14 kept the passage free: each register went to a region at the west
edge just south or just north of u_tb0, on the side nearer its own pin
(72 south, 89 north). The pins of the tier's middle rows were then up to
220 um from their registers, placement missed by 1.975 ns before repair,
the clock-tree stage by 0.088 ns, and global routing still overflowed by
one track at the SRAM's north-west corner.

The miss therefore belongs to the floorplan more than to the RTL: release
2.0's pin plan puts the ``fsr_`` pins beside the template tier's first SRAM,
so a west-edge register either crowds the passage or stands far from
its pins. This is where closure starts, in the issue that follows the
RTL freeze. The candidates are a region outside the passage, north or
south of the SRAM, at the ends of the pin column; hold delay on these
inputs that matches the routed clock; or both.
