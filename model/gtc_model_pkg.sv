// ===========================================================================
// gtc_model_pkg.sv  Bit-exact reference model of the comparator
// ===========================================================================

package gtc_model_pkg;

  // ==========================================================================
  // Geometry
  // ==========================================================================

  localparam int N_OFF = 15;
  localparam int W     = (N_OFF - 1) / 2;
  localparam int H     = W + 1;
  localparam int K     = 48;
  localparam int BAND  = 512;
  localparam int SWATH = 2048;
  localparam int LANES = 4;

  localparam int MAX_SHIFT    = 16 * W;
  localparam int FIRST_COLUMN = W;
  localparam int LAST_COLUMN  = BAND - 1 - W - K;

  // ==========================================================================
  // Types
  // ==========================================================================

  // byte g holds global column g
  typedef bit [8*SWATH-1:0] row_t;

  typedef struct packed {
    bit       detect_en;
    bit       update_en;
    bit       align_en;
    bit [7:0] k2;
    bit [2:0] alpha;
    bit [3:0] vphase;
    bit [9:0] shift_init;
  } settings_t;

  localparam settings_t DEFAULT_SETTINGS = '{
    detect_en  : 1'b1,
    update_en  : 1'b1,
    align_en   : 1'b1,
    k2         : 8'h90,
    alpha      : 3'd4,
    vphase     : 4'd0,
    shift_init : 10'd0
  };

  typedef struct packed {
    bit        defect;
    bit [7:0]  peak;
    bit [15:0] mean;
    bit [15:0] variance;
  } pixel_t;

  // ==========================================================================
  // Shift
  // ==========================================================================

  function automatic int clamp_shift(int shift);
    if (shift < -MAX_SHIFT) return -MAX_SHIFT;
    if (shift > MAX_SHIFT) return MAX_SHIFT;
    return shift;
  endfunction

  function automatic int initial_shift(settings_t settings);
    return clamp_shift(int'($signed(settings.shift_init)));
  endfunction

  function automatic int edge_column(int column);
    if (column < 0) return 0;
    if (column > SWATH - 1) return SWATH - 1;
    return column;
  endfunction

  // ==========================================================================
  // Resampling
  // ==========================================================================

  // Row functions are kept out of line. Verilator would otherwise copy them
  // into every caller, and the bench would take many minutes to build.
  function automatic row_t interpolate(row_t upper, row_t lower, int phase);
    /* verilator no_inline_task */
    row_t result;
    for (int g = 0; g < SWATH; g++) begin
      int a = int'(upper[8*g +: 8]);
      int b = int'(lower[8*g +: 8]);
      result[8*g +: 8] = 8'((a * (16 - phase) + b * phase + 8) >> 4);
    end
    return result;
  endfunction

  function automatic row_t resample(row_t vertical, int shift);
    /* verilator no_inline_task */
    row_t result;
    int   whole    = shift >>> 4;
    int   fraction = shift & 15;
    for (int g = 0; g < SWATH; g++) begin
      int left  = int'(vertical[8*edge_column(g + whole) +: 8]);
      int right = int'(vertical[8*edge_column(g + whole + 1) +: 8]);
      result[8*g +: 8] = 8'((left * (16 - fraction) + right * fraction + 8) >> 4);
    end
    return result;
  endfunction

  // ==========================================================================
  // Defect test and template update
  // ==========================================================================

  function automatic pixel_t update_pixel(int x, bit [15:0] mean, bit [15:0] variance,
                                          settings_t settings);
    /* verilator no_inline_task */
    pixel_t result;
    int     difference = x * 256 - int'(mean);
    longint magnitude  = difference < 0 ? -longint'(difference) : longint'(difference);
    longint square     = magnitude * magnitude;
    longint threshold  = longint'(settings.k2) * longint'(variance);

    result.defect   = settings.detect_en && ((square >> 8) > threshold);
    result.peak     = 8'(magnitude >> 8);
    result.mean     = mean;
    result.variance = variance;

    if (!result.defect && settings.update_en) begin
      longint sample = square >> 12;
      int     error;
      if (sample > 65535) sample = 65535;
      error           = int'(sample) - int'(variance);
      result.mean     = 16'(int'(mean) + (difference >>> settings.alpha));
      result.variance = 16'(int'(variance) + (error >>> settings.alpha));
    end
    return result;
  endfunction

  // One fetched template beat against the resampled row of its output row
  function automatic void process_column(input row_t resampled, input int column,
                                         input bit [159:0] beat, input settings_t settings,
                                         output bit [127:0] writeback, output bit [3:0] defects,
                                         output bit [31:0] peaks);
    /* verilator no_inline_task */
    for (int lane = 0; lane < LANES; lane++) begin
      int     g = BAND * lane + column;
      pixel_t pixel;
      pixel = update_pixel(int'(resampled[8*g +: 8]), beat[32*lane +: 16],
                           beat[32*lane+16 +: 16], settings);
      writeback[32*lane +: 32] = {pixel.variance, pixel.mean};
      defects[lane]            = pixel.defect;
      peaks[8*lane +: 8]       = pixel.peak;
    end
  endfunction

  // ==========================================================================
  // Correlation and alignment solver
  // ==========================================================================

  function automatic void correlate(input row_t vertical, input row_t median,
                                    output longint score[N_OFF]);
    /* verilator no_inline_task */
    for (int k = 0; k < N_OFF; k++) score[k] = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int c = FIRST_COLUMN; c <= LAST_COLUMN; c++) begin
        int reference = int'(median[8*(BAND*lane + c) +: 8]);
        for (int k = -W; k <= W; k++) begin
          int difference = int'(vertical[8*(BAND*lane + c + k) +: 8]) - reference;
          score[k + W] += longint'(difference * difference);
        end
      end
    end
  endfunction

  function automatic int fit_shift(input longint score[N_OFF]);
    /* verilator no_inline_task */
    int     best = 0;
    int     center;
    longint above, middle, below, numerator, denominator, magnitude, fraction;

    // lowest offset with the smallest sum
    for (int k = 1; k < N_OFF; k++) begin
      if (score[k] < score[best]) best = k;
    end
    center = best - W;
    if (best == 0 || best == N_OFF - 1) return clamp_shift(16 * center);

    // parabola through the minimum and its neighbours
    above       = score[best - 1];
    middle      = score[best];
    below       = score[best + 1];
    numerator   = above - below;
    denominator = above - 2 * middle + below;
    if (denominator == 0) return clamp_shift(16 * center);
    magnitude = numerator < 0 ? -numerator : numerator;
    fraction  = (16 * magnitude + denominator) / (2 * denominator);
    if (numerator < 0) fraction = -fraction;
    return clamp_shift(16 * center + int'(fraction));
  endfunction

  // ==========================================================================
  // Frame plan
  // ==========================================================================

  // Shift, fit and resampled pixels of every output row of one frame
  function automatic void plan_frame(input row_t pixels[$], input row_t medians[$],
                                     input settings_t settings, output int shifts[$],
                                     output int fits[$], output row_t resampled[$]);
    /* verilator no_inline_task */
    int     shift = initial_shift(settings);
    row_t   vertical;
    longint score[N_OFF];

    shifts.delete();
    fits.delete();
    resampled.delete();
    for (int r = 0; r + 1 < pixels.size(); r++) begin
      int fit;
      vertical = interpolate(pixels[r], pixels[r + 1], int'(settings.vphase));
      shifts.push_back(shift);
      resampled.push_back(resample(vertical, shift));
      correlate(vertical, medians[r], score);
      fit = fit_shift(score);
      fits.push_back(fit);
      if (settings.align_en) shift = fit;
    end
  endfunction

  // ==========================================================================
  // Defect records
  // ==========================================================================

  function automatic bit [63:0] make_record(int row, int start, int length, int peak, bit crossing);
    return {16'(row), 11'(start), 12'(length), 8'(peak), crossing, 16'h0000};
  endfunction

  function automatic void find_runs(input bit [SWATH-1:0] flags, input row_t peaks,
                                    input int row, output bit [63:0] records[$]);
    /* verilator no_inline_task */
    int g = 0;
    records.delete();
    while (g < SWATH) begin
      if (flags[g]) begin
        int start = g;
        int peak  = 0;
        bit crossing = 1'b0;
        while (g < SWATH && flags[g]) begin
          if (int'(peaks[8*g +: 8]) > peak) peak = int'(peaks[8*g +: 8]);
          if (g > start && g % BAND == 0) crossing = 1'b1;
          g++;
        end
        records.push_back(make_record(row, start, g - start, peak, crossing));
      end else begin
        g++;
      end
    end
  endfunction

endpackage
