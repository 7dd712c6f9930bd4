.. ===========================================================================
.. B5-rehearsal-lane.rst  Floor fix rebuilt from spares on the 2.0 lane
.. ===========================================================================

============================================
B5: Floor Fix Rebuilt from the Lane's Spares
============================================

Release 2.0's lane carries spare cells so that a later fix can be made in
metal alone. B5 rehearses such a fix on the lane of the release candidate
B4 (7_final in build/base_2, DEF SHA-256 64e9e828...), which is B3's byte
for byte. The test step's copy of K2 (u_detect.test_k2[7:0]) and its floor
compare, floor_ok = test_square > {12'd0, test_k2, 4'd0}, are rebuilt from
the spares of cluster ``test``. The original cells stay in place with
their inputs connected, and only the defect gate's floor input moves. No
cell is added, removed, moved, resized or swapped.

The new compare is a ripple from bit 0 up. Its carry in is the OR of
test_square[3:0], and stage i passes x[i] = test_square[4 + i] where x[i]
and k[i] differ, else the stage below. floor_ok is the last stage ORed
with the OR of test_square[23:12]. The spares of each part are listed
below, and build/base_2/rehearsal/lane/reports/8_rehearsal.cells gives
every pin.

.. table:: Spares of cluster test used by the fix

   ====================================  ========================================  ==================================
   Part                                  Cells                                     Spares
   ====================================  ========================================  ==================================
   copies of test_k2[7:0]                8 sdfrtp_1                                sdfrtp_1_7, _5, _0, _1, _3, _6, _2
                                                                                   and _4 for bits 0 to 7
   their reset held high                 the cluster's tie (HI pin)                spare_test_tie
   carry in, OR of test_square[3:0]      2 nor2_1, 1 nand2_1                       nor2_1_4, nor2_1_1, nand2_1_0
   bit compare, x[i] XOR k[i]            8 xor2_1                                  all eight
   ripple, x[i] or the stage below       8 mux2_1 (S from the compare)             all eight
   OR of test_square[23:12]              6 nor2_1, 2 and2_1, 2 nand2_1, 1 or2_1    nor2_1_0, 2, 3, 5, 6 and 7, both
                                                                                   and2_1, nand2_1_1 and _3, or2_1_0
   floor_ok, ripple OR high bits         1 or2_1                                   or2_1_1
   ====================================  ========================================  ==================================

The copies take the net on their original's D pin, not square_k2's
output, because the repair split square_k2's fan-out. Each copy then sees
its original's path, and the multiplier's side gets no new load. Their
clock pins stay on clknet_leaf_3__00008_, below the test step's clock
gate u_detect.u_gate_test, as test_k2's are. Their RESET_B moves from the
synchronized reset (net241) to spare_test_high, a new net on the HI pin of
the cluster's tie. The defect gate _10790_ (and3_1) reads
rehearsal_floor_ok on its pin A in place of _03180_. Every input that the
fix uses was taken off the cluster's tie net (spare_test_low) first, and
the 18 spares left over stay tied.

The old compare stays as a dead cone. Each test_k2 flop still drives its
maj3 and the next flop's SCD, and 14 cells now drive nothing: the nand4
_10745_, the eight maj3 of the carry chain, three nor4 and the buffers
rebuffer381 and rebuffer985 (8_rehearsal.unused). The script finds the
compare by connectivity and stops if any part of it is not as expected.
It was seen to stop on release 1.0's lane, which has no spares, and on a
need larger than the cluster.

The first run, on an earlier build of 2.0 (DEF bf44493c...), left RESET_B
of the spare flops on the synchronized reset, and sign-off's equiv and rtl
checks failed:

.. code-block:: text

   18 of 1822 registers' next states differ from the synthesised netlist: u_detect.pixel_defect, u_detect.update_keep, u_detect.update_mean[15:0]
   8 registers of the final netlist have no partner: spare_test_sdfrtp_1_0 to _7

The checks compare each pair's reset as well as its data and clock, so a
spare cleared by the reset was taken as no copy of test_k2, which has
none. A spare flop in place of a register without a reset now takes its
cluster tie's HI pin on RESET_B, which every cluster leaves open, so it
never resets. One in place of a register with a reset takes that
register's reset net. With this fix the rehearsal passed every check that
it ran on run B2's build (88 nets rerouted, slack +0.387 ns at ss and
+0.135 ns at ff) and on B3's.

``make rehearsal-lane-base-2`` runs the script with incremental global
routing and a detailed route of the changed nets, with fill left in
place. It writes only into build/base_2/rehearsal and the sign-off folder
and starts no layout stage of the build. Since B4's lane is B3's, the
stamp of the script's inputs held on B4, so make kept the rehearsed lane
of the run on B3 and ran the scratch sign-off again. The layout figures
are given below.

.. table:: Layout figures of the rehearsal

   =====================================  ================================================
   Figure                                 Value
   =====================================  ================================================
   spares used                            39 of the cluster's 57, and the tie's HI pin
   nets stripped and rerouted             75
   nets rerouted (sign-off's frozen)      92
   wire of the 75 nets (um)               2,283 before, 3,931 after
   lane wire (um)                         430,856 before, 432,521 after
   checker violations, antennas           0, 0
   components against the start's DEF     30,887 of 30,887 equal
   final DEF                              SHA-256 880d730f...
   =====================================  ================================================

Sign-off's frozen check counts more nets than the script rerouted, because
the router also moved nets beside the change, among them the clock nets
clknet_leaf_3__00008_ and clknet_5_0__f_clk and the scan enable net1060.
The component comparison is part of the make target. It
was seen to fail on a start DEF with one spare moved by a site and on a
DEF without a COMPONENTS section.

The scratch configuration base_2/rehearsal/gtc_lane_rehearsal.toml was
run on the rehearsal's DEF with ``--only lock,frozen,equiv,rtl,slack``
into build/signoff/gtc_lane_rehearsal. It took 3.7 minutes and ended
SIGNOFF PARTIAL, with all five checks passed, as the table gives.

.. table:: Verdicts of the scratch sign-off run on B4

   ======  =======  =========================================================================
   Check   Verdict  Report line
   ======  =======  =========================================================================
   lock    PASS     0 of 25 locked files are missing or changed
   frozen  PASS     base_layers, ports, pins, pin_order, outline: 0 changes each; cells added,
                    removed, resized and moved 0, nets rerouted 92
   equiv   PASS     1830 of 1830 registers' next states, clocks and resets proved equal to the
                    synthesised netlist; 304 of 304 outputs
   rtl     PASS     1620 of 1845 registers' next states proved equal to the RTL, 0 differences
                    in 64 random runs of 20000 cycles; 225 of 5809 compare points rest on the
                    random cycles
   slack   PASS     42 of 42 items; setup +0.337 ns at ss, hold +0.141 ns at ff
   ======  =======  =========================================================================

The 1830 registers are the 1822 of the synthesized netlist and the eight
spare flops, each paired with the test_k2 bit that it copies. The 225
points left to random cycles are registers of the correlator (96 of
square_held), the window (78) and the detect unit (test_square,
test_threshold and residual_sample), listed in rtl/points.txt. The share
varies between runs on the same netlists (51 points in the first run on
B3), and the lane's own sign-off of the same start DEF
(build/signoff/gtc_lane_base_2, SIGNOFF PASS) rests 41 of 5770 points on
them.

Slack before and after is given below. The lane's rows are from the
script's timer on each database's own extraction, and the flat rows from
the project's flat timing rule with B4's top (8_eco), run by ``make
rehearsal-flat-start-base-2`` and ``rehearsal-flat-lane-base-2``. The
start's sign-off figures are from the lane's own sign-off run.

.. table:: Setup and hold before and after (B4)

   ==================================================  =================  =================
   Figure                                              Start (7_final)    Rehearsal
   ==================================================  =================  =================
   lane setup at ss (ns)                               +0.028             +0.028
   lane hold at ff (ns)                                +0.128             +0.128
   lane hold at ss (ns)                                +0.216             +0.216
   worst setup through the floor compare at ss (ns)    +2.59              +2.66
   worst hold through the floor compare at ff (ns)     +0.43              +0.54
   setup from the copies of K2 at ss (ns)              --                 +2.93
   hold into the copies of K2 at ff (ns)               --                 +0.24
   flat setup at ss, func (ns)                         +0.028             +0.028
   flat hold at ff, func (ns)                          +0.091             +0.091
   sign-off setup at ss, hold at ff (ns)               +0.337, +0.141     +0.337, +0.141
   ==================================================  =================  =================

Both flat runs passed, with every port budget row and feedthrough segment
met. Their worst setup is u_correlator.reference[1] to square_held[191] in
each lane, and their worst hold dr_ready to u_defect_merge.taken at the
top. The lane's worst paths do not pass through the change.

The cluster's mix holds the fix with no margin. Six kinds were used up
(sdfrtp_1, xor2_1, mux2_1, nor2_1, and2_1 and or2_1), and the script's
log gives what is left:

.. code-block:: text

   rehearsal: left in cluster test: a21oi_1 2, clkbuf_2 1, clkbuf_4 1, dlygate4sd3_1 2, inv_1 4, nand2_1 5, o21ai_1 2, sdlclkp_1 1

A fix in the test step that needs another register bit must take the
single flop of grid cluster g20, about 40 um away. Every register of the
test step lacks a reset, which the tie's HI pin covers at one new net a
cluster. Reset-less scan flops (sdfxtp_1) in the test cluster would need
no such net, but would change release 2.0's spare mix.

The scratch sign-off judged five checks, and its equiv and rtl checks
compared the netlists with scan_en low only. DRC and LVS were not run.
The make target writes the rehearsed lane's GDS
(build/base_2/rehearsal/lane/gtc_lane.gds), but no check read it. Sign-off's
antenna, structure, power, gatesim, levels and bench checks were not run,
the lane's LEF and timing views were not written again, and no scan shift
of the rehearsed netlist was simulated, although no scan pin changed. The
sign-off report names only files under the project's root, so the DEF and
netlist that the run read are known here by their SHA-256 (final DEF
880d730f..., start DEF 64e9e828..., synthesized netlist ad23df79...).
