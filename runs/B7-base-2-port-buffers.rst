.. ===========================================================================
.. B7-base-2-port-buffers.rst  Release 2.0's top with its input buffers held
.. ===========================================================================

=====================================================
B7, B8: Release 2.0's Top with Its Input Buffers Held
=====================================================

Sign-off of run B4's top failed one item of its electrical check:
"port_buffers: 1 ports meet logic with no buffer or pad between:
pix_valid". The DEFs of B4's stages show the cause. At 4_1_global the
timing-driven placement had turned pix_valid's input buffer into an
inverter pair (rebuffer4293, an inv_2), the placement repair then folded
that inverter into logic (remap7051, a nand2), and from the tree on the
port met an and2_4 (remap8165). Release 1.0's top kept its buffer
(input221). 2.0's top had 152 input buffers left at 4_1_global where
release 1.0's had 181, so others had become inverters too, but only
pix_valid lost its last single-input cell.

The 2.0 scan stage of B7 held, once the chains were stitched, the one
buffer or inverter that each signal port meets (dont_touch), 496 cells. A
first try set the mark before the stitch, and the stitch stopped with
ODB-0370 when it moved a scan output's buffer. In B7 pix_valid meets
rebuffer4293 (inv_2) in the final netlist. The lane and its databases are
B3's.

.. table:: Release 2.0's top in B4, B7 and B8 (router's timer and own checks)

   ============================  ============  ============  ============
   Figure                        B4            B7            B8
   ============================  ============  ============  ============
   cells, placed                 15,142        15,414        15,212
   hold buffers                  973           1,253         1,034
   cells held at the ports       --            496           245
   setup at ss, final (ns)       +0.172        +0.049        +0.615
   hold at ff, final (ns)        +0.051        +0.120        +0.090
   flat setup at ss (ns)         +0.028        +0.028        +0.028
   flat hold at ff (ns)          +0.091        +0.062        +0.099
   flat shift setup at ss (ns)   +5.642        +6.042        +5.651
   own checks                    15 of 15      15 of 15      15 of 15
   checker violations, antennas  0, 0          0, 0          0, 0
   ============================  ============  ============  ============

Sign-off of B7's top then failed two slew items: "slew/func/ss_100C_1v60:
2 pins over; worst scan_out[18] 1.085 ns (at most 1), _10276_/X 1.085
ns". Held as dont_touch, the output buffer of scan_out[18] could not be
sized up by the repair, as it was in B4. B8 holds only the cells that
inputs meet (245), since outputs kept their buffers in every run, and its
electrical check passed all 19 items.

In B8 the spare check's connection rule first failed on two linebuf spare
flops whose scan enable came through a bufbuf_16 (rebuffer4533) that the
check's trace did not pass. The net is the scan enable of eleven pixel
input flops beside them, so the check was wrong: its trace now passes
bufbuf cells, and it still fails the faulty copies that it was seen to
fail on before.

The top rehearsal (run B6's script) was run again on B7 and on B8. On B8
it took spare_merge_sdfrtp_1_12 with spare_merge_mux2_1_0 for
open_peak[3] and moved revision bit 0 to HI: lock, frozen with
base_layers (5 of 5), equiv, rtl and slack passed, with setup +0.703 ns
at ss and hold +0.114 ns at ff by its scratch sign-off run, and flat
timing unchanged at +0.028 ns and +0.099 ns. On B7 the same run gave
+0.775 ns and +0.108 ns.
