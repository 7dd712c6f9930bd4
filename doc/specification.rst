.. ===========================================================================
.. specification.rst  Golden-template defect comparator specification
.. ===========================================================================

=====================================================
Golden-Template Defect Comparator (GTC) Specification
=====================================================

1 Design
========

The GTC is one of the two defect comparators of a wafer die-inspection image
processor. It takes one half of a TDI sensor's swath, 2,048 pixels wide, at
four 8-bit pixels per cycle of a 75 MHz core clock (300 Mpixel/s). Every
pixel is resampled onto the grid of a stored golden template, its residual
against the template mean is tested against k² times the template variance
(from release 1.2, never less than k² times one LSB²), and pixels that pass
update the template. Runs of defect pixels leave the
block as defect records. An alignment solver measures the sub-pixel shift
between image and template on every row and applies it to the next row.

The block is built as two levels. The top level ``gtc_top`` holds the pixel
input, the line buffers, the template buffers and their fill from the frame
store, the alignment solver, the writeback collector, the defect-run merge and
the APB registers. The lane partition ``gtc_lane`` is hardened once and placed
four times (``u_lane0`` to ``u_lane3``). Lane *i* owns the 512-column band
*i* of the swath (global columns 512·i to 512·i + 511), and all four lanes
handle the same band column in the same cycle.

All seven memories are ``sky130_sram_2kbyte_1rw1r_32x512_8`` (512 words of 32
bits, one read-write and one read port) behind the wrapper ``gtc_sram``.

.. table:: Memory instances

   ==============  =======================================  ===========================
   Instance        Content                                  Word
   ==============  =======================================  ===========================
   u_lb0, u_lb1    line buffers, one image row each         column c, byte i = band i
   u_tb0 to u_tb3  template buffer of lane i                {var, mean} of column c
   u_mr            median reference row                     column c, byte i = band i
   ==============  =======================================  ===========================

2 Parameters and derived values
===============================

The table below gives the parameters. N_OFF is set once in the package
``gtc_pkg``, and both levels take it from there, so the lanes are
instantiated without a parameter override. Trial synthesis put the lane at
5,219 cells for N_OFF = 5 and 9,323 for N_OFF = 15, so N_OFF = 15, the
largest value allowed, brings the lane nearest its planned 17,000 cells.

.. table:: Parameters

   =========  ========================  =====================================
   Name       Value                     Meaning
   =========  ========================  =====================================
   N_OFF      15 (odd, 5 to 15)         correlator offsets
   W          (N_OFF - 1) / 2 = 7       search window, integer pixels
   H          W + 1 = 8                 halo width, pixels
   K          48                        correlator closes K columns early
   BAND       512                       columns a lane
   SWATH      2048                      columns a row
   =========  ========================  =====================================

The correlator sums every offset over band columns W to 511 - W - K (450
columns at N_OFF = 15). One score is at most 450 · 255² = 29,261,250, which
fits 25 bits for every N_OFF from 5 to 15. The sum of four lanes fits 27
bits.

3 Data formats
==============

3.1 Pixel stream
----------------

A pixel word carries column c of all four bands: ``pix_data[8i+7:8i]`` is the
pixel at global column 512·i + c. A row is exactly 512 words. ``pix_sol`` is
high on column 0 of every row and ``pix_sof`` on column 0 of the first row of
a frame. The block counts columns itself: the markers are read on the word it
counts as column 0, and a word whose markers disagree with the count sets the
sticky marker error in STATUS and is taken at its counted position. The
markers disagree when ``pix_sol`` is low on column 0, or ``pix_sol`` or
``pix_sof`` is high on any other column. ``pix_sof`` on column 0 starts a
frame even with ``pix_sol`` low. A frame is any number of rows, and rows
that arrive after a reset before the first ``pix_sof`` form no pairs.

3.2 Frame-store read beat (fsr)
-------------------------------

One fsr beat carries column c of the template row that belongs to the output
row being processed.

.. table:: fsr_data fields

   ====================  ======================================================
   Bits                  Content
   ====================  ======================================================
   32·i+15 : 32·i        mean of lane i, unsigned 8.8 fixed point (i = 0 to 3)
   32·i+31 : 32·i+16     variance of lane i, unsigned 12.4 fixed point
   128+8·i+7 : 128+8·i   median reference byte of lane i
   ====================  ======================================================

The frame store sends, for every output row of a frame in order, the 512
columns of that row's template row in column order, with no address. The
first beat after each ``fsr_restart`` pulse is column 0 of template row 0.

3.3 Frame-store write beat (fsw)
--------------------------------

One fsw beat carries the four updated {var, mean} words of one column in the
layout of ``fsr_data[127:0]``. Beats leave in fetch order, exactly one for
every fetched beat, except beats lost to a reset of the clk domain.

3.4 Defect record (dr)
----------------------

.. table:: dr_data fields

   ========  =====  ===========================================================
   Bits      Name   Content
   ========  =====  ===========================================================
   63:48     row    output row within its frame, 0 for the first
   47:37     start  global start column, 0 to 2047
   36:25     len    run length in pixels, 1 to 2048
   24:17     peak   largest integer residual of the run, floor(abs(d) / 256)
   16        join   the run crosses at least one band edge
   15:0      frame  frame number of the output row, modulo 2^16 (from 1.1)
   ========  =====  ===========================================================

A record describes one maximal run of defect pixels along a row of the
2,048-pixel swath. The records of an output row all leave before any record
of the next output row. Within a row the order is free.

The frame field counts the frames that gave at least one output row since
the release of ``rst_n``, modulo 2^16, and is 0 for the first such frame.
Every record carries the number of the frame whose output row its row field
names, whatever pixels arrive while the record waits at the port. A frame
too short to give an output row (section 5.5) takes no number, and neither
do rows that arrive before the first ``pix_sof`` after a reset, since they
form no pairs. A reset of the clk domain restarts the count, so the first
frame after it is frame 0 again. A reset of the pclk domain leaves it.
Release 1.0 sent zero in bits 15:0.

3.5 Lane run record (fte slot)
------------------------------

Each fte slot is 32 bits: a valid bit and the 31-bit record below.

.. table:: Lane run record fields

   ========  ===========  =====================================================
   Bits      Name         Content
   ========  ===========  =====================================================
   30        row_end      last record of the lane's row
   29        first        the run starts at band column 0
   28        last         the run ends at band column 511
   27        frame_first  the record belongs to the frame's first output row
   26:18     start        band start column
   17:8      len          run length, 1 to 512; 0 in a row-end record with no run
   7:0       peak         largest integer residual of the run
   ========  ===========  =====================================================

4 Processing
============

This section defines every result bit-exactly. Output row r of a frame is
made from input rows r and r + 1 of that frame, so a frame of R rows gives
R - 1 output rows, and a frame of one row gives none. Band column c of lane
i is global column g = 512·i + c. In this section a(g) is the pixel of row r
and b(g) the pixel of row r + 1 at global column g, and a column outside 0 to
2047 takes the pixel of the nearest swath edge (a(-3) = a(0)).

4.1 Vertical interpolation
--------------------------

With the vertical phase p (``VPHASE``, 0 to 15):

   v(g) = (a(g)·(16 - p) + b(g)·p + 8) >> 4

4.2 Horizontal resampling
-------------------------

The shift S of the row is a signed number of 1/16 pixels, clamped to
[-16·W, 16·W]. With s = S >> 4 (arithmetic, so s = floor(S/16)) and
f = S & 15:

   x(g) = (v(g + s)·(16 - f) + v(g + s + 1)·f + 8) >> 4

A lane therefore reads v over band columns -W to 511 + H. Columns outside the
band come from the neighbouring lanes (section 5.4), or from the swath edge
replication above.

4.3 Residual and defect test
----------------------------

For the template mean M (unsigned 8.8) and variance V (unsigned 12.4) of the
pixel, and k² (``K2``, unsigned 4.4):

   d   = x·256 - M              (signed, 17 bits)
   ad  = abs(d)                 (unsigned, 16 bits)
   sq  = ad·ad                  (unsigned, 32 bits, 16 fraction bits)
   thr = K2·max(V, V_FLOOR)     (unsigned, 24 bits, 8 fraction bits; from 1.2)
   defect = DETECT_EN and (sq >> 8) > thr

V_FLOOR is 16, one LSB² in the 12.4 format of V. It acts only in the test:
the stored variance, its update (section 4.4) and the written word are as
before. thr is at most 255 · 65,535 and fits 24 bits. With K2 = 0 it is 0,
so every residual of 1/16 LSB or more is a defect. The pixel's peak value
is ad >> 8.

The floor is meant for pixels whose V has decayed to 0. The update rounds
towards minus infinity, so a pixel whose samples stay within 0.25 LSB of
its mean for a few frames (a saturated or black region, or a template
loaded with V = 0) ends with V = 0 exactly. Without the floor its threshold is then 0,
every residual of 1/16 LSB or more is a defect, and because defects skip
the update, V stays 0 and the pixel is flagged in every later frame in
which it moves by 1/16 LSB, until the host reloads its template. With the
floor, a pixel whose V is below 16 is a defect only where (sq >> 8) exceeds
16·K2, that is where d² exceeds about k² LSB². Releases 1.0 and 1.1
compare with thr = K2·V.

4.4 Template update
-------------------

When the pixel is a defect, or ``UPDATE_EN`` is 0, the template word is
written back unchanged. Otherwise, with alpha (``ALPHA``, 0 to 7) and >>>
an arithmetic shift that rounds towards minus infinity:

   M' = M + (d >>> alpha)
   e  = min(sq >> 12, 65535) - V        (signed, 18 bits)
   V' = V + (e >>> alpha)

Both results lie between the old value and the new sample, so neither can
overflow 16 bits. V can reach 0 in every release, since the floor of
section 4.3 applies to the threshold only.

4.5 Correlation
---------------

Each lane correlates the vertically interpolated row, before the horizontal
shift, against the median reference bytes m(c) of its band:

   SSD_i(k) = sum over c = W .. 511-W-K of (v(512·i + c + k) - m(c))²,
   for k = -W .. W

Because the correlator sees unshifted pixels, the offset it finds is the
absolute shift between image and template, and the solver loads it as it is.
Every offset sums over the same columns, so no offset is favoured.

4.6 Alignment solver
--------------------

The solver adds the four lanes' scores, S(k) = sum of SSD_i(k), and takes k*
as the lowest k with the smallest S(k). When k* = -W or k* = +W, the fit is
16·k*. Otherwise, with A = S(k*-1), B = S(k*) and C = S(k*+1):

   num = A - C
   den = A - 2·B + C                           (den > 0, abs(num) <= den)
   q   = floor((16·abs(num) + den) / (2·den))     (0 to 8)
   fit = 16·k* + sign(num)·q

The fit is clamped to [-16·W, 16·W]. When den is 0, which the choice of k*
excludes, the fit is 16·k*.

4.7 Shift of each row
---------------------

Output row 0 of every frame uses ``SHIFT_INIT``, clamped to the window. Output
row r + 1 uses the fit of row r when ``ALIGN_EN`` is 1, and the shift of row
r otherwise. The shift is loaded into every lane at the start of the row.

4.8 Runs and the merge
----------------------

The defect flags of the 2,048 pixels of an output row form runs, each a
maximal set of adjacent defect pixels. Each run gives one dr record (section
3.4), whose peak is the largest peak value in the run and whose join bit is
set when the run holds both columns 512·j - 1 and 512·j for some j.

Inside the block, each lane packs the runs of its own band into lane records.
A run that ends before band column 511 and does not start at column 0 is sent
once it ends. A run that starts at column 0 is held back and sent in the
row-end record, which is the lane's last record of the row. A run that ends at column 511 without starting at column 0 is sent when it
ends, with last = 1. The row-end record follows column 511 by one cycle
without hold. A row-end record with no run has first = 0, last = 0, start =
0, len = 0 and peak = 0. The merge joins a lane's run
with last = 1 to the east neighbour's run with first = 1 and so on across as
many bands as the run spans. It holds at most one open run at a band edge.

4.9 Configuration per row
-------------------------

``K2``, ``ALPHA``, ``VPHASE``, ``DETECT_EN`` and ``UPDATE_EN`` reach the core
through a synchroniser and take effect at an output row start, with the
first line-buffer read of the row's pair. A row uses one set of values
throughout, and from release 1.2 the floor of section 4.3 takes the row's
``K2`` as the product K2·V does. The block never changes a row's values in
the middle of the row. Software changes them while the block is idle between
frames when it needs to know which row a change reaches.

A write reaches every output row whose pair becomes ready 10 pclk cycles or
more after the write's access phase. A row that becomes ready earlier may
take the old or the new value.

5 Row sequencing
================

5.1 Line buffers
----------------

Live row n of the stream (counted from reset) is written into line buffer n
mod 2 at address c. Output row r of a frame, made from live rows n and n + 1,
is processed as the row pair (n, n + 1), which reads both buffers at the same
address. Live row n + 2 is written into the buffer of row n behind the pair's
reads: its column c may be written only in a cycle after the one in which
the pair issued the read of column c. A write and a read never reach one
SRAM address in the same cycle.

A row pair is ready in the cycle in which the line-buffer write of column
511 of its second row is issued, when both rows belong to one frame. Its
pre-read touches only columns 0 to H - 1, which that write cannot reach. Pairs are processed in
the order in which they become ready. At most one pair is in progress and one
is ready and waiting.

5.2 Reads and processing
------------------------

The row sequencer issues the processing of one band column per cycle. With
processing column c of a pair it issues the line-buffer read of column c + H,
for c up to 511 - H. The reads of columns 0 to H - 1 of a pair (the pre-read)
are issued earlier, one per cycle, as soon as the pair is ready and no other
read is issued in that cycle, which lets them overlap the last H columns of
the previous pair. The pre-read of a pair waits until the shift of its row
(section 4.7) is on ``al_shift``, and the lanes take the row's shift and
configuration with its first read. Processing column 0 of a pair is issued
only after its pre-read is complete.

With pixels arriving back to back, the line-buffer write of column 511 of a
row happens one cycle after the read of column 511 of the pair that is
overwritten, and the next pair's pre-read starts in that same cycle. Reads
and processing therefore run without a gap inside a frame, and each row costs
512 cycles (four pixels a cycle). At a frame start, the first pair waits for
``fsr_restart`` (section 5.3) and so for the previous frame's writebacks,
which costs about 20 cycles a frame.

5.3 Template fetch
------------------

The fetch (fsr) runs ahead of processing by credit. ``fsr_ready`` is a
register output. A pair's fetches start when its pre-read issues column
H - 4 (or at once when H is 4 or less), so a template column never waits for
its image rows or for the pre-read, also when the pair starts from idle. The fill may lead the
issued processing column by at most LEAD = 3 columns, the smallest lead that
keeps processing at one column a cycle with a registered ``fsr_ready``. A
column whose beat has not been written into its template buffer is not
issued: the processing column waits, and the columns already issued go on.

Each fsr beat is written into u_tb0 to u_tb3 (lane i's 32 bits) and u_mr
(bits 159:128) at address c in the cycle after its handshake. The template
buffer is read when column c is issued, at least one cycle after the write.

``fsr_restart`` is high for one cycle before the first fetch of every frame,
including the first frame after a reset. It is raised only when every
fetched beat has left on fsw. ``fsr_ready`` is low in the restart cycle and
in the cycle after it. On ``fsr_restart`` the frame store drops any beat that
it offers and any writeback it still expects, and starts again from column 0
of template row 0.

5.4 Halo exchange
-----------------

Each lane sends its live pixels of band columns 0 to H - 1 west and
512 - H to 511 east on ``hx_``, one cycle after it receives them on ``px_live``. A lane
keeps the west neighbour's last W pixels (column -H is never read) for two
rows and the east neighbour's H pixels for three, because the east halo of row n arrives at the start of row n while
the pair (n - 2, n - 1) still needs the halos of rows n - 2 and n - 1 at its
end. A lane on whose side no halo pixel has arrived since reset (lane 0
west, lane 3 east) replicates its edge pixel on that side (section 4). The halo path is never frozen by
hold.

5.5 Frames
----------

A row pair that spans two frames gives no output. The last pair of a frame is
processed as soon as it is ready, whatever follows. The first output row of a
frame sets frame_first in its lane records, and the merge restarts its row
count there and takes the next frame number (section 3.4). A frame of one
row gives no output row, so no frame_first, and takes no frame number.

6 Pipeline and round trip
=========================

The top issues processing column c in cycle P. In cycle P + 1 the template
buffer, median reference and line-buffer read data reach the lane inputs
straight from the SRAMs, together with the top's registered markers, and the
lane input registers capture them at the end of P + 1. The lane has exactly
six stages from its input register to its writeback register, which drives
``ftw_out`` slot 0 in cycle P + 8. The writeback collector captures the four
lanes' words at the end of P + 8, and ``fsw_valid`` is high in P + 9.

The template round trip counts from the fsr handshake of a column's beat to
the fsw handshake of that column's update.

.. table:: Round trip of one template column

   ====================================================  =======
   Step                                                  Cycles
   ====================================================  =======
   fsr handshake at the end of cycle t                   --
   template buffer write (cycle t + 1)                   1
   wait for the processing column                        0 to 3
   template buffer read issued (P >= t + 2)              1
   lane input register (end of P + 1)                    1
   lane stages to the writeback register                 6
   collector register (end of P + 8)                     1
   fsw handshake (end of P + 9, fsw_ready high)          1
   total                                                 11 to 14
   ====================================================  =======

While ``fsw_ready`` is high, hold never rises and the round trip is exactly
this. Each cycle in which ``fsw_valid`` is high and ``fsw_ready`` low adds at
most one cycle to the round trip of every column whose fsr handshake comes no
more than one cycle after it and whose fsw handshake comes later.

7 Hold and flow control
=======================

7.1 Hold
--------

The top keeps two registers. ``hold_issue`` is set for cycle t + 1 when in
cycle t ``fsw_valid`` is high and ``fsw_ready`` is low. While it is high the
top issues no processing column and no line-buffer read. The lanes' ``hold``
input is ``hold_issue`` one cycle later. While ``hold`` is high no lane stage
and no top stage between the template buffer read and the collector
advances, so every lane freezes for exactly as many cycles as ``fsw_ready``
was low. The collector holds the fsw register and two more beats, which
covers the two cycles between ``fsw_ready`` falling and the lanes freezing,
and drains them while the lanes stay frozen after ``fsw_ready`` rises again.

Lane outputs that the top takes (``sc_``, ``ftw_`` slots and ``fte_`` slots) are
transferred in a cycle where their valid is high and ``hold`` is low. A lane
output register keeps its value while ``hold`` is high.

The pixel input, the line-buffer writes, the live pixel path to the lanes and
the halo exchange never freeze on hold. The live writes stop by themselves
when they reach the frozen read pointer.

7.2 Defect records
------------------

Each lane's records enter a queue of 16 records at the merge. From the cycle
after any queue reaches 6 records until it holds fewer, ``fsr_ready`` is low, so no column is fetched and the
columns already fetched drain to fsw with their round trip unchanged. Between
the last fetch and the last lane record those columns can add at most 9
records to a queue, so no queue overflows and the lanes never need a ready.
``dr_ready`` low therefore never freezes the pipeline.

A queue is crowded while its crowded flag, registered from its count, is
high. From release 2.1 the merge keeps a sticky flag, ``throttled``, that is
set at every clk edge where any queue is crowded and cleared only by the
core reset. It is bit 75 of the status word and reaches STATUS bit 17
through the status synchroniser (section 12), so the host can tell that
``fsr_ready`` was held low at least once since ``rst_n``.

8 Lane partition interface
==========================

All lane inputs are driven by top-level registers or SRAM outputs, and all
lane outputs come from lane registers, except the feedthrough slots, which
pass the lane combinationally through crossing buffers.

.. table:: gtc_lane ports

   ===================  ====  =====  ====================================================
   Port                 Dir   Bits   Content
   ===================  ====  =====  ====================================================
   clk                  in    1      core clock
   rst_n                in    1      synchronised reset, active low
   scan_en              in    1      scan shift enable, clock-gate test enable
   test_mode            in    1      scan test mode
   scan_in              in    4      scan chain inputs
   scan_out             out   4      scan chain outputs
   hold                 in    1      freeze (section 7.1)
   px_live_data         in    8      live pixel of this band
   px_live_valid        in    1      live pixel valid (written to the line buffer)
   px_live_sol          in    1      live pixel is band column 0
   px_lb_a              in    8      line-buffer read, older row of the pair
   px_lb_b              in    8      line-buffer read, newer row of the pair
   px_lb_valid          in    1      line-buffer read data valid
   px_lb_sol            in    1      line-buffer read is column 0 of a pair
   px_mr                in    8      median reference byte of the processing column
   px_pr_sol            in    1      processing column is column 0
   px_pr_sof            in    1      processing row is the frame's first output row
   px_pr_row            in    3      live row number mod 6 of the pair's older row
   tr_data              in    32     template {var, mean} of the processing column
   tr_valid             in    1      processing column valid
   al_shift             in    10     shift S of the row, signed 1/16 pixel
   cf_k2                in    8      K2
   cf_alpha             in    3      ALPHA
   cf_vphase            in    4      VPHASE
   cf_detect_en         in    1      DETECT_EN
   cf_update_en         in    1      UPDATE_EN
   sc_data              out   25     one SSD score per beat, k = -W first
   sc_valid             out   1      score valid
   ftw_in_data          in    96     westward writeback slots 0 to 2 from the east
   ftw_in_valid         in    3      their valids
   ftw_out_data         out   128    slots 0 to 3 to the west; slot 0 is this lane's
   ftw_out_valid        out   4      their valids
   fte_in_data          in    93     eastward record slots 0 to 2 from the west
   fte_in_valid         in    3      their valids
   fte_out_data         out   124    slots 0 to 3 to the east; slot 0 is this lane's
   fte_out_valid        out   4      their valids
   hx_w_in_data         in    8      halo pixel from the west neighbour
   hx_w_in_valid        in    1      its valid
   hx_w_out_data        out   8      halo pixel to the west neighbour
   hx_w_out_valid       out   1      its valid
   hx_e_in_data         in    8      halo pixel from the east neighbour
   hx_e_in_valid        in    1      its valid
   hx_e_out_data        out   8      halo pixel to the east neighbour
   hx_e_out_valid       out   1      its valid
   ===================  ====  =====  ====================================================

8.1 Timing at the lane ports
----------------------------

Processing column c issued by the top in cycle P appears at the lane inputs
in cycle P + 1 on ``tr_data``, ``tr_valid``, ``px_mr``, ``px_pr_sol``,
``px_pr_sof`` and ``px_pr_row``. The line-buffer read of column j issued in
cycle R appears in R + 1 on ``px_lb_*``. Within a pair, the read of column
c + H arrives in the same cycle as processing column c. The lane takes
``al_shift`` and the ``cf_`` values for a row with the row's first
line-buffer read (``px_lb_valid`` and ``px_lb_sol``), and uses them from the
row's processing column 0 to its column 511. It takes ``px_pr_sof`` and
``px_pr_row`` with ``px_pr_sol``. The top loads ``al_shift`` when it commits
a pair, already clamped to the window, and drives the ``cf_`` values from the
synchroniser whenever it delivers a new word. The line-buffer bytes pass one
2:1 multiplexer on their way to the lanes, because the older row of a pair
can sit in either buffer. Its select is a register aligned with the read
data.

``ftw_out`` slot 0 carries the writeback of column c in cycle P + 8 (without
hold), and ``fte_out`` slot 0 carries records in column order. A lane sends
the N_OFF scores of a row on ``sc_`` in consecutive cycles without hold, k =
-W first, beginning five cycles without hold after processing column
511 - W - K reaches its input. The solver's fit is ready six cycles after the
last score.

8.2 Feedthrough slots
---------------------

In ``ftw_``, slot 0 out is the lane's own writeback and slot k in leaves as
slot k + 1 out. Slot k entering any lane has crossed exactly k lanes. The
top ties ``ftw_in`` of u_lane3 and ``fte_in`` of u_lane0 to zero. So
``ftw_out`` of u_lane0 carries lane k's writeback in slot k, and ``fte_out``
of u_lane3 carries lane 3 - k's records in slot k.

9 Clocks, resets and test
=========================

9.1 Clocks
----------

``clk`` (75 MHz) clocks all of the datapath. ``pclk`` (25 MHz, asynchronous to
``clk``) clocks the APB interface and the registers. Configuration reaches the
clk domain, and status returns, through a four-phase request and
acknowledge handshake whose request and acknowledge are each synchronised
by two flip-flops; the data crosses as a held multi-bit word that is stable
while it is sampled. In releases 2.2 and 3.1 the word's launch gate also
stays closed while the sending side is in reset, and that side's reset
synchroniser opens it no earlier than two of its clock periods after the
assertion, so a transfer that a reset of the sending side alone cuts
short is captured whole.

9.2 Resets
----------

``rst_n`` and ``presetn`` are active low, asserted asynchronously and released
through a two-stage synchroniser in their own domain. Each can be asserted
alone.

.. table:: What each reset does

   =========  ================================================================
   Reset      Effect
   =========  ================================================================
   rst_n      Clears the clk domain: pipeline, row and buffer state, fetch
              credit, collector, merge and status counters. Line-buffer and
              template contents are kept but taken as empty. Beats in flight
              are lost, and the next frame starts with ``fsr_restart``.
              ``pix_ready`` and ``fsr_ready`` stay low, and ``fsw_valid`` and
              ``dr_valid`` low, until the configuration has been reloaded from
              the registers after the release. The APB registers keep their
              values.
   presetn    Returns the APB registers to their defaults. ``apb_pready`` is
              low while it is asserted. The clk domain keeps running on the
              configuration that it last received, and takes the defaults
              after the release as it takes a write (section 4.9). A write
              whose transfer had not finished when ``presetn`` was asserted
              may not reach it.
   =========  ================================================================

A frame that is cut by ``rst_n`` gives no further output. Its rows after the
release begin a new stream, which must start with ``pix_sof``.

If ``rst_n`` is released while ``presetn`` is asserted, the block takes no
pixel or template beat until ``presetn`` has been released and the
configuration reloaded.

9.3 Scan and clock gating
-------------------------

Every flip-flop is a scan flip-flop. Clock gates are
``sky130_fd_sc_hd__sdlclkp`` cells in the wrapper ``gtc_clock_gate``, with the
test enable on ``scan_en``. Each lane has four chains on ``scan_in[3:0]`` and
``scan_out[3:0]``. The top adds three clk chains and one pclk chain, so the top
has ``scan_in[19:0]`` and ``scan_out[19:0]``: bits 4·i to 4·i + 3 belong to
lane i, bits 16 to 18 to the top's clk chains and bit 19 to its pclk chain.
``test_mode`` bypasses the reset synchronisers. Chains are stitched by
location after global placement, and none ends on a synchroniser's first
stage. Outside scan shift, each ``scan_out`` bit shows the last flip-flop of
its chain, which may hold a datapath value with no reset, so its value is
not defined in functional mode.

10 Floorplan
============

10.1 Lane
---------

The lane is a near-square block at 50% utilization, sized from its
synthesized cell area with the growth of the scan swap. Its pins sit on the
edge that faces their partner: the top's buses on the north edge in
data-flow order, the westward writeback slots and the west halo on the west
edge, the eastward record slots and the east halo on the east edge, each
feedthrough slot's input and output at the same height on the two edges.
The lane routes on met1 to met4, with met1 rails and met4 straps, and its
supply pins are the met4 straps.

.. table:: Lane size (run L9)

   ============================  ================================
   Item                          Value
   ============================  ================================
   synthesized cells             9,569 at N_OFF = 15
   cell area, routed             114,220 um²
   die                           471.96 x 470.56 um
   utilization, routed           55.6%
   ============================  ================================

10.2 Top
--------

The top is a 2:1 rectangle at 44% utilization, where utilization counts the
standard cells and taps of both levels (each lane by its placed cells and
taps, not its outline) and the seven SRAMs over the top's core area. The
sign-off command's utilisation figure counts each lane's whole outline
instead, and reads 51.6% on the same design. Both are reported by the
project's utilization script.

The four lanes sit flush with the core's south edge in band order, lane 0
at the west, with channels of 19.3 um between them. Above them runs a
171 um pin channel for the top's repeaters and the buses along the lane
row. The template tier holds u_tb0 to u_tb3, mirrored so that the read
port faces south, with a 120 um passage at the west end and 60 um between
the SRAMs, and a 122 um gap separates it from the shared tier. The rows
stop 25 um short of u_tb0's north-west corner, where the repair's cells
had crowded the mouth of the west passage. The shared tier holds u_lb0, u_mr and u_lb1 over the middle.
Each tier's top edge lies 0.8 um above a multiple of 6.9 um. The pixel
input and the fill sit at the west edge, the writeback collector in the
west margin beside the fsw pins, the merge and the APB logic in the
south-east region beside the dr and apb pins. The lane pitch (491.3 um)
and the SRAM pitch (743.4 um) cannot both line up, so each template buffer's
read port lies 121 um (lanes 1 and 2) or 373 um (lanes 0 and 3) from its
lane's centre.

.. table:: Top size (run T9)

   ============================  ==========================================
   Item                          Value
   ============================  ==========================================
   top cells, synthesized        7,660
   top cell area, routed         170,590 um² (with taps and repair)
   lane cells and taps           4 x 114,022 um² (placed, run L9)
   SRAMs                         7 x 683.10 x 416.54 um
   core                          3,460.12 x 1,724.48 um
   die                           3,471.16 x 1,735.36 um
   utilization, placed           44.4% (51.6% counting lane outlines)
   ============================  ==========================================

10.3 Release 2.0
----------------

Release 2.0 is laid out afresh at both levels on release 1.0's outlines.
The floorplan stage runs release 1.0's script with the die and core set to
release 1.0's figures, since the script would size the lane at
471.96 x 473.28 um and the top at 3,476.68 x 1,738.08 um from 2.0's cell
area. Pins, pin order, macro places, power grid, repeaters and the scan
plan are release 1.0's.

Each level holds spare cells in clusters, placed after global placement
and before the scan chains are stitched, and fixed in place. Each cluster
has a tie cell of its own (``spare_CLUSTER_tie``) whose LO net holds every
spare input low. Spare flops (sdfrtp_1) are sinks of the leaf clock of the
nearest register of their region, or of the ungated clock above it, with
its scan enable and the synchronized reset of that clock's domain, D tied
low, and are stitched into the chains like any flop. A spare clock gate
hangs on the ungated clock, with its enable tied low and its test enable
on ``scan_en``. Every other spare has its inputs tied and its output
open, and is kept from optimization (dont_touch), as is each tie net. A
spare that replaces a register without a reset has its RESET_B moved to
its tie's HI pin by the same metal change.

The lane's utilization band leaves room for about 1,300 um² of spares, so
the lane holds fewer than the 2% that the top's share would suggest: a
3 x 3 grid of small clusters over the core, which puts every register
within 110 um of a cluster, and one cluster beside the detect unit's test
step that holds a fix of release 1.2's size built from two-input gates.
Its flops hang on the test step's own gated leaf. The top holds one
cluster of that size beside each unit (two for the pixel input, one by
its data registers at the west edge and one by its line-buffer control
between the tiers), a double one beside the merge, whose release 1.1 fix
took 48 flops, and five clusters of buffers along the pin channel, over
the middle of each lane and in the west passage beside u_tb0. Half of a
top cluster's spare flops hang on the leaf of its unit's nearest
register and half on the ungated clock above it, where a spare mux2
gives any register's enable, and each takes the reset of its own clock's
domain, so those of the register unit are on pclk and cleared through
presetn's synchronizer.

Each region holds a fix of release 1.2's size. A fix of release 1.1's
size beside the merge (48 flops, a clock gate, 8 clock buffers and 93
gates) exceeds the merge's cluster and needs the base layers. The spare
clock gate takes its clock as a leaf sink of the tree, about 0.4 ns after
the design's own gates, so flops moved below it need their scan and data
paths delayed by the cluster's delay cells (design review, section 7.3).

.. table:: Spare clusters of release 2.0

   ===========  ========  =========================================================
   Level        Clusters  Mix of each cluster
   ===========  ========  =========================================================
   lane grid    9         sdfrtp_1, inv_1, nand2_1, nor2_1, a21oi_1, o21ai_1,
                          mux2_1, with xor2_1 or buf_4 in turn; dlygate4sd3_1 and
                          sdlclkp_1 in two, clkbuf_2 in the centre one
   lane test    1         8 sdfrtp_1, clkbuf_4, clkbuf_2, sdlclkp_1, 2
                          dlygate4sd3_1, 8 xor2_1, 8 mux2_1, 8 nand2_1, 8 nor2_1,
                          4 inv_1, 2 each of and2_1, or2_1, a21oi_1, o21ai_1
   top unit     8         8 sdfrtp_1, clkbuf_2, sdlclkp_1, 2 dlygate4sd3_1, 2 each
                          of inv_1, nand2_1, nor2_1, and2_1, or2_1, xor2_1,
                          mux2_1, a21oi_1 and o21ai_1, one each of buf_4 and
                          buf_8
   top merge    1         twice the unit mix, but one clock gate, and clkbuf_4
                          for one of its two clock buffers
   top channel  5         2 buf_4, 2 buf_8, 2 inv_1, nand2_1, nor2_1,
                          dlygate4sd3_1
   ===========  ========  =========================================================

11 Clocking and power
=====================

One tree distributes ``clk``. It balances the lanes' clock pins, using the
insertion delay in the lane's timing view (about 2.2 ns at the slow
corner, run L9), against the top's registers and the SRAMs' clock pins, which hang
on the register tree rather than a macro tree of their own. ``pclk`` has a
small tree of its own in the south-east region. Port budgets count from
the mean clock arrival at the registers, so the tree keeps the port
registers within the port skew of that mean.

The supply nets are VPWR and VGND at both levels. The top's met4 and met5
straps run at a pitch of 55.2 um, the met5 straps 5.52 um wide over the
lanes and the SRAMs, with macro grids down to their met4 pins. The top's
supply pins are the strap ends at the die edges. The static IR limit of 3%
a rail is shared, 1% in the lane and 2% at the top. The lane's drop is
0.013%, fed only at the 64 VPWR and 81 VGND vias where the top's met5
straps land on its met4 pins (run L9). The top's is 0.378% (run T9, and
the same for both tops in run R2), so no lane sees more than 0.39% in all.

The power and drop analysis counts 6 mW for each SRAM. Sign-off adds that
figure to the power that the SRAM's Liberty view gives in the workload
(4.18 mW), so each SRAM draws 10.18 mW in the top's power figure and in
its drop analysis, and the top's drop is an upper bound. Each lane draws
the power of the lane's own sign-off run: 7.647 mW in releases 1.0 and
1.1, and 6.947 mW in release 1.2, whose bench adds the floor scene to the
workload run and so changes the activity. The table below
splits the sign-off figure of each release's top into its four parts and
gives the top's power with each SRAM at 6 mW, which is the sign-off figure
less the SRAMs' Liberty power. The figures are at the typical corner in
the bench's workload run, from the sign-off reports of run R2 for releases
1.0 and 1.1 and of run V3 for release 1.2 (the SRAMs' Liberty power from
the power check's table of instances). They rest on the SRAM's Liberty
view, so they are estimates.

.. table:: Power of the top in mW (runs R2 and V3)

   =======  ======================  ========  =========  =======  =======  ======  =========
   Release  Top                     Sign-off  Four       SRAMs,   SRAMs,   Top's   SRAMs at
                                    figure    lanes      Liberty  7 x 6    cells   6 mW each
   =======  ======================  ========  =========  =======  =======  ======  =========
   1.0      gtc_top                 115.484   30.588     29.269   42.000   13.627  86.215
   1.1      gtc_top_frame_number    115.521   30.588     29.269   42.000   13.664  86.252
   1.2      gtc_top_variance_floor  111.745   27.789     29.257   42.000   12.700  82.489
   =======  ======================  ========  =========  =======  =======  ======  =========

12 Register unit
================

The APB register unit (``u_registers``) holds the register map of the
interface document (GTC Interface, section 2) in the pclk domain. ID
carries the revision field in bits 7:0, which release 2.0 sets to 0x20
through the unit's constant ``REVISION``.

Each revision bit is driven by a tie cell of its own, a
``sky130_fd_sc_hd__conb_1`` in the wrapper ``gtc_revision_bit``, from its
HI pin for a one or its LO pin for a zero, with the other pin left open.
The read multiplexer takes the eight tie outputs as data, and no other
constant shares a tie cell, so a change of the metal layers alone can move
any bit from one pin to the other. The table gives the ties of release 2.0
by their names in the synthesized netlist.

.. table:: Revision ties of release 2.0

   ===  ============================================  ===
   Bit  Instance                                      Pin
   ===  ============================================  ===
   7    u_registers.g_revision[7].u_bit.g_tie.u_cell  LO
   6    u_registers.g_revision[6].u_bit.g_tie.u_cell  LO
   5    u_registers.g_revision[5].u_bit.g_tie.u_cell  HI
   4    u_registers.g_revision[4].u_bit.g_tie.u_cell  LO
   3    u_registers.g_revision[3].u_bit.g_tie.u_cell  LO
   2    u_registers.g_revision[2].u_bit.g_tie.u_cell  LO
   1    u_registers.g_revision[1].u_bit.g_tie.u_cell  LO
   0    u_registers.g_revision[0].u_bit.g_tie.u_cell  LO
   ===  ============================================  ===

12.1 Release 2.1
----------------

Release 2.1 sets the metal revision to 1, so ID reads 0x47544321: the
net of revision bit 0 moves from the LO pin of
``u_registers.g_revision[0].u_bit.g_tie.u_cell`` to its HI pin, and the
other seven ties keep the pins of release 2.0. It also adds STATUS bit 17
(section 7.2) to the status word as bit 75, built from spare cells by a
change of the metal layers alone on release 2.0's routed top.

STATUS bit 17 has a read register of its own, ``status_throttled_read``,
which is loaded with ``apb_prdata`` below the same clock gate and ORed
into bit 17 of the read data between ``apb_prdata``'s register and the
port. Bit 17's read multiplexer lies about 400 um from the nearest spare
gate, and its last gate (an a22o_1) can't drive the 428 um wire to the
spare OR within the 1.0 ns slew limit, so the read term meets the read data after the
register, where the register's own drive and a spare buffer carry the
wire (runs M1 and M2).

The ledger of the change lists every spare that it uses, with the clock
and reset it ends on. The layout's own report (reports/ledger.rpt of the
stage) holds the same rows with their nets.

.. table:: Spare cells used by release 2.1

   =======================  =======  ========================================  =======  =================================
   Instance                 Cluster  Clock                                     Reset    Becomes
   =======================  =======  ========================================  =======  =================================
   spare_merge_sdfrtp_1_10  merge    clk, ungated                              core     ``u_defect_merge.throttled``
   spare_merge_or2_1_1      merge    -                                         -        its set term
   spare_merge_sdfrtp_1_14  merge    clk, ungated                              HI       ``u_status_sync.held_word[75]``
   spare_merge_mux2_1_3     merge    -                                         -        the held bit's enable
   spare_merge_tie          merge    -                                         -        HI for the held bit's RESET_B
   spare_sync_sdfrtp_1_1    sync     pclk below u_status_sync.u_capture_gate   HI       ``u_status_sync.target_word[75]``
   spare_sync_tie           sync     -                                         -        HI for the captured bit's RESET_B
   spare_apb_and2_1_1       apb      -                                         -        the STATUS[17] read term
   spare_apb_sdfrtp_1_0     apb      pclk below u_registers.u_read_gate        HI       ``u_registers.status_throttled_read``
   spare_apb_tie            apb      -                                         -        HI for the read register's RESET_B
   spare_apb_or2_1_1        apb      -                                         -        the OR into ``apb_prdata[17]``
   spare_apb_buf_4_0        apb      -                                         -        the buffer to the port's buffer
   =======================  =======  ========================================  =======  =================================

The held bit's mux2 takes the launch gate's GATE net as its select, so
the held bit loads exactly when the status word's gated flops do. The
clusters that the change leaves short of a fix of release 1.2's size
(8 sdfrtp_1, 1 clock buffer and 14 gates) are the sync and APB clusters,
with 7 spare flops each. The table gives the free spares of the three
clusters that the change uses. The other eleven clusters of the top are
as release 2.0 left them.

.. table:: Spares left in the clusters that release 2.1 uses

   =======  ====  ==  =====  =======  =====  =========================
   Cluster  Left  Of  Flops  Clock    Gates  Short of release 1.2's fix
                             buffers
   =======  ====  ==  =====  =======  =====  =========================
   merge    59    63  14     2        34     no
   sync     31    32  7      1        18     one flop
   apb      28    32  7      1        16     one flop
   =======  ====  ==  =====  =======  =====  =========================

Release 2.2 sets the metal revision to 2, so ID reads 0x47544322: the net
of revision bit 0 moves back to the LO pin of its tie, and that of bit 1
from the LO pin to the HI pin of
``u_registers.g_revision[1].u_bit.g_tie.u_cell``. It also holds the
launch gates of section 9.1, built from a spare mux2 and a spare and2 of
the sync cluster on release 2.1's routed top by the metal layers alone
(Release Notes, section 7.2).

13 Release 3.0
==============

Release 3.0 is the 83.33 MHz grade of release 2.1's function: clk is
12.0 ns, pclk and the shift clock stay at 25 MHz, and ID reads
0x47544330 (base revision 3, metal revision 0). Release 3.1 is release
3.0 with the launch gates of section 9.1, made on its routed top by the
metal layers alone, and reads 0x47544331 (metal revision 1): the net of
revision bit 0 moves from the LO pin to the HI pin of its tie. The top
keeps release 2.0's die, ports, pins and pin order. The chip's external
delays keep their figures in ns, so the frame-store link leaves 3.3 ns
inside the block against 4.63 ns at 75 MHz, and both of its ports are met
only by registers at the west edge. Sections 5 to 8 hold for release 3.0
with the changes of this section.

13.1 Frame-store fetch
----------------------

``fsr_valid`` and ``fsr_data`` reach only two registers of the template
fill: ``accepted``, loaded with ``fsr_valid`` and ``fsr_ready`` in every
cycle, and the beat register ``write_data``, loaded with ``fsr_data`` in
every cycle. The fill writes the beat into u_tb0 to u_tb3 and u_mr in the
cycle after its handshake, from these two registers, so section 5.3 and
the round trip hold as they stand.

The fetch state (the column, the pairs in progress, the restart flag, the
beats outstanding and the fetched count) counts a beat from ``accepted``
one cycle after its handshake. Each output and each term of the next
``fsr_ready`` is taken from that state with the counted beat added, which
is the state that release 2.1 held at the same edge. The handshake of the
current cycle is not known when the next ``fsr_ready`` is formed, so the
fill takes every beat that it offers as accepted. The table shows the
credit from idle with the frame store offering a beat in every cycle.

.. table:: Fetch credit at LEAD = 3 with a beat offered in every cycle

   =====  =========  =========  =============  =======  ======  =====
   Cycle  fsr_ready  Handshake  Fetched count  Issued   Issue   Ahead
   =====  =========  =========  =============  =======  ======  =====
   0      0          no         0              0        no      0
   1      1          yes        0              0        no      0
   2      1          yes        1              0        yes     1
   3      1          yes        2              1        yes     1
   4      1          yes        3              2        yes     1
   =====  =========  =========  =============  =======  ======  =====

From cycle 2 on, one beat is fetched and one column is issued in every
cycle, as in release 2.1, so the grade keeps four pixels a cycle. A cycle
in which ``fsr_ready`` is high and the frame store offers no beat can
hold ``fsr_ready`` low in the next cycle, and never lets a beat beyond
the lead, a pair's last column or a restart in. The frame store is
expected to keep ``fsr_valid`` high until its beat is taken. A source
that withdraws beats can fall into step with these one-cycle drops and
be taken far less often. Because a beat is
fetched only while ``fsr_ready`` is high, the queue bound of section 7.2
is unchanged: a queue holds at most 6 + 9 = 15 of its 16 records.

13.2 Hold
---------

``fsw_ready`` reaches only the fsw register's load select, the
collector's count, ``fsw_valid`` and ``fsw_taken``, and a stall register,
``issue_block``, that is set for cycle t + 1 when in cycle t
``fsw_valid`` is high and ``fsw_ready`` is low. ``issue_block`` stops
the issue of processing columns and line-buffer reads in its own cycle,
``hold_issue`` follows one cycle later, and the lanes' ``hold`` one cycle
after that. So the top issues no column in cycle t + 2 and the lanes
freeze from cycle t + 3, for exactly as many cycles as ``fsw_ready`` was
low while ``fsw_valid`` was high, as in section 7.1 with one cycle more
before the freeze. A column whose beat was fetched just after such a
stall can then wait the whole lead for its issue, so the round trip
reaches 14 cycles where release 2.1 measured 13. In release 3.0 the rule
of section 6 for stall cycles holds for a column fetched no more than two
cycles after the stall.

The collector keeps the fsw register and three beats behind it, which
cover the three cycles between ``fsw_ready`` falling and the lanes
freezing. Each arriving beat enters the first of three slots and moves
the others on, whatever ``fsw_ready`` does, so the slots hold the three
newest beats and ``fsw_ready`` never meets their loads. The fsw register
loads the oldest waiting beat, or the arriving beat when none waits.

13.3 Round trip
---------------

No stage is added inside the template loop. The table gives the loop at
12.0 ns with the registers that meet the frame-store pins.

.. table:: Round trip of one template column at 12.0 ns

   ======================================================  =======
   Step                                                    Cycles
   ======================================================  =======
   fsr handshake at the end of cycle t (``accepted``,      --
   ``write_data``)
   template buffer write from those registers (t + 1)      1
   wait for the processing column                          0 to 3
   template buffer read issued (P >= t + 2)                1
   lane input register (end of P + 1)                      1
   lane stages to the writeback register                   6
   collector register (end of P + 8)                       1
   fsw handshake (end of P + 9, fsw_ready high)            1
   total                                                   11 to 14
   ======================================================  =======

The wait is 0 to LEAD = 3 cycles, as in section 6, so the loop is 14
cycles at most at every lane. ``px_lb_``, ``px_mr`` and ``px_pr_`` arrive
with ``tr_`` in cycle P + 1 (section 8.1) and have no station, so the
lane inputs keep their cycles.

13.4 Timing budgets
-------------------

The lane's port budgets are release 2.0's at 12.0 ns. Times set by wires
and gates keep their figure in ns, and times set by clock edges follow the
period. The SRAM-launched buses follow the falling edge, which moves by
0.667 ns. The feedthrough split is re-derived from the measured segments
as a source time of 2.0 ns and a crossing of 1.4 ns a lane, which leaves
slot 3 of ``fte_`` 4.9 ns of destination with 0.5 ns of margin. The
table gives the budgets that change.

.. table:: Lane port budgets that change at 12.0 ns

   =======================================  ==========  ==========
   Budget                                   2.x         3.0
   =======================================  ==========  ==========
   ``tr_`` latest arrival                   9.3 ns      8.63 ns
   ``px_lb_`` latest arrival                10.1 ns     9.43 ns
   ``px_mr`` latest arrival                 10.0 ns     9.33 ns
   ``rst_n`` latest arrival                 6.5 ns      7.2 ns
   ``sc_`` output delay                     11.4 ns     10.067 ns
   halo in and out                          6.667 ns    6.0 ns
   feedthrough source time                  2.5 ns      2.0 ns
   feedthrough crossing                     1.5 ns      1.4 ns
   ``scan_en`` and ``test_mode`` arrival    8.0 ns      7.333 ns
   =======================================  ==========  ==========

13.5 Power
----------

The beat register of the template fill loads in every cycle at 12.0 ns,
with no clock gate, and the collector holds four beats, so the top's own
cells draw more than in release 2.1 besides the faster clock. The power
limits give each SRAM 6.67 mW for the power and drop analysis, the 6 mW
of section 11 scaled with the clock. Sign-off adds that figure to the
SRAM's Liberty power, counts each lane with the power of the lane's own
run (7.535 mW, gtc_lane_base_3), and gives 125.467 mW at the typical
corner in the workload run. The table splits that figure as section 11
does, beside release 2.1's top (its own lane draws 7.037 mW). The
figures come from the sign-off reports of run F15 and of release 2.1's
top as recorded (the SRAMs' Liberty power from the power check's table
of instances), and rest on the SRAM's Liberty view, so they are
estimates.

.. table:: Power of the top in mW (run F15 and release 2.1)

   =======  ================  ========  ======  =======  ========  ======  =========
   Release  Top               Sign-off  Four    SRAMs,   SRAMs,    Top's   SRAMs at
                              figure    lanes   Liberty  7 stated  cells   stated
   =======  ================  ========  ======  =======  ========  ======  =========
   2.1      gtc_top_throttle  112.096   28.147  29.283   42.000    12.666  82.813
   3.0      gtc_top_base_3    125.467   30.139  32.493   46.667    16.168  92.974
   =======  ================  ========  ======  =======  ========  ======  =========

The top's cells take 3.50 mW more, of which the clock accounts for about
1.41 mW (12.666 mW scaled by 13.333/12.0) and the fill's and collector's
registers with their wiring for the rest. The static drop of the top is
0.40% (sign-off, run F15), under its 2% share.
