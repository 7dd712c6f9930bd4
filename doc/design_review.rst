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

The plan of the variance floor (release 1.2) was reviewed by cases once,
before any work on it. The review was made apart from the plan and was
given only the requirements, the plan and the released project. The table
gives its five findings, each with the fix now in the plan and the check
or run that is to cover it, and a sixth (D6) that release run R3 showed.
The results of those checks on the ECO (runs V1 to V3) follow the table.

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

The variance-floor change of release 1.2 was reviewed by cases, apart
from the change, on the RTL patch applied after the frame-number patches,
the lane RTL, the specification (sections 4.3, 4.4,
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

6 Review of the release 2.0 plan
================================

The plan of release 2.0, a new base at both levels with spare cells and a
metal-programmable revision (specification, sections 10.3 and 12), was
reviewed by cases before any work on it. The review was made apart from
the plan and was given only the requirements, the plan and the released
project. The table gives the five findings, each with the fix now in the
plan and the check or run that covers it.

.. list-table:: Findings on the release 2.0 plan
   :header-rows: 1
   :widths: 5 8 30 32 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - N1
     - high
     - Spare flops and clock gates with their clock pins tied, as first planned, are unclocked registers for the timer. The flow's stage check after the scan stitch (run in CI) and sign-off's constrained check both fail, and spares held out of the chains fail the scan checks.
     - Spare flops and the spare clock gate's clock pin are sinks of the nearest leaf before the tree is built, D tied low, reset from the level's synchronized reset, and stitched into the chains like any flop.
     - the stage check of 4_2_scan at both levels, sign-off's timing and structure checks, the scan shift checks and the spare check's connection rule
   * - N2
     - high
     - The floorplan scripts size the die from the synthesized area. Release 1.0's lane outline holds only for a cell area within a window of about 140 um², and release 1.2's eight flops and 14 gates alone add about 250 um², so the lane would grow to 471.96 x 473.28 um and its LEF and pins would change. The top would grow by a row or two. Both stay inside the locked die-area goals, so nothing would catch it.
     - The 2.0 flow sets die and core to release 1.0's figures at both levels, and each 2.0 configuration has a frozen table against release 1.0's final DEF that keeps ports, pins, pin order and outline.
     - the 2.0 floorplan reports (derived die 471.96 x 473.28 um for the lane and 3476.68 x 1738.08 um for the top, both set to release 1.0's), and sign-off's frozen check of both 2.0 configurations
   * - N3
     - medium
     - The first spare mix had no clock buffer, so a metal fix that adds flops must load existing leaves. Run E2 lost 0.14 ns of hold that way, against 0.052 ns of flat hold margin. About 300 top spares over seven regions left the merge about 40 cells where release 1.1's fix used about 150.
     - clkbuf_2 and clkbuf_4 (one for every eight spare flops) and hold delay cells are in the mix, and each region holds a fix of release 1.2's size (eight flops, a clock buffer, 14 gates) near it. The merge's cluster holds two.
     - the spare check (count, mix and fix regions) and the spare reports of both levels
   * - N4
     - medium
     - The first rehearsal only moved one tie-cell pin, which passes even with N1 and N3 unfixed, and the top's base-layers check sees each lane as one macro.
     - The rehearsal rebuilds existing function from spares by routing alone at each level (the lane's test_k2 copy and floor compare, one merge register bit at the top), judged by each level's own base-layers check, equivalence against the unchanged RTL, and timing.
     - the metal-only rehearsal runs on scratch copies of the routed 2.0 databases
   * - N5
     - medium
     - The lock covers rtl/ only, so the three patches that make release 2.0's RTL are unguarded, and 2.0 goes on every mask.
     - Release 1.2's lane ECO DEF joins the hash checks, and the patches are locked when release 2.0 is released, as release 1.0's RTL was.
     - make check-release-1.2, and the lock at release 2.0

On the release 2.0 candidate (lane of run B3, top of run B8) the covering
checks gave these results. N1: the stage checks of 4_2_scan, 4_4_detail and the final
stages passed at both levels, every spare flop is on a clock tree and a
stitched chain (the spare check's connection rule), the scan shift of all
20 chains passed with the spare flops in them, and sign-off's timing,
structure and crossing checks passed. N2: the floorplan reports give the
derived dies of 471.96 x 473.28 um (lane) and 3,476.68 x 1,738.08 um
(top), both set to release 1.0's, and sign-off's frozen check of both
configurations kept ports, pins, pin order and outline. N3: the spare
check passed the mix at both levels (3 clock buffers for 17 lane spare
flops, 10 for the top's 80, hold delay cells in both) and a fix of
release 1.2's size in each region. N4: both rehearsals passed their
scratch sign-off runs (frozen with base_layers, equiv, rtl, slack), and
flat timing was unchanged by them. N5: make check-release-1.2 passes on
run R4's hashes. The lock of the three patches is the lock keeper's step
at release 2.0 and has not been taken.

7 Review of release 2.0
=======================

Release 2.0 was reviewed by cases, apart from the change, on the RTL and
bench patches, the spare and floorplan scripts, the own checks, the
rehearsal scripts and records, the sign-off configurations
of both levels, runs B1 to B3, the specification (sections 9, 10.3 and 12)
and the interface (section 2). The databases are those of run B3 in
build/base_2 as they stood when it was read (lane
7_final.def SHA-256 64e9e829..., top 8_eco.def 1086c027...), copied before
use, since the rehearsals and sign-off runs were being run again on them.
The rehearsal records and base_2 were read again a few minutes later.

What was run is listed below. Each bench and script was throwaway work
under /var/cache/gtc/review2 and is not in the repository.

* A reader of the flat final netlists (lane 7_final.v, top 8_eco.v) that
  traces every spare flop's clock, reset, scan enable and data back to a
  port or a cell, walks all chains from ``scan_in`` to ``scan_out``, and
  follows each revision tie forward to the registers it reaches.
* A bench of the lane netlist in the simulator, four-state, with the
  kit's cell models and the project's options (no timing checks, flops
  switching 1 ns after their clock). It resets the lane, shifts ones into
  all four chains, asserts ``rst_n`` with the clock stopped, runs 4,000
  cycles of function with random inputs, and shifts a pattern through all
  chains, checking every spare flop and every ``scan_out`` bit. It passed,
  and it failed on a copy with one spare's RESET_B tied high and on a copy
  with one spare's D on its own Q.
* A bench of the top netlist with the four lane netlists and the SRAM
  model, which reads ID over APB, asserts each reset alone in both test
  modes, runs function and APB writes and reads, and shifts a pattern
  through the top's four chains. A copy of the netlist with all eight
  revision ties on their other pin was read by the same bench.
* The placed utilization of the lane from the DEF of each stage and the
  kit's LEF, for release 2.0 and release 1.0.
* Flat timing of B3 (both corners, both modes) with the project's flat
  scripts, run by hand in the layout tool on the copies.
* The two rehearsal scripts on copies of B3, each writing to a folder of
  its own.
* A script in the layout tool that moves all eight revision ties to
  their other pin by routing alone, and two clock experiments on copies of
  the top (7.3), each routed, extracted and timed flat at ff.

No sign-off run and no make target was run. The experiments' layouts were
checked by the router's checker and antenna check only, with no GDS, DRC
or LVS. No equivalence proof was run, and the benches ran in the team's
simulator only, not in Icarus or Verilator. The top's only sign-off result
in build/signoff/gtc_top_base_2 is run B1's (it fails the frozen pins item
that B2 mended), so no sign-off figure of the B3 top is quoted. The lane's
B3 sign-off ended SIGNOFF PASS with 29 checks (setup +0.337 ns, hold
+0.141 ns), and only its log was read.

7.1 Spare flops through reset and shift
---------------------------------------

The table gives the connections of the spare flops of the lane's test
cluster and of the top's apb and merge clusters, traced in the final
netlists.

.. table:: Traced connections of three clusters' spare flops

   ==============  =======================================  =====================================  ========================================
   Flops           CLK                                      RESET_B                                Chain and neighbours
   ==============  =======================================  =====================================  ========================================
   lane test 0-7   clknet_leaf_3__00008_, below             net241, from the lane's ``rst_n``      chain 0, places 410 to 419, after
                   u_detect.u_gate_test, from ``clk``       through five buffer and delay cells    test_template[15], before test_square[20]
   top apb 0-7     clknet_leaf_0__01665_, below             net4271, from _06096_ (the clk         chain 19, places 174 to 181, after
                   u_registers.u_read_gate, from ``pclk``   domain's reset)                        apb_prdata[7], before the sync spares
   top merge 0-7   clknet_leaf_0__01739_, below             net4250, from _06096_                  chain 18, places 311 to 325, among
                   u_defect_merge.u_carry_gate                                                     carry[9], carry[10], carry[13]
   top merge 8-15  clknet_leaf_68_clk (7) and               net4250, from _06096_                  chain 18, places 306 to 330, among
                   clknet_leaf_62_clk (1), ungated ``clk``                                         open_valid, open_length[0], [5]
   ==============  =======================================  =====================================  ========================================

Every D is on its cluster's tie net (spare_test_low, spare_apb_low,
spare_merge_low), every SCE reaches ``scan_en`` through an even number of
inverters, and every tie's HI pin is open. _06096_ is the mux2_4 behind
u_core_reset: ``test_mode`` low selects u_core_reset.released and high
selects the ``rst_n`` pin. The lane has no synchronizer of its own, and its
``rst_n`` port is driven from the same _06096_ in all four placements. The
register unit's own reset is _06933_, the same mux behind u_apb_reset,
which no spare uses (7.5).

The bench results are given below.

.. table:: Spare flops in the benches

   ==================================================  ==========================  ==========================
   Case                                                Lane (17 spares)            Top (72 spares)
   ==================================================  ==========================  ==========================
   reset from power-up                                 all 0                       all 0
   after shifting ones (test_mode high at the top)     all 1                       all 1
   ``rst_n`` alone, clocks stopped                     all 0                       all 0
   ``presetn`` alone, clocks stopped                   no such reset               the 16 of apb and sync
                                                                                   stay 1
   test_mode high, each reset pin alone                no synchronizer             as in function
   function, D tied low                                every spare clocked (1 to   56 clocked, all took 0;
                                                       3,479 edges), all held 0    fill and writeback gates
                                                                                   stayed shut
   pattern through the chains                          459, 460, 460, 460 flops,   1,145, 1,145, 1,146, 192
                                                       no mismatch                 flops, no mismatch
   ==================================================  ==========================  ==========================

The test cluster's eight flops took 1,749 clock edges each in function
and held 0, and each held its pattern bit at its chain place in shift. No
chain ends on a synchronizer's first stage at either level, and every
spare clock gate has its SCE on ``scan_en``, so no spare sits on a clock
that stops in shift. Shifting with ``test_mode`` low clears the chains,
because the reset synchronizers are in them. This is the specified
protocol (specification 9.3), not a fault.

7.2 The lane's utilization at the fixed outline
-----------------------------------------------

Utilization was recomputed from each DEF's components and the kit's LEF
sizes over the core of 460.92 x 459.68 um (211,875.7 um²), fill and decap
left out. The table gives the cells alone, as the floorplan check counts
them, and with taps.

.. table:: Lane utilization by stage

   ==================  ============  ======  =========  ============  ======  =========
   Stage               1.0 cells     1.0 %   1.0 taps   2.0 cells     2.0 %   2.0 taps
                       (um²)                 incl. %    (um²)                 incl. %
   ==================  ============  ======  =========  ============  ======  =========
   4_2_scan            110,900.1     52.34   54.01      111,831.0     52.78   54.45
   4_4_detail          110,492.2     52.15   53.82      112,040.0     52.88   54.55
   7_final             114,218.3     53.91   55.57      115,826.1     54.67   56.33
   ==================  ============  ======  =========  ============  ======  =========

The 144 spares take 1,330.0 um², close to the 1,300 um² of specification
10.3. Without them the 2.0 lane places at 52.15% at 4_2_scan. The band's
edge, 53.0%, is 112,294.1 um², which leaves 463 um² at 4_2_scan, where the
floorplan check judges the band, and 254 um² after the placement repair at
4_4_detail. That is room for about 14 more sdfrtp_1 (31.28 um² each) at
most. A second cluster of the test cluster's mix (585 um²) does not fit,
so the lane's spare count can grow only by a few flops or gates without
a larger outline. No fault was found here.

7.3 A larger fix beside the merge
---------------------------------

Release 1.1's fix added 48 scan flops on three merge clocks (16 with a
reset on a new gate, 16 on u_output_gate, 16 on u_spare_gate), one clock
gate, 8 leaf-buffer copies and 93 gates. The table sets it against the
merge cluster of B3.

.. table:: Release 1.1's fix against the merge cluster

   =======================  ===============================  ===============================  ===========
   Item                     Release 1.1's fix                Merge cluster (B3)               Short by
   =======================  ===============================  ===============================  ===========
   scan flops on ``clk``    48                               16 (8 below u_carry_gate,        32
                                                             8 ungated)
   clock gate               1, hung where the merge's        1, on the ungated leaf           placement
                            gates hang (run E4)              clknet_leaf_68_clk
   clock buffers            8 leaf copies                    clkbuf_2 and clkbuf_4            6
   gates                    93, with 23 repair buffers       36 logic, 4 buf, 4 dlygate       57 or more
   mux2 for enables         none                             4, for 8 ungated stand-ins       4
   =======================  ===============================  ===============================  ===========

The apb and sync clusters beside the merge hold 16 more flops, but on
``pclk``. The nearest other ``clk`` spares are the solver's, 862 um away.
The gated half hangs below u_carry_gate (34 registers without a reset),
not below the open-run gate, because B3's placement moved the merge
register nearest the cluster's centre. None of release 1.1's 48
registers is on u_carry_gate's leaves, so the eight gated spares can stand
in for them only with their clock pins moved.

Flat timing of B3 with its lane (both extracted) gave setup +0.028 ns at
ss (u_correlator.reference[1] to square_held[191] in every lane) and hold
+0.095 ns at ff (``pix_data[17]`` into the pixel input), and both
shift-mode runs passed (setup +6.247 ns, hold +0.095 ns). The merge's own
worst hold paths are ``dr_ready`` into taken at +0.104 ns and
output_frame[7] to ``dr_data[7]`` at +0.116 ns. Release 1.1's fix cost
0.039 ns of flat hold with leaf copies (run E6), and in run E2 four new
registers on an existing leaf delayed its other registers by 0.14 ns.

At ff the merge's own gates take their clock at 1.367 ns (u_output_gate)
to 1.529 ns (u_frame_gate) and its registers at 1.756 to 1.791 ns, but the
spare gate hangs from a leaf and takes its clock at 1.833 ns, 0.30 to 0.47
ns after the merge's gates. Two experiments on copies of the top measured
what the spares' clocks give when they are used. In the first, the spare
gate takes the frame gate's enable and clocks all 16 spare flops from its
GCLK, as a new gated group like the frame counter would be built. In the
second, the 8 ungated spares move to output_frame[7]'s leaf
(clknet_leaf_4__01673_, 17 pins), as run E2 hung its registers. Only clock
and enable pins moved, and D stayed tied.

.. table:: Clock experiments on the merge's spares (ff, flat with the lanes)

   ======================================  ===============  ====================  ==================
   Figure                                  B3               Gate for 16 spares    8 spares on a leaf
   ======================================  ===============  ====================  ==================
   clock at the spare flops (ns)           1.802, 1.833     2.163                 1.884
   clock at output_frame[7] (ns)           1.757            1.756                 1.852
   worst flat hold (ns)                    +0.095           -0.087 (5 failing)    +0.074
   worst path                              pix_data[17]     open_length[0] to     spare_frame[4] to
                                                            spare 15 SCD          output_frame[7] SCD
   router violations, antennas             not rerouted     0, 0                  0, 0
   ======================================  ===============  ====================  ==================

The spare gate clocks its group 0.37 to 0.41 ns after the merge's
registers, so the scan paths into the group fail hold, as run E3 failed
before run E4 hung the frame gate higher. Every functional path into such
a group would need about 0.4 ns more delay, and the cluster holds four
delay cells. Hanging 8 stand-ins on an existing leaf passes, but it
costs 0.021 ns of the chip's flat hold for 8 of the 48 registers, on the
scan path into output_frame[7]. The merge's spare clock structure is
therefore not enough for a fix of release 1.1's size (finding S3).

7.4 The revision read
---------------------

Each revision tie drives one net with one load, and that load reaches
only its own bit of the read data register through three to five cells,
as the table gives.

.. table:: Revision ties in the top's final netlist

   ===  ===  =======  ========================  ===========================
   Bit  Pin  Net      Load                      Register reached
   ===  ===  =======  ========================  ===========================
   7    LO   _02560_  _06888_ (a22oi_1) A2      u_registers.apb_prdata[7]
   6    LO   _02555_  _06885_ (a22oi_1) A2      u_registers.apb_prdata[6]
   5    HI   _02547_  _06880_ (a22oi_1) A1      u_registers.apb_prdata[5]
   4    LO   _02541_  _06875_ (a22oi_1) A2      u_registers.apb_prdata[4]
   3    LO   _02536_  _06872_ (a22oi_1) A2      u_registers.apb_prdata[3]
   2    LO   _02526_  _06864_ (and2_1) B        u_registers.apb_prdata[2]
   1    LO   _02518_  _06858_ (and2_1) B        u_registers.apb_prdata[1]
   0    LO   _02511_  _06854_ (a22o_1) A2       u_registers.apb_prdata[0]
   ===  ===  =======  ========================  ===========================

The pins give 0x20. Synthesis leaves a dangling net on each unused pin
(_02510_ on bit 0), which the scan swap of the floorplan stage removes
with the other idle tie nets, so the pin is open from 2_floorplan on. The
scan stage marks the eight ties dont_touch. In the top bench an APB read
of address 0 returned 0x47544320 with ``apb_pslverr`` low, and the copy
with every tie on its other pin returned 0x475443DF, so each bit follows
its own tie both ways. In the layout tool all eight ties were moved to
their other pin by routing alone, with 2.2 to 4.9 um of wire each, no
router violation and no antenna violation.

7.5 Other cases
---------------

**Reset of the pclk spares.** spares.tcl takes a spare's reset from the
nearest register that has one anywhere in the level, so the 16 spare flops
of the apb and sync clusters, clocked by ``pclk``, are reset from _06096_,
the ``clk`` domain's synchronizer. In the top bench ``presetn`` alone left
them at 1, and ``rst_n`` alone cleared them. With ``test_mode`` high the
``presetn`` pin likewise left the apb spares at 1. A spare that takes the
place of a register-unit register with a reset must have its RESET_B moved
to _06933_, or ``rst_n`` would clear an APB register (specification 9.2).
While a spare is unused its release is harmless, since D and the reset
value are both 0, but the crossing from u_core_reset into ``pclk`` flops
is timed by no check, and the crossing list of run B1's top sign-off names
only the reset ports (finding S1).

**Unit clusters on one gated leaf.** Run B3 moved half of the merge's
spares to the ungated clock because all of them sat below one gate. The
other unit clusters still hang every spare flop on the leaf of their
nearest register, so five of the seven sit below a single gate, as the
table gives.

.. table:: Registers of each unit that its spares can stand in for without a clock move

   ==========  =========  =====================================  =================
   Cluster     Registers  Gate of the spares                     Same clock
   ==========  =========  =====================================  =================
   apb         62         u_registers.u_read_gate (pclk)         32 (read data)
   sync        226        u_status_sync.u_capture_gate (pclk)    75
   writeback   390        u_writeback_collector.u_third_gate     128
   solver      240        u_alignment_solver.u_right_gate        27
   fill        183        u_template_fill.u_accept_gate          160
   pixel       72         none (ungated ``clk``)                 31, more by mux2
   sequencer   47         none (ungated ``clk``)                 47
   ==========  =========  =====================================  =================

The read gate opens only while ``apb_psel`` is high with ``apb_pwrite``
low. In the top bench the eight apb spares took no clock edge over five
APB writes and two edges over one read. A fix of a writable register (a
CTRL bit, say) cannot be built from them without moving a clock pin, and
their reset is the wrong domain as well (finding S2).

**Placement of the pixel cluster.** The pixel input's registers lie in two
groups about 1,100 um apart: 40 control registers beside the row sequencer
(x 1,520 to 1,640 um) and the 32 write_data registers near the west edge,
north-west of u_lb0 (x 266 to 434 um, y 1,602 to 1,648 um). The cluster
stands at their centroid (1,189, 1,366 um), about 405 um from the nearest
of them, and no cluster lies within 500 um of write_data. The sync cluster
is 144 um from its nearest register. The spare check has a reach target
for the lane only, so it passes (finding S4).

**Outline and pins.** Both B3 DEFs have release 1.0's die area and all
of its pins with equal shapes (633 at the lane, 524 at the top), and the
11 macros sit at release 1.0's places. The lane's LEF differs from
release 1.0's only in antenna figures. The lane's B3 sign-off passed its
frozen check (4 of 4).

**The rehearsals' records.** As read, the top rehearsal's
record and the rehearsal status describe run B2's databases (top DEF
dab34edb..., lane e7bcca32...): all 16 merge spares below the open-run
gate, open_peak[3] rebuilt from spare_merge_sdfrtp_1_6, and flat figures
of +0.172 and +0.105 ns. On the B3 copy, top.tcl stopped with "no free
spare flop of cluster merge below the register's clock gate, so its clock
pin would have to move", since open_peak[3] is below u_open_gate and no
spare is. The lane rehearsal ran through on the B3 copy (39 spares used,
75 nets rerouted, no router or antenna violation), though with another
spare for some test_k2 bits than its record gives (finding S5).

**Hashes of release 1.2.** ``make check-release-1.2`` checks
base_2/release_1.2.sha256, which is not in the working tree.
``sha256sum --check --strict base_2/release_1.2.sha256`` stops with "No
such file or directory". ``make signoff`` now runs that target as one of
its 17 steps, and design review N5 names it as its cover (finding S6).

**Text against the build.** The specification's table of spare clusters
gives each top unit cluster two each of buf_4 and buf_8, and spares.tcl
gives one each (33 cells a cluster). The channel cluster said to stand at
the west passage (channel0) is at x = 509 um under u_tb0, 384 um east of
the passage, which spans x = 5.5 to 125.6 um (finding S7).

7.6 Findings
------------

The table gives the findings, each with its failing case, the fix made in
run B4 or the reason for none, and what covers it. The ids start with S,
since section 1 uses R.

.. list-table:: Findings on release 2.0
   :header-rows: 1
   :widths: 5 8 30 32 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - medium
     - The 16 spare flops of the apb and sync clusters run on ``pclk`` but were reset from _06096_, the ``clk`` domain's synchronizer. ``presetn`` alone left them set and ``rst_n`` alone cleared them (top bench). A register-unit fix that kept that reset would be cleared by ``rst_n``, against specification 9.2. Sign-off's crossing check of run B3's top also named the crossing from u_core_reset.released into the spare flops.
     - A spare takes its reset from the nearest register of its own clock's domain (run B4). The spare check traces each spare flop's reset to its source and fails one whose source resets no register of the spare's clock; it failed B3's top on the 16 flops.
     - the spare check's connection rule, and sign-off's crossing check of gtc_top_base_2
   * - S2
     - medium
     - Five of the seven top unit clusters hung all their spare flops below one gate. The apb spares were below u_read_gate, which opens on reads only, and took no clock edge over five APB writes, so no writable register bit could be rebuilt from them without a clock move. The writeback and solver spares reached 128 of 390 and 27 of 240 registers.
     - Half of each top cluster's flops hang on the ungated clock above the leaf, where a spare mux2 gives any register's enable (run B4). The top rehearsal rebuilds a register below u_open_gate from an ungated spare and a mux2.
     - the spare reports, and the top rehearsal
   * - S3
     - medium
     - A fix of release 1.1's size beside the merge needs 48 ``clk`` flops, 8 clock buffers and about 93 gates. The merge cluster holds 16 flops, 2 clock buffers and 44 other cells, and no other ``clk`` spare lies within 860 um. The spare clock gate takes its clock as a leaf sink, 0.30 to 0.47 ns after the merge's own gates, and clocking 16 spares from it failed flat hold at -0.087 ns on 5 scan inputs.
     - None in the spares. The plan sizes each region for a fix of release 1.2's size (design review N3), and the merge's cluster holds two. Specification 10.3 now states that a fix of release 1.1's size needs base layers, and that a group below the spare clock gate needs its scan and data paths delayed by the cluster's delay cells.
     - the clock experiments of 7.3
   * - S4
     - medium
     - The pixel cluster stood about 405 um from the nearest pixel-input register, because the unit's registers form two groups 1,100 um apart and the cluster sat at their centroid. The 32 write_data registers had no cluster within 500 um.
     - The pixel input has two clusters, one by its data registers at the west edge and one by its line-buffer control (run B4), and the spare check holds every top cluster with flops within 150 um of a register. The rule failed B3's top (pixel at 371 um).
     - the spare check's beside rule
   * - S5
     - medium
     - On B3 the top rehearsal stopped ("no free spare flop of cluster merge below the register's clock gate"), and its record still gave run B2's databases and figures.
     - The top rehearsal takes an ungated spare with a spare mux2 as its enable where no spare sits below the register's gate, and both rehearsals and their records were run again on the release candidate.
     - make rehearsal-top-base-2 and rehearsal-lane-base-2
   * - S6
     - medium
     - ``make check-release-1.2`` read base_2/release_1.2.sha256, which did not exist, so a release run would count a failed step and design review N5 had no cover.
     - The file holds release run R4's SHA-256 of the 1.2 lane ECO DEF, lane GDS and merged top GDS. The check passes on the working build and failed on a list with one digit changed.
     - make check-release-1.2
   * - S7
     - low
     - The specification's spare table gave two buf_4 and two buf_8 in each top unit cluster, where the build has one each, and put a channel cluster at the west passage, where channel0 stood 384 um east of it.
     - The table is corrected, and channel0 now stands in the west passage, halfway between the core's west edge and u_tb0 (run B4).
     - the spare reports of both levels

8 Review of the release 2.1 plan
================================

The plan of release 2.1, STATUS bit 17 built from release 2.0's spare
cells by a change of the metal layers alone (specification, sections 7.2
and 12.1), was reviewed by cases before any work on it. The review was
made apart from the plan and was given only the requirements, the plan
and the released project. The table gives the five findings, each with
the fix now in the plan and the check or run that covers it.

.. list-table:: Findings on the release 2.1 plan
   :header-rows: 1
   :widths: 5 8 30 32 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H1
     - high
     - The plan took the status word's held bit from the sync cluster's clk flops, but every spare flop of the sync and register-unit clusters is on pclk, and the nearest other clk spares are the solver's, 862 um away. A pclk spare as the held bit samples the clk-domain flag with no synchronizer, so equivalence fails on its clock and the crossing check finds an uncovered crossing.
     - The sticky and held bits come from the merge cluster's clk flops, the held bit on the ungated clock with a merge-cluster mux2 on the launch gate's enable. The captured copy comes from the sync cluster's pclk flops below the capture gate, which the stage checks on the 2.0 database before it connects anything.
     - the stage's use-list checks, sign-off's equiv, rtl and crossings checks of gtc_top_throttle, and the ledger check
   * - H2
     - high
     - The plan's bench held STATUS[17] to the four crowded flags inside the merge. Sign-off's design check forbids a bench that reaches inside the design, and the netlist runs have no such names.
     - The bench judges the ports only, each run's expectation set by its scene and its dr_ready pattern, with a stall just too short to crowd a queue. An RTL assertion, simulation only, holds the sticky bit to the crowded flags cycle by cycle.
     - sign-off's design, bench and gatesim checks of gtc_top_throttle, and make release-2.0-fails-throttle
   * - H3
     - medium
     - The held and captured words have no reset in the RTL, while the spares keep their cluster's reset. presetn alone would clear the pclk copy, so STATUS[17] would read 0 after presetn until the next capture, and equivalence would fail on the reset.
     - Each used spare takes the reset of the RTL register that it builds: the sticky bit the core's synchronized reset, the held, captured and read bits their cluster tie's HI pin. The ledger lists each one.
     - the stage's reset checks, the ledger check, sign-off's equiv and rtl checks, and the bench's presetn case
   * - H4
     - medium
     - Release 2.0's spare check of the top faults any spare whose D, reset or inputs leave its tie net and counts spares by kind, used or not, so it fails on 2.1 by design and would still claim the fixes that 2.1 has used.
     - On 2.1 it is replaced by the ledger check: spares off the use list keep 2.0's connections (compared by connection, not by wire), each used spare is connected, clocked and reset as listed, and only free spares count against each region's fix size.
     - make ledger-throttle, and make ledger-fails-unlisted-throttle on the rehearsal's top
   * - H5
     - medium
     - The plan said that the host learns when throttling happened, but a bit kept until rst_n says only that it happened since rst_n, and rst_n can't be asserted in the middle of a scan.
     - The bit is specified as at least once since rst_n, like the marker error, and the interface says how a host brackets a scan with it.
     - specification 7.2, interface section 2

The covers were run on release 2.1's top of run M3. The stage checked the
use list on release 2.0's database before it connected anything, and
found the captured spare below u_status_sync's capture gate (H1).
Sign-off of gtc_top_throttle passed its equiv, rtl and crossings checks
(H1, H3), its design, bench and gatesim checks (H2), and ``make
release-2.0-fails-throttle`` passed (H2). ``make ledger-throttle`` passed
and ``make ledger-fails-unlisted-throttle`` failed the rehearsal's top
for its two unlisted merge spares, as it must (H4). The presetn case of
the APB run keeps STATUS bit 17 at 1 (H3). H5 is a change of the
documents only.

9 Review of release 2.1
=======================

Release 2.1 as built (run M3, commit 97d2bac) was reviewed by cases
before its release run, apart from the change, on the documents, the
eco/throttle sources and the stage's databases. The review worked each
case in throwaway benches, static timing and netlist
traces of its own. It found no fault of function, timing, scan or ledger.
The table gives the five faults it found, all in records, CI and
verification, with the fix and its cover.

.. list-table:: Findings on release 2.1
   :header-rows: 1
   :widths: 5 8 30 32 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T8
     - low
     - The run table had no rows for runs M1, M2 and M3, whose records
       existed.
     - Rows added, with the sign-off figures of M3.
     - the run table
   * - T9
     - low
     - CI ran no early sign-off of the 2.1 top. Its reference netlist has
       four more registers and the port OR.
     - CI step ci-early-top-throttle runs ``signoff run --early`` on the
       synthesized patched top.
     - CI
   * - T10
     - low
     - The stage's comment gave the OR as 400 um from the port's buffer
       (534.5 um of wire), and specification 12.1 gave the read
       multiplexer as 430 um from the nearest spare gate (394 um; 428 um
       is the wire to the OR of run M1).
     - Both texts corrected.
     - specification 12.1
   * - T11
     - low
     - Run M3's record gave release 2.0's top 3,557 registers; its
       synthesized netlist has 3,556.
     - The record gives the 3,560 of the patched top only.
     - run M3
   * - T12
     - low
     - Sign-off's mutant 20, bit 17 of ``apb_prdata``'s register stuck at
       0 in the new OR, survives: that input carries 1 only when DEFECTS
       or ROWS reaches 2^17, which no sign-off run reaches.
     - The bench's dense run takes +records=N and goes on past N records.
       An own check runs it to 140,000 records on the patched RTL, where
       DEFECTS reads with bit 17 set, and on a copy with the mutant, which
       fails on the DEFECTS reads. Sign-off's mutants check listed the
       survivor until release 3.0's hand-off, when sign-off's dense run
       took +records=140000 and caught it (verification, section 9.3).
     - make long-count-throttle; sign-off's dense run

The cases below showed no fault.

- rst_n at random phases against the refresh, with and without a
  one-cycle crowded pulse, and with clk stopped during the reset.
  Throwaway benches drove the patched RTL, a copy with bit 17 inside
  ``apb_prdata``'s own register, and the stage's netlist, with the lanes
  and SRAMs as stubs. The port logs were equal line for line over seven
  seeds, a one-cycle pulse was caught in RTL and netlist, and bit 17 read
  0 from rst_n to the first refresh. Its worst lag was 10.5 pclk cycles
  over 152 settings, and it appeared in the same read as the marker
  error.
- presetn in the access phase of a STATUS read and alone, with bit 17
  kept at 1. A netlist copy with the read spare's RESET_B on the APB reset
  differed at the port, so the benches see that fault.
- The held bit on the ungated clock with the mux2 enable against the
  launch gate. The mux2's select is the gate's GATE net and has no other
  load, so with scan_en low the held bit loads exactly when the gated
  word does, and in shift it takes its scan input. Hold at ff was
  +0.310 ns on its D and +0.853 ns on GATE.
- Scan chains through the used spares. Every scan flop keeps its scan
  input and enable source, no chain ends on a synchronizer's first stage,
  and a shift simulation of chains 18 and 19 passed. A copy with one
  spare's scan input tied low failed.
- Timing of the port OR and buffer. apb_prdata[17] kept setup slack of
  19.08 ns at ss and hold of 0.528 ns at ff, with 0.61 ns of slew at the
  OR's input.
- The ledger. The use list, the stage's roles, the ledger report and
  specification 12.1 agree, and the ledger check failed on a wrong use
  list.
- Equivalence and the bench. Equiv and rtl compare the stage's netlist
  with the patched top's synthesis (3,560 registers), and the new bench
  checks reach no name inside the design.
- The registered read term against a term inside ``apb_prdata``'s own
  register. Both registers hang below the read gate and load on the same
  edges, so the OR of their outputs equals one register loaded with the
  OR of their inputs, in back-to-back reads, pslverr writes, presetn mid
  transfer and test_mode. Its one cost is the flop that leaves the APB
  cluster one short of a fix of release 1.2's size.

The review ran no sign-off run and no own check. It simulated no real
queue crowding on the netlist (the pulse was forced), ran no
timing-annotated simulation and no flat timing, and did not see ``make
check-release-2.0`` fail on a changed digit. That check was seen to fail
separately, with one digit of the 2.0 top DEF's hash changed in a copy of
the hash list (RELEASE_2.0_HASHES).

10 Review of the release 3.0 plan
=================================

The plan of release 3.0, the 83.33 MHz grade of release 2.1's function
on release 2.0's die and pins (specification, section 13), was reviewed
by cases before any design work. The review was made apart from the plan
and was given only the requirements, the plan, the proposed limits and
the released project, and it recomputed the budgets at 12.0 ns. The table
gives the four findings, each with the fix and the check or run that
covers it.

.. list-table:: Findings on the release 3.0 plan
   :header-rows: 1
   :widths: 5 8 30 32 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - high
     - The plan counted the template loop as 13 cycles with one to spare, from the bench's measurement, while the specification's table gives 11 to 14 with no spare cycle. A capture stage at the ``fsr_`` pins lengthens the credit loop, so LEAD = 3 then keeps one column in four cycles out of three (3.0 pixels a cycle), and LEAD = 4 makes the table 12 to 16.
     - The loop is budgeted by the specification's table, rewritten at 12.0 ns before the RTL (specification 13.3). The ``fsr_`` pins meet only the fill's west-edge registers, and the fill writes its buffers from them in the next cycle, with the fetch state counted a cycle later and the credit taking each offered beat as accepted (specification 13.1). No stage is added inside the loop.
     - the bench at 12.0 ns (round trip 14 by the table at every lane, 11 measured, 3.9996 pixels a cycle), the credit table of specification 13.1, and the review by cases in section 11
   * - P2
     - high
     - The first limits scaled the external delays with the period (frame store 7.8 ns, pixels 4.77 ns, records 5.4 ns), but the chip's routes and the frame-store controller do not get faster, so a block signed off at 7.8 ns would be 0.9 ns short on every ``fsr_`` and ``fsw_`` path in the chip.
     - The limits keep 8.7, 5.3 and 6.0 ns and APB 18 ns. Only the budget of the other functional ports follows the period (6.0 ns). The frame-store link keeps 3.3 ns inside.
     - the locked limits and constraints/base_3/gtc_top_ports.sdc, sign-off's sdc and slack checks of gtc_top_base_3, runs F1 and F2
   * - P3
     - medium
     - The released feedthrough split (source 2.5 ns, crossing 1.5 ns a lane) leaves ``fte_`` slots 2 and 3 destination budgets of 5.6 and 4.1 ns at 12.0 ns, against 6.07 and 4.60 ns that the merge's count needed in run T9.
     - The split is source 2.0 ns and crossing 1.4 ns, which leaves slot 3 4.9 ns with 0.5 ns of margin (specification 13.4), in the lane's constraints and the top's feedthrough budgets.
     - sign-off's slack check of gtc_lane_base_3 at those budgets, and flat timing's segment check at 12.0 ns (make own-checks-base-3)
   * - P4
     - medium
     - The plan said that every path loses 1.333 ns. SRAM reads launch at the falling edge, so ``tr_``, ``px_lb_`` and px_mr lose 0.667 ns, while the frame-store ports lose the full 1.333 ns of inside time. ``px_lb_``, px_mr and ``px_pr_`` arrive in the cycle of ``tr_``, so a station on px_mr forces one on ``tr_`` and lengthens the loop.
     - The SRAM-launched budgets move by 0.667 ns (specification 13.4), and no bus aligned with ``tr_`` has a station.
     - the lane's constraints and sign-off's slack check of gtc_lane_base_3, flat timing's bus rows, and the bench's round trip

11 Review of release 3.0's RTL changes
======================================

Before the RTL freeze, the fill and the collector of release 3.0 were
reviewed by cases, apart from the change, against release 2.1's units,
in throwaway benches. The fill ran beside 2.1's with the real row
sequencer, random issue blocks, merge_full bursts, and fsr_valid
patterns from every cycle to long gaps, both held until taken and
withdrawn, over 276 runs of 200,000 cycles. The collector ran against a
lane model that freezes on hold, with random, long and single-cycle
fsw_ready drops, over 252 runs of 100,000 cycles, in both of its forms
(ring of runs F3 to F5 and shift chain from F6).

No fault of function was found. Writes, the fetched count and the
restart of 3.0 equalled 2.1's for the same handshakes, 3.0's fsr_ready
was never high where 2.1's was low, and with a beat offered in every
cycle the two were identical. No fsw beat was lost, duplicated or
reordered among 9.4 million, the count never passed 4, hold followed
every stall by exactly three cycles, and no column reached frozen
lanes. Mutants of both units were caught. The table gives what the
review found by reasoning or measured as a cost.

.. list-table:: Findings of the review of release 3.0's RTL
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Case
     - Fix or reason for none
     - Covered by
   * - W1
     - medium
     - A fill that lets a beat past a pair's last column, or fetches before a frame's restart, passed the fill's own assertions.
     - Two assertions: fsr_ready only with a pair in progress and with no restart pending.
     - the bench (16 runs) with the assertions in
   * - W2
     - low
     - A frame store that withdraws fsr_valid without a transfer can fall into step with the one-cycle drops of fsr_ready and be served far less often (handshake gaps of 700 to 1,150 cycles, against about 80 in 2.1). A source that holds its beat until taken is served as in 2.1.
     - None in the RTL. Specification 13.1 states that the frame store keeps fsr_valid until its beat is taken, and the cost for conforming sources is under 1% of beats in the review's random patterns.
     - the review's closed-loop runs
   * - W3
     - low
     - After a fsw stall, a column fetched just after it can wait the whole lead for its issue, so the worst round trip net of stall cycles is 14 where 2.1 gave 13.
     - None: within the table's 11 to 14 (specification 13.2 and 13.3).
     - the bench's round-trip figure (14)
   * - W4
     - low
     - The 160-flop beat register now loads in every cycle without a clock gate, and the power figures were not re-derived for 3.0.
     - Power is measured by sign-off's power check of gtc_top_base_3.
     - sign-off's power check
   * - W5
     - low
     - Text left from 2.1: the interface's fsw_ready row said three beats, a pixel-input comment named fsw_ready, and specification 13.2's list of fsw_ready's loads left out fsw_taken.
     - Corrected.
     - --

The review ran the design and bench checks of sign-off and its own
benches, and no synthesis, timing, gate-level simulation, equivalence or
power run. The equality of the two fills rests on its cycle-by-cycle
reasoning and the random runs, not on a proof.
