.. ===========================================================================
.. interface.rst  Ports, registers and ordering rules of gtc_top
.. ===========================================================================

==================================
GTC Interface: Ports and Registers
==================================

1 Ports
=======

Every port is synchronous to ``clk`` unless the table names ``pclk``. All
valid and ready pairs follow the usual rule: a beat is transferred at a
rising edge where both are high, and a valid, once high, stays high with its
data unchanged until the transfer.

.. table:: gtc_top ports

   ================  ====  =====  =====  ===================================================
   Port              Dir   Bits   Edge   Content
   ================  ====  =====  =====  ===================================================
   pix_data          in    32     west   four pixels, byte i = band i (specification 3.1)
   pix_sol           in    1      west   start of row, on column 0
   pix_sof           in    1      west   start of frame, on column 0 of its first row
   pix_valid         in    1      west   pixel word valid
   pix_ready         out   1      west   pixel word accepted
   fsr_data          in    160    west   template beat (specification 3.2)
   fsr_valid         in    1      west   template beat valid
   fsr_ready         out   1      west   template beat accepted
   fsr_restart       out   1      west   one-cycle pulse: the next beat is row 0, column 0
   fsw_data          out   128    west   updated template beat (specification 3.3)
   fsw_valid         out   1      west   updated beat valid
   fsw_ready         in    1      west   updated beat accepted
   dr_data           out   64     east   defect record (specification 3.4)
   dr_valid          out   1      east   record valid
   dr_ready          in    1      east   record accepted
   apb_paddr         in    12     south  APB address (pclk)
   apb_psel          in    1      south  APB select (pclk)
   apb_penable       in    1      south  APB enable (pclk)
   apb_pwrite        in    1      south  APB write (pclk)
   apb_pwdata        in    32     south  APB write data (pclk)
   apb_prdata        out   32     south  APB read data (pclk)
   apb_pready        out   1      south  APB ready (pclk)
   apb_pslverr       out   1      south  APB error (pclk)
   pclk              in    1      south  APB clock, 25 MHz
   presetn           in    1      south  APB reset, active low
   clk               in    1      north  core clock, 75 MHz
   rst_n             in    1      north  core reset, active low
   scan_en           in    1      north  scan shift enable
   test_mode         in    1      north  scan test mode
   scan_in           in    20     north  scan chain inputs
   scan_out          out   20     north  scan chain outputs
   ================  ====  =====  =====  ===================================================

Release 3.0 runs ``clk`` at 83.33 MHz with the same ports, pins and
external delays. Its ``fsr_ready`` may stay low for one cycle after a
cycle in which it was high and no beat was offered, and once
``fsw_ready`` rises after a stall, up to four held beats follow back to
back, one more than in 2.1 (specification, section 13).

2 Registers
===========

The registers sit in the pclk domain. An access takes two pclk cycles
(setup and access) with ``apb_pready`` high. ``apb_pready`` is low while
``presetn`` is asserted and at the first three rising edges of ``pclk``
after its release, so an access whose setup phase is the first cycle after
the release takes two wait states. Address bits 1:0 are ignored. A read of
an unmapped address returns zero with ``apb_pslverr`` high. A write to an
unmapped or read-only address changes nothing and gives ``apb_pslverr``
high.

.. table:: Register map

   =======  ==========  ====  ===========  ==================================================
   Offset   Name        Type  Reset        Fields
   =======  ==========  ====  ===========  ==================================================
   0x000    ID          RO    0x4754_43RR  [31:8] block code 0x475443, [7:0] revision RR
   0x004    CTRL        RW    0x00000007   [0] DETECT_EN, [1] UPDATE_EN, [2] ALIGN_EN
   0x008    K2          RW    0x00000090   [7:0] k², unsigned 4.4 (9.0 by default)
   0x00C    ALPHA       RW    0x00000004   [2:0] update rate 2^-ALPHA
   0x010    VPHASE      RW    0x00000000   [3:0] vertical phase, 1/16 row
   0x014    SHIFT_INIT  RW    0x00000000   [9:0] shift of each frame's row 0, signed 1/16 pixel
   0x018    STATUS      RO    0x00000000   [9:0] shift of the last row started, [16] marker error,
                                           [17] throttled (from release 2.1)
   0x01C    DEFECTS     RO    0x00000000   dr records sent since rst_n, modulo 2^32
   0x020    ROWS        RO    0x00000000   output rows finished since rst_n, modulo 2^32
   =======  ==========  ====  ===========  ==================================================

ID holds the block code 0x475443 (``GTC`` in ASCII) over the revision RR,
whose high nibble is the base revision and low nibble the metal revision.
Release 3.1 reads 0x47544331, release 3.0 0x47544330, release 2.2
0x47544322, release 2.1 0x47544321 and release 2.0 0x47544320. Releases
1.0, 1.1 and 1.2 read 0x47544301.

Unused bits read as zero and ignore writes. STATUS, DEFECTS and ROWS are
copies that the synchroniser refreshes continuously, and lag the clk domain
by at most 16 pclk cycles. STATUS and the counters read zero from the
assertion of ``rst_n`` until their first refresh after its release, and
keep their values through ``presetn``. A read returns the value that the
register held at the start of its access phase, so a read whose access
phase began before the assertion of ``rst_n`` returns the earlier value.
DEFECTS counts dr handshakes, and ROWS counts output rows whose records the
merge has resolved.

From release 1.1, bits 15:0 of ``dr_data`` carry the frame number of the
record's output row (specification 3.4). It counts frames that gave an
output row since the release of ``rst_n``, from 0, and wraps from 65,535 to
0. Records of one frame carry one number even where a record waits behind
a low ``dr_ready`` while the next frame's pixels arrive. Release 1.0 sent
zero in these bits. The register map, ID included, is the same in both
releases, so software tells them apart by the block's hand-off, not by the
block.

From release 1.2, the defect threshold is K2 times the template variance
but never less than K2 times one LSB² (specification 4.3). A pixel whose
variance has decayed to 0, or whose template was loaded with a variance of
0, is then a defect only where its squared residual exceeds about k² LSB²,
where releases 1.0 and 1.1 flag it at every residual of 1/16 LSB or more
until its template is reloaded. The stored variance, the template words
on fsr and fsw, and the K2 field with its format and reset value are
unchanged, and K2 = 0 still makes every residual of 1/16 LSB or more a
defect. The register map, ID included, is the same as in releases 1.0
and 1.1.

Release 2.0 has the function of release 1.2. Its only change at the
interface is the revision field of ID, so software can tell it from the
earlier releases by the block itself.

From release 2.1, STATUS bit 17 (THROTTLED) tells the host that a record
queue was crowded, and ``fsr_ready`` held low, at least once since the
release of ``rst_n`` (specification 7.2). It says that throttling
happened, not when. It is set at the first clk edge where any queue is
crowded and is cleared only by ``rst_n``. Like the marker error it reaches
STATUS through the status synchroniser, so it reads zero from the
assertion of ``rst_n`` until the first refresh after its release, lags the
clk domain by at most 16 pclk cycles and is kept through ``presetn``.
Releases 2.0 and earlier read zero in this bit. A host that needs to know
whether a scan was throttled asserts ``rst_n`` before the scan and reads
STATUS after it.

3 Ordering where requests meet
==============================

The table lists every place where two requests can meet on one address or
resource, with the outcome.

.. table:: Meeting requests and their outcome

   ==========================================  =============================================
   Case                                        Outcome
   ==========================================  =============================================
   Template buffer fill and read of one         The read is issued at least one cycle after
   column                                       the write, and returns the new beat.
   Line-buffer live write and pair read of      The write of column c waits for a cycle after
   one column                                   the pair's read of column c.
   fsw_ready low                                The collector keeps up to three beats (four
                                                from release 3.0), the
                                                lanes freeze one cycle per low cycle, and no
                                                beat is lost or reordered.
   dr_ready low                                 Records wait in the merge queues. At 6 in any
                                                queue the fetch stops, and the pipeline
                                                drains to fsw.
   Frame start while a record waits at dr       The waiting record keeps the frame number
                                                of its own row (from 1.1).
   fsr_valid low                                The processing column waits; columns already
                                                issued go on.
   fsr_valid before the credit allows           fsr_ready is low; the beat waits.
   pix_valid with both buffers in use           pix_ready is low until the pair's read
                                                passes the column.
   APB write to a register in use by a row      The row keeps its values; the change takes
                                                effect at a later row start.
   APB write and status refresh in one cycle    Independent: registers and status copies are
                                                different flip-flops.
   ==========================================  =============================================
