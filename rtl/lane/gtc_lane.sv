// ===========================================================================
// gtc_lane.sv  Lane partition of the defect comparator
// ===========================================================================

module gtc_lane
  import gtc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out,
  input  logic                    hold,

  input  logic [7:0]              px_live_data,
  input  logic                    px_live_valid,
  input  logic                    px_live_sol,
  input  logic [7:0]              px_lb_a,
  input  logic [7:0]              px_lb_b,
  input  logic                    px_lb_valid,
  input  logic                    px_lb_sol,
  input  logic [7:0]              px_mr,
  input  logic                    px_pr_sol,
  input  logic                    px_pr_sof,
  input  logic [2:0]              px_pr_row,

  input  logic [TR_BITS-1:0]      tr_data,
  input  logic                    tr_valid,

  input  logic [SHIFT_BITS-1:0]   al_shift,
  input  logic [7:0]              cf_k2,
  input  logic [2:0]              cf_alpha,
  input  logic [3:0]              cf_vphase,
  input  logic                    cf_detect_en,
  input  logic                    cf_update_en,

  output logic [SCORE_BITS-1:0]   sc_data,
  output logic                    sc_valid,

  input  logic [3*TR_BITS-1:0]    ftw_in_data,
  input  logic [2:0]              ftw_in_valid,
  output logic [4*TR_BITS-1:0]    ftw_out_data,
  output logic [3:0]              ftw_out_valid,

  input  logic [3*REC_BITS-1:0]   fte_in_data,
  input  logic [2:0]              fte_in_valid,
  output logic [4*REC_BITS-1:0]   fte_out_data,
  output logic [3:0]              fte_out_valid,

  input  logic [7:0]              hx_w_in_data,
  input  logic                    hx_w_in_valid,
  output logic [7:0]              hx_w_out_data,
  output logic                    hx_w_out_valid,
  input  logic [7:0]              hx_e_in_data,
  input  logic                    hx_e_in_valid,
  output logic [7:0]              hx_e_out_data,
  output logic                    hx_e_out_valid
);

  localparam int W    = (N_OFF - 1) / 2;
  localparam int H    = W + 1;
  localparam int SPAN = 2 * H;

  logic                    advance;

  // input registers
  logic                    in_valid;
  logic                    in_sol;
  logic                    in_sof;
  logic [2:0]              in_row;
  logic [TR_BITS-1:0]      in_template;
  logic [7:0]              in_reference;
  logic                    in_lb_valid;
  logic                    in_lb_sol;
  logic [7:0]              in_lb_older;
  logic [7:0]              in_lb_newer;

  // row configuration
  logic [SHIFT_BITS-1:0]   row_shift;
  logic [7:0]              row_k2;
  logic [2:0]              row_alpha;
  logic [3:0]              row_vphase;
  logic                    row_detect;
  logic                    row_update;

  // halo
  logic                    west_parity;
  logic [2:0]              east_row;
  logic [W-1:0][7:0]       west_older;
  logic [W-1:0][7:0]       west_newer;
  logic [H-1:0][7:0]       east_older;
  logic [H-1:0][7:0]       east_newer;
  logic                    west_present;
  logic                    east_present;

  // window stage
  logic [SPAN-1:0][7:0]    window;
  logic                    window_valid;
  logic [COL_BITS-1:0]     window_column;

  // pixel results
  logic                    writeback_valid;
  logic [TR_BITS-1:0]      writeback_data;
  logic                    pixel_valid;
  logic                    pixel_sol;
  logic                    pixel_sof;
  logic                    pixel_defect;
  logic [7:0]              pixel_peak;
  logic                    record_valid;
  logic [REC_BITS-1:0]     record_data;

  logic                    clk_column;
  logic                    clk_read;
  logic                    clk_config;

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains are stitched after placement.
  logic [4:0] unused_test;

  assign unused_test = {scan_in, test_mode};
  assign scan_out    = 4'b0000;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  assign advance = !hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid    <= 1'b0;
      in_lb_valid <= 1'b0;
    end else if (advance) begin
      in_valid    <= tr_valid;
      in_lb_valid <= px_lb_valid;
    end
  end

  gtc_clock_gate u_gate_column (
    .clk     (clk),
    .enable  (advance && tr_valid),
    .scan_en (scan_en),
    .gclk    (clk_column)
  );

  always_ff @(posedge clk_column) begin
    in_sol       <= px_pr_sol;
    in_sof       <= px_pr_sof;
    in_row       <= px_pr_row;
    in_template  <= tr_data;
    in_reference <= px_mr;
  end

  gtc_clock_gate u_gate_read (
    .clk     (clk),
    .enable  (advance && px_lb_valid),
    .scan_en (scan_en),
    .gclk    (clk_read)
  );

  always_ff @(posedge clk_read) begin
    in_lb_sol   <= px_lb_sol;
    in_lb_older <= px_lb_a;
    in_lb_newer <= px_lb_b;
  end

  // ---------------------------------------------------------------------------
  // Row configuration, taken with the first line-buffer read of the row
  // ---------------------------------------------------------------------------

  gtc_clock_gate u_gate_config (
    .clk     (clk),
    .enable  (advance && px_lb_valid && px_lb_sol),
    .scan_en (scan_en),
    .gclk    (clk_config)
  );

  // the top clamps the shift to the search window
  assert property (@(posedge clk) disable iff (!rst_n)
    advance && px_lb_valid && px_lb_sol |->
      signed'(al_shift) >= -SHIFT_BITS'(16 * W) && signed'(al_shift) <= SHIFT_BITS'(16 * W));

  always_ff @(posedge clk_config) begin
    row_shift  <= al_shift;
    row_k2     <= cf_k2;
    row_alpha  <= cf_alpha;
    row_vphase <= cf_vphase;
    row_detect <= cf_detect_en;
    row_update <= cf_update_en;
  end

  // ---------------------------------------------------------------------------
  // Halo exchange
  // ---------------------------------------------------------------------------

  gtc_lane_halo u_halo (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .px_live_data   (px_live_data),
    .px_live_valid  (px_live_valid),
    .px_live_sol    (px_live_sol),
    .hx_w_in_data   (hx_w_in_data),
    .hx_w_in_valid  (hx_w_in_valid),
    .hx_w_out_data  (hx_w_out_data),
    .hx_w_out_valid (hx_w_out_valid),
    .hx_e_in_data   (hx_e_in_data),
    .hx_e_in_valid  (hx_e_in_valid),
    .hx_e_out_data  (hx_e_out_data),
    .hx_e_out_valid (hx_e_out_valid),
    .west_parity    (west_parity),
    .east_row       (east_row),
    .west_older     (west_older),
    .west_newer     (west_newer),
    .east_older     (east_older),
    .east_newer     (east_newer),
    .west_present   (west_present),
    .east_present   (east_present)
  );

  // ---------------------------------------------------------------------------
  // Window
  // ---------------------------------------------------------------------------

  gtc_lane_window u_window (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .advance       (advance),
    .in_valid      (in_valid),
    .in_sol        (in_sol),
    .in_row        (in_row),
    .in_lb_valid   (in_lb_valid),
    .in_lb_sol     (in_lb_sol),
    .in_lb_older   (in_lb_older),
    .in_lb_newer   (in_lb_newer),
    .vphase        (row_vphase),
    .west_parity   (west_parity),
    .east_row      (east_row),
    .west_older    (west_older),
    .west_newer    (west_newer),
    .east_older    (east_older),
    .east_newer    (east_newer),
    .west_present  (west_present),
    .east_present  (east_present),
    .window        (window),
    .window_valid  (window_valid),
    .window_column (window_column)
  );

  // ---------------------------------------------------------------------------
  // Resampling, defect test and template update
  // ---------------------------------------------------------------------------

  gtc_lane_detect u_detect (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .advance         (advance),
    .in_valid        (in_valid),
    .in_sol          (in_sol),
    .in_sof          (in_sof),
    .in_template     (in_template),
    .window          (window),
    .window_valid    (window_valid),
    .row_shift       (row_shift),
    .row_k2          (row_k2),
    .row_alpha       (row_alpha),
    .row_detect      (row_detect),
    .row_update      (row_update),
    .writeback_valid (writeback_valid),
    .writeback_data  (writeback_data),
    .pixel_valid     (pixel_valid),
    .pixel_sol       (pixel_sol),
    .pixel_sof       (pixel_sof),
    .pixel_defect    (pixel_defect),
    .pixel_peak      (pixel_peak)
  );

  // ---------------------------------------------------------------------------
  // Correlator
  // ---------------------------------------------------------------------------

  gtc_lane_correlator u_correlator (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .advance       (advance),
    .in_valid      (in_valid),
    .in_reference  (in_reference),
    .window        (window[N_OFF-1:0]),
    .window_valid  (window_valid),
    .window_column (window_column),
    .sc_data       (sc_data),
    .sc_valid      (sc_valid)
  );

  // ---------------------------------------------------------------------------
  // Run packer
  // ---------------------------------------------------------------------------

  gtc_lane_packer u_packer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .pixel_valid  (pixel_valid),
    .pixel_sol    (pixel_sol),
    .pixel_sof    (pixel_sof),
    .pixel_defect (pixel_defect),
    .pixel_peak   (pixel_peak),
    .record_data  (record_data),
    .record_valid (record_valid)
  );

  // ---------------------------------------------------------------------------
  // Own slots
  // ---------------------------------------------------------------------------

  assign ftw_out_data[TR_BITS-1:0] = writeback_data;
  assign ftw_out_valid[0]          = writeback_valid;
  assign fte_out_data[REC_BITS-1:0] = record_data;
  assign fte_out_valid[0]           = record_valid;

  // ---------------------------------------------------------------------------
  // Feedthrough slots
  // ---------------------------------------------------------------------------

  // Slot k in leaves as slot k + 1 out through one repeater in each of the
  // east, middle and west bands of the lane. Bit TR_BITS (or REC_BITS) of a
  // slot is its valid.
  for (genvar slot = 0; slot < 3; slot++) begin : g_ftw_slot
    logic [TR_BITS:0] slot_in;
    logic [TR_BITS:0] slot_out;

    assign slot_in = {ftw_in_valid[slot], ftw_in_data[TR_BITS*slot +: TR_BITS]};

    for (genvar index = 0; index <= TR_BITS; index++) begin : g_bit
      logic east_to_middle;
      logic middle_to_west;

      gtc_repeater u_ftw_rep_east (
        .a (slot_in[index]),
        .x (east_to_middle)
      );

      gtc_repeater u_ftw_rep_mid (
        .a (east_to_middle),
        .x (middle_to_west)
      );

      gtc_repeater u_ftw_rep_west (
        .a (middle_to_west),
        .x (slot_out[index])
      );
    end

    assign ftw_out_data[TR_BITS*(slot+1) +: TR_BITS] = slot_out[TR_BITS-1:0];
    assign ftw_out_valid[slot+1]                     = slot_out[TR_BITS];
  end

  for (genvar slot = 0; slot < 3; slot++) begin : g_fte_slot
    logic [REC_BITS:0] slot_in;
    logic [REC_BITS:0] slot_out;

    assign slot_in = {fte_in_valid[slot], fte_in_data[REC_BITS*slot +: REC_BITS]};

    for (genvar index = 0; index <= REC_BITS; index++) begin : g_bit
      logic west_to_middle;
      logic middle_to_east;

      gtc_repeater u_fte_rep_west (
        .a (slot_in[index]),
        .x (west_to_middle)
      );

      gtc_repeater u_fte_rep_mid (
        .a (west_to_middle),
        .x (middle_to_east)
      );

      gtc_repeater u_fte_rep_east (
        .a (middle_to_east),
        .x (slot_out[index])
      );
    end

    assign fte_out_data[REC_BITS*(slot+1) +: REC_BITS] = slot_out[REC_BITS-1:0];
    assign fte_out_valid[slot+1]                       = slot_out[REC_BITS];
  end

endmodule
