.. ===========================================================================
.. H2-hold-stages.rst  Held launch gates on the tops of 2.1 and 3.0
.. ===========================================================================

================================================
H2: Held Launch Gates on the Tops of 2.1 and 3.0
================================================

H2 is the candidate top of releases 2.2 and 3.1. In releases 2.1 and 3.0
a ``presetn`` asserted alone cleared the configuration crossing's
request and acknowledge synchronizer at once, which opened the launch
gate, and the next pclk edge reloaded ``held_word`` with the register
defaults while the clk side, reset only by ``rst_n``, could still be
capturing the transfer that the reset cut short. Each bit of
``target_word`` could then take the programmed or the default value. The
RTL patch keeps the gate closed while the source side is in reset
(``launch = source_rst_n & ~request & ~acknowledge_seen``), and the
source's reset synchronizer keeps it closed for at least two pclk periods
after the assertion.

The stage builds the same function on each routed top from spares of the
sync cluster. In u_config_sync a spare mux2 (spare_sync_mux2_1_1) forms
``acknowledge_seen | ~source_rst_n`` and drives the acknowledge input of
the nor2 that makes the gate's enable, so the nor2 keeps its short wire
to the gate, which run H1 had lost. In u_status_sync a spare and2
(spare_sync_and2_1_1) takes the old enable and the core reset and drives
the gate and every other load of the old enable, in 2.2 also
spare_merge_mux2_1_3, the select of STATUS bit 17's held bit. The
revision ties move to 0x22 and 0x31.

1 Stages
========

``make final-hold-2.2`` ran stage 10_hold on release 2.1's top
(9_throttle of run M3), and ``make final-hold-3.1`` stage 9_hold on
release 3.0's (8_eco of run F15), each after the start's hash check. The
2.2 stage's log gives:

.. code-block:: text

   hold: u_config_sync by acknowledge or reset (spare_sync_mux2_1_1), enable _01832_ with loads u_config_sync.u_launch_gate.u_cell/GATE, reset _02606_
   hold: u_status_sync by launch enable (spare_sync_and2_1_1), enable net7973 with loads u_status_sync.u_launch_gate.u_cell/GATE, spare_merge_mux2_1_3/S, reset net7365
   hold: _06176_                                  B       u_config_sync.u_acknowledge_sync.q -> spare_sync_mux2_1_1_x
   hold: spare_merge_mux2_1_3                     S       net7973 -> spare_sync_and2_1_1_x
   hold: 10 nets rerouted: _02511_, _02518_, _02606_, net7365, net7973, spare_sync_and2_1_1_x, spare_sync_high, spare_sync_low, spare_sync_mux2_1_1_x, u_config_sync.u_acknowledge_sync.q
   hold: 1 nets outside the change have new wire lengths
   components: 380010 in the start, 380010 in the final layout, 0 removed, 0 added, 0 swapped, 0 moved or turned

and the 3.1 stage's:

.. code-block:: text

   hold: u_config_sync by acknowledge or reset (spare_sync_mux2_1_1), enable _01851_ with loads u_config_sync.u_launch_gate.u_cell/GATE, reset net7560
   hold: u_status_sync by launch enable (spare_sync_and2_1_1), enable _01846_ with loads u_status_sync.u_launch_gate.u_cell/GATE, reset net7728
   hold: spare_sync_tie                           HI      - -> spare_sync_high
   hold: 9 nets rerouted: _01846_, _02740_, net7560, net7728, spare_sync_and2_1_1_x, spare_sync_high, spare_sync_low, spare_sync_mux2_1_1_x, u_config_sync.u_acknowledge_sync.q
   hold: 0 nets outside the change have new wire lengths
   components: 379248 in the start, 379248 in the final layout, 0 removed, 0 added, 0 swapped, 0 moved or turned

The router's checker and the antenna check found nothing at either top,
and the stages' slew, capacitance and fanout reports are empty. The
longest new wires are the acknowledge synchronizer's output to the mux2
(390.4 um in 2.2, 324.2 um in 3.1) and the mux2's output to the nor2
(380.4 and 318.2 um). The net outside the change in 2.2 is a pclk leaf
net, clknet_leaf_9_pclk, whose wire the router redrew beside the change,
113.5 um before and 116.8 um after. The table sets the stages' figures
against their starts, from the stages' own extraction.

.. table:: Stages against their starts (router's timer, ns)

   ==============================  ==============  ==============  ==============  ==============
   Figure                          2.1 start (M3)  2.2 (H2)        3.0 start       3.1 (H2)
                                                                   (F15)
   ==============================  ==============  ==============  ==============  ==============
   setup at ss                     +0.615          +0.615          +0.018          +0.017
   hold at ff                      +0.091          +0.091          +0.102          +0.102
   nets rerouted                   --              10              --              9
   wire of the changed nets (um)   1,200.3         2,181.8         1,472.7         2,113.0
   slew and load misses            --              0 and 0         --              0 and 0
   ==============================  ==============  ==============  ==============  ==============

The table gives the slack of each new path from the stage's path report.

.. table:: New paths (ns)

   ==============================  ==============  ==============  =============================
   Path                            2.2 setup,      3.1 setup,      Worst start
                                   hold            hold
   ==============================  ==============  ==============  =============================
   config mux2 S to the gate       34.959, 1.198   33.998, 1.478   u_apb_reset.released
   config mux2 A1 to the gate      35.285, 1.046   35.194, 1.082   u_config_sync's acknowledge
                                                                   synchronizer
   status and2 A to the gate       8.504, 0.658    8.105, 0.835    u_status_sync.request
   status and2 B to the gate       6.979, 1.329    6.594, 1.261    u_core_reset.released
   ==============================  ==============  ==============  =============================

The ledger checks passed at both tops: 3 listed spares with their
connections, clocks and resets, 375 unlisted spares with the start's
connections, and 9 of 14 regions still holding a fix of release 1.2's
size.

2 Sign-off
==========

``signoff run -j 4 signoff/gtc_top_hold.toml --record`` and the same for
gtc_top_base_3_hold ran on the working tree at commit d545d7a, each
after its lane's sign-off run. They ended:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 203 s
   PASS  mutants      2 of 2 items passed, 2113 s
   SIGNOFF PASS gtc_top_hold: 31 passed; not applicable: rebuilt, faults, record

   PASS  frozen       5 of 5 items passed, 261 s
   PASS  mutants      2 of 2 items passed, 2125 s
   SIGNOFF PASS gtc_top_base_3_hold: 31 passed; not applicable: rebuilt, faults, record

Frozen kept base_layers, ports, pins, pin_order and outline with 0
changes and gave cells_added, cells_removed, cells_resized and
cells_moved 0, and nets_rerouted 11 at 2.2 (the 10 and the pclk leaf
net) and 9 at 3.1. The crossings check passed the held words under the
waiver whose reason states the closed gate in source reset. The table
sets the main figures against the starts, whose figures are run R9's.

.. table:: Sign-off figures of the tops (ns, mW)

   ===========================  ==============  ==============  ==============  ==============
   Figure                       2.1 (R9)        2.2 (H2)        3.0 (R9)        3.1 (H2)
   ===========================  ==============  ==============  ==============  ==============
   setup slack at ss            +0.702          +0.701          +0.104          +0.103
   hold slack at ff             +0.114          +0.114          +0.105          +0.105
   worst slew (ss)              0.735           0.735           --              0.782
   IR drop                      0.377%          0.377%          0.40%           0.40%
   power at tt                  112.1           112.1           125.5           125.5
   synthesized cells            7,804           7,831           8,315           8,330
   cell area (um²)              179,910         179,910         190,506         190,506
   coverage, lines/branches     99.85/98.54%    99.85/98.54%    99.85/98.57%    99.85/98.57%
   mutants caught, all/control  29/30, 18/20    29/30, 18/20    28/30, 18/20    28/30, 18/20
   ===========================  ==============  ==============  ==============  ==============

gtc_lane_base_2 and gtc_lane_base_3 gave SIGNOFF PASS with 30 checks
and the figures of runs B3 and F2.

3 Own checks
============

``make own-checks-hold-2.2`` and ``make own-checks-hold-3.1`` passed 10
of 10 each, flat setup +0.028 ns and +0.144 ns, hold +0.099 ns and
+0.081 ns among them (2.1: +0.028 and +0.099 ns, 3.0: +0.144 and
+0.080 ns). The configuration crossing check of 3.1 gave:

.. code-block:: text

   copy  period exit seconds result presetn inside launches captures   cut launch to capture  held captured other  verdict
   new   12.000    0       1   PASS   10000   8894    22398    21275  5547         47.860 ns     0        0     0  passes
   old   12.000    0       1   FAIL   10000   8903    61609    21110  5551         47.820 ns   791      664     0  fails on the crossing
   new   13.333    0       0   PASS   10000   8982    21471    20232  5822         53.099 ns     0        0     0  passes
   old   13.333    0       1   FAIL   10000   8999    60967    20344  5894         53.255 ns  2554     2197     0  fails on the crossing

   CONFIG CROSSING CHECK PASS

and that of 2.2 the same two 13.333 ns rows. The unmended copy's first
error at 13.333 ns was a held word that changed while the delayed
request, the synchronizer's first stage and ``request_seen`` were all
high.

4 Not checked
=============

The sign-off runs were made in a working tree with local changes, not in
a clean checkout. Run H3 judged the same databases with ``--release``,
and release run R10 rebuilt them byte for byte from a clean checkout. The bench of the configuration
crossing has no metastability and takes the constraints' bound as its
path delays, not the routed values (Verification, section 10.4). In test
mode the resets bypass their synchronizers, and nothing checks the held
word against a short ``presetn`` there. Sign-off's bench took 43 s at
2.2's top and 45 s at 3.1's, over its 40 s guideline.
