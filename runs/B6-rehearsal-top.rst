.. ===========================================================================
.. B6-rehearsal-top.rst  Merge bit and metal revision on the 2.0 top
.. ===========================================================================

===========================================
B6: Merge Bit and Metal Revision on the Top
===========================================

Release 2.0's top carries spare cells and one tie cell for each revision
bit, so that a later fix and the revision that marks it can be made in
metal alone. B6 makes both changes on the top of the release candidate B4
(8_eco in build/base_2, DEF SHA-256 ec12cb2e...), with the 2.0 lane's
views. One register bit of the merge, u_defect_merge.open_peak[3], is
rebuilt from spare flops of the merge cluster, and revision bit 0 moves
from its tie's LO pin to its HI pin, so ID reads 0x47544321 (metal
revision 1). No cell is added, removed, moved, resized or swapped.

open_peak[3] is one of the 30 registers of the open run, below the clock
gate u_defect_merge.u_open_gate, whose enable is take_open. It is a plain
data bit with no reset and no feedback. Its D (_03086_) comes through one
inverter (_07411_) from the edge lane's peak bit 3, and its Q has one load
in function (the carry's multiplexer _08819_, pin B2, into carry[4]) and
one in the scan chain.

The script base_2/rehearsal/top.tcl takes a free spare flop below the
register's clock gate if there is one. Failing that, it takes the free
spare on the ungated clock nearest the register, with a free spare mux2
of the cluster as its enable. The mux2's S takes the net on the gate's
GATE pin, A1 the register's D net and A0 the spare flop's own Q, and X
drives the spare flop's D. With scan enable low, a flop below a
latch-based clock gate loads D exactly when GATE is high before the
rising edge, which is the function of the mux. The original's reset
decides the spare's RESET_B, and a register without a reset gives the
cluster tie's HI pin. In B4 no free spare hangs below u_open_gate, so
the second step applied, as the script's log shows:

.. code-block:: text

   rehearsal: 16 free spare flops in cluster merge
   rehearsal: u_defect_merge.open_peak\[3\]$_DFF_P_ on clknet_leaf_0__01741_ below u_defect_merge.u_open_gate.u_cell, D _03086_, reset -
   rehearsal: 8 free spare flops on clk ungated, 4 free spare mux2
   rehearsal: spare_merge_sdfrtp_1_10 on clknet_leaf_99_clk takes the register, enable from spare_merge_mux2_1_3

The connections of the two spares are listed below.

.. table:: Pins of the spares used

   ================================  ==========================================================
   Pin                               Net
   ================================  ==========================================================
   spare_merge_mux2_1_3/S            _02215_, the net on u_open_gate's GATE pin
   spare_merge_mux2_1_3/A1           _03086_, the net on the original's D pin
   spare_merge_mux2_1_3/A0           spare_merge_sdfrtp_1_10_q, the spare flop's own Q
   spare_merge_mux2_1_3/X            spare_merge_mux2_1_3_x, a new net
   spare_merge_sdfrtp_1_10/D         spare_merge_mux2_1_3_x
   spare_merge_sdfrtp_1_10/CLK       unchanged, clknet_leaf_99_clk
   spare_merge_sdfrtp_1_10/RESET_B   spare_merge_high, a new net on the HI pin of
                                     spare_merge_tie, in place of the reset net that the
                                     spare placement gave it (net7324)
   spare_merge_sdfrtp_1_10/SCD       unchanged, in the chain that the top's stitch gave it
   spare_merge_sdfrtp_1_10/Q         spare_merge_sdfrtp_1_10_q, now also on _08819_/B2
   ================================  ==========================================================

The clock gate and the original register keep every pin. The revision
tie u_registers.g_revision[0].u_bit.g_tie.u_cell drives _02511_, whose one
load is the read multiplexer's a22o_1 (_06854_/A2). The net moves from the
LO pin to the HI pin, which the cell keeps open in the routed database,
and LO is left open, as synthesis leaves an unused tie pin.

The RTL that the checks judge is a copy of the 2.0 sources in
build/base_2/rehearsal/top/src with REVISION = 8'h21 in the register
unit. Because ID differs from the release's netlist, the copy was
synthesized as the 2.0 top is, into build/base_2/rehearsal/top/synth, for
the equiv check. It has 7,815 cells against 2.0's 7,844, and 3,556
registers in both. B4 changed no source, so that netlist still holds.

``make rehearsal-top-base-2`` ran the script on build/base_2 with
incremental global routing and a detailed route of the changed nets, with
fill left in place. It wrote only into build/base_2/rehearsal/top and the
sign-off folder, and started no layout stage of the build. The layout
figures are given below.

.. table:: Layout figures of the rehearsal on B4

   =====================================  ================================================
   Figure                                 Value
   =====================================  ================================================
   spares used                            spare_merge_sdfrtp_1_10, spare_merge_mux2_1_3
                                          and the HI pin of spare_merge_tie
   spares left free in the cluster        15 sdfrtp_1 (7 of them on clk), 3 mux2_1
   nets stripped and rerouted             9: _02215_, _02511_, _03086_, net7324,
                                          spare_merge_high, spare_merge_low,
                                          spare_merge_mux2_1_3_x,
                                          spare_merge_sdfrtp_1_10_q and open_peak[3]'s Q
   nets rerouted (sign-off's frozen)      11, with net3703 and spare_merge_sdfrtp_1_2_q
   wire of the 9 nets (um)                524.3 before, 584.6 after
   top wire (um)                          1,731,484 before, 1,731,545 after
   checker violations, antennas           0, 0
   components against the start's DEF     380,108 of 380,108 equal
   final DEF                              SHA-256 22d785d8...
   =====================================  ================================================

The two further nets are neighbours whose met2 jogs the router shifted
by about 1 um beside the change.

The scratch configuration base_2/rehearsal/gtc_top_rehearsal.toml holds
the sections of release 2.0's top configuration, with a [frozen] table
against 2.0's 8_eco.def (keep: base_layers, ports, pins, pin_order,
outline) and the 2.0 lane's views and report as the gtc_lane macro. It was
run with ``--only lock,frozen,equiv,rtl,slack -j 4`` into
build/signoff/gtc_top_rehearsal, took 3.0 minutes and ended SIGNOFF
PARTIAL, with all five checks passed, as the table gives.

.. table:: Verdicts of the scratch sign-off run on B4

   ======  =======  =========================================================================
   Check   Verdict  Report line
   ======  =======  =========================================================================
   lock    PASS     0 of 25 locked files are missing or changed
   frozen  PASS     base_layers, ports, pins, pin_order, outline: 0 changes each; cells added,
                    removed, resized and moved 0, nets rerouted 11
   equiv   PASS     3557 of 3557 registers' next states, clocks and edges, and resets and sets,
                    231 of 231 outputs and 1705 of 1705 macro inputs proved equal to the
                    synthesised netlist
   rtl     PASS     the same 3557 registers, 231 outputs and 1705 macro inputs proved equal
                    to the RTL, with no point left to random cycles
   slack   PASS     45 of 45 items; setup +0.259 ns at ss (fsr_valid to
                    u_template_fill.write_column[3]), hold +0.125 ns at ff (dr_ready to
                    u_defect_merge.taken)
   ======  =======  =========================================================================

The 3557 registers are the 3556 of the synthesized netlist and the spare
flop, which the checks pair with open_peak[3]. Both checks take a clock
gate as an enable of the registers below it, so the spare on clk with the
mux2 in front of its D proved equal to the gated register, clock and edge
included. The proof against the RTL covers ID's revision field, so the
tie's HI pin gives 0x47544321.

Slack at the top is from the script's timer on each database's own
extraction. The start's setup at ss and hold at ff equal the 8_eco
stage's own report.
The flat rows use the project's flat timing rule with the 2.0 lane
(7_final and its extraction), once with B4's top and once with the
rehearsal's (``make rehearsal-flat-start-base-2`` and
``rehearsal-flat-top-base-2``).

.. table:: Setup and hold before and after (B4)

   ==================================================  =================  =================
   Figure                                              Start (8_eco)      Rehearsal
   ==================================================  =================  =================
   top setup at ss (ns)                                +0.172             +0.172
   top hold at ss (ns)                                 +0.313             +0.313
   top setup at ff (ns)                                +2.843             +2.843
   top hold at ff (ns)                                 +0.051             +0.051
   setup into the register's D at ss (ns)              +5.95              +4.81 (mux A1)
   setup of the enable at ss (ns)                      +5.91 (gate GATE)  +5.24 (mux S)
   hold into the register's D at ff (ns)               +0.36              +0.51 (mux A1)
   hold of the enable at ff (ns)                       +0.86 (gate GATE)  +0.71 (mux S)
   hold of the spare's own Q through A0 at ff (ns)     --                 +0.32
   setup from its Q to carry[4] at ss (ns)             +11.29             +11.16
   hold from its Q to carry[4] at ff (ns)              +0.27              +0.20
   flat setup at ss, func (ns)                         +0.028             +0.028
   flat hold at ff, func (ns)                          +0.091             +0.091
   sign-off setup at ss, hold at ff (ns)               --                 +0.259, +0.125
   ==================================================  =================  =================

The register's rows after the change are those of the spare flop and its
mux2. Setup into D lost 1.14 ns: the mux2 adds 0.78 ns at ss, the
sdfrtp_1's setup time is 0.68 ns against 0.47 ns of the original
sdfxtp_1, and the capture clock arrives 0.10 ns earlier. Both flat runs
passed, with every port budget row and feedthrough segment met. Their
worst setup is u_correlator.reference[1] to square_held[191] in each
lane, and their worst hold dr_ready to u_defect_merge.taken, which the
change does not touch.

The rehearsal ran first on run B2's top, where all 16 spare flops of the
merge cluster hung on the leaves of the open-run gate. The script then
had only its first step and rebuilt open_peak[3] from
spare_merge_sdfrtp_1_6 on the register's own leaf, and sign-off passed its
five checks (7 nets rerouted, setup +0.570 ns at ss, hold +0.124 ns at
ff). The run showed that such spares could stand in only for the 30
registers of the open run, because a spare below one gate loads only when
that gate opens. Run B3 therefore hung half of the merge's spare flops on
the ungated clock, and B4 did the same for every top unit cluster. On
B3's top the script first stopped with "no free spare flop of cluster
merge below the register's clock gate", and the second step was added.
It took spare_merge_sdfrtp_1_10 and spare_merge_mux2_1_3 there as well,
and sign-off passed with 9 nets rerouted, setup +0.927 ns and hold
+0.113 ns. The script was seen to stop on scratch copies of B3's 8_eco
with no free spare mux2 and with no free ungated spare flop, on release
1.0's top, which has no spares, and on its own result, where open_peak[3]
has no load left in function.

With eight spare flops on clk, any register of the merge can be rebuilt
without moving a clock pin. An ungated register takes an ungated spare
directly, and a gated one needs a mux2 besides. The cluster holds four
mux2, so four gated registers can be rebuilt this way before a fix must
build its enable from other spare gates or take spares of another
cluster.

The scratch sign-off judged five checks, and its equiv and rtl checks
compared the netlists with scan_en low only. DRC, LVS and antenna by
sign-off, structure, power, gatesim, levels and the bench were not run,
no GDS of the rehearsed top was written, and no scan shift of the
rehearsed netlist was simulated, although no scan pin changed. The mux2
is on no scan path, and in shift the spare flop takes SCD. The bench of
the copied sources still expects ID = 0x47544320 (ID_VALUE in the top's
testbench), so its APB run would fail on this RTL until the bench takes
the revision too. No simulation of ID was run, and the rtl check's proof
stands for it. No sign-off figures of B4's own top are given for the
start.

The rehearsal was run again, unchanged, on the top of runs B7 and B8
(run B7 record). On B8, the release candidate, it took
spare_merge_sdfrtp_1_12 on the ungated clock with spare_merge_mux2_1_0
as its enable, and all five checks passed (setup +0.703 ns at ss, hold
+0.114 ns at ff); flat timing stayed at +0.028 ns and +0.099 ns.
