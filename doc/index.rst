.. ===========================================================================
.. index.rst  Datasheet contents of the comparator
.. ===========================================================================

=============================================
Golden-Template Defect Comparator: Datasheet
=============================================

The datasheet of the GTC is made of the documents below, read in this
order. Each figure in them names the run that made it; runs are listed in
the run table of the project (runs/README.rst), and release 1.0 quotes runs
L9 and T9, repeated by the release run R1.

.. table:: Documents of the datasheet

   ==============================================  ==========================================================
   Document                                        Content
   ==============================================  ==========================================================
   GTC Specification, sections 1 to 9              design, parameters, data formats, processing, row
                                                   sequencing, pipeline and round trip, hold and flow
                                                   control, lane interface, clocks, resets and test
   GTC Interface: Ports and Registers              ports of the block, APB registers
   GTC Specification, sections 10 and 11           floorplan, clocking and power, with sizes and IR drop
   Bus Plan                                        top-to-lane buses, feedthroughs and their budgets
   Crossing Congestion (generated)                 global-route use over each crossing of the final top
   Port Budgets (generated)                        lane and top port budgets against flat timing
   Feedthrough List (generated)                    every feedthrough net against its segment budgets
   Crossing Congestion of Release 3.0 (generated)  global-route use over each crossing of the 3.0 top
   Port Budgets of Release 3.0 (generated)         3.0's lane and top port budgets against flat timing
   Feedthrough List of Release 3.0 (generated)     every feedthrough net of 3.0 against its segment budgets
   Integration Notes                               hand-off views, placement, clocks, supplies, scan,
                                                   budget margins and verification status
   Verification                                    testbench, coverage, mutants, gate-level and per-lane
                                                   round trip results
   Design Review                                   review findings and the check that covers each
   Release Notes                                   every release from 1.0 to 3.1: change, targets and
                                                   results, release run, open and weak points, open
                                                   items for the next base, make targets
   ==============================================  ==========================================================
