.. ===========================================================================
.. integration.rst  Notes for integrating the comparator into the chip
.. ===========================================================================

=================
Integration Notes
=================

1 Block
=======

``gtc_top`` is one hard block of 3,471.16 x 1,735.36 um in sky130
(sky130_fd_sc_hd). It holds four placements of the hardened lane
partition ``gtc_lane`` and seven 512x32 SRAMs (sky130_sram_2kbyte_1rw1r_32x512_8),
routes on met1 to met5 and is reached only at its edge pins. The
instances are placed as in the table below (floorplan of run T9), with
coordinates of each outline's lower-left corner in the top's frame. Each
lane is 471.96 x 470.56 um and each SRAM 683.10 x 416.54 um.

.. table:: Macro placement

   ========  ============  ======  =========  =========
   Instance  Cell          Orient  x (um)     y (um)
   ========  ============  ======  =========  =========
   u_lane0   gtc_lane      R0        609.04      5.44
   u_lane1   gtc_lane      R0       1100.32      5.44
   u_lane2   gtc_lane      R0       1591.60      5.44
   u_lane3   gtc_lane      R0       2082.88      5.44
   u_tb0     SRAM          R180      125.58    646.86
   u_tb1     SRAM          R180      868.94    646.86
   u_tb2     SRAM          MX       1612.30    646.86
   u_tb3     SRAM          MX       2355.66    646.86
   u_lb0     SRAM          MX        497.72   1185.06
   u_mr      SRAM          MX       1241.08   1185.06
   u_lb1     SRAM          MX       1984.44   1185.06
   ========  ============  ======  =========  =========

The lanes sit on the core's south edge in band order with channels of
19.32 um. The template buffers u_tb0 to u_tb3 form the tier above them,
each mirrored so that its read port lies nearer its own lane, and the
line buffers and the median reference form the shared tier above them.

The block comes in two speed grades of one function, which share the
die, the ports, the pins and the supply pins. The table gives the release
to use at each core clock.

.. table:: Speed grades

   =========  =========  =======  ==========  =============
   clk        Period     Release  ID          Hand-off
   =========  =========  =======  ==========  =============
   75 MHz     13.333 ns  2.2      0x47544322  handoff-2.2
   83.33 MHz  12.0 ns    3.1      0x47544331  handoff
   =========  =========  =======  ==========  =============

Releases 2.2 and 3.1 replace releases 2.1 and 3.0. They keep the clk
domain's configuration whole when ``presetn`` is asserted alone
(specification, sections 9.1 and 9.2), and they change only the metal
layers of 2.1's and 3.0's tops, so the die, pins, placement and lane of
each are its start's. What sections 3 to 5 say of releases 2.1 and 3.0
holds for 2.2 and 3.1 as well.

Release 3.1 is a drop-in for release 2.0's top, and so for 2.1's and
2.2's. Its die, its ports, the layer and place of every pin, the order of
the pins along each edge and the supply pins are those of release 2.0's
routed top. Release 3.0's floorplan, which 3.1 keeps, fixes 2.0's die and
puts 2.0's pins back from 2.0's pin report, and sign-off's frozen check
holds the ports, pins, pin order and outline to that top. Inside the die,
the lanes (472.88 x 473.28 um, run F2) and the SRAMs are placed afresh
with wider gaps between the tiers, so the placement table above does not
apply to releases 3.0 and 3.1. The constraints and sign-off of release
3.1 are at 12.0 ns only, and a parent at 75 MHz takes release 2.2.

2 Hand-off views
================

``make handoff`` writes the views of release 3.1 to ``build/handoff``,
and ``make handoff-3.0``, ``handoff-2.2``, ``handoff-2.1``,
``handoff-2.0``, ``handoff-1.2``, ``handoff-1.1`` and ``handoff-1.0``
those of the earlier releases to ``build/handoff_3.0``,
``build/handoff_2.2``, ``build/handoff_2.1``, ``build/handoff_2.0``,
``build/handoff_1.2``, ``build/handoff_1.1`` and ``build/handoff_1.0``.
Releases 3.1 and 2.2 are releases 3.0 and 2.1 with the top changed on
metal alone (``9_hold`` in build/hold_3.1 and ``10_hold`` in
build/hold_2.2). Their cells, placement, ports, pins, outlines and lanes
are their starts', so the top's abstract and the lane's views are the
start's, and the top's netlist, DEF, parasitics, timing views and GDS
are new. Release 3.0 is both
levels of build/base_3, laid out afresh at 12.0 ns on release 2.0's die
and pins, so every file of it is new, the constraints of the 83.33 MHz
grade among them. Release 2.1 is release 2.0's lane with release 2.0's
top changed on metal alone (``9_throttle`` in build/throttle). Its
cells, placement, ports, pins, outline and lane are release 2.0's, so
its abstract and the lane's views are 2.0's, and its netlist, DEF,
parasitics, timing views and GDS are new. Release 2.0 is both levels
of build/base_2, laid out afresh on release 1.0's outlines and pins with
spare cells. Its lane abstract equals release 1.0's but for the pins' antenna figures, and its
netlist, timing views, parasitics and GDS are new at both levels.
Release 1.2 is release 1.1's top (``9_frame_number``, the frame-number
ECO of release 1.0's ``8_eco``) as it is, with the lane of the
variance-floor ECO (``8_variance_floor``, the change of the defect test
in specification, section 4.3). The lane's abstract is byte for byte
release 1.0's, and the top's ports, pins, outline, netlist, DEF and
budgets are release 1.1's. The lane's layout, netlist, timing views and
parasitics change, and with them the top's merged GDS and timing views.
Releases 1.0 and 1.1 differ only in bits 15:0 of ``dr_data`` (interface,
section 2).

Each release is written by a target of its own, as listed below. A target
rebuilds any stage whose inputs have changed first, and hands over only
databases that passed their final checks. For release 1.2 these are the
lane stage's checks in both modes, the comparison of its LEF with release
1.0's, the top's checks and antenna check, and the comparison of release
1.1's DEF and GDS with the hashes of its release run (run R2). For
release 2.1 they are the 2.0 lane's final checks, the stage's list of
unchanged cells, its checks and antenna check, and the comparison of
release 2.0's databases with the hashes of run R5. For releases 2.2 and
3.1 they are the lane's final checks, the stage's list of unchanged
cells, its checks and antenna check, and the comparison of release 2.1's
or 3.0's databases with the hashes of their release runs. For release
3.0 they are the lane's final checks and the top's final checks and
antenna check. Its target also fails while either level is being laid out again,
or while a final database is newer than the check that passed it. None
of the files is committed.

.. table:: Hand-off targets

   ===========  =================  ======================  ===================================
   Target       Folder             Lane                    Top
   ===========  =================  ======================  ===================================
   handoff      build/handoff      3.0's ``7_final``       ``9_hold`` (3.0's top on metal)
   handoff-3.0  build/handoff_3.0  3.0's ``7_final``       3.0's ``8_eco``
   handoff-2.2  build/handoff_2.2  2.0's ``7_final``       ``10_hold`` (2.1's top on metal)
   handoff-2.1  build/handoff_2.1  2.0's ``7_final``       ``9_throttle`` (2.0's top on metal)
   handoff-2.0  build/handoff_2.0  2.0's ``7_final``       2.0's ``8_eco``
   handoff-1.2  build/handoff_1.2  ``8_variance_floor``    ``9_frame_number``, GDS merged with
                                                           the variance-floor lane
   handoff-1.1  build/handoff_1.1  ``7_final``             ``9_frame_number``
   handoff-1.0  build/handoff_1.0  ``7_final``             ``8_eco``
   ===========  =================  ======================  ===================================

The files of the top are listed below. The folder ``gtc_lane`` beside
``gtc_top`` holds the same set for the lane (``gtc_lane.*``), for flat
timing or a rebuild of the top.

.. table:: Hand-off files of the top

   ==============================  ==========================================
   File                            Content
   ==============================  ==========================================
   gtc_top.gds                     layout with the lanes' and SRAMs' layouts
                                   merged
   gtc_top.lef                     abstract, every layer blocked over the die
   gtc_top.v                       final netlist, lanes and SRAMs as
                                   instances, no fill cells
   gtc_top_ss_100C_1v60.lib        timing view, slow corner
   gtc_top_tt_025C_1v80.lib        timing view, typical corner
   gtc_top_ff_n40C_1v95.lib        timing view, fast corner
   gtc_top_ss_100C_1v60.spef       parasitics, largest RC
   gtc_top_tt_025C_1v80.spef       parasitics, nominal RC
   gtc_top_ff_n40C_1v95.spef       parasitics, smallest RC
   gtc_top_func.sdc                constraints, functional mode
   gtc_top_shift.sdc               constraints, scan shift mode
   gtc_top_ports.sdc               margins, budgets and crossings, sourced
                                   by both modes
   ==============================  ==========================================

``MANIFEST.txt`` in each folder lists every file with its size, its
sha256, the file it was copied or written from and the input stamp of the
stage that wrote that file. It names the sign-off runs of the release
(``gtc_lane_base_3`` and ``gtc_top_base_3_hold`` for 3.1,
``gtc_lane_base_3`` and ``gtc_top_base_3`` for 3.0, ``gtc_lane_base_2``
and ``gtc_top_hold`` for 2.2,
``gtc_lane_variance_floor`` and ``gtc_top_variance_floor`` for 1.2, and
for 1.1 and 1.0 the three runs of run R2, ``gtc_lane``, ``gtc_top`` and
``gtc_top_frame_number``) with the verdict of each, or says that the run
has no report in ``build/signoff``. Where a named run read the same file,
the file's entry gives that run's verdict. The manifest also gives the
commit and whether the working tree was clean. A missing or empty input,
a copy that differs from its source, an unreadable sign-off report or a
file that no entry names fails the target, and a run that stops leaves
no manifest.

The top's LEF and timing views are written by the target from the
release's top DEF (``9_hold.def`` for 3.1, ``8_eco.def`` for 3.0, 2.0
and 1.0, ``10_hold.def`` for 2.2, ``9_throttle.def`` for 2.1 and
``9_frame_number.def`` for 1.2 and 1.1).
Each timing view is written in a session of its own, on the parasitics
of its corner and with the lanes' views of the same corner, which for
1.2 are those of the variance-floor lane. They follow the functional
constraints of the release's grade without the driving cell of the
inputs, so the parent counts its own drivers. The SRAM has a typical
view only, so its delays take the constraints' 10% derate at every
corner. Exceptions given
with ``-to`` (the bounds and false hold paths between pclk and clk) are
left out of the views, so the views may be tighter than the block. The
parasitics of the top are extracted by OpenROAD from the same DEF, as
the flow's finish and repair round read them. Those of the lane are the
ones its timing views were written with. Because the lane's abstract is
unchanged, release 1.2's top LEF and SPEF equal release 1.1's. The
extraction writes the time of its run into the header line ``*DATE`` of
each SPEF, so a SPEF written again differs from an earlier one in that
line.

Note that the port constraints source the sign-off command's SDC helper
(``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, which names the
register nearest the mean clock arrival as the reference of every port
delay. A parent that times the block from its netlist and SPEF needs the
helper, or must state that reference itself.

3 Connections
=============

3.1 Pins
--------

The pins are grouped by edge, on met3 at the west and east edges and on
met2 at the north and south edges. The writeback, the template fetch
and the pixel stream lie on the west edge from south to north, the
defect records on the east edge beside the lane row, the APB interface
with ``pclk`` and ``presetn`` on the south edge east of the lane row, and
``clk`` at the middle of the north edge with ``rst_n``, ``scan_en``,
``test_mode`` and ``scan_in`` west of it and ``scan_out`` east of it.

3.2 Clocks
----------

``clk`` (75 MHz) and ``pclk`` (25 MHz) are asynchronous to each other,
and each has a tree of its own. The port budgets count from the mean
clock arrival at the block's port registers, so the parent's clock
source meets them at the clock pin with the block's insertion delay
already accounted for. The mean arrivals below were measured by the
clocks check of sign-off run T9, and the timing views carry the clock tree
delays of each corner.

.. table:: Mean clock arrival at the registers (sign-off run T9)

   =====  ===========  ===========  ===========
   Clock  ss (ns)      tt (ns)      ff (ns)
   =====  ===========  ===========  ===========
   clk    6.36         3.58         2.39
   pclk   1.73         0.94         0.63
   =====  ===========  ===========  ===========

The same check found the clk port registers within 0.252 ns of the mean
at ss (limit 0.5 ns) and the pclk port registers within 0.049 ns (limit
1.2 ns).

In release 3.0 ``clk`` runs at 83.33 MHz, and ``pclk`` and the shift
clock keep 25 MHz. Its tree is new, so its mean arrivals differ. Those of
its signed-off top, from the clocks check of sign-off run F15, are
listed below. The registers on the ports of clk stand
within 0.221 ns of the mean at ss and 0.090 ns at ff.

.. table:: Mean clock arrival at the registers, release 3.0 (sign-off run F15)

   =====  ===========  ===========  ===========
   Clock  ss (ns)      tt (ns)      ff (ns)
   =====  ===========  ===========  ===========
   clk    5.29         2.96         1.98
   pclk   1.94         1.06         0.70
   =====  ===========  ===========  ===========

3.3 Port budgets
----------------

The budgets below are the input and output delays of the constraints,
counted from the mean arrival of the clock named.

.. table:: Port budgets at the parent

   ========================  ======  ===========  ==============================
   Ports                     Clock   Budget (ns)  Note
   ========================  ======  ===========  ==============================
   pix_*                     clk     5.3          input and output delay
   fsr_*, fsw_*              clk     8.7          the controller registers after
                                                  ECC
   dr_*                      clk     6.0          input and output delay
   apb_*                     pclk    18.0         input and output delay
   test_mode, scan_in/out    clk     6.667        scan chain 19 on pclk
   rst_n, presetn, scan_en   none    6.666        from the pin, no clock latency
   all ports, shift          both    16.0         scan shift at 25 MHz
   ========================  ======  ===========  ==============================

In shift mode the bound of ``rst_n``, ``presetn`` and ``scan_en`` is the
core period (13.333 ns). Every output drives 15 fF in the constraints.

Release 3.0 keeps the chip's external delays in ns, so its budgets are
those above except for the ones that follow the core period, which are
listed below. The 8.7 ns of the frame-store ports thus leave 3.3 ns
inside the block at 12.0 ns, against 4.63 ns at 75 MHz.

.. table:: Port budgets that change in release 3.0

   ================================  ===========  ===========
   Ports                             2.1 (ns)     3.0 (ns)
   ================================  ===========  ===========
   test_mode, scan_in/out            6.667        6.0
   rst_n, presetn, scan_en           6.666        6.0
   rst_n, presetn, scan_en, shift    13.333       12.0
   ================================  ===========  ===========

3.4 Lane port budget margins
----------------------------

Inside the block, every lane port has a latest and an earliest time,
counted from the mean clock arrival at the lane's own registers. The
latest time of an input bus is the larger of its first budget and its
worst arrival over the four positions plus 0.5 ns. The margin is kept
because a rebuild of the top, before the top was repaired against the
budgets, moved px_lb\_ at lane 0 by 1.4 ns (9.57 ns on the top of run T2,
11.00 ns in run T4). From run T5 on, the top's flow sets every lane input
budget as a maximum delay before each timing repair, and from run T9 the
lanes' feedthrough arcs take their budgets as well. Two buses keep other
latest times. px_lb\_ stayed at 10.1 ns, and the top's route was repaired
to meet it instead. scan_out was widened to 10.5 ns in run L8. The
feedthrough slots keep the latest times of their segment budgets (Bus
Plan, section 2).

The earliest time of an input is its earliest arrival at the fast corner
over the four positions, taken from flat timing of run T4, less 0.1 ns.
This keeps the lane's hold repair from padding inputs that the top
delivers well after the clock edge. px_mr takes the earliest time of
px_lb\_ (0.45 ns) rather than its own 7.1 ns, because sign-off lets a
named port entry only tighten the default entry.

Release 3.0's lane budgets are those of specification, section 13.4.
Flat timing of its signed-off top found every bus inside its budget at
every position, the tightest ``px_lb_`` at u_lane0 with 9.138 ns of
9.43 ns (run F15).

The smallest margins that flat timing of run T9 with lane L9 measured are
listed below. Port Budgets, section 1, gives every bus at every position.

.. table:: Smallest lane budget margins (flat timing, run T9 with lane L9)

   =================  ========  ===========  ===========  ====  ===========
   Bus                Time      Budget (ns)  Figure (ns)  Lane  Margin (ns)
   =================  ========  ===========  ===========  ====  ===========
   px_lb\_            latest    10.100       9.826        0     0.274
   px_mr              latest    10.000       9.553        3     0.447
   ftw_in slot 0      latest    2.500        1.755        1     0.745
   px_lb\_            earliest  0.450        0.479        1     0.029
   fte_in slot 1      earliest  0.400        0.443        2     0.043
   scan_in            earliest  0.200        0.245        2     0.045
   =================  ========  ===========  ===========  ====  ===========

3.5 Supplies
------------

The supply nets are VPWR and VGND. The top's grid has met4 straps of
1.6 um and met5 straps of 5.52 um, both at a pitch of 55.2 um, and the
met5 straps run east to west over the lanes and the SRAMs out to the die
edges. The supply pins are the met5 strap ends at the west and east
edges, 31 for each net on each edge, and the parent's grid must join
all of them, because sign-off fed the static drop analysis at every
strap end (worst drop 0.378% on VPWR and 0.350% on VGND, run T9).
Inside the block the lanes' supply pins are their met4 straps, and the
SRAMs' ``vccd1`` and ``vssd1`` are joined to VPWR and VGND and reached
from the met5 straps through macro grids.

Sign-off gives the block 115.5 mW at the typical corner in the bench's
workload run, its lanes and SRAMs included (runs T9 and R2, in both
releases). That figure counts each SRAM at 10.18 mW, because sign-off
adds the 6 mW per SRAM that the analysis is set to use to the 4.18 mW
that the SRAM's Liberty view gives. With each SRAM at 6 mW the block
draws 86.2 mW in release 1.0 and 86.3 mW in release 1.1 (run R2,
specification, section 11). The drop analysis draws the same
10.18 mW per SRAM, so the drops above are upper bounds. All these figures
rest on the SRAM's Liberty view and are estimates.

Release 3.0 has release 2.0's supply pins, and its sign-off feeds the
drop analysis at the same strap ends. Sign-off gives the block
125.5 mW at the typical corner in the workload run, its lanes and SRAMs
included, and a worst static drop of 0.40% with each SRAM counted at
6.67 mW (run F15, specification 13.5). These figures are estimates on the same grounds.

4 Frame-store controller
========================

The frame store streams template rows in the order the block consumes
them, with no address. ``fsr_restart`` is a one-cycle pulse that the
block raises before the first fetch of every frame, the first frame
after a reset of the clk domain included, and only once every fetched
beat has been written back. On that pulse the frame store must drop any
beat that it offers and any writeback that it still expects, and start
again from column 0 of template row 0. ``fsr_ready`` is low in the
restart cycle and in the cycle after it. A writeback trails its fetch by
11 to 14 cycles while ``fsw_ready`` is high. Each cycle in which
``fsw_valid`` is high and ``fsw_ready`` low adds at most one cycle to the
round trip of every column fetched no more than one cycle after it and
written back later (specification, section 6).

In release 3.0 the frame-store pins meet only registers at the block's
west edge, and the rules above hold with the changes below
(specification, section 13). The round trip stays 11 to 14 cycles.

The block counts a fetched beat one cycle after its handshake. It forms
the next ``fsr_ready`` before it knows whether a beat was taken in the
current cycle, and counts every cycle with ``fsr_ready`` high as a beat
taken. A cycle in which ``fsr_ready`` is high and ``fsr_valid`` is low
can therefore be followed by a cycle in which ``fsr_ready`` is low. With
a beat offered in every cycle, one beat is taken a cycle once the fetch
has started, as in release 2.1, and the block keeps four pixels a cycle.

The frame store must hold ``fsr_valid`` high, with its beat unchanged,
until the beat is taken, as the valid and ready rule of the ports says
(interface, section 1). A source that withdraws beats can fall into step
with the one-cycle drops of ``fsr_ready`` and be taken far less often.

A writeback stall reaches the lanes one cycle later than in release 2.1.
When ``fsw_valid`` is high and ``fsw_ready`` low in cycle t, the block
issues no column in cycle t + 2, and the lanes freeze from cycle t + 3
for as many cycles as ``fsw_ready`` was low while ``fsw_valid`` was high.
The block holds the beat on ``fsw_data`` and up to three beats behind
it, so once ``fsw_ready`` rises after a stall, up to four held beats
follow back to back, one more than in release 2.1. No beat is lost or
reordered. The rule above for the round trip after a stall holds for
every column fetched no more than two cycles after the stall
(specification, section 13.2).

5 Reset and test
================

``rst_n`` and ``presetn`` may be asserted asynchronously and alone. After
``rst_n`` is released, the block accepts no pixel or template beat until
it has reloaded its configuration from the registers, and the next stream
must begin with ``pix_sof``. In releases 2.2 and 3.1, while ``presetn``
alone is asserted, the clk domain keeps the configuration that it last
received whole, and it takes the register defaults through the first
transfer after the release (specification, sections 9.1 and 9.2).

Every flip-flop is a scan flip-flop, stitched by location into twenty
chains as listed below. Shift mode holds ``scan_en`` and ``test_mode``
high, shifts at 25 MHz on both clocks, and ``test_mode`` takes the resets
past their synchronizers. ``scan_en`` is also the test enable of every
clock gate. Outside shift, a ``scan_out`` bit shows the last flip-flop of
its chain and has no defined value.

.. table:: Scan chains

   ==============  ============================  ======  ===========================
   Bits            Chains                        Clock   Flip-flops a chain
   ==============  ============================  ======  ===========================
   4·i to 4·i + 3  lane i (i = 0 to 3), four     clk     453, 462, 453, 454
   16 to 18        top, three                    clk     1,110, 1,111, 1,159
   19              top, one                      pclk    176
   ==============  ============================  ======  ===========================

The table gives release 1.2. The frame-number ECO of release 1.1 added 48
flip-flops to chain 18 (1,111 in 1.0), and the variance-floor ECO of
release 1.2 added eight to chain 4·i + 1 of every lane (454 in 1.0 and
1.1). Chain 18 sets the shift length in releases 1.1 and 1.2.

Release 2.0 is stitched afresh with its spare flops in the chains: each
lane's four chains hold 459, 460, 460 and 460 flip-flops, the top's three
clk chains 1,148 each and its pclk chain 192 (run B4). Chains 16 to 18
set the shift length. A spare flop shifts like any other and holds 0 in
function, since its D is tied low.

Release 2.1 keeps release 2.0's chains. The four spare flops that it
uses (two in chain 18, two in chain 19) keep their scan inputs and shift
as before, and in function they hold the throttle flag, the status
word's bit 75 on each side of its synchronizer and STATUS bit 17's read
register.

Release 3.0 is stitched afresh by release 2.0's scan stage into the same
twenty chains on the same pins. Each lane's four
chains hold 459, 460, 460 and 460 flip-flops (run F2), the top's three
clk chains 1,194, 1,195 and 1,195 and its pclk chain 186 (runs F11 and
F15, whose ECO stage changed no flip-flop).

Releases 2.2 and 3.1 keep the chains of releases 2.1 and 3.0. The spares
that they use are gates and a tie, and no flip-flop or scan connection
changes (run H2).

6 Verification status
=====================

The manifest shows by hash which hand-off files a sign-off run read.
The results below are those of the final runs, L9 for the lane and T9 for
the top. The lane's whole sign-off run (L9) gives SIGNOFF PASS with 28
checks passed. The top's whole run (T9) passes 29 checks, DRC and LVS of
the merged GDS among them. Its electrical check failed on one item only,
the pending row of run T4's two slews, because nothing failed under that
row any more. The other 19 electrical items pass, with a worst slew of
0.711 ns at ss against 1.0 ns. The row was then removed, and
signoff/pending with it. The release run (run R1), from a clean checkout
at commit 1cbe5d2, rebuilt both levels to the same DEF and GDS files and
gave SIGNOFF PASS at both levels (28 checks for the lane, 30 for the top),
and every own check passed.

Release 1.1's top has a sign-off configuration of its own, which holds
the same limits and adds a frozen check against release 1.0's top. Its
release run (run R2, commit b6c712d, ``--release``) gave SIGNOFF PASS
with 32 checks, and SIGNOFF PASS for the lane (29) and release 1.0's top
(31), on databases that equal those of runs E6, L9 and T9. Its flat
timing with the lanes meets setup by 0.101 ns at ss and hold by 0.052 ns
at ff, with every budget and feedthrough segment met.

Release 1.2's lane has a sign-off configuration of its own with a frozen
check against release 1.0's lane, and release 1.2's top one that reads
release 1.1's top DEF with the new lane's views and GDS, and holds it to
release 1.0's top with the frame-number ECO's frozen table. Release 1.2
is signed off: its release run (run R4, commit 7b54615, ``--release``)
gave SIGNOFF PASS for the variance-floor lane (30 checks) and top (32
checks), and again for 1.0's lane and top and 1.1's top. The earlier
release run R3 had left the top open, since its frozen start was the
top's own final layout. Its flat timing with the new lane equals 1.1's
(setup 0.101 ns, hold 0.052 ns). The figures below are release 1.0's.

Flat timing across both levels (run T9 with lane L9) meets setup by
0.101 ns at ss and hold by 0.091 ns at ff. No lane port budget is broken
at any of the four positions, and all 260 feedthrough nets and all 28 slot
segments are within their budgets. All 20 chains shifted in the
project's scan shift simulation of both levels (runs L9 and T9).

Release 3.0 is signed off: its release run (run R8, commit ba17265,
``--release``) gave SIGNOFF PASS for gtc_lane_base_3 with 30 checks, its
outline goal among them, and for gtc_top_base_3 with 32, the frozen
check against release 2.0's routed top among them, with setup +0.104 ns
at ss and hold +0.105 ns at ff, on databases equal byte for byte to runs
F2 and F15. All 15 of its own checks passed in that run. Release run R9
(commit c4bba7a) repeated it after the tests for 3.0's surviving mutants
were added, on the same bytes with the same figures, and all 18 own
checks of 3.0 passed there.

Releases 2.2 and 3.1 are signed off by the sign-off runs of run H2, made
with ``--record`` at commit d545d7a. gtc_top_hold (2.2) gave SIGNOFF
PASS with 31 checks, setup +0.701 ns at ss and hold +0.114 ns at ff, and
gtc_top_base_3_hold (3.1) SIGNOFF PASS with 31, setup +0.103 ns and hold
+0.105 ns. Each frozen check against the start's routed top passed with
no cell added, removed, moved or resized, and gtc_lane_base_2 and
gtc_lane_base_3 gave SIGNOFF PASS with 30 checks. Flat timing across
both levels meets setup by 0.028 ns and hold by 0.099 ns for 2.2, and by
0.144 ns and 0.081 ns for 3.1, with no lane port budget broken and every
feedthrough net and segment within budget. All 10 own checks of each
release passed, the configuration crossing check among them
(Verification, section 10). Run H3 judged both tops again with
``--release``, and both gave SIGNOFF PASS with 32 checks. Release run
R10, from a clean checkout of commit 8e7b391 with build/ empty, rebuilt
every release, 2.2 and 3.1 byte for byte as H2, and gave SIGNOFF PASS
with ``--release`` for all twelve configurations. Its own checks had not
all run when the session ended (run record of R10).

The following were not checked:

- The top's LEF, timing views and SPEF from ``make handoff`` were read by
  no sign-off run. The LEF was compared with the DEF only for its pin
  count (524), and the timing views were not compared with flat timing.
- The timing views cover the functional mode only. Shift mode is timed
  from the netlist and SPEF with ``gtc_top_shift.sdc``.
- The hand-off folders of release 1.0 were written by ``make handoff``
  in the release run's checkout, whose only local changes were the two
  pictures that the build redraws. Those of release 1.1 (then ``make
  handoff``) and release 1.0 again (``make handoff-1.0``) were written in
  run R2's checkout, whose only local change was the top's picture.
- Release 1.2's folder and those of 1.1 and 1.0 were written at commit
  06b3d5f in the working checkout, whose build held run R2's databases
  (``make check-release-1.1`` passed). Of the 24 files of 1.1 and of 1.0,
  21 equal run R2's by sha256, and the three top SPEFs differ from run
  R2's in the ``*DATE`` line alone. No sign-off run of
  ``gtc_lane_variance_floor`` or ``gtc_top_variance_floor`` was in
  ``build/signoff`` at that time, so release 1.2's manifest names none
  as passed, and the working checkout's ``gtc_top`` run had no report. Written again
  at commit 250963d from a clean tree, release 1.2's folder held the same
  24 files, and its manifest gave the lane's run as PASS and the top's as
  FAIL (its frozen check alone, which the command refuses for release
  1.1's DEF). Neither was a release run. Run R3 wrote all three folders
  again in its clean checkout at commit c011251 (``make handoff
  handoff-1.1 handoff-1.0``, 217 s), whose only local change was the
  top's picture; release 1.2's manifest gives the lane's release run as
  PASS and the top's as FAIL on that item. Run R4 wrote them again in
  its clean checkout at commit 7b54615 (2 minutes), whose only local
  change was the top's picture, and release 1.2's manifest gives both of
  its release runs as PASS.
- Run R5 wrote release 2.0's folder (``make handoff``) and those of
  releases 1.2, 1.1 and 1.0 in its clean checkout at commit f46af0d (3
  minutes), whose only local change was the 1.0 top's picture. Release
  2.0's manifest gives both of its sign-off runs as PASS, release runs.
- Run R7 wrote release 2.1's folder (``make handoff``) and those of
  releases 2.0, 1.2, 1.1 and 1.0 in its clean checkout at commit f2d4986
  (4 minutes), whose only local change was the 1.0 top's picture.
  Release 2.1's manifest gives gtc_lane_base_2 and gtc_top_throttle as
  PASS, release runs, and release 2.0's manifest gives its own two runs
  as PASS, release runs.
- Run R8 wrote release 3.0's folder (``make handoff``) and those of
  releases 2.1, 2.0, 1.2, 1.1 and 1.0 in its clean checkout at commit
  ba17265 (3 minutes), whose only local change was the 1.0 top's
  picture. Release 3.0's manifest gives gtc_lane_base_3 and
  gtc_top_base_3 as PASS, release runs. No sign-off run has read 3.0's
  LEF, timing views or SPEF.
- The hand-off folders of releases 2.2 and 3.1 were not written in run
  H2, and no sign-off run has read their LEF, timing views or SPEF.
- No parent design has instantiated the block, so the edge connections
  of the supplies and the pins are checked only by the block's own DRC,
  LVS and drop analysis.
