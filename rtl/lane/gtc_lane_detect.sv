// ===========================================================================
// gtc_lane_detect.sv  Resampling, defect test and template update
// ===========================================================================

module gtc_lane_detect
  import gtc_pkg::*;
#(
  localparam int W     = (N_OFF - 1) / 2,
  localparam int SPAN  = 2 * (W + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  advance,

  // input register, processing column
  input  logic                  in_valid,
  input  logic                  in_sol,
  input  logic                  in_sof,
  input  logic [TR_BITS-1:0]    in_template,

  // window stage
  input  logic [SPAN-1:0][7:0]  window,
  input  logic                  window_valid,

  // row configuration
  input  logic [SHIFT_BITS-1:0] row_shift,
  input  logic [7:0]            row_k2,
  input  logic [2:0]            row_alpha,
  input  logic                  row_detect,
  input  logic                  row_update,

  // writeback register
  output logic                  writeback_valid,
  output logic [TR_BITS-1:0]    writeback_data,

  // defect flags in column order
  output logic                  pixel_valid,
  output logic                  pixel_sol,
  output logic                  pixel_sof,
  output logic                  pixel_defect,
  output logic [7:0]            pixel_peak
);

  // resample step
  logic                         resample_sol;
  logic                         resample_sof;
  logic [TR_BITS-1:0]           resample_template;
  logic [3:0]                   resample_select;
  logic [3:0]                   resample_fraction;
  logic [7:0]                   near_value;
  logic [7:0]                   far_value;
  logic [7:0]                   sample;

  // residual step
  logic                         residual_valid;
  logic                         residual_sol;
  logic                         residual_sof;
  logic [TR_BITS-1:0]           residual_template;
  logic [7:0]                   residual_sample;
  logic signed [16:0]           difference;
  logic [15:0]                  magnitude;

  // square step
  logic                         square_valid;
  logic                         square_sol;
  logic                         square_sof;
  logic [TR_BITS-1:0]           square_template;
  logic signed [16:0]           square_difference;
  logic [15:0]                  square_magnitude;
  logic [7:0]                   square_k2;
  logic [2:0]                   square_alpha;
  logic [31:0]                  square_full;
  logic [23:0]                  threshold;
  logic [15:0]                  mean_step;
  logic [15:0]                  mean_updated;

  // test step
  logic                         test_valid;
  logic                         test_sol;
  logic                         test_sof;
  logic [TR_BITS-1:0]           test_template;
  logic [23:0]                  test_square;
  logic [23:0]                  test_threshold;
  logic [15:0]                  test_mean;
  logic [7:0]                   test_peak;
  logic                         test_detect;
  logic                         test_update;
  logic [2:0]                   test_alpha;
  logic                         defect;
  logic                         keep;
  logic [15:0]                  error_base;
  logic signed [16:0]           error;
  logic [15:0]                  variance_step;

  // update step
  logic                         update_keep;
  logic [15:0]                  update_mean;
  logic [15:0]                  update_variance;
  logic [15:0]                  update_step;
  logic [15:0]                  variance_updated;

  logic clk_run;
  logic clk_resample_config;
  logic clk_square_config;
  logic clk_resample;
  logic clk_residual;
  logic clk_square;
  logic clk_test;
  logic clk_update;
  logic clk_writeback;

  // ---------------------------------------------------------------------------
  // Stage valids and the configuration of later steps
  // ---------------------------------------------------------------------------

  gtc_clock_gate u_gate_run (
    .clk     (clk),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (clk_run)
  );

  always_ff @(posedge clk_run or negedge rst_n) begin
    if (!rst_n) begin
      residual_valid  <= 1'b0;
      square_valid    <= 1'b0;
      test_valid      <= 1'b0;
      pixel_valid     <= 1'b0;
      writeback_valid <= 1'b0;
    end else begin
      residual_valid  <= window_valid;
      square_valid    <= residual_valid;
      test_valid      <= square_valid;
      pixel_valid     <= test_valid;
      writeback_valid <= pixel_valid;
    end
  end

  // Each step takes the row configuration when column 0 reaches it, so the
  // last columns of a row keep their values while the next row starts.
  always_ff @(posedge clk_run) begin
    if (square_valid && square_sol) begin
      test_detect <= row_detect;
      test_update <= row_update;
      test_alpha  <= row_alpha;
    end
  end

  gtc_clock_gate u_gate_resample_config (
    .clk     (clk),
    .enable  (advance && in_valid && in_sol),
    .scan_en (scan_en),
    .gclk    (clk_resample_config)
  );

  // window entry of v(c + s), where s = floor(shift / 16) lies in -W to W
  always_ff @(posedge clk_resample_config) begin
    resample_select   <= 4'(row_shift[SHIFT_BITS-1:4] + 6'(W));
    resample_fraction <= row_shift[3:0];
  end

  gtc_clock_gate u_gate_square_config (
    .clk     (clk),
    .enable  (advance && residual_valid && residual_sol),
    .scan_en (scan_en),
    .gclk    (clk_square_config)
  );

  always_ff @(posedge clk_square_config) begin
    square_k2    <= row_k2;
    square_alpha <= row_alpha;
  end

  // ---------------------------------------------------------------------------
  // Resample: horizontal interpolation at the row shift
  // ---------------------------------------------------------------------------

  gtc_clock_gate u_gate_resample (
    .clk     (clk),
    .enable  (advance && in_valid),
    .scan_en (scan_en),
    .gclk    (clk_resample)
  );

  always_ff @(posedge clk_resample) begin
    resample_sol      <= in_sol;
    resample_sof      <= in_sof;
    resample_template <= in_template;
  end

  always_comb begin
    near_value = '0;
    far_value  = '0;
    for (int index = 0; index <= 2 * W; index++) begin
      if (resample_select == 4'(index)) begin
        near_value = window[index];
        far_value  = window[index + 1];
      end
    end
  end

  gtc_lane_blend u_blend_sample (
    .near_value (near_value),
    .far_value  (far_value),
    .phase      (resample_fraction),
    .result     (sample)
  );

  // ---------------------------------------------------------------------------
  // Residual against the template mean
  // ---------------------------------------------------------------------------

  gtc_clock_gate u_gate_residual (
    .clk     (clk),
    .enable  (advance && window_valid),
    .scan_en (scan_en),
    .gclk    (clk_residual)
  );

  always_ff @(posedge clk_residual) begin
    residual_sol      <= resample_sol;
    residual_sof      <= resample_sof;
    residual_template <= resample_template;
    residual_sample   <= sample;
  end

  assign difference = signed'({1'b0, residual_sample, 8'h00})
                    - signed'({1'b0, residual_template[15:0]});
  assign magnitude  = difference[16] ? 16'(-difference) : difference[15:0];

  // ---------------------------------------------------------------------------
  // Square, threshold and mean update
  // ---------------------------------------------------------------------------

  gtc_clock_gate u_gate_square (
    .clk     (clk),
    .enable  (advance && residual_valid),
    .scan_en (scan_en),
    .gclk    (clk_square)
  );

  always_ff @(posedge clk_square) begin
    square_sol        <= residual_sol;
    square_sof        <= residual_sof;
    square_template   <= residual_template;
    square_difference <= difference;
    square_magnitude  <= magnitude;
  end

  assign square_full  = square_magnitude * square_magnitude;
  assign threshold    = square_k2 * square_template[31:16];

  // The new mean and variance lie between the old value and the sample, so
  // 16 bits of each sum are exact.
  assign mean_step    = 16'(square_difference >>> square_alpha);
  assign mean_updated = square_template[15:0] + mean_step;

  // ---------------------------------------------------------------------------
  // Defect test
  // ---------------------------------------------------------------------------

  gtc_clock_gate u_gate_test (
    .clk     (clk),
    .enable  (advance && square_valid),
    .scan_en (scan_en),
    .gclk    (clk_test)
  );

  always_ff @(posedge clk_test) begin
    test_sol       <= square_sol;
    test_sof       <= square_sof;
    test_template  <= square_template;
    test_square    <= 24'(square_full >> 8);
    test_threshold <= threshold;
    test_mean      <= mean_updated;
    test_peak      <= square_magnitude[15:8];
  end

  assign defect = test_detect && (test_square > test_threshold);
  assign keep   = defect || !test_update;

  // min(sq >> 12, 65535) - V
  assign error_base    = (test_square[23:20] != 4'd0) ? 16'hffff : test_square[19:4];
  assign error         = signed'({1'b0, error_base}) - signed'({1'b0, test_template[31:16]});
  assign variance_step = 16'(error >>> test_alpha);

  // ---------------------------------------------------------------------------
  // Variance update
  // ---------------------------------------------------------------------------

  gtc_clock_gate u_gate_update (
    .clk     (clk),
    .enable  (advance && test_valid),
    .scan_en (scan_en),
    .gclk    (clk_update)
  );

  always_ff @(posedge clk_update) begin
    pixel_sol       <= test_sol;
    pixel_sof       <= test_sof;
    pixel_defect    <= defect;
    pixel_peak      <= test_peak;
    update_keep     <= keep;
    update_mean     <= keep ? test_template[15:0] : test_mean;
    update_variance <= test_template[31:16];
    update_step     <= variance_step;
  end

  assign variance_updated = update_variance + update_step;

  // ---------------------------------------------------------------------------
  // Writeback register
  // ---------------------------------------------------------------------------

  gtc_clock_gate u_gate_writeback (
    .clk     (clk),
    .enable  (advance && pixel_valid),
    .scan_en (scan_en),
    .gclk    (clk_writeback)
  );

  always_ff @(posedge clk_writeback) begin
    writeback_data <= {update_keep ? update_variance : variance_updated, update_mean};
  end

endmodule
