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
