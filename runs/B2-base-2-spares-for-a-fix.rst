.. ===========================================================================
.. B2-base-2-spares-for-a-fix.rst  Spare mix sized for a fix, pins on track
.. ===========================================================================

=============================================
B2: Spare Mix Sized for a Fix, Pins on Track
=============================================

B2 rebuilt both levels of release 2.0 with four changes from what run B1
and its checks showed.

- B1's test cluster held release 1.2's counts (eight flops, a clock
  buffer, 14 gates), but those 14 gates were maj3, nor4, nand4 and and3
  cells of the full library. Built from the spares' two-input gates, the
  floor compare (an 8-bit compare with a carry in and an OR of 16 bits)
  takes an xor2 and a mux2 a bit and about 16 NAND or NOR gates. The test
  cluster now holds 8 xor2_1, 8 mux2_1, 8 nand2_1, 8 nor2_1 and 4 inv_1,
  with two each of and2_1, or2_1, a21oi_1 and o21ai_1.
- B1's spare flops took the clock and reset of the nearest register with a
  reset. The test step's registers have none, so the test cluster's flops
  hung on another leaf. A spare flop now takes its clock leaf from the
  nearest register of its region (the test step's gated leaf in the lane,
  each unit's own registers at the top, so the register unit's spares are
  on pclk) and its reset from the nearest register that has one.
- The spare check found two clock buffers for 17 lane spare flops (one
  per eight asks for three), and 16 merge spare flops whose D came from a
  repair buffer, because the placement repair had split the merge tie's
  net of about 120 pins. The test cluster gained a clkbuf_2, and each tie
  net is dont_touch.
- Sign-off of B1's top failed its frozen pins item: "pins: 44 changes:
  clk (was met2 1735.74 ..., is met2 1735.28 ...)". The north pins sit
  around half the die's width, 1,735.58 um, which lies exactly between two
  met2 tracks, and the fixed die's width, written as a plain figure, fell
  on the other side of the tie than release 1.0's, which its script formed
  as a whole number of width steps plus the margins. The 2.0 floorplan
  stage now forms the fixed figures the same way.

.. table:: Release 2.0 in B2 (router's timer; spare figures from the
           stage reports and the spare check)

   ============================  ============  ============
   Figure                        Lane          Top
   ============================  ============  ============
   placed utilization            52.8% cells   44.6% plan
   spare cells, clusters         142, 10       345, 13
   spare area (um²)              1,292.5       4,200.3
   farthest register (lane)      104.9 um      --
   setup at ss, final (ns)       +0.138        +0.535
   hold at ff, final (ns)        +0.136        +0.120
   checker violations, antennas  0, 0          0, 0
   ============================  ============  ============

Both levels passed the spare check, and the lane's floorplan check passed
its ten rules (utilization 52.8% against 50% within 3 points). The
check's clock-gate rule, once made the same for both levels (one gate for
every four clusters with flops), failed the lane's single gate, so two
grid clusters gained one each in run B3.
