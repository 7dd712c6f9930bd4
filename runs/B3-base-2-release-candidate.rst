.. ===========================================================================
.. B3-base-2-release-candidate.rst  Release 2.0's candidate databases
.. ===========================================================================

=========================================
B3: Release 2.0's Candidate Databases
=========================================

B3 rebuilt both levels of release 2.0 with three more changes.

- The spare check's clock-gate rule, one gate for every four clusters
  with flops, asked for three gates in the lane, which had one. Grid
  clusters g02 and g20 gained a sdlclkp_1 each, 37.5 um² in all.
- The top rehearsal of run B2's databases found that all 16 of the merge
  cluster's spare flops hung on the leaves of the open-run clock gate, so
  they could stand in for none of the merge's other registers without
  moving a clock pin. Half of them (the last eight) now hang on the
  ungated clock above that leaf, where a mux2 can serve as any register's
  enable.
- The stage check of the top's 8_eco failed twice on sound chains. First
  "chain from scan_in[16] stops after 178 flops": the repair had put a
  clkinv_8 and a clkinvlp_4 between u_writeback_collector.fsw_valid and
  the next flop's scan input, and release 1.0's chain walk, which passes
  cells by a list of names, lacked clkinvlp. The 2.0 stage check
  (base_2/check.tcl) passes every cell with one signal input and one
  signal output. Its first version then reported "chain from
  scan_in[16] is inverted before u_writeback_collector.count[0]",
  because it counted a bufinv_8 as a buffer. Inverters are now told by
  the names inv, clkinv, clkinvlp and bufinv, and the check passed at
  both levels on 4_2_scan, 4_4_detail and the final stages.

.. table:: Release 2.0 in B3 (router's timer; spare figures from the
           spare check)

   ============================  ============  ============
   Figure                        Lane          Top
   ============================  ============  ============
   placed utilization            52.8% cells   --
   spare cells, clusters         144, 10       345, 13
   clock gates among spares      3             8
   farthest register (lane)      107.1 um      --
   setup at ss, final (ns)       +0.028        +0.275
   hold at ff, final (ns)        +0.128        +0.088
   checker violations, antennas  0, 0          0, 0
   ============================  ============  ============

The lane's setup margin at the router's timer fell from +0.138 ns (B2)
to +0.028 ns. The worst path was not compared with B2's; sign-off's
timing of the same database follows in run B4.
