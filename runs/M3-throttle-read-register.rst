.. ===========================================================================
.. M3-throttle-read-register.rst  Throttle read term in a register of its own
.. ===========================================================================

===============================================
M3: Throttle Read Term in a Register of its Own
===============================================

M3 is release 2.1's candidate top. After runs M1 and M2 the RTL patch
gives STATUS bit 17 a read register of its own in the register unit,
``status_throttled_read``, loaded under the read gate's clock from the
STATUS gating AND the captured bit. The top ORs its output with bit 17 of
``apb_prdata``'s register ahead of the output buffer. In the layout the
read term (spare_apb_and2_1_1) feeds a spare flop below
u_registers.u_read_gate (spare_apb_sdfrtp_1_0, RESET_B on the APB
cluster tie's HI pin), spare_apb_or2_1_1 takes its Q and the Q of
``apb_prdata[17]`` (net249), and spare_apb_buf_4_0 drives the port's
output buffer (output249). The scan input of ``apb_prdata[17]``'s
successor stays on net249. The other nine spares are used as in M1.

1 Stage
=======

``make final-throttle FLOW_THREADS=4`` ran the stage on a copy of
release 2.0's top (8_eco of run B8). The stage's log gives:

.. code-block:: text

   throttle: 12 spares of the use list are free and on their clocks and resets
   throttle: spare_sync_sdfrtp_1_1 hangs on clknet_leaf_2__01666_, pclk/u_status_sync.u_capture_gate.u_cell
   throttle: STATUS bits 9:0 and 16 are gated by _06850_ (and3_2), read term on net3387
   throttle: 22 nets rerouted
   throttle: 1 nets outside the change have new wire lengths: u_defect_merge.g_queue\[2\].u_queue.g_entry\[3\].value\[25\]
   components: 380010 in the start, 380010 in the final layout, 0 removed, 0 added, 0 swapped, 0 moved or turned

The router's checker and the antenna check found nothing, and the
stage's slew, capacitance and fanout report is empty. The 22 nets took
3,509.6 um of wire against 2,204.8 um before. The longest new wire is the
buffer's output to the port's buffer (534.5 um), then net249 (449.1 um).
The net outside the change is a merge queue bit whose wire the router
redrew beside the change, 57.2 um before and 57.8 um after.

The table gives the slack of each path that the change makes or touches,
from the stage's own extraction.

.. table:: New and touched paths (ns)

   ============================  ======  ======  ==========================================
   Path                          Setup   Hold    Worst start
                                 at ss   at ff
   ============================  ======  ======  ==========================================
   throttled D                   9.369   0.297   a queue's crowded flag (setup)
   held_word[75] D and enable    9.191   0.310   u_status_sync.request (setup)
   target_word[75] D             11.640  --      held_word[75]
   status_throttled_read D       16.934  0.313   apb_paddr[6] (setup), target_word[75] (hold)
   apb_prdata[17] port           18.967  0.487   apb_prdata[17]'s register (setup)
   merge_full                    7.255   0.984   unchanged path, 7.348 and 0.952 before
   launch gate enable            9.309   0.853   9.518 and 0.817 before
   ============================  ======  ======  ==========================================

2 Sign-off
==========

``signoff run signoff/gtc_top_throttle.toml -j 4 --record`` took 16
minutes and ended:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 355 s
   PASS  equiv        6 of 6 items passed, 346 s
   PASS  crossings    6 of 6 items passed, 55 s
   PASS  mutants      2 of 2 items passed, 973 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS gtc_top_throttle: 31 passed; not applicable: rebuilt, faults, record

Frozen kept base_layers, ports, pins, pin_order and outline with 0
changes, and gave cells_added, cells_removed, cells_resized and
cells_moved 0 and nets_rerouted 23 (the 22 and the outside net). Equiv
proved all 3,560 registers of the patched top's synthesized netlist,
with the sticky, held, captured and read bits paired with their spares. The table sets the main figures against release
2.0's top.

.. table:: Sign-off figures of the top (ns, mW)

   ===========================  ==============  ==============
   Figure                       Release 2.0     M3
                                (B8, R5)
   ===========================  ==============  ==============
   setup slack at ss            +0.703          +0.702
   hold slack at ff             +0.114          +0.114
   worst slew (ss)              --              0.735 (SRAM pin)
   IR drop                      0.378%          0.377%
   power at tt                  112.3           112.1
   synthesized cells            7,833           7,804
   cell area (um²)              179,910         179,910
   mutants caught, all/control  29/30, 18/20    28/30, 18/20
   ===========================  ==============  ==============

The own checks of the change (``make own-checks-throttle``) passed 16
of 16, flat setup +0.028 ns, hold +0.099 ns and shift setup +5.651 ns
among them, all as in release 2.0, and ``make
ledger-fails-unlisted-throttle`` failed the rehearsal's top as it must.

3 Not checked
=============

Target_word[75]'s hold was not reported by the stage's path list; it is
inside the top's hold figure. Survivor 20 of the mutants check lies in
the new OR: bit 17 of the read register's Q stuck at 0 changes a read
only once DEFECTS or ROWS reaches 2^17, which no sign-off run reaches.
