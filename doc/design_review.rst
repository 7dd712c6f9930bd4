.. ===========================================================================
.. design_review.rst  Review findings against the plan and their closure
.. ===========================================================================

=============
Design Review
=============

1 Findings
==========

The plan's design review worked concrete cases through it before design
work (findings R1 to R10), and a second review of the plan followed
(findings S1 to S6). The table gives each failing case,
its severity, the fix now in the specification or the reason for none, and
the testbench run or check that covers it. Testbench runs are named by their
``+test=`` value.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 8 30 32 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - The round trip was counted from the template buffer read while the fill ran a row ahead, so the frame-store write trailed the fetch by about 524 cycles.
     - Counted from the fsr handshake to the fsw handshake, with a just-in-time fill by credit (lead 3) and no station on ``tr_`` or the fill (specification 5.3, 6).
     - workload, stalls (fsr gaps and early beats)
   * - R2
     - high
     - The fit was ready about 20 cycles after a row's end, so the shift reached row r + 2.
     - The correlator closes K = 48 columns early, and the next pre-read waits for the shift (specification 4.5, 4.7, 5.2).
     - align
   * - R3
     - high
     - The row that received a new shift depended on input gaps and stalls at row ends.
     - Same fix as R2: a fixed row count with an interlock instead of a race.
     - align (gaps and stalls at row boundaries)
   * - R4
     - high
     - The east halo of row y was overwritten before output row y had used it.
     - The east halo is kept for three rows and the west for two (specification 5.4).
     - window (shifts to both window ends)
   * - R5
     - high
     - Joining runs at band edges could fill a lane's buffer and deadlock.
     - Column-0 runs are sent last in the row, and the merge holds one open run per edge (specification 4.8).
     - dense
   * - R6
     - medium
     - The last row of a frame waited for the next frame, and was lost on a reset.
     - Pairs start on their own count once ready (specification 5.1, 5.5).
     - flush
   * - R7
     - medium
     - Offsets summed over different columns favoured the window ends on flat rows.
     - Every offset sums over the same columns, and a window-end minimum takes no fraction (specification 4.5, 4.6).
     - window (featureless reference)
   * - R8
     - medium
     - Absorbing fsw backpressure after the round trip needed 13 beats of storage.
     - A registered hold freezes the lanes one cycle per cycle of fsw_ready low, and the collector holds three beats (specification 7.1).
     - fsw_hold
   * - R9
     - medium
     - The template tier did not fit over the lane row, and the tier edges broke the 6.9 um rule.
     - The floorplan is derived from the measured sizes, with tier tops 0.8 um above a 6.9 um multiple (specification 10).
     - floorplan check in CI
   * - R10
     - high
     - Sign-off's utilisation counts each partition's outline, giving a higher figure than the plan's 44%.
     - No change of definition: the specification states the plan's definition, and both figures are reported (specification 10).
     - utilization script
   * - S1
     - high
     - If the correlator saw resampled pixels and the solver loaded its fit as it is, the shift would alternate between the true offset and zero on successive rows.
     - The correlator sees pixels before the horizontal shift, so the fit is the absolute shift (specification 4.5).
     - align (constant offset over many rows)
   * - S2
     - high
     - dr_ready low filled the merge, whose hold froze the pipeline and broke the 14-cycle round trip with fsw_ready high.
     - Only fsw_ready freezes the pipeline. A nearly full merge stops the fetch, and the fetched columns drain (specification 7.2).
     - dense (dr_ready stalls, round trip checked)
   * - S3
     - high
     - Template columns fetched ahead for the next row waited without limit when the input paused between rows.
     - A pair's fetch starts part-way through its pre-read, once its rows are in (specification 5.3).
     - flush (1,000-cycle pauses)
   * - S4
     - high
     - After rst_n alone mid-row, the frame-store link stayed misaligned and corrupted templates.
     - fsr_restart before each frame's first fetch, once every writeback has left (specification 5.3, 9.2).
     - reset
   * - S5
     - medium
     - Hold dropped a live halo pixel, and a frozen lane's score was added every cycle.
     - The live pixel and halo paths never freeze, and lane outputs are taken only with hold low (specification 5.4, 7.1).
     - fsw_last
   * - S6
     - medium
     - The fsw output budget seemed to leave no room for the clock's insertion delay from a north clock pin.
     - Port budgets count from the mean clock arrival at the registers, so insertion delay is not charged. The fsw registers must lie within the port skew of that mean, which the tree is built for.
     - sign-off's clocks check (the top's clk port registers lie within 0.252 ns of the mean at ss in run T9, against 0.5 ns with macros) and the flat timing script

2 Review of the frame-number change
===================================

The frame-number change of release 1.1 was reviewed on the merge and record
queue of release 1.0 with the ECO's RTL patch applied, against
specification 3.4, 3.5, 5.5 and 7 and interface sections 2 and 3. Each
case was worked through the RTL cycle by cycle and then simulated, on the
merge alone with made-up lane records and on the top-level
testbench with the ECO's model and bench patches. The table gives the one
finding, which lies outside the merge.

.. list-table:: Findings on the frame-number change
   :header-rows: 1
   :widths: 5 8 30 32 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - low
     - ID still reads 0x47544301 in release 1.1, as in 1.0. Software that must handle both releases cannot tell from the block whether bits 15:0 of ``dr_data`` hold a frame number, and on a 1.0 block it would take every record as frame 0.
     - No change to ID. The change was asked to leave the register map as released, so ID reads 0x47544301 in both releases. Interface section 2 says so, and the release of a block is known from its hand-off manifest.
     - not covered by a test (the apb run expects 0x47544301, which both releases give)

The merge resolves output rows strictly in order, so once a frame's first
output row is flushed no record of an earlier frame is left in a lane
queue. ``next_frame`` advances at that flush, every record takes its
number when it is emitted, and the number is stored beside the record in
the output and spare registers, where later flushes cannot reach it.
Cases worked through and found sound, with the runs that check them: a
frame boundary while ``dr_ready`` is low, with the last two records of a
frame held on ``dr_data`` and in the spare register while the clean first
row of the next frame is flushed (dense), ``rst_n`` mid-frame with the
count restarting at 0 (reset, flush and the wrap bench),
``presetn`` alone, which leaves the count (apb), a frame without records
followed by one with records (edges), one-row frames and rows
before ``pix_sof``, which take no number (edges, stalls and reset), the
carried run sent at the flush of a first row, which reads ``next_frame``
before it advances (workload, window and the wrap bench), records of a
frame_first row sent before that row's flush (every run), and the wrap
from 65,535 to 0, also for the later rows of frame 65,535 (the wrap bench,
``make wrap-frame-number``).

Four mutants of the change were run to confirm that these checks fail on
a faulty merge. ``next_frame`` without its reset fails the flush and reset
runs, ``next_frame`` advanced on every row fails all twelve runs, the output
register taking the new number instead of the spare's fails six runs
(dense among them), and a number that ignores frame_first fails all twelve.
The wrap bench fails on each of the four.

3 Review of the frame-number plan
=================================

The plan of the change was reviewed once before any work on it, on the
requirements, the plan and the released project. The table gives its
five findings, each with the fix now in the plan and the check or run that
covers it.

.. list-table:: Findings on the frame-number plan
   :header-rows: 1
   :widths: 5 8 30 32 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - high
     - A one-row frame gives no output row and so no frame_first record. The edges run sends frames of 1, 2, 3, 1, 1, 2, 3 and 2 rows, so "frames since rst_n" counted at the merge reads 0 to 4 where the first definition asked 1, 2, 5, 6 and 7.
     - The number counts frames that gave at least one output row. Short frames and rows before the first ``pix_sof`` take none (specification 3.4 and 5.5).
     - edges (one-row frames with defects, a frame without records), stalls seeds 1 and 2 (a one-row frame beside a frame with clean first rows)
   * - C2
     - medium
     - The bench already had twelve runs, the most that sign-off's design check allows, so a thirteenth run would fail it on the ECO's configuration.
     - The new frame cases went into existing runs, and the wrap is shown by a bench of the merge alone, outside the design's runs.
     - sign-off's design and bench checks on the ECO's configuration (run E6), and wrap-frame-number
   * - C3
     - medium
     - Removing the cells that drove the constant of ``dr_data[15:0]`` fails the frozen placement if the except list names only added cells, and an except entry that matches nothing fails as well.
     - frozen.except names the added registers, clock gate and clock buffers, and the two removed start cells, with the reason, and nothing else.
     - sign-off's frozen check (runs E4 and E6: 7 of 7 items, no except name without a change)
   * - C4
     - medium
     - The scan shift check compares each chain with the lengths logged by the placement's stitch step. The ECO adds registers to a chain, and in its own build folder that log is missing.
     - The ECO stage logs its chain lengths in the same form, and the check traces the ECO's netlist against that log.
     - shift-frame-number (all 20 chains of the ECO's netlist; fails against release 1.0's stitch log)
   * - C5
     - medium
     - The record check needs a row for the ECO's configuration, which CI can't write. A release run started before that row lands fails, and its verdicts would come from another commit.
     - The ECO's configuration is run once with ``--record`` and committed, and the release run starts from a clean checkout of that commit. Only the rebuild of 1.0 may start early.
     - release run R2

4 Review of the variance-floor plan
===================================

The plan of the variance floor (release 1.2) was reviewed once before any
work on it, by one reviewer with no part in the plan, on the
requirements, the plan and the released project. The table gives its five
findings, each with the fix now in the plan and the check or run that is
to cover it, and a sixth (D6) that release run R3 showed. The results of
those checks on the ECO (runs V1 to V3) follow the table.

.. list-table:: Findings on the variance-floor plan
   :header-rows: 1
   :widths: 5 8 30 32 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - medium (high if the path is near critical)
     - Both placements first planned for the floor (a multiplexer after the 8 x 16 multiplier, or a select register in the residual step) put a mux2 data input on the multiplier's path into test_threshold. That costs about 0.72 ns at ss, 0.75 ns with the 5% derate, against 0.286 ns of lane slack (run L9) and 0.101 ns flat, and the ECO stage's repair can't upsize start cells.
     - The multiplier's fan-in stays. K2 is never negative, so K2·max(V, 16) = max(K2·V, 16·K2), and the floor is a second compare in the test step, (sq >> 8) > 16·K2, beside the first, both needed for a defect. The test step keeps its own copy of the row's K2, taken with the square step's values, because square_k2 already holds the next row's K2 while a row's last columns are in the test step (specification 4.3 and 4.9).
     - the lane ECO stage's timing report and sign-off's timing of gtc_lane_variance_floor (runs from V1)
   * - D2
     - medium
     - The ECO method of release 1.1 hangs each new register on a copy of its neighbour's leaf clock buffer, and sometimes of a weak parent. An except list that names only registers, clock gates and removed cells fails the frozen clock_tree item on the first copied buffer.
     - frozen.except names everything the stage adds to the clock tree, copied buffers included, each with its reason.
     - sign-off's frozen check of gtc_lane_variance_floor, with its except list
   * - D3
     - medium
     - The top's levels check looks for the lane's own passing run and finds build/signoff/gtc_lane, which holds release 1.0's GDS and RTL and so matches neither the 1.2 top's lane GDS nor its patched RTL. The lane power drawn at the top comes from the same run.
     - The 1.2 top's gtc_lane macro names the variance-floor lane's sign-off report, and make signs off that lane before the 1.2 top.
     - sign-off's levels check of gtc_top_variance_floor, with its macro report
   * - D4
     - low
     - The rule that every new check is seen to fail on 1.1 can't hold for V = 16, V = 17, K2 = 0, or V = 65535 with K2 = 255, which give the same results in both releases.
     - Only the cases that differ (V = 0, the decayed region, and V = 15 with sq >> 8 above 15·K2 and at most 16·K2) must fail on 1.1's sources. The others must pass on both releases.
     - make release-1.1-fails-variance-floor (verification, section 6)
   * - D5
     - low
     - flow/gtc_lane/abstract.tcl extracts parasitics only for the stages 6_2_route and 7_final and estimates them for any other, so views written from an ECO stage of another name would time the top on estimated wires, where flat hold has 0.052 ns of margin (run E6).
     - The ECO lane's views are written from its extracted parasitics.
     - the ECO stage, which writes the views from its extracted SPEF, and the stage's comparison of the new LEF with release 1.0's
   * - D6
     - medium
     - The 1.2 top's frozen table started from release 1.1's top DEF, which is the 1.2 top's final layout, since the change lies inside the lane. The command refused to compare a layout with itself ("frozen.start is the final layout itself"), and release run R3 left the top open under a pending row that blamed the command. The fault was in the plan's choice of start.
     - The start is release 1.0's top, with the frame-number ECO's keep, except and goals, so the check judges the 1.2 top as it judged release 1.1's. The byte identity with release 1.1's top stays an own check against run R2's hash. The pending row is removed in the same change.
     - sign-off's frozen check of gtc_top_variance_floor in release run R4, and make top-unchanged-variance-floor

On run V3 the covering checks gave these results. D1: the multiplier's
path is as in release 1.0, the lane's setup is +0.284 ns at ss (1.0
+0.286 ns) and the worst path through the new compare has +1.38 ns. D2:
sign-off's frozen check passed all seven items with except naming the
eight test_k2 registers, the one copied leaf buffer and the removed AND
gate. D3: the 1.2 top's levels check passed on the variance-floor lane's
own report. D4: release 1.1's RTL with the new model and bench mismatches
on every kind that differs and on no other. D5: the views are written
from the ECO database's own extraction, and the LEF equals release 1.0's
byte for byte. D6: in release run R4 the 1.2 top's frozen check against
release 1.0's top passed its seven items (173 cells added, 0 moved), and
make top-unchanged-variance-floor passed.

5 Review of the variance-floor change
=====================================

The variance-floor change of release 1.2 was reviewed by one engineer who
had no part in it, case by case, on the RTL patch applied after the
frame-number patches, the lane RTL, the specification (sections 4.3, 4.4,
4.9, 6 and 9.3), the interface, and the lane ECO stage with its results in
build/variance_floor. Those results come from the stage with the edge
blockages of run V3. The model and
bench patches were read as they stood at the end of the review.

What was run is listed below. Each bench and script was throwaway work
under /var/cache/gtc/vf_review and is not in the repository.

* A bench of the patched detect unit alone in the simulator, four-state,
  with the kit's clock-gate model. It drives rows of 4 to 9 columns with a
  new K2 on every row, a column missing at random (one in five), advance
  low one cycle in four, and rst_n asserted twice with pixels in flight,
  and checks every flag, peak and writeback word against the
  specification's equations, and every valid, flag and writeback word for
  X. Five seeds passed. Four mutants of the detect unit failed it: the
  floor read from square_k2, the floor compare as >=, test_k2 clocked in
  the square step, and release 1.0's detect unit.
* A proof with Yosys's SAT solver that the net which now drives the defect
  register and the keep gate in the ECO netlist (variance_floor_net21,
  73 gates back to registers) equals test_detect && (test_square >
  test_threshold) && (test_square > 16·test_k2) for every input value,
  and that release 1.0's defect net (_03503_, 59 gates) equals the same
  term without the floor. The proof fails on a floor of 16·K2 + 1.
* A comparison of every instance and pin of the ECO netlist with release
  1.0's 7_final netlist, a trace of each test_k2 clock pin to its clock
  gate and of each new scan enable to ``scan_en``, and a walk of the four
  chains of both netlists from ``scan_in`` to ``scan_out`` through SCD
  pins, buffers, inverters and delay cells. The walk failed on a copy of
  the ECO netlist with one SCD pin moved.
* An exhaustive check over every K2 and V that K2·V fits 24 bits and that
  max(K2·V, 16·K2) equals K2·max(V, 16), and a byte compare of the ECO
  lane's LEF with release 1.0's.

The equivalence checker's report on the ECO netlist, the stage's logs and
reports, the own checks' logs and cones.py were only read. A SAT proof of
the RTL compare with the 16-bit squarer in it did not finish in 30 minutes
and was stopped, so the widths rest on the exhaustive check and the bench.

5.1 Row boundary with a new K2
------------------------------

square_k2 takes row_k2 at the edge that moves column 0 of a row from the
residual step into the square step. At that same edge the row's previous
column, if any, moves from the square step into the test step and takes
test_k2 from square_k2 before it changes, as test_threshold takes K2·V.
Both registers sit behind clock gates that include ``advance``, so a stall
holds them together, and test_k2 is on the test step's gate, so a column
missing from the square step leaves the test step's pixel and its K2 in
place. In the ECO netlist all eight test_k2 flops hang from a copy of a
leaf buffer of u_detect.u_gate_test, the gate of the other 106 test-step
registers.

In the bench each seed gave about 760 cycles with a row's last column in
the test step and the next row's column 0 in the square step, about 190 of
them with ``advance`` low, and in 58 to 80 of them the next row's K2 would
have changed the flag. Every flag matched. The mutant that reads
square_k2 for the floor failed at such a pixel (V = 0, K2 = 254, flagged
where its own row's floor passes it). In the top's bench only the APB run
changes K2 within a frame (verification, section 6.2). The lane's own
sign-off runs the workload alone, whose K2 changes only between frames,
so the lane's sign-off bench does not hold this case.

5.2 V around the floor
----------------------

The bench drew V from 0, 1, 15, 16, 17, 255, 4,095, 40,000 and 65,535 and
K2 from 0, 1, 2, 15, 16, 17, 128, 254 and 255 besides random values, with
abs(d) within three steps of the value whose (sq >> 8) meets K2·max(V, 16),
K2·V or 16·K2, on both signs of d. All flags and updates matched, and
the >= mutant failed at (sq >> 8) = 16·K2 exactly. test_square is at most
16,776,704 and K2·V at most 16,711,425, both under 2^24, and 16·K2 is at
most 4,080. Every compare is between unsigned 24-bit values, so none
overflows. K2 = 0 makes both thresholds 0, so every residual of 1/16 LSB
or more is a defect, as the specification says.

5.3 rst_n in the middle of a row
--------------------------------

rst_n clears the five stage valids only. test_k2, like the test step's
other registers, keeps whatever it held, X after power-up or the previous
row's K2 after a reset in a row. The update and writeback registers load
only with test_valid and pixel_valid high, and test_valid rises only
after a pixel has passed the test step's gate, which loads test_k2 in the
same edge, so no stale or unknown K2 reaches a flag, keep, the mean
update or the writeback word. In the bench every register but the valids
started at X, the row inputs were X until the first row, and the
template, window and markers were X whenever they were not valid. No X
and no mismatch was seen after either reset in any seed.

5.4 Scan shift through the new flops
------------------------------------

The stage logs chains of 453, 462, 453 and 454 flops, where release 1.0's
stitch logged 453, 454, 453 and 454. The walk of the ECO netlist gives the
same lengths, 1,822 flops in all, every flop on exactly one chain, each
chain one unbroken path from ``scan_in[i]`` to ``scan_out[i]`` with no net
inversion. The table gives the new flops in chain order, with the flops
before and after them.

.. table:: The test_k2 flops on the lane's chains (ECO netlist)

   =====  ==========================  ===========  ====================
   Chain  Flops in order              Scan enable  Before, after
   =====  ==========================  ===========  ====================
   1      test_k2[1], [3], [5], [6],  net820       square_k2[2],
          [7], [4], [2]                            square_k2[1]
   1      test_k2[0]                  net1178      in_lb_older[5],
                                                   in_lb_sol
   =====  ==========================  ===========  ====================

Each scan enable is the net of the flop before it, four inverters below
``scan_en``. The stage's log lines "X follows Y on its chain" give the
place of each insertion at the time it was made, so test_k2[1] and
test_k2[3] each appear twice as the flop followed. The chain has no fork;
later insertions went between a flop and the one inserted after it before
(finding G1). The worst hold into a test_k2 pin at ff is 0.19 ns.

5.5 The mend, the removed cell and the method
---------------------------------------------

Against release 1.0's netlist, the ECO netlist differs in exactly four
pins of start cells: the keep gate's input (_11020_ A) and the defect
register's D move from _03503_ to variance_floor_net21, and two SCD pins
take the new flops' outputs. _11019_ was the AND of test_detect and the
old compare (net683) and drove only _03503_, whose two loads both moved,
so it was dead. The new and3 takes the same net683 and test_detect with
the floor compare. Everything downstream of the mended net is release
1.0's logic of the defect, so with the proofs above the keep, mean update
and writeback logic are as the RTL asks. The floor compare is a carry
chain of eight maj3 gates over test_k2 and the start netlist's inverters
of test_square[4] to test_square[11], with its carry in from a nor4 of
test_square[3:0]. Two nor4 gates and an and3 of the start netlist's nor2
and two inverters of the top bits take test_square[23:12], and a nand4
joins them with the carry. Those 11 start nets are among the 12 that
cones.py matched by function.

cones.py picks the mended net and the start nets it reuses by agreement
over 4,096 random register states, half of them with each bus cut below
a random bit. A net that agrees on every pattern and differs elsewhere
would give a wrong netlist, and a second mended net that the change
needed would make it stop, not go wrong. The equivalence checker's run on
the ECO netlist against the patched RTL (mode replace, outputs compared
from any power-up, scan_en held at 0, exit 0) would catch any such
functional error, and the shift checks cover what scan_en at 0 hides. No
case was found that both would miss. The netlist comparison above is not
among the planned checks, and it is the one that shows that nothing else
changed in a start cell's pins (finding G3).

5.6 Findings
------------

The own checks' first run failed 3 of 11 checks, none of them on a fault
of the design (finding G2). The table gives the findings.

.. list-table:: Findings on the variance-floor change
   :header-rows: 1
   :widths: 5 8 30 32 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - low
     - The stage's log names the flop that each new register was inserted behind at that moment, so two lines each name test_k2[1] and test_k2[3]. It reads as a fork in chain 1, and the final order (5.4) is not in the log.
     - The stage logs each new flop's final predecessor and successor once all are stitched. No change to the netlist.
     - the stage's log since run V3, and the shift checks
   * - G2
     - medium
     - The own checks' first run failed the abstract compare, the top's scan shift (which needs that compare) and the round-trip workload. The LEF was compared before the views were written again (they are now byte-equal), and the workload ran with the model patch still empty, so it expected 1.1's update (mean 4ee0 where the lane wrote 4ee4 at V = 0x000b).
     - No change to the design. make own-checks-variance-floor runs again on the final views and with the model and bench patches before any sign-off of the ECO.
     - make own-checks-variance-floor, 13 of 13 passed on run V3's database with the patched model and bench
   * - G3
     - low
     - Nothing planned shows that the stage left every other pin of a start cell alone. The equivalence and shift checks would catch a wrong functional or scan connection, but not, for instance, a test pin moved to an equal net.
     - Compare the ECO netlist's instances and pins with release 1.0's and list every difference. Here it gives 1 cell removed, 23 added and 4 pins changed, as in 5.5.
     - make pins-variance-floor (added after run R3), which passes on the ECO lane and fails on a start pin moved to another start net
   * - G4
     - low
     - Chain 1 of every lane (``scan_out`` bits 4·i + 1) now holds 462 flops, where the integration notes (section 5) say 453 or 454. The top's clk chains of 1,110 and 1,111 flops still set the shift length.
     - The integration notes of release 1.2 give 453, 454 or 462.
     - the stage's chain log and shift-lane-variance-floor
