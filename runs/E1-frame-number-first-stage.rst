.. ===========================================================================
.. E1-frame-number-first-stage.rst  First frame-number ECO stage
.. ===========================================================================

====================================
E1: First Frame-Number ECO Stage
====================================

The first stage copied the fan-in cones of the new registers from the
synthesized netlist of the changed RTL into release 1.0's routed top
(8_eco), placed them beside the merge's output registers with every start
cell locked, stitched the 48 new scan flops into the nearest clk chain and
rerouted the touched nets.

A plain copy of the cones held 435 gates, since the select of the record's
frame field runs through the four queues' head multiplexers. The plan
therefore matches nets by function: both netlists are evaluated over 4,096
random values of every register, port and macro output, and a cone stops at
a start net with the same values. Functions that are 1 or 0 in fewer than
1/32 of the patterns are not matched. The equivalence check of the final
netlist proves what the patterns suggest.

.. code-block:: text

   cones: 49 new registers and clock gates, 93 gates copied, 142 new nets,
          11 boundary nets (7 matched by function), 16 changed output ports

The layout tool's Tcl has no JSON package, so the plan is written as a Tcl
file. Names of the start database keep bus brackets escaped, while ports
keep them plain, which the first try got wrong.

.. table:: Result of E1 (the layout tool's figures)

   ======================  ==========  ==========
   Figure                  8_eco       E1
   ======================  ==========  ==========
   setup at ss (ns)        +0.366      +0.141
   hold at ff (ns)         +0.130      +0.068
   slew misses             0           77
   load misses             0           1
   cells added             --          142
   cells removed           --          2
   ======================  ==========  ==========

Every new cell was a size-1 cell from synthesis, and the 16 new loads of
the matched select net and of a scan-enable branch broke the slew limit.
The worst setup path ran through the new decrement into output_frame[6].
Fix (E2): repair the new logic after legalization, with every start cell
marked do-not-touch so that only new cells are sized and only nets are
buffered.
