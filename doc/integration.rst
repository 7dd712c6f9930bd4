.. ===========================================================================
.. integration.rst  Notes for integrating the comparator into the chip
.. ===========================================================================

=================
Integration Notes
=================

1 Hand-off views
================

The block is handed over as the views below, all built by make from the
repository. None of them is committed.

.. table:: Hand-off views

   ===========================  ==============================================
   View                         File
   ===========================  ==============================================
   top GDS, lanes merged        build/gtc_top/views/gtc_top.gds
   top netlist                  build/gtc_top/8_eco.v
   top DEF                      build/gtc_top/8_eco.def
   top constraints              constraints/gtc_top_func.sdc, _shift.sdc
   lane GDS                     build/gtc_lane/views/gtc_lane.gds
   lane abstract                build/gtc_lane/views/gtc_lane.lef
   lane timing views            build/gtc_lane/views/gtc_lane_CORNER.lib
   lane parasitics              build/gtc_lane/views/gtc_lane_CORNER.spef
   lane netlist                 build/gtc_lane/7_final.v
   ===========================  ==============================================

The lane's timing views are written one corner a session from constraints
without driving cells, so a parent times its own drivers at the lane's
pins.

2 Connections
=============

The block routes on met1 to met5 and uses met5 for its own straps, so a
parent connects to it only at its edges. The supply pins VPWR and VGND are
the met5 strap ends at the die edges, and the parent's grid must join them
there. The pins are grouped by edge: the pixel stream and the frame-store
link on the west, the defect records on the east, the APB interface with
pclk and presetn on the south, and clk, rst_n and the scan ports on the
north.

``clk`` and ``pclk`` are asynchronous to each other. The port budgets count
from the mean clock arrival at the block's port registers, so the parent's
clock source meets them at the clock pin with the block's insertion delay
already accounted for.

.. table:: Port budgets at the parent

   ================  ======  ===========  ==================================
   Ports             Clock   Budget (ns)  Note
   ================  ======  ===========  ==================================
   pix_*             clk     5.3          input and output delay
   fsr_*, fsw_*      clk     8.7          the controller registers after ECC
   dr_*              clk     6.0          input and output delay
   apb_*             pclk    18.0         input and output delay
   other ports       clk     6.667        scan and test pins, resets
   all ports, shift  all     16.0         scan shift at 25 MHz
   ================  ======  ===========  ==================================

3 Frame-store controller
========================

The frame store streams template rows in the order the block consumes them,
with no address. It must return to column 0 of template row 0 on every
``fsr_restart`` pulse, and drop any beat it offers and any writeback it
still expects at that moment. The block raises ``fsr_restart`` before the
first fetch of each frame and after each reset of the clk domain, and only
when every fetched beat has been written back. A writeback trails its fetch
by 11 to 14 cycles while ``fsw_ready`` is high.

4 Reset and test
================

``rst_n`` and ``presetn`` may be asserted asynchronously and alone. After
``rst_n`` is released, the block accepts no pixel or template beat until it
has reloaded its configuration from the registers, and the next stream must
begin with ``pix_sof``. Scan uses twenty chains: four in each lane on
``scan_in[15:0]`` and ``scan_out[15:0]``, three clk chains of the top on bit
16 to 18 and one pclk chain on bit 19. ``test_mode`` bypasses the reset
synchronizers and ``scan_en`` is also the test enable of every clock gate.
