// ===========================================================================
// gtc_scene_pkg.sv  Image, template and defect generator
// ===========================================================================

package gtc_scene_pkg;

  import gtc_model_pkg::*;

  typedef enum int {
    TEXTURED,
    EDGE_TEXTURE,
    FLAT
  } texture_t;

  localparam real TWO_PI = 6.283185307179586;

  // ==========================================================================
  // Brightness of the die
  // ==========================================================================

  // Row functions are kept out of line to keep the bench build short
  function automatic real brightness(texture_t texture, real column, real row);
    /* verilator no_inline_task */
    real band_column;
    real value;
    case (texture)
      FLAT: value = 120.0;
      EDGE_TEXTURE: begin
        // fine detail on the halo columns only, which keeps the fit unique
        band_column = column - BAND * $floor(column / BAND);
        value = 120.0 + 50.0 * $sin(TWO_PI * column / 97.0 + 0.05 * row)
                      + 30.0 * $sin(TWO_PI * column / 61.0 + 1.0);
        if (band_column < real'(W) || band_column >= real'(BAND - H)) begin
          value += 50.0 * $sin(TWO_PI * column / 5.3 + 0.3 * row) + 25.0 * $sin(TWO_PI * column / 3.7);
        end
      end
      default: begin
        value = 128.0 + 45.0 * $sin(TWO_PI * column / 41.0 + 0.21 * row)
                      + 25.0 * $sin(TWO_PI * column / 13.7 + 1.1)
                      + 10.0 * $sin(TWO_PI * column / 6.3 + 0.4 * row);
      end
    endcase
    return value;
  endfunction

  function automatic int to_pixel(real value);
    int level = int'($floor(value + 0.5));
    if (level < 0) return 0;
    if (level > 255) return 255;
    return level;
  endfunction

  // ==========================================================================
  // Image rows
  // ==========================================================================

  // The image is displaced by offset pixels against the template grid
  function automatic row_t image_row(texture_t texture, int row, real offset, int noise);
    /* verilator no_inline_task */
    row_t result;
    for (int g = 0; g < SWATH; g++) begin
      real value = brightness(texture, real'(g) - offset, real'(row));
      if (noise > 0) value += real'($urandom_range(2 * noise)) - real'(noise);
      result[8*g +: 8] = 8'(to_pixel(value));
    end
    return result;
  endfunction

  // Moves every pixel of the run by change, away from the clipped end
  function automatic row_t add_run(row_t image, int start, int length, int change);
    /* verilator no_inline_task */
    for (int g = start; g < start + length && g < SWATH; g++) begin
      int level = int'(image[8*g +: 8]);
      int moved = level + change;
      if (moved > 255 || moved < 0) moved = level - change;
      image[8*g +: 8] = 8'(to_pixel(real'(moved)));
    end
    return image;
  endfunction

  function automatic int defect_change();
    int size = 30 + int'($urandom_range(70));
    return $urandom_range(1) != 0 ? size : -size;
  endfunction

  // A few spots and short streaks, now and then one across a band edge
  function automatic row_t add_sparse_defects(row_t image);
    /* verilator no_inline_task */
    if ($urandom_range(99) < 35) begin
      image = add_run(image, int'($urandom_range(SWATH - 1)), 1 + int'($urandom_range(5)),
                      defect_change());
    end
    if ($urandom_range(99) < 15) begin
      image = add_run(image, int'($urandom_range(SWATH - 1)), 1 + int'($urandom_range(2)),
                      defect_change());
    end
    if ($urandom_range(99) < 6) begin
      int boundary = BAND * (1 + int'($urandom_range(LANES - 2)));
      image = add_run(image, boundary - 1 - int'($urandom_range(20)), 2 + int'($urandom_range(40)),
                      defect_change());
    end
    return image;
  endfunction

  // Bright pixels on the last W columns of each band, which the east
  // neighbour keeps as its west halo
  function automatic row_t add_band_edges(row_t image);
    /* verilator no_inline_task */
    for (int boundary = BAND; boundary < SWATH; boundary += BAND) begin
      for (int g = boundary - W; g < boundary; g++) image[8*g +: 8] = 8'(150 + $urandom_range(105));
    end
    return image;
  endfunction

  // ==========================================================================
  // Frames
  // ==========================================================================

  function automatic void make_frame(output row_t rows[$], input texture_t texture, input int count,
                                     input real offset, input real drift, input int noise,
                                     input bit defects);
    /* verilator no_inline_task */
    rows.delete();
    for (int y = 0; y < count; y++) begin
      row_t image = image_row(texture, y, offset + drift * real'(y), noise);
      if (defects) image = add_sparse_defects(image);
      rows.push_back(image);
    end
  endfunction

  // Every row alike, so the fit has no reason to move
  function automatic void make_steady_frame(output row_t rows[$], input int count, input real offset);
    /* verilator no_inline_task */
    rows.delete();
    for (int y = 0; y < count; y++) rows.push_back(image_row(TEXTURED, 0, offset, 0));
  endfunction

  function automatic row_t dense_row(row_t image, int pattern);
    /* verilator no_inline_task */
    case (pattern % 7)
      0: for (int g = 0; g < SWATH; g += 2) image = add_run(image, g, 1, 90);
      1: begin
        image = add_run(image, 0, 4, 90);
        image = add_run(image, 500, 31, 90);
        image = add_run(image, 1010, 21, -90);
        image = add_run(image, 1530, 16, 90);
        image = add_run(image, 2040, 8, -90);
      end
      2: begin
        image = add_run(image, 300, 1501, 90);
        image = add_run(image, 1900, 1, 90);
      end
      3: image = add_run(image, 0, SWATH, 90);
      4: begin
        image = add_run(image, 0, BAND, 90);
        image = add_run(image, 1023, 513, -90);
      end
      5: for (int g = 0; g < SWATH; g += 3 + int'($urandom_range(4))) image = add_run(image, g, 2, 90);
      default: begin
        image = add_run(image, 511, 1, 90);
        image = add_run(image, 1536, 1, 90);
        image = add_run(image, 1024, 1, -90);
        image = add_run(image, 1790, 1, 90);
        image = add_run(image, 1791, 1, 90);
      end
    endcase
    return image;
  endfunction

  function automatic row_t swath_edge_row(row_t image, int pattern);
    /* verilator no_inline_task */
    case (pattern % 3)
      0: begin
        image = add_run(image, 0, 1, 90);
        image = add_run(image, SWATH - 1, 1, -90);
      end
      1: begin
        image = add_run(image, 0, 3, -90);
        image = add_run(image, SWATH - 3, 3, 90);
      end
      default: image = add_run(image, 1, 1, 90);
    endcase
    return image;
  endfunction

  // ==========================================================================
  // Template rows
  // ==========================================================================

  function automatic bit [15:0] template_mean(texture_t texture, int row, int column);
    /* verilator no_inline_task */
    int mean = int'($floor(brightness(texture, real'(column), real'(row)) * 256.0 + 0.5));
    mean += int'($urandom_range(40)) - 20;
    if (mean < 0) mean = 0;
    if (mean > 255 * 256) mean = 255 * 256;
    return 16'(mean);
  endfunction

  function automatic bit [15:0] template_variance();
    return 16'(48 + $urandom_range(48));
  endfunction

  function automatic bit [7:0] template_median(texture_t texture, int row, int column);
    return 8'(to_pixel(brightness(texture, real'(column), real'(row))));
  endfunction

endpackage
