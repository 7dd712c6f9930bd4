// ===========================================================================
// gtc_pkg.sv  Shared constants of the comparator
// ===========================================================================

package gtc_pkg;

  // correlator offsets; both levels take it from here, so the hardened
  // lanes are instantiated without a parameter override
  localparam int N_OFF     = 15;

  // band and swath
  localparam int BAND      = 512;
  localparam int COL_BITS  = 9;

  // correlator closes this many columns before the band end
  localparam int K_CLOSE   = 48;

  // fetch may lead the issued processing column by this many columns
  localparam int LEAD      = 3;

  // field widths
  localparam int SCORE_BITS = 25;
  localparam int SHIFT_BITS = 10;
  localparam int TR_BITS    = 32;
  localparam int REC_BITS   = 31;

  // lane run record fields
  localparam int REC_ROW_END     = 30;
  localparam int REC_FIRST       = 29;
  localparam int REC_LAST        = 28;
  localparam int REC_FRAME_FIRST = 27;
  localparam int REC_START_LSB   = 18;
  localparam int REC_LEN_LSB     = 8;
  localparam int REC_PEAK_LSB    = 0;

endpackage
