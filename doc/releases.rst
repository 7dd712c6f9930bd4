.. ===========================================================================
.. releases.rst  Release notes of the comparator, 1.0 to 3.1
.. ===========================================================================

=============
Release Notes
=============

The GTC has eight releases, all on release 1.0's die and pins. Releases
1.0 to 2.2 run the core clock at 75 MHz (13.333 ns) and releases 3.0 and
3.1 at 83.33 MHz (12.0 ns). Releases 1.1 and 1.2 are functional ECOs on
release 1.0's routed top and lane. Release 2.0 lays release 1.2's
function out afresh at both levels with spare cells, release 2.1 changes
release 2.0's top on the metal layers alone, and release 3.0 is laid out
afresh for the faster clock. Releases 2.2 and 3.1 change the tops of 2.1
and 3.0 on the metal layers alone, so that the configuration word stays
whole when ``presetn`` is asserted alone. Release 2.2 is the current
75 MHz grade and release 3.1 the 83.33 MHz grade.

Every figure names the run that made it, and runs are listed in the run
table of the project (runs/README.rst). Paths through the SRAMs rest on
the SRAM's typical timing view, and power and drop on its Liberty power with a
stated figure added, so those figures are estimates in every release.

1 Release 1.0
=============

Release 1.0 is one top level, ``gtc_top``, with four placements of one
hardened lane partition, ``gtc_lane``, and seven 512x32 SRAMs, at a
75 MHz core clock.

.. image:: images/gtc_top.png
   :width: 480
   :alt: Routed top level with its four lanes and seven SRAMs (run T9)

Both levels are signed off at their targets. The release run (run R1)
rebuilt both from a clean checkout and gave SIGNOFF PASS for gtc_lane and
for gtc_top, on the same databases as runs L9 and T9, and every one of the
project's own checks passed. signoff/pending is removed. The RTL is
frozen: a change needs a reason from a report, a review or a failing test.

1.1 Targets and results
-----------------------

The table sets each target of the specification against the measured
figure and the run that gave it. The figures come from the databases of
runs L9 and T9, built and judged at commit 1cbe5d2.

.. list-table:: Targets and measured results
   :header-rows: 1
   :widths: 28 22 36 14

   * - Target
     - Specification
     - Measured
     - Run
   * - Core clock at ss, 1.60 V, 100 C, OCV
     - 75 MHz (13.333 ns)
     - setup slack +0.286 ns (lane), +0.528 ns (top), +0.101 ns flat
       across both levels
     - L9, T9
   * - Hold at ff
     - met, 50 ps uncertainty
     - +0.145 ns (lane), +0.116 ns (top), +0.091 ns flat
     - L9, T9
   * - Scan shift mode
     - 25 MHz
     - timed and met at both levels and flat; all 20 chains shift on the
       final netlists
     - L9, T9
   * - Throughput
     - 4 pixels a cycle (3.99 or more)
     - 3.9996 pixels a cycle (workload run)
     - bench
   * - Template round trip, every lane
     - 14 cycles or less
     - 13 cycles at each of the four lanes, on RTL and on the final
       netlists (make roundtrip; workload and both stall runs); 11 over
       the workload's measured frames
     - L9, T9
   * - Frame-store link budgets
     - 8.7 ns in and out
     - met (sign-off sdc and slack checks)
     - T9
   * - Lane outline
     - near-square, 50%
     - 471.96 x 470.56 um, 55.6% routed
     - L9
   * - Top outline
     - 2:1, 44%
     - 3,471.16 x 1,735.36 um, 44.4% (51.6% counting lane outlines)
     - T9
   * - Channels between lanes
     - 20 um or less
     - 19.32 um
     - T9
   * - Static IR drop
     - 1% lane, 2% top, 3% in all
     - 0.013% (lane, fed at the top's strap vias), 0.378% (top, with
       the lanes' current and 10.18 mW an SRAM, so an upper bound); at
       most 0.39% at any lane
     - L9, T9
   * - Slew
     - 1.0 ns on every net
     - 0.711 ns worst (top), lane within
     - L9, T9
   * - Lane port budgets
     - hold in all four positions
     - every bus inside its latest and earliest time at every position
       (Port Budgets); ``px_lb_`` 9.826 ns of 10.1
     - T9
   * - Feedthrough segments
     - within their budgets
     - all 260 nets and 28 slot segments within budget
       (Feedthrough List)
     - T9
   * - Cells
     - about 17,000 a lane, 15,000 at the top
     - 9,569 a lane at N_OFF = 15, 7,660 at the top (synthesis); the
       ceilings are 19,200 and 16,000
     - L9, T9
   * - Power at tt, workload
     - reported, 6 mW an SRAM
     - 7.65 mW a lane, and the top 115.5 mW by sign-off, which counts
       each SRAM at 10.18 mW (4.18 mW from its Liberty view and 6 mW
       added), or 86.2 mW with each SRAM at 6 mW (specification,
       section 11)
     - L9, T9, R2

1.2 Signed off and open
-----------------------

Signed off, by the sign-off command's whole runs and the project's own
checks:

- gtc_lane (run L9, repeated as R1): SIGNOFF PASS, 28 checks, DRC and LVS
  among them.
- gtc_top (run T9, repeated as R1): SIGNOFF PASS with 30 checks, DRC and
  LVS of the merged GDS, levels, bench, coverage, mutants and gatesim
  among them. Run T9 itself failed one item, the pending row of run T4's
  slews, under which nothing failed any more; the row was removed and R1
  passed.
- Own checks on both databases (make own-checks): flat timing at ss and
  ff in both modes with extracted parasitics, lane port budgets at all
  four positions, every feedthrough segment, floorplan and scan check with
  the 585 kept repeaters, utilization, lane equivalence, scan shift
  through all 20 chains, the four-state runs and the per-lane round trip.

Each later release is signed off by its own release run, which also
rebuilds and judges every earlier release (sections 2.2, 3.2, 4.4, 5.4
and 6.1).

Open or weak, each written down where it belongs. The first and the last
hold for every later release as well.

- The sky130 SRAM has typical timing only, so every path through an SRAM
  is an estimate with a 10% derate.
- Four lane mutants and four top mutants of release 1.0 survive
  sign-off's mutant check. The equivalence checker proved none of them
  equal to the original (make mutant-proofs), so the claims that no input shows them rest on
  reasoning, and one (top 11, the status word taken one pclk cycle later)
  is shown by an input but stays within the interface's 16-cycle lag.
  Verification, section 2, gives each one.
- Sign-off's equivalence check of the lane rests 40 of 5,746 compare
  points on 20,000 random cycles rather than a proof, as its notes say
  (run L9).
- The per-lane round trips are equal by construction of the bench, which
  can't probe inside the design (Verification, section 4).

1.3 Release run
---------------

Release 1.0 is commit 1cbe5d2, whose figures the table of section 1.1
quotes; later commits change documents only. Its release run (run R1)
started from a clean checkout with build/ empty, ran ``make signoff`` and
then ``make handoff``, and rebuilt the databases of runs L9 and T9 byte for
byte.

- Signed off: gtc_lane, SIGNOFF PASS with 28 checks, and gtc_top, SIGNOFF
  PASS with 30 checks; every own check passed. The lock check was not
  applicable in that checkout, which lay outside the workspace that holds
  the reference copies of the locked limits; ``signoff lock`` passes in
  the working checkout.
- Pending: nothing. signoff/pending is removed, since nothing fails.
- Weak points are those of section 1.2, and the integration notes
  (section 6) list what the hand-off views were not checked against.
- Rebuilding: ``make signoff`` in a clean checkout rebuilds every result
  and judges it (about 45 minutes at four threads), and ``make handoff``
  then wrote build/handoff/gtc_lane and build/handoff/gtc_top with
  GDS, LEF, Liberty at ss, tt and ff, netlist, SPEF per corner and SDC per
  mode, and a manifest of every file with its hash, source and commit.
  ``make handoff-1.0`` now writes the same folders to build/handoff_1.0.
  The integration notes tell an integrator how to use them.

2 Release 1.1
=============

From release 1.1, bits 15:0 of each defect record (``dr_data``, zero in
release 1.0) hold the number of the record's frame: the frames since the release of ``rst_n`` that gave at
least one output row, modulo 2^16, from 0 (specification 3.4). A host
whose queue holds records of two frames can then tell them apart. Ports,
registers, budgets, round trip, throughput and the lane are as released.

The change is an ECO, named frame_number throughout. The frozen RTL and
scripts stay as they are, so make still rebuilds release 1.0's databases
byte for byte (``make check-release-1.0`` against run R1's SHA-256). The
RTL, model and bench changes are patches in eco/frame_number, applied to a
copy in build/frame_number/src. The patched RTL is synthesized, and the
ECO stage copies the new registers' fan-in cones from that netlist into
release 1.0's routed top (8_eco), cut where a start net has the same
function. It places the new cells beside the merge with every start cell
locked, stitches the 48 new scan flops into the nearest chain, hangs the
gated clocks from copies of their neighbours' leaf buffers, repairs only
new cells and buffers, and reroutes the touched nets (runs E1 to E6). Its
own sign-off configuration, signoff/gtc_top_frame_number.toml, holds the
same locked limits, a frozen table against 8_eco and its own goals.

.. image:: images/gtc_top_frame_number.png
   :width: 480
   :alt: Cells added by the ECO (red, clock cells blue) among the start
         cells (grey), x 2,960 to 3,471 um and y 100 to 420 um (run E6)

2.1 Results
-----------

The table gives release 1.1's top (run E6) beside release 1.0's (run T9)
where the figure moved, and the ECO's own goals. Every other figure of
section 1.1 is unchanged, the lane's among them.

.. list-table:: Release 1.1 against its targets (run E6)
   :header-rows: 1
   :widths: 30 22 30 18

   * - Target
     - Specification or goal
     - Release 1.1 (E6)
     - Release 1.0 (T9)
   * - Setup at ss, top
     - met
     - +0.510 ns
     - +0.528 ns
   * - Hold at ff, top
     - met
     - +0.085 ns
     - +0.116 ns
   * - Flat setup and hold with the lanes
     - met
     - +0.101 ns, +0.052 ns
     - +0.101 ns, +0.091 ns
   * - Lane budgets and feedthrough segments
     - within budget
     - all 32 bus rows at four positions, 260 nets, 28 segments
     - the same
   * - Round trip, every lane
     - 14 cycles or less
     - 13 at each lane on RTL and the ECO's netlist; 11 over the
       workload's measured frames
     - the same
   * - Cells added by the ECO
     - at most 300
     - 173 (48 scan flops, 1 clock gate, 8 clock buffers, 93 gates,
       23 repair buffers)
     - --
   * - Start cells moved or removed
     - none outside frozen.except
     - 0 moved, 0 resized, 2 removed (the constant's drivers, listed)
     - --
   * - Nets rerouted
     - reported
     - 210
     - --

Sign-off's figure ``bench_round_trip_cycles`` is the worst lane over
every run (13), as the four per-lane figures are. The workload's three
measured frames, which have no stalls, have a figure of their own,
``bench_round_trip_cycles_measured`` (11). Release 1.0's bench printed the
measured-frames figure under the first name, which is why its sign-off
figures gave 11 beside 13 at every lane.

2.2 Release run
---------------

Release 1.1 is commit b6c712d. Its release run (run R2) started from a
clean checkout with build/ empty, placed where the lock check applies, ran
``make signoff SIGNOFF_FLAGS=--release`` (83 minutes at four threads) and
then ``make handoff`` and ``make handoff-1.0``.

- Signed off, each by a release run with the lock check judged: gtc_lane,
  SIGNOFF PASS with 29 checks; gtc_top (release 1.0's top), SIGNOFF PASS
  with 31 checks; gtc_top_frame_number (release 1.1's top), SIGNOFF PASS
  with 32 checks, the frozen check and the ECO's goals among them. Every
  own check of both tops passed. runs/reports/release_1.1_signoff.txt
  holds the summary.
- Release 1.0 rebuilt unchanged: the lane's 7_final.def, the top's
  8_eco.def and its merged GDS have run R1's SHA-256 (make
  check-release-1.0), and the ECO stage gave run E6's DEF.
- Pending: nothing.
- Rebuilding: ``make signoff`` in a clean checkout rebuilds both releases
  and judges them. ``make handoff`` then wrote release 1.1 (the ECO's top
  with the lane) to build/handoff, and ``make handoff-1.0`` release 1.0 to
  build/handoff_1.0, each with its manifest. ``make handoff-1.1`` now
  writes release 1.1 to build/handoff_1.1.

Later commits change documents only.

2.3 Open and weak
-----------------

Weak points of release 1.1, beyond those of section 1.2:

- The wrap from 65,535 to 0 is shown by a bench of the merge alone (make
  wrap-frame-number). The top's runs reach about 20 frame numbers, so
  sign-off's mutant check keeps next_frame[12] stuck at 0 as a survivor,
  which the merge's bench catches at frame 4,096.
- Flat hold at ff fell from +0.091 to +0.052 ns, on dr_ready into the
  merge's taken register, whose clock branch now also feeds the new clock
  gate's copies.
- ID reads 0x47544301 in both releases, since the register map stays as
  released; the release of a block is known from its hand-off manifest
  (design review F1).
- The bench infers the spare register's content from ROWS and the
  outstanding records, since it can't reach inside the design.

3 Release 1.2
=============

Release 1.2 puts a floor under the variance in the defect test. Releases
1.0 and 1.1 compare (sq >> 8) with K2·V, and the variance update rounds
towards minus infinity, so a pixel whose samples stay within 0.25 LSB of
its mean for a few frames (a saturated or black region, or a template
loaded with V = 0) ends with V = 0. Its threshold is then 0, every later
residual of 1/16 LSB or more is a defect, and since defects skip the
update the pixel stays flagged until the host reloads its template. From
release 1.2 the test compares with K2·max(V, 16), one LSB² in V's 12.4
format (specification 4.3). The stored variance, its update, the
writeback word, ports, registers, budgets, latency, round trip and
throughput are as released, and with K2 = 0 the threshold stays 0.

The change is an ECO of the lane, named variance_floor throughout, on
release 1.0's routed lane (7_final), which release 1.1 also uses. The
frozen RTL and scripts stay as they are, so make still rebuilds 1.0 and
1.1 byte for byte. The RTL, model and bench changes are patches in
eco/variance_floor, applied after the frame-number patches, so 1.2
carries both changes. Because K2·max(V, 16) = max(K2·V, 16·K2), the floor
is a second compare in the test step, (sq >> 8) > 16·K2, with the test
step's own copy of the row's K2 (eight new scan flops), and the
multiplier's path keeps its fan-in (design review D1). The stage finds,
by simulating both netlists, the one start net to mend (the old defect
gate's output), copies the 14-gate cone of the new defect signal, places
it beside the test step with every start cell locked and clear of the
core's edges, repairs at zero margin, stitches the flops into chain 1,
clocks them from a copy of their neighbours' leaf buffer and reroutes the
touched nets (runs V1 to V3). The lane's views are written again from the
ECO database's own extraction, and its LEF equals release 1.0's, so
release 1.1's top is used as it is with the new lane.

.. image:: images/gtc_lane_variance_floor.png
   :width: 480
   :alt: Cells added by the ECO (red, the clock buffer blue) among the start
         cells of the lane (grey), x 40 to 250 um and y 340 to 471 um (run V3)

3.1 Results
-----------

The table gives release 1.2's lane (run V3, repeated by R3 and R4)
beside release 1.0's (run L9) where a figure moved, and the ECO's own
goals. Release 1.2's top is release 1.1's, and its figures are those of
section 2.1.

.. list-table:: Release 1.2 against its targets (runs V3, R3 and R4)
   :header-rows: 1
   :widths: 30 22 30 18

   * - Target
     - Specification or goal
     - Release 1.2 (V3, R4)
     - Release 1.0 (L9)
   * - Setup at ss, lane
     - met
     - +0.284 ns
     - +0.286 ns
   * - Hold at ff, lane
     - met
     - +0.145 ns
     - +0.145 ns
   * - Worst paths through the new logic
     - met
     - setup +1.38 ns at ss, hold +0.19 ns at ff (stage report)
     - --
   * - Flat setup and hold with release 1.1's top
     - met
     - +0.101 ns, +0.052 ns (the same as 1.1)
     - +0.101 ns, +0.091 ns
   * - Lane budgets and feedthrough segments
     - within budget
     - all 32 bus rows at four positions, 260 nets, 28 segments
     - the same
   * - Round trip, every lane
     - 14 cycles or less
     - 13 at each lane on RTL and the ECO netlists; 11 over the
       workload's measured frames
     - the same
   * - Lane LEF
     - equal to release 1.0's
     - equal byte for byte
     - --
   * - Cells added by the ECO
     - at most 150
     - 23 (8 scan flops, 14 gates, 1 clock buffer)
     - --
   * - Start cells moved or removed
     - none outside frozen.except
     - 0 moved, 0 resized, 1 removed (the old defect gate, listed)
     - --
   * - Nets rerouted
     - reported
     - 77
     - --
   * - Power at tt, workload
     - reported, 6 mW an SRAM
     - 6.95 mW a lane; the top 111.7 mW by sign-off, 82.5 mW with each
       SRAM at 6 mW (specification, section 11)
     - 7.65 mW a lane, top 115.5 mW

The lane's power fell because the patched bench's workload run holds the
floor scene, so the activity differs; the change adds 23 cells to about
11,000.

3.2 Release run
---------------

Release 1.2 is commit 7b54615. Its release run (run R4) started from a
clean checkout of that commit with build/ empty, placed where the lock
check applies, and ran ``make signoff SIGNOFF_FLAGS=--release`` (65
minutes at four threads), then ``make handoff handoff-1.1 handoff-1.0``.
The earlier release run R3, at commit c011251, had left the top open on
its frozen check, whose start was the top's own final layout. That start
is now release 1.0's top, with the frame-number ECO's keep, except and
goals (design review D6), and the pending row that R3 carried is removed.

- Signed off, each by a release run with the lock check judged:
  gtc_lane, SIGNOFF PASS with 29 checks; gtc_lane_variance_floor (release
  1.2's lane), SIGNOFF PASS with 30 checks, the frozen check and the ECO's
  goals among them; gtc_top and gtc_top_frame_number (releases 1.0 and
  1.1), SIGNOFF PASS with 31 and 32 checks; gtc_top_variance_floor
  (release 1.2's top), SIGNOFF PASS with 32 checks, its levels check on
  the new lane's own report and its frozen check against release 1.0's
  top among them (173 cells added, 2 removed, 0 resized, 0 moved, 210
  nets rerouted: the frame-number ECO's figures, since the top is release
  1.1's). Every own check of the three releases passed: 13 of release
  1.0, 11 of release 1.1 and 15 of release 1.2, pins-variance-floor and
  utilization-variance-floor among them. runs/reports/release_1.2_signoff.txt
  holds the summary, and the run record of R4 gives the run.
- make top-unchanged-variance-floor still holds the top DEF that sign-off
  reads to run R2's bytes.
- Releases 1.0 and 1.1 rebuilt unchanged: their DEF and GDS files have
  the SHA-256 of runs R1 and R2 (make check-release-1.0 and
  check-release-1.1), and the frame-number and variance-floor stages gave
  the DEFs of runs E6 and V3.
- Rebuilding: ``make signoff`` in a clean checkout rebuilds the three
  releases and judges them. ``make handoff`` then wrote release 1.2
  (release 1.1's top with the new lane) to build/handoff, ``make
  handoff-1.1`` release 1.1 to build/handoff_1.1 and ``make handoff-1.0``
  release 1.0 to build/handoff_1.0, each with its manifest. ``make
  handoff-1.2`` now writes release 1.2 to build/handoff_1.2.

3.3 Open and weak
-----------------

Weak points of release 1.2, beyond those of sections 1.2 and 2.3:

- The stage finds the net to mend and the start nets to reuse by
  simulating both netlists over 4,096 random register states. The
  equivalence checker's proof of the ECO netlist against the patched RTL
  (make equiv-variance-floor), the scan shift checks and the comparison
  of the start cells' pins with release 1.0's (make pins-variance-floor)
  cover a wrong choice.
- Release 1.1 fails the new bench on the decayed region in the workload
  run only, since the simulator's random draws give no decayed pixels in
  the other runs; the row boundary with a new K2 is run by the top's APB
  run, not by the lane's own sign-off bench, which runs the workload.
- Sign-off's mutant check drew no mutant in test_k2; a floor read from
  square_k2 was seen to fail the APB run on a scratch copy only.
- The finished lane reads 54.1% cells (55.7% with taps), against release
  1.0's finished 53.9% (55.6%). The floorplan's band of 50% within 3
  points is set for the placed lane, so make utilization-variance-floor
  holds release 1.0's placed figure plus the ECO's 347.8 um² to it
  (52.3%).

4 Release 2.0
=============

Release 2.0 is the next base-layer revision: release 1.2's function laid
out afresh at both levels on release 1.0's outlines and floorplans, with
spare cells in clusters and a metal-programmable revision. ID reads
0x4754_43RR, RR the revision (high nibble base, low nibble metal), and
2.0 reads 0x47544320 (interface, section 2). Each revision bit comes from
a tie cell of its own beside the register unit, so a change of metal
alone moves any bit (specification, section 12). The sources are the
frame-number, variance-floor and revision patches applied in order to a
copy (base_2), and release 1.0's RTL and scripts stay as they are. The
2.0 flow runs release 1.0's stage scripts with three stages of its own:
the floorplan on release 1.0's die and core (the scripts would have grown
the lane to 471.96 x 473.28 um, design review N2), the scan stage, which
places the spare clusters before it stitches the chains, and a stage
check whose chain walk passes every single-input cell (run B3).

.. image:: images/gtc_top_base_2.png
   :width: 600
   :alt: Release 2.0's top with its spare clusters, flops and clock cells
         blue, gates red (run B8)

The table sets every target of section 1.1 against release 2.0's
databases (lane of run B3, top of run B8), judged by the sign-off command
(gtc_lane_base_2 and gtc_top_base_2, both SIGNOFF PASS and recorded) and
the own checks.

.. list-table:: Release 2.0 against the targets
   :header-rows: 1
   :widths: 28 22 36 14

   * - Target
     - Specification
     - Release 2.0
     - Release 1.0
   * - Core clock at ss, 1.60 V, 100 C, OCV
     - 75 MHz (13.333 ns)
     - setup slack +0.337 ns (lane), +0.703 ns (top), +0.028 ns flat
     - +0.286, +0.528, +0.101
   * - Hold at ff
     - met, 50 ps uncertainty
     - +0.141 ns (lane), +0.114 ns (top), +0.099 ns flat
     - +0.145, +0.116, +0.091
   * - Scan shift mode
     - 25 MHz
     - timed and met at both levels and flat (shift setup +5.651 ns);
       all 20 chains shift on the final netlists, spare flops included
     - the same
   * - Throughput
     - 4 pixels a cycle (3.99 or more)
     - 3.9996 pixels a cycle (workload run)
     - 3.9996
   * - Template round trip, every lane
     - 14 cycles or less
     - 13 cycles at each lane on the 2.0 RTL and final netlists; 11 over
       the workload's measured frames
     - 13, 11
   * - Frame-store link budgets
     - 8.7 ns in and out
     - met (sign-off sdc and slack checks)
     - met
   * - Lane outline
     - near-square, 50%
     - 471.96 x 470.56 um (release 1.0's, frozen check), 52.8% placed,
       56.3% routed with taps
     - 471.96 x 470.56 um, 52.3%, 55.6%
   * - Top outline
     - 2:1, 44%
     - 3,471.16 x 1,735.36 um (release 1.0's), 44.6% (51.7% counting
       lane outlines)
     - 44.4% (51.6%)
   * - Channels between lanes
     - 20 um or less
     - 19.32 um
     - 19.32 um
   * - Static IR drop
     - 1% lane, 2% top, 3% in all
     - 0.011% (lane, fed at the top's strap vias), 0.378% (top, with
       the lanes' current and 10.18 mW an SRAM, so an upper bound)
     - 0.013%, 0.378%
   * - Slew
     - 1.0 ns on every net
     - met at both levels (sign-off electrical checks)
     - 0.711 ns worst
   * - Lane port budgets
     - hold in all four positions
     - all 32 bus rows inside their latest and earliest times at every
       position
     - the same
   * - Feedthrough segments
     - within their budgets
     - all 260 nets and 28 slot segments within budget
     - the same
   * - Cells
     - about 17,000 a lane, 15,000 at the top
     - 9,593 a lane and 7,833 at the top (synthesis); 10,946 and
       15,212 placed, spares included
     - 9,569, 7,660
   * - Power at tt, workload
     - reported, 6 mW an SRAM
     - 7.04 mW a lane; the top 112.3 mW by sign-off (10.18 mW an
       SRAM)
     - 7.65, 115.5

4.1 Spare cells
---------------

Each level holds spare cells in clusters (specification, section 10.3),
placed after global placement, stitched into the chains and reported by
the flow (reports/spares.rpt at each level). ``make own-checks-base-2``
holds their count, mix, connections and reach (base_2/check_spares.tcl).
The table gives the spares of each level.

.. table:: Spare cells of release 2.0 (run B8; lane as B3)

   =====  ========  =====  =====  =======  =====  ==========  ========================
   Level  Clusters  Cells  Flops  Clock    Clock  Area (um²)  Reach
                                  buffers  gates
   =====  ========  =====  =====  =======  =====  ==========  ========================
   lane   10        144    17     3        3      1,330.0     every register within
                                                              110 um (107.1 um worst)
   top    14        378    80     10       9      4,628.2     every cluster with flops
                                                              within 150 um of a
                                                              register
   =====  ========  =====  =====  =======  =====  ==========  ========================

The lane holds fewer than the 2% of its cells that the plan names (144 of
10,946 placed cells, 1.3%): its utilization band leaves about 1,300 um²
at the fixed outline (placed at 52.8% against 53%), so the spares are a
3 x 3 grid of small clusters and one cluster beside the test step that
holds a fix of release 1.2's size in two-input gates. The top holds 2.5%
of its 15,212 placed cells, in a cluster of release 1.2's fix size beside
each unit, a double one beside the merge and five of buffers along the
pin channel.

.. image:: images/gtc_lane_base_2.png
   :width: 360
   :alt: Release 2.0's lane with its nine grid clusters and the test step's
         cluster, flops and clock cells blue, gates red (run B3)

4.2 Metal-only rehearsal
------------------------

Scratch copies of the routed 2.0 databases were changed by routing alone
and judged by scratch sign-off configurations (base_2/rehearsal, ``make
rehearsal-lane-base-2`` and ``rehearsal-top-base-2``, not part of make
signoff).

- Lane (run B5): test_k2[7:0] and the floor compare rebuilt from the test
  cluster's spares (8 flops, 8 xor2, 8 mux2 and 15 NAND, NOR, AND and OR
  gates), the originals left in place. Frozen with base_layers 5 of 5 (no
  cell added, moved or resized), equiv and rtl against the 2.0 RTL, and
  slack all passed; lane setup +0.337 ns, hold +0.141 ns; flat timing
  unchanged. The first run failed equiv and rtl, because the spare flops
  have a reset that test_k2 lacks; the rehearsal moves such a spare's
  RESET_B to its tie's HI pin.
- Top (run B6, again on B8): u_defect_merge.open_peak[3], below the open-run clock
  gate, rebuilt from an ungated spare flop with a spare mux2 as its
  enable, and the metal revision set to 1 (ID 0x47544321) by moving bit
  0's net to its tie's HI pin. Frozen with base_layers, equiv and rtl
  against the RTL that reads 0x47544321, and slack all passed; flat
  timing unchanged.
- Where the spares fell short: the lane's test cluster holds the floor fix
  with no flop, xor2, mux2 or NOR to spare. A fix of release 1.1's size
  beside the merge (48 flops) exceeds the merge's cluster and needs the
  base layers, and the spare clock gate takes its clock about 0.4 ns after
  the design's own gates (design review, section 7.3).

4.3 Review
----------

The plan's review findings N1 to N5 and the findings S1 to S7 of the
review of release 2.0, made by cases and apart from the work, are entered
in the design review, sections 6 and 7, with the run or check that covers
each. S1 (spare flops on pclk reset from the clk domain), S2
(spare flops below one gate), S4 (a cluster 371 um from its unit), S5, S6
and S7 were fixed; S3 (a fix of release 1.1's size) stays a stated limit.

4.4 Status
----------

Release 2.0 is commit f46af0d: the lane of run B3 and the top of run
B8, built by ``make build-base-2``. Both configurations were recorded in
runs/signoff.csv from plain runs. The release run (run R5) started from a
clean checkout of that commit with build/ empty, placed where the lock
check applies, and ran ``make signoff SIGNOFF_FLAGS=--release`` (77
minutes at four threads), then ``make handoff handoff-1.2 handoff-1.1
handoff-1.0``. It rebuilt release 2.0's databases byte for byte and
releases 1.0 to 1.2 to the hashes of runs R1, R2 and R4.

- Signed off, each by a release run with the lock check judged:
  gtc_lane_base_2, SIGNOFF PASS with 30 checks, and gtc_top_base_2,
  SIGNOFF PASS with 32 checks, the frozen check against release 1.0's
  outlines and pins, the levels check on the 2.0 lane's own report and
  the record check among them; and again gtc_lane, gtc_lane_variance_floor,
  gtc_top, gtc_top_frame_number and gtc_top_variance_floor. Every own
  check passed: 13 of release 1.0, 11 of 1.1, 15 of 1.2 and 15 of 2.0.
  ``make signoff`` ended with "sign-off: 0 of 17 steps failed".
  runs/reports/release_2.0_signoff.txt holds the summary, and the run
  record of R5 gives the run.
- CI (10 steps) passed in a clean clone of commit f46af0d with HOME
  unset in 12 minutes.
- Release note: release 2.0 has release 1.2's function on new base
  layers at both levels, with release 1.0's outlines, pins and floorplans,
  522 spare cells (144 in the lane, 378 at the top) for fixes on metal
  alone, and ID 0x47544320, whose revision bits can be changed on metal.
  ``make handoff`` then wrote it to build/handoff, and ``make
  handoff-2.0`` now writes it to build/handoff_2.0.

4.5 Open and weak
-----------------

Weak points of release 2.0, beyond those of sections 1.2 and 2.3:

- Flat setup is +0.028 ns (release 1.0: +0.101 ns), on the correlator's
  path from reference[1] to square_held[191] in every lane with the top's
  clock, and the lane's own setup at the router's timer fell to +0.028
  ns between runs B2 and B3. Run B9 gives the cause: the clock-tree
  stage's repair of run B3 left five full adders in series on that path,
  and the top's clock into the lane cancels in the reconvergence credit.
- The lane holds 144 spares (1.3% of its cells), not about 200: the
  utilization band at the fixed outline leaves no room for more.
- A fix of release 1.1's size beside the merge exceeds the merge's
  cluster (design review S3).
- The rehearsals were judged by lock, frozen, equiv, rtl and slack only;
  DRC, LVS, scan shift and the bench were not run on the rehearsed
  layouts.
- The three patches that make 2.0's RTL were not under the lock at
  release 2.0. The lock has held them since, and sign-off's lock check
  of gtc_top_throttle passed with them.

5 Release 2.1
=============

Release 2.1 adds STATUS bit 17, THROTTLED, which tells the host that a
record queue was crowded, and ``fsr_ready`` held low, at least once since
``rst_n`` (specification 7.2, interface section 2). ID reads 0x47544321,
metal revision 1. The change, named throttle throughout, is made on
release 2.0's routed top by the metal layers alone: twelve of the top's
spare cells build the sticky flag, one more bit of the status word on
each side of its synchronizer, the read term and its read register, and
revision bit 0 moves to its tie's HI pin. It is the first fix made on
metal alone, and no cell is added, removed, moved or resized. The lane is release 2.0's, unchanged. The RTL, model
and bench changes are patches in eco/throttle applied after release
2.0's three patches to a copy (build/throttle/src), and the patched top
is synthesized only as the reference of the equivalence checks.

.. image:: images/gtc_top_throttle.png
   :width: 600
   :alt: Corner of the 2.1 top with the 22 changed nets by layer, the
         used spares dark red and the status word's synchronizer green
         (run M3)

The table sets the targets of section 1.1 against release 2.1, judged by
the sign-off command (gtc_top_throttle, SIGNOFF PASS and recorded, run
M3; the lane by gtc_lane_base_2) and the own checks (``make
own-checks-throttle``).

.. list-table:: Release 2.1 against the targets
   :header-rows: 1
   :widths: 28 22 36 14

   * - Target
     - Specification
     - Release 2.1
     - Release 2.0
   * - Core clock at ss, 1.60 V, 100 C, OCV
     - 75 MHz (13.333 ns)
     - setup slack +0.337 ns (lane), +0.702 ns (top), +0.028 ns flat
     - +0.337, +0.703, +0.028
   * - Hold at ff
     - met, 50 ps uncertainty
     - +0.141 ns (lane), +0.114 ns (top), +0.099 ns flat
     - +0.141, +0.114, +0.099
   * - Scan shift mode
     - 25 MHz
     - met flat (shift setup +5.651 ns); all 20 chains shift on the
       final netlists
     - the same
   * - Throughput
     - 4 pixels a cycle (3.99 or more)
     - 3.9996 pixels a cycle (workload run)
     - 3.9996
   * - Template round trip, every lane
     - 14 cycles or less
     - 13 cycles at each lane on the 2.1 RTL and final netlists
     - 13
   * - Outlines, pins, utilization
     - release 2.0's
     - unchanged (frozen: 0 changes to base layers, ports, pins, pin
       order and outline); 44.9% by cells, 52.1% by lane outlines
     - 44.6%, 51.7%
   * - Static IR drop
     - 2% top
     - 0.377% (10.18 mW an SRAM, so an upper bound)
     - 0.378%
   * - Slew
     - 1.0 ns on every net
     - met; worst 0.735 ns at an SRAM address pin (ss)
     - met
   * - Cells changed on metal
     - none added, removed, moved or resized
     - 0, 0, 0, 0; 23 nets rerouted (22 of the change, 1 beside it)
     - --
   * - Power at tt, workload
     - reported, 6 mW an SRAM
     - 112.1 mW by sign-off (10.18 mW an SRAM)
     - 112.3

The utilization check reads release 2.0's placed top (4_4_detail, 13,028
cells) and release 2.1's routed top (15,212 cells, the same as 2.0's
routed top), so the two figures differ by the tree and repair buffers,
not by the change.

5.1 Spares used and left
------------------------

The ledger (specification 12.1, and reports/ledger.rpt of the stage)
lists each used spare with its cluster, clock and reset. Each flop takes
the reset of the RTL register that it builds: the sticky flag the core's
synchronized reset, the held, captured and read bits their cluster tie's
HI pin. The table gives what the change uses from each cluster and what
is left. The other eleven clusters are as release 2.0 left them.

.. table:: Spares of release 2.1 by cluster (run M3)

   =======  ===============================================  ====  ==  ===========================
   Cluster  Used                                             Left  Of  Short of release 1.2's fix
   =======  ===============================================  ====  ==  ===========================
   merge    2 sdfrtp_1 on the ungated clk, or2_1, mux2_1,    59    63  no
            the tie's HI pin
   sync     1 sdfrtp_1 below the capture gate, the tie's HI  31    32  one flop (7 of 8)
   apb      1 sdfrtp_1 below the read gate, and2_1, or2_1,   28    32  one flop (7 of 8)
            buf_4, the tie's HI pin
   =======  ===============================================  ====  ==  ===========================

So release 2.1 costs nine spare cells and three tie pins. The sync and
APB clusters can no longer hold a fix of release 1.2's size (8 flops, 1
clock buffer and 14 gates) on their own, and a later fix there must take
a flop from a neighbouring cluster. ``make ledger-throttle`` holds every
spare off the use list to release 2.0's connections and counts only free
spares against each region's fix size.

5.2 The read register
---------------------

The plan put the read term into the netlist's own STATUS gating, ahead of
``apb_prdata[17]``'s register. Every spare stands about 400 um or more
from the register unit's read multiplexer, whose bit 17 gate (an a22o_1)
then drove 428 um of wire at 1.13 ns of slew against the 1.0 ns limit
(run M1). Routing alone made it worse: 1.23 ns on met4 and met5, with
antenna diodes that the change may not add, and 1.21 ns with double
spacing (run M2). In run M3 the read term has its own register below the
read gate, and its Q is ORed with bit 17 of the read register ahead of
the port's buffer, driven by a spare buf_4. The RTL patch describes the
same structure, so equivalence and the bench judge it as built. A read
returns the same bit in the same cycle as a read multiplexer term would.

5.3 Verification
----------------

The bench judges the ports only: ID exactly in every run, and STATUS bit
17 against each run's expectation from its scene and ``dr_ready``
pattern (Verification, section 8). All twelve runs pass on the
patched RTL and on the synthesized and final netlists (sign-off's bench
and gatesim checks). Release 2.0's RTL fails the new bench on ID in every
run and on THROTTLED in the eight runs that crowd a queue, and on nothing
else (``make release-2.0-fails-throttle``). Coverage of the patched top
is 99.85% of lines and 98.54% of branches. Sign-off's mutants check
caught 28 of 30 mutants and 18 of 20 in control logic in run M3, and 29
of 30 and 18 of 20 in run R9, once release 3.0's hand-off had taken the
dense run to 140,000 records (Verification, section 8.3).

5.4 Status
----------

Release 2.1 is commit f2d4986: release 2.0's lane and the top of run
M3, built by ``make final-throttle`` on release 2.0's databases, which
``make check-release-2.0`` holds to the hashes of run R5.
gtc_top_throttle was recorded in runs/signoff.csv from a plain run on
run M3's top. The first release run (run R6) failed that configuration
alone, because ``make final-throttle`` did not yet build the patched
sources and their synthesis that sign-off reads, and a clean checkout
held neither. The release run R7 started from a clean checkout of the
fixed commit with build/ empty, placed where the lock check applies, and
ran ``make signoff SIGNOFF_FLAGS=--release`` (90 minutes at four
threads), then ``make handoff handoff-2.0 handoff-1.2 handoff-1.1
handoff-1.0``. It rebuilt releases 1.0 to 2.0 to their hashes and
release 2.1's top to run M3's DEF and GDS byte for byte.

- Signed off, each by a release run with the lock check judged:
  gtc_top_throttle, SIGNOFF PASS with 32 checks, the frozen check
  against release 2.0's top (0 cells added, removed, resized or moved,
  23 nets rerouted), the levels check on gtc_lane_base_2's report of the
  same run and the record check among them; and again the three lanes
  and the four earlier tops. Every own check passed: 13 of release 1.0,
  11 of 1.1, 15 of 1.2, 15 of 2.0 and 17 of 2.1. ``make signoff`` ended
  with "sign-off: 0 of 21 steps failed". runs/reports/release_2.1_signoff.txt
  holds the summary, and the run record of R7 gives the run.
- CI (12 steps, the throttle bench and the early run of the 2.1 top
  among them) passed in a clean clone of commit e3ed76f with HOME unset
  in 11 minutes.
- Release note: release 2.1 has release 2.0's function with STATUS bit
  17, THROTTLED, and reads ID 0x47544321 (metal revision 1). It differs
  from release 2.0 only in the metal layers of the top: 12 spare cells
  and tie pins used, 23 nets rerouted, no cell added, removed, moved or
  resized, and the lane unchanged. ``make handoff`` then wrote it to
  build/handoff, and ``make handoff-2.0`` release 2.0. ``make
  handoff-2.1`` now writes release 2.1 to build/handoff_2.1.

5.5 Open and weak
-----------------

Weak points of release 2.1, beyond those of release 2.0 (section 4.5):

- Until release 3.0's hand-off, sign-off's mutants check kept survivor 20
  in the new OR, whose input from ``apb_prdata``'s register carries 1
  only once DEFECTS or ROWS reaches 2^17. Sign-off's dense run now goes
  on to 140,000 records and catches it (run R9), and gatesim passes that
  run on the synthesized and final netlists. ``make long-count-throttle``
  keeps the simulator's own run of the case. No run of ROWS reaches that
  count.
- Survivors 11, 96 and 104, which are earlier releases', stay in
  sign-off's count. The own check wrap-throttle fails on 96 (bit 12 of
  the frame counter held at 0). The short-reset check that fails on 104
  runs on release 3.0's sources only, and 11 lags within what the
  interface allows (Verification, section 9.2).
- The bench expects STATUS bit 17 at 0 where its scenes leave records
  sparse, but does not prove that no queue crowds there. Its short stall
  holds back five records, one short of the crowding level of six, but
  the queue itself reaches only three of them, so the scene stays
  further from the level than its design intends.
- The router redrew the wire of one net outside the change (a merge
  queue entry bit, 57.2 um to 57.8 um), which sign-off's frozen check
  counts among the 23 rerouted nets.
- The sync and APB clusters can no longer hold a fix of release 1.2's
  size, and the read register took the APB cluster's eighth flop.

6 Release 3.0
=============

Release 3.0 is the 83.33 MHz grade of release 2.1's function: clk at
12.0 ns (333 Mpixel/s), ID 0x47544330, on new base layers with spare
cells, and a drop-in for the chip, with release 2.0's top die, ports,
pins and pin order (specification, section 13). Release 2.1 was the
75 MHz grade beside it, and releases 2.2 and 3.1 replace both (section
7). The 3.0 sources are release 2.1's four patches and 3.0's own
(base_3/rtl.patch, base_3/tb.patch) on a copy in build/base_3/src, laid out by release
2.0's stages with 3.0's constraints (constraints/base_3) and its own
floorplan, placement, routing and ECO settings (base_3/gtc_top), in
build/base_3. The RTL is frozen at commit f743b5b. Runs F1 to F15 built
and closed it.

.. image:: images/gtc_top_base_3.png
   :width: 600
   :alt: Top of release 3.0 with its cells grey and spare cells blue and
         red, on release 2.0's die (run F15)

.. image:: images/gtc_lane_base_3.png
   :width: 240
   :alt: Lane of release 3.0 with its spare clusters (run F2)

The frame-store link keeps its 8.7 ns outside at the faster clock and so
leaves 3.3 ns inside. Its pins now meet only registers at the west edge:
the fill's handshake bit and beat register, from which it writes the
template buffers in the next cycle, and the collector's fsw register,
count and a registered stall (specification 13.1 and 13.2). The stall
freezes the lanes a cycle later than in 2.1, so the collector keeps four
beats. No stage was added inside the template loop, and the round-trip
table stays 11 to 14 cycles (specification 13.3).

6.1 Results
-----------

The lane is run F2's and the top run F15's. Their figures were recorded
by sign-off runs at commit afa82a5, which holds the top's ECO stage, and
committed in ba17265. The release run (run R8) rebuilt both byte for
byte from a clean checkout of ba17265 with build/ empty, rebuilt
releases 1.0 to 2.1 to their hashes, and gave SIGNOFF
PASS with ``--release`` for gtc_lane_base_3 (30 checks, its outline goal
and record among them) and gtc_top_base_3 (32 checks, among them frozen
against release 2.0's routed top, levels, record, equiv, rtl, DRC, LVS,
bench, gatesim, coverage and mutants), beside the other eight
configurations. ``make own-checks-base-3`` passed all 15 checks there,
and every own check of the six releases passed (86 in all). Release run
R9 repeated all of this from a clean checkout of commit c4bba7a, which
adds the tests of section 6.3 and changes no RTL, constraint or layout:
the same bytes and figures, SIGNOFF PASS with ``--release`` for all ten
configurations (the same check counts), and all 92 own checks passed,
18 of them release 3.0's (run record of R9).
``make handoff-3.0`` writes 3.0's views, and the integration notes cover its
use. The table sets the targets against these runs.

.. list-table:: Release 3.0 against its targets
   :header-rows: 1
   :widths: 28 22 36 14

   * - Target
     - Specification
     - Measured
     - Run
   * - Core clock at ss with OCV
     - 83.33 MHz (12.0 ns)
     - setup +0.186 ns (lane), +0.104 ns (top), +0.144 ns flat
     - F2, F15
   * - Hold at ff
     - met, 50 ps uncertainty
     - +0.130 ns (lane), +0.105 ns (top), +0.080 ns flat
     - F2, F15
   * - Scan shift
     - 25 MHz
     - setup +3.244 ns (top), +3.112 ns flat, hold +0.080 ns flat; all
       20 chains shift on the final netlists
     - F15
   * - Throughput
     - 3.99 pixels a cycle or more
     - 3.9996 (workload run at 12.0 ns)
     - bench
   * - Round trip, every lane
     - 14 cycles or less by the table
     - 14 at each lane on RTL and final netlists (11 measured on the
       workload)
     - F15
   * - Top die, pins
     - release 2.0's
     - 3,471.16 x 1,735.36 um; the frozen check holds ports, pins, pin
       order and outline to 2.0's routed top
     - F15
   * - Lane outline
     - near-square, 50%, 221,600 to 226,000 um²
     - 472.88 x 473.28 um (223,805 um²), 52.4% cells at placement
     - F2
   * - Lane port budgets
     - hold in all four positions at 12.0 ns
     - every bus inside its budget at every position by flat timing;
       tightest ``px_lb_`` at u_lane0, 9.138 ns of 9.43
     - F15
   * - Feedthrough segments
     - within their budgets
     - 0 of 28 slot segments and 0 of 260 nets over; sources up to
       1.159 ns of 2.0, crossings up to 1.240 ns of 1.4, fte slot 3's
       destination 4.274 ns of 4.9
     - F15
   * - Cells
     - under 19,200 and 16,000
     - 9,928 a lane and 8,315 at the top by synthesis (release 2.0:
       9,593 and 7,833)
     - F2, F15
   * - Static IR drop
     - 1% lane, 2% top
     - 0.015% (lane), 0.40% (top, each SRAM at 6.67 mW)
     - F2, F15
   * - Power at tt, workload
     - reported
     - 7.535 mW a lane, 125.5 mW the top (specification 13.5)
     - F2, F15
   * - Coverage and mutants
     - 90% lines and branches; 85% of mutants, 70% in control
     - top 99.85% and 98.57%, 28 of 30 and 18 of 20; lane 100% and
       98.95%, 29 of 30 and 17 of 20 (27 of 30 at the top and 16 of 20
       at the lane in run R8)
     - R9, R8

6.2 Closure of the top
----------------------

Run F11 was the top's first full pass, and sign-off found it 0.062 ns
short of setup on six frame-store inputs into the fill's beat register.
Those paths carried up to 1.34 ns of hold cells at ss while their hold
slack at ff was 0.44 ns on the extracted wires. The hold repair had
placed them for clock arrivals estimated before the detailed route.
Three trials that held the beat registers at the west edge (runs F12 to
F14) overflowed the passage beside the first template SRAM or lost
setup elsewhere, and none was kept. Run F15 kept F11's layout and gave
3.0's ECO stage a trim of that delay: on the extracted wires each path
under the setup margin at ss loses the hold cells it does not need while
the hold slack through them at ff stays at the flow's 0.15 ns margin.
It removed 29 cells and stepped 9 down to faster ones, and the top's
setup at ss went from -0.062 to +0.104 ns with hold unchanged. The run
records of F11 to F15 give the paths and figures.

The port registers' offset from the mean clock arrival is the same
before and after the trim, since the tree was not changed. Sign-off's
clocks check puts the furthest port register 0.221 ns before the mean
at ss (``u_template_fill.write_data[12]``) and 0.090 ns after it at ff,
within its 0.5 ns limit, and the layout's stage report gives 0.195 ns
and 0.075 ns against the mean of the top's registers (runs F11 and
F15). Against the reference register that sign-off counts the input
delays from, the register of F11's worst path
(``u_template_fill.write_data[125]``) is clocked 0.11 ns later at ss, so
the offset was not what cost setup. What each port path loses to the clock is the 5% derate on about
5.3 ns of clock on each side (0.53 ns at ss), which the input delay
does not share with the capture clock.

Sign-off and flat timing read the same top constraints, but against
different mean clock arrivals. Sign-off times the top with the lanes as
their timing views, so its reference register is one of the top's own,
near the mean of the top's registers. Flat timing times both levels as
netlists, and its mean counts the four lanes' registers too, which are
most of them. The same input budget therefore starts from another
clock arrival, and in run F11 the frame-store class read -0.062 ns at
sign-off and +0.030 ns flat. Sign-off's figure binds, since it is the
release's check of the top's ports, and flat timing stands for the
paths across the levels that sign-off times only through the views. In
F15 both are met: +0.104 ns at sign-off and +0.144 ns flat, where the
frame-store class is no longer among the worst paths.

6.3 Open and weak
-----------------

- Paths through the SRAMs rest on the SRAM's typical view with a 10% derate,
  and the power and drop figures on its Liberty power with the stated
  6.67 mW, so they are estimates.
- The trim takes only cells that the hold repair names as its own.
  fsr_data[113], the worst setup path at sign-off (+0.104 ns), still
  carries a delay buffer of 0.82 ns at ss that the repair put in as a
  resize, and the trim does not see it.
- At the RTL freeze ten mutants survived sign-off's mutant check, five at
  the top and five at the lane. The hand-off added tests for them and
  changed no RTL, constraint or layout. Sign-off's dense run of 140,000
  records and the lane's stalls runs catch top 20 and lane 110, which
  leaves four survivors at each level in run R9 (top 28 of 30 and 18 of
  20, lane 29 of 30 and 17 of 20). Own checks catch three of the four at
  the top: status-crossing-base-3 top 19, wrap-base-3 top 97 and
  reset-pulse-base-3 top 105. With these and wrap-base-2, wrap-throttle
  and status-crossing-throttle the six releases have 92 own checks. Lane
  98 trips the window's assertion, which the own simulator runs compile
  and sign-off's mutants check leaves out. Top 13 and lanes 20, 92 and
  100 stay without a test. None of the eight was run through the
  equivalence checker. Verification, sections 9.2 and 9.3, gives each
  survivor and the tests.
- The same work found that the merge's THROTTLED assertion fails on the
  design as written under a reset shorter than a clk cycle in test mode,
  and that the fill does not check its outstanding count against an
  fsw beat taken at 0 (Verification, section 9.4).
- The crossing congestion document of 3.0 is run F11's global route,
  which F15 keeps unchanged.
- The release run was started at commit ba17265. The commits after it
  change documents, report excerpts and tool notes only.

6.4 Open items for the next base
--------------------------------

The items below stay open for the next base-layer revision. Release 3.0
keeps its layout as signed off, and none of them was tried on it beyond
runs F12 to F15.

- Hold repair ahead of the detailed route. The repair at the
  global-route stage places delay for clock arrivals estimated on the
  global routes, with the port registers up to 0.127 ns from the mean
  arrival at ff, and in run F11 it took the top from 267 to 657 hold
  cells. On the extracted wires the worst frame-store path then had
  +0.44 ns of hold at ff under 1.34 ns of hold cells at ss, and the ECO
  stage's trim takes back what is not needed (29 cells removed, 9 made
  faster, 628 left). The next base would try the early repair with a
  smaller margin on the port inputs, or without them, and repair those
  paths at the ECO stage on the extracted wires, then compare the hold
  cells and the port paths' setup with F11's.
- Delay cells outside the trim. The trim sees only cells whose names
  begin with ``hold``. fsr_data[113] keeps a clkdlybuf4s50 of 0.82 ns
  at ss that the repair put in as a resize and named rebuffer8168. The
  trim would be given the repair's delay cells by cell type as well as
  by name, and the hold slack through rebuffer8168 at ff would be
  measured to find how much of its delay can go. That figure was not
  taken in F15.
- Setup margin of the top's ports. The top closes with +0.104 ns of
  setup at ss. The binding class is fsr_data into the fill's beat
  register (``u_template_fill.write_data``), and the next is fsw_ready
  into the collector's fsw register at +0.120 ns, so a gain on the
  frame-store class alone lifts the top by at most 0.016 ns. Every port
  register loses about 0.53 ns to the 5% derate on about 5.3 ns of clock
  path on each side, which the input delay does not share, and that
  share does not depend on how the register's branch is built. Only a
  shorter clock path to the port registers would reduce it, and that
  would be tried at the clock-tree stage. The remaining delay cells on
  the port paths are the second source, as in the item above.
- Port registers at the west edge. Runs F12 to F14 held the fill's
  registers (and in F13 the collector's) in regions beside their pins.
  F13 led F11 by 0.12 ns at the clock-tree stage, but F12 and F13
  overflowed global routing in the west passage beside u_tb0 (4 and 16
  tracks), and F14, with regions south and north of u_tb0, missed by
  1.975 ns at placement and still overflowed by one track. Release 2.0's
  pin plan, which the drop-in keeps, puts the ``fsr_`` pins beside that
  SRAM. A region outside the passage at the ends of the pin column, with
  hold delay that matches the routed clock, would be tried next, as the
  record of F12 proposes.

7 Releases 2.2 and 3.1
======================

Releases 2.2 and 3.1 keep the clk domain's configuration whole when
``presetn`` is asserted alone. While ``presetn`` is asserted the clk
domain keeps the last configuration that it received, and it takes the
register defaults through the first transfer after the release
(specification, sections 9.1 and 9.2). In releases 2.1 and 3.0 a
``presetn`` that came while the clk side was still capturing a transfer
could reload the held word under that capture, so that the clk domain
could take a configuration mixed from programmed and default fields.
Release 2.2 is release 2.1 with the change, at 75 MHz, and reads ID
0x47544322 (metal revision 2). Release 3.1 is release 3.0 with the
change, at 83.33 MHz, and reads ID 0x47544331 (metal revision 1). Ports,
registers, budgets, round trip, throughput and the lanes are as released.
Both are made on the routed tops of their start releases by the metal
layers alone, and they replace 2.1 and 3.0 as the delivered grades.
Releases 2.1 and 3.0 stay buildable, and ``make signoff`` rebuilds and
judges them with every other release.

The change is named launch_hold throughout. Its RTL patch
(eco/launch_hold/rtl.patch) changes gtc_word_sync alone, its bench patch
adds the configuration crossing bench, and a revision patch for each
release sets ID in the RTL and the bench. Release 2.2's sources are
release 2.1's patches followed by these three in build/hold_2.2/src, and
release 3.1's are release 3.0's patches followed by them in
build/hold_3.1/src. The patched tops are synthesized only as the
reference of the equivalence checks. The frozen RTL, the scripts and the
start releases stay as they are: ``make check-release-2.1`` holds 2.1's
top DEF and GDS, and ``make check-release-3.0`` 3.0's lane and top, to
the SHA-256 of their release runs before each stage runs. The sign-off
configurations signoff/gtc_top_hold.toml (2.2) and
signoff/gtc_top_base_3_hold.toml (3.1) hold the locked limits of their
start releases, with a frozen check against 2.1's and 3.0's routed tops
that keeps the base layers and allows no cell to be added, removed,
moved or resized.

7.1 The change
--------------

The launch gate of gtc_word_sync loads the held word while neither a
request nor its acknowledge is outstanding. In releases 2.2 and 3.1 it
also stays closed while the source side of the crossing is in reset:

.. code-block:: systemverilog

   assign launch = source_rst_n & ~request & ~acknowledge_seen;

A reset of the source side alone clears the request and the
acknowledge's synchronizer at once, while the target side, which only
its own reset clears, may still capture the word of the transfer that
the reset cut short. The source's reset synchronizer (gtc_reset_sync)
releases the reset at the second source edge after its input rises, so
the gate opens at the third source edge at the earliest, at least two
source periods (80 ns of pclk) after the assertion. The latest capture of
a cut transfer comes within three core periods of the assertion, since
the request path is bounded to one core period and the request's
synchronizer takes two clk edges: 40 ns at 13.333 ns and 36 ns at 12.0 ns.
The word captured is therefore one that was launched whole.

Both instances of the crossing take the mended module. In
u_config_sync (source pclk and presetn, target clk and rst_n) the change
closes the case above. In u_status_sync (source clk, target pclk) both
sides are cleared by resets from ``rst_n``: the target's request
synchronizer, acknowledge and ``target_loaded`` clear at the assertion,
and STATUS and the counters read zero until the first capture after the
release, which takes a word launched whole. The change alters nothing
visible there. The sign-off crossing waiver of both held words gives
this reason.

In test mode (``test_mode`` high) the resets bypass their synchronizers,
so the gate can open at the first pclk edge after ``presetn`` rises, and
the held word is guarded only by ``presetn``'s own low time. Test mode is
not a functional mode (specification, section 9.3).

7.2 Metal stage
---------------

The stage (eco/launch_hold/stage.tcl) opens the start's routed top with
its own extracted wires, connects the spares of the release's use list
(eco/launch_hold/use_2.2.tsv and use_3.1.tsv), moves the revision ties'
nets and reroutes the touched nets incrementally: stage 10_hold in
build/hold_2.2/gtc_top on 2.1's ``9_throttle``, and stage 9_hold in
build/hold_3.1/gtc_top on 3.0's ``8_eco`` (run H2). Both tops take the
spares from the sync cluster, about 250 um east of the configuration
launch gate. In u_config_sync a spare mux2 forms ``acknowledge_seen |
~source_rst_n`` and drives the acknowledge input of the nor2 that makes
the gate's enable, so the nor2 keeps driving the gate over its short
wire. With an and2 on the enable itself, that nor2 drove about 270 um to
the spare at 2.04 ns of slew against the 1.0 ns limit (run H1). In
u_status_sync a spare and2 takes the old enable and the core reset and
drives the launch gate's GATE pin and every other load of the old
enable. The table gives each connection by its net in the two releases.

.. list-table:: Spares and nets of releases 2.2 and 3.1 (run H2)
   :header-rows: 1
   :widths: 24 32 22 22

   * - Pin
     - Connected to
     - Release 2.2
     - Release 3.1
   * - spare_sync_mux2_1_1 S
     - presetn's synchronized reset, the leaf nearest the spare
     - ``_02606_``
     - ``net7560``
   * - spare_sync_mux2_1_1 A1
     - ``acknowledge_seen`` of u_config_sync
     - ``u_config_sync.u_acknowledge_sync.q``
     - the same
   * - spare_sync_mux2_1_1 A0
     - HI pin of the sync cluster's tie (spare_sync_tie)
     - ``spare_sync_high``, which also holds release 2.1's captured bit
       out of reset
     - ``spare_sync_high``, a pin that 3.0 left open
   * - spare_sync_mux2_1_1 X
     - acknowledge input (B) of the enable's nor2
     - ``_06176_``
     - ``_06539_``
   * - spare_sync_and2_1_1 A
     - the old enable of u_status_sync's launch gate
     - ``net7973``
     - ``_01846_``
   * - spare_sync_and2_1_1 B
     - the core reset (``rst_n`` synchronized), the leaf nearest the
       spare
     - ``net7365``
     - ``net7728``
   * - spare_sync_and2_1_1 X
     - GATE of ``u_status_sync.u_launch_gate``
     - and S of spare_merge_mux2_1_3
     - GATE alone
   * - Revision ties
     - ``u_registers.g_revision[1:0]``
     - bit 0 to LO, bit 1 to HI (0x21 to 0x22)
     - bit 0 to HI (0x30 to 0x31)

In 2.2 the old enable also selected release 2.1's spare mux2
spare_merge_mux2_1_3, which loads ``held_word[75]`` (STATUS bit 17)
exactly when the gate opens, so it moves with the gate to the new enable
and the use list names it as a load. The 3.1 use list names the sync
tie, whose HI pin is used for the first time. The ledger check of each
release holds the 375 unlisted spares of its top to the start's
connections, and finds 9 of the 14 regions of each top still able to
hold a fix of release 1.2's size. The table gives the stage's figures.

.. table:: Metal stages of releases 2.2 and 3.1 (run H2, router's timer)

   ===============================  ============================  ============================
   Figure                           Release 2.2 (10_hold)         Release 3.1 (9_hold)
   ===============================  ============================  ============================
   nets rerouted                    10                            9
   their wire, start and final      1,200.3 and 2,181.8 um        1,472.7 and 2,113.0 um
   other nets with a new wire       1, clknet_leaf_9_pclk (113.5  none
                                    to 116.8 um)
   components, changed              380,010, none                 379,248, none
   checker and antenna violations   0 and 0                       0 and 0
   slew and load misses             0 and 0                       0 and 0
   setup at ss, hold at ff          +0.615 ns, +0.091 ns (start   +0.017 ns (start +0.018),
                                    the same)                     +0.102 ns (start the same)
   mux2 S to the config gate        setup +34.959 ns, hold        setup +33.998 ns, hold
                                    +1.198 ns                     +1.478 ns
   and2 B to the status gate        setup +6.979 ns, hold         setup +6.594 ns, hold
                                    +1.329 ns                     +1.261 ns
   ===============================  ============================  ============================

.. image:: images/gtc_top_hold_2.2.png
   :width: 600
   :alt: Part of the 2.2 top around the sync cluster with the ten changed
         nets by layer, reaching the configuration launch gate, the
         revision ties, the status launch gate and the merge cluster's
         mux2, the three used spares dark red (run H2)

.. image:: images/gtc_top_hold_3.1.png
   :width: 600
   :alt: Part of the 3.1 top around the sync cluster with the nine changed
         nets by layer, reaching the configuration launch gate, the
         revision ties and the status launch gate, the used spares dark
         red (run H2)

7.3 Results against targets
---------------------------

Both releases are signed off by the sign-off runs of run H2, made with
``--record`` at commit d545d7a in a working tree with local changes:
gtc_top_hold (2.2) and gtc_top_base_3_hold (3.1) gave SIGNOFF PASS with
31 checks each, the frozen check, equiv and rtl against the patched RTL,
crossings, DRC, LVS, bench, gatesim, coverage and mutants among them,
and gtc_lane_base_2 and gtc_lane_base_3 gave SIGNOFF PASS with 30 and
the figures of runs B3 and F2. The record check is not applicable in a
run that records. runs/reports/release_2.2_signoff.txt and
release_3.1_signoff.txt hold the summaries. Run H3 judged both tops
again with ``--release`` on the same databases, and both gave SIGNOFF
PASS with 32 checks, the record check among them (run record of H3).
Release run R10, from a clean checkout of commit 8e7b391 with build/
empty, rebuilt every release, 2.2 and 3.1 byte for byte as H2, and gave
SIGNOFF PASS with ``--release`` for all twelve configurations. Its own
checks had not all run when the session ended (run record of R10).

The table sets the targets against both releases. The lanes' figures are
those of runs B3 and F2, and every other figure is run H2's, from
sign-off or the own checks.

.. list-table:: Releases 2.2 and 3.1 against the targets (run H2, lanes B3 and F2)
   :header-rows: 1
   :widths: 24 20 28 28

   * - Target
     - Specification
     - Release 2.2
     - Release 3.1
   * - Core clock at ss with OCV
     - 75 MHz (13.333 ns) or 83.33 MHz (12.0 ns)
     - setup +0.337 ns (lane), +0.701 ns (top), +0.028 ns flat
     - setup +0.186 ns (lane), +0.103 ns (top), +0.144 ns flat
   * - Hold at ff
     - met, 50 ps uncertainty
     - +0.141 ns (lane), +0.114 ns (top), +0.099 ns flat
     - +0.130 ns (lane), +0.105 ns (top), +0.081 ns flat
   * - Scan shift mode
     - 25 MHz
     - setup +5.654 ns (top), +5.651 ns flat, hold +0.099 ns flat; all
       20 chains shift on the final netlists
     - setup +3.244 ns (top), +3.112 ns flat, hold +0.081 ns flat; all
       20 chains shift on the final netlists
   * - Throughput
     - 3.99 pixels a cycle or more
     - 3.9996 (workload run)
     - 3.9996 (workload run at 12.0 ns)
   * - Round trip, every lane
     - 14 cycles or less
     - 13 at each lane on RTL and final netlists, 11 measured
     - 14 at each lane by the table on RTL and final netlists, 11
       measured
   * - Die, outline, pins
     - release 2.0's
     - frozen: 0 changes to base layers, ports, pins, pin order and
       outline
     - the same
   * - Cells changed on metal
     - none added, removed, moved or resized
     - 0, 0, 0, 0; 11 nets rerouted (10 of the change, 1 beside it)
     - 0, 0, 0, 0; 9 nets rerouted
   * - Lane port budgets and feedthrough segments
     - within budget at all four positions
     - 0 of 32 bus rows broken, 0 of 28 segments and 0 of 260 nets over
     - the same
   * - Static IR drop
     - 1% lane, 2% top
     - 0.011% (lane), 0.377% (top, 10.18 mW an SRAM)
     - 0.015% (lane), 0.40% (top, 6.67 mW an SRAM)
   * - Slew
     - 1.0 ns on every net
     - 0.735 ns worst, at an SRAM address pin (ss)
     - 0.782 ns worst, at an SRAM address pin (ss)
   * - Cells by synthesis
     - under 19,200 and 16,000
     - 9,593 a lane, 7,831 at the top (2.1: 7,804)
     - 9,928 a lane, 8,330 at the top (3.0: 8,315)
   * - Power at tt, workload
     - reported
     - 7.04 mW a lane, 112.1 mW the top
     - 7.535 mW a lane, 125.5 mW the top
   * - Coverage and mutants
     - 90% lines and branches; 85% of mutants, 70% in control
     - top 99.85% and 98.54%, 29 of 30 and 18 of 20; lane 100% and
       98.95%, 29 of 30 and 17 of 20
     - top 99.85% and 98.57%, 28 of 30 and 18 of 20; lane 100% and
       98.95%, 29 of 30 and 17 of 20

The synthesized tops are only the reference of the equivalence checks,
and the layouts keep every cell of their starts. Sign-off's setup of the
3.1 top is on the same path as 3.0's, fsr_data[113] into the fill's beat
register (section 6.2). Sign-off's setup of each top is 0.001 ns below
its start's (+0.702 ns in run M3 and +0.104 ns in run F15).

7.4 Verification
----------------

The configuration crossing check (``make config-crossing-hold-2.2`` and
``config-crossing-hold-3.1``) runs gtc_word_sync at the configuration
word's 28 bits with gtc_top's reset synchronizers in a bench of its own,
asserts ``presetn`` alone 10,000 times, most often just after a request
rises, and delays each bit of the held word and the request into the
clk side by up to one clk period (Verification, section 10). It passes
only when the mended crossing passes and the crossing of the release that
it mends fails. At 13.333 ns the mended crossing passed with 8,982
``presetn`` events inside a transfer and 2.1's crossing failed with 2,554
held-word and 2,197 captured-word errors. At 12.0 ns the mended crossing
passed with 8,894 events inside a transfer and 3.0's failed with 791 and
664 errors (run H2).

The own checks (``make own-checks-hold-2.2`` and ``own-checks-hold-3.1``)
passed all 10 of each release in run H2: the top's scan shift, the
four-state runs on RTL and final netlists, the per-lane round trip, flat
setup, hold and shift, the ledger, the status crossing on the mended
module and the configuration crossing. The lanes, placement and scan
chains are the starts' byte for byte, so the start releases' lane,
floorplan, utilization, lane equivalence and spare checks stand and are
not run again for 2.2 and 3.1. The merge and the row sequencer are also
their starts', so the starts' own checks wrap-throttle, wrap-base-3 and
reset-pulse-base-3 hold for them. The top's bench is the start's with
the new ID expected, and sign-off's bench and gatesim checks pass all
twelve runs on the patched RTL and on the synthesized and final
netlists. The surviving mutants are
the starts': 11, 96 and 104 at 2.2's top, and 13, 19, 97 and 105 at
3.1's (Verification, sections 9.2 and 10.3).

7.5 Open and weak
-----------------

Weak points of releases 2.2 and 3.1, beyond those of releases 2.1
(section 5.5) and 3.0 (section 6.3), which hold for them as well:

- In test mode the resets bypass their synchronizers, so the held word
  is guarded only by ``presetn``'s own low time (section 7.1).
- The configuration crossing bench models no metastability, takes the
  constraints' bounds as its delays rather than routed values, and runs
  one seed at each period (Verification, section 10.4).
- The router redrew one net outside the change in 2.2
  (clknet_leaf_9_pclk, 113.5 um to 116.8 um), which sign-off's frozen
  check counts among the 11 rerouted nets.
- The sync and APB clusters of 2.2 were already short of a fix of release
  1.2's size (section 5.1), and the change takes two more gates from the
  sync cluster at both tops.
- The sign-off runs of run H2 were made in a working tree at commit
  d545d7a, not in a clean checkout, and the hand-off folders of 2.2 and
  3.1 were not written in that run.

8 Make targets
==============

Every release is built and judged from the project's root by make, with
results in ``build/``, which CI and a release run start empty. The tools
and the PDK are listed in the README, section 4, and the team's tools
with their versions in Team Tools (tools/README.rst). The table gives the
make targets of all releases.

.. table:: Make targets

   ========================  ==================================================
   Target                    What it does
   ========================  ==================================================
   make test                 the CI suite in three queues side by side: the
                             benches of every release, with coverage and
                             mutants for 1.0, 2.2 and 3.1, the
                             configuration crossing checks of 2.2 and 3.1,
                             the lane flows of 2.0 and 3.0 to the scan
                             stitch with their equivalence proofs,
                             floorplan checks and early sign-off runs, and
                             the early runs of the 2.0, 2.1 and 3.0 tops
                             (project checks, section 5)
   make final-lane           the lane from RTL to its routed and checked
                             database
   make views-lane           the lane's LEF, Liberty views, GDS and picture
   make final-top            the top from RTL to its closing repair round
                             (8_eco)
   make gds-top              the top's GDS merged with the lanes' and the
                             SRAMs'
   make build-all            both levels to GDS, and the pictures
   make check-release-1.0    the 1.0 databases against the hashes of run R1
   make final-frame-number   the frame-number ECO in build/frame_number:
                             patched sources (frame-number-sources), their
                             synthesis, the ECO stage (eco-frame-number),
                             extraction, checks, GDS and picture
   make own-checks           the project's own checks on the final databases
   make own-checks-          the same checks on the ECO's top, with the
   frame-number              merge's wrap bench (wrap-frame-number)
   make picture-frame-       the picture of the ECO's added cells in
   number                    doc/images
   make check-release-1.1    release 1.1's top DEF and GDS against the hashes
                             of run R2
   make final-variance-      the variance-floor ECO in build/variance_floor:
   floor                     patched sources (variance-floor-sources), the
                             lane's synthesis, the ECO stage
                             (eco-variance-floor), checks, views with the
                             LEF compared with 1.0's, lane and top GDS
   make own-checks-          release 1.2's own checks, release 1.1 against
   variance-floor            the new bench among them
                             (release-1.1-fails-variance-floor)
   make picture-variance-    the picture of the lane ECO's added cells in
   floor                     doc/images
   make check-release-1.2    release 1.2's lane ECO DEF, lane GDS and merged
                             top GDS against the hashes of run R4
   make build-base-2         release 2.0 at both levels in build/base_2:
                             patched sources (base-2-sources), synthesis,
                             layout to GDS (final-lane-base-2,
                             final-top-base-2)
   make own-checks-base-2    release 1.0's own checks on the 2.0 databases,
                             the spare checks of both levels and the frame
                             number's wrap (wrap-base-2)
   make rehearsal-lane-      the metal-only rehearsals on copies of the 2.0
   base-2, rehearsal-top-    databases, each judged by a scratch sign-off
   base-2                    run (not part of make signoff)
   make check-release-2.0    release 2.0's lane and top DEF and GDS against
                             the hashes of run R5
   make final-throttle       release 2.1's metal change of the 2.0 top in
                             build/throttle: patched sources
                             (throttle-sources), their synthesis as the
                             reference (synth-throttle), the stage
                             (stage-throttle) with its ledger, the
                             unchanged-cells list, antenna and stage checks,
                             and the merged GDS
   make own-checks-throttle  release 2.0's own checks on the 2.1 top, the
                             ledger check in place of the top's spare check,
                             release 2.0 against the new bench
                             (release-2.0-fails-throttle), the long count and
                             the status crossing
   make ledger-fails-        the ledger check on the rehearsal's top, which
   unlisted-throttle         must fail for its unlisted spares
   make picture-throttle     the picture of the changed nets and used spares
                             in doc/images
   make base-3-sources       release 3.0's patched sources in build/base_3/src
   make final-top-base-3     release 3.0's lane and top to GDS in
                             build/base_3 (place-lane-base-3,
                             final-lane-base-3 and place-top-base-3 stop
                             earlier)
   make own-checks-base-3    release 2.0's own checks on the 3.0 databases
                             at 12.0 ns, flat timing among them, the status
                             crossing and a short reset in test mode
   make pictures-base-3      the pictures of 3.0's lane and top in doc/images
   make docs-base-3          3.0's port budgets, feedthrough list and
                             crossing congestion in doc/ (BASE_3_DOC_RUN
                             and BASE_3_CROSSINGS_RUN name the runs)
   make check-release-2.1,   release 2.1's top DEF and GDS, and release
   check-release-3.0         3.0's lane and top DEF and GDS, against the
                             hashes of their release runs
   make final-hold-2.2,      release 2.2's or 3.1's metal change of the 2.1
   final-hold-3.1            or 3.0 top in build/hold_2.2 or build/hold_3.1:
                             patched sources (hold-2.2-sources,
                             hold-3.1-sources), their synthesis as the
                             reference (synth-hold-2.2, synth-hold-3.1),
                             the stage (stage-hold-2.2, stage-hold-3.1), the
                             unchanged-cells list, antenna and stage checks,
                             and the merged GDS
   make own-checks-hold-     the ten own checks of release 2.2 or 3.1 on the
   2.2, own-checks-hold-3.1  changed top, flat timing, the ledger, the
                             status crossing and the configuration crossing
                             among them
   make config-crossing-     the configuration crossing check, the mended
   hold-2.2, config-         crossing against the one of the release that it
   crossing-hold-3.1         mends (13.333 ns, or 12.0 and 13.333 ns)
   make pictures-hold        the pictures of the changed nets and used spares
                             of 2.2 and 3.1 in doc/images
   make signoff              build-all, the hashes of 1.0 and 1.1 and both
                             ECOs, the hashes of 1.2, release 2.0's build and
                             hashes, release 2.1's change, release 3.0's
                             build, the hashes of 2.1 and 3.0 each before
                             its metal change (2.2, 3.1), then the sign-off
                             command on the four lanes side by side, the
                             three 1.x tops side by side, the 2.0, 2.1 and
                             3.0 tops side by side, the 2.2 and 3.1 tops
                             side by side, and every set of own checks
                             (SIGNOFF_FLAGS=--release for a release run)
   make flat                 flat timing of both levels, ss and ff, both modes
   make roundtrip            per-lane round trip on RTL and on the final
                             netlists
   make handoff              the hand-off folder of release 3.1
                             (build/handoff) with its manifest
   make handoff-3.0,         the hand-off folders of release 3.0
   handoff-2.2,              (build/handoff_3.0), 2.2 (build/handoff_2.2),
   handoff-2.1,              2.1 (build/handoff_2.1), 2.0 (build/handoff_2.0),
   handoff-2.0,              1.2 (build/handoff_1.2), 1.1 (build/handoff_1.1)
   handoff-1.2,              or 1.0 (build/handoff_1.0) with their manifests
   handoff-1.1, handoff-1.0
   make mutant-proofs        equivalence proofs of the surviving mutants
   make budgets-doc,         the generated budget, feedthrough and crossing
   feedthrough-list,         tables of doc/
   crossings-doc
   ========================  ==================================================

