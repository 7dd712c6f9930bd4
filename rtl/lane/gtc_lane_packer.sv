// ===========================================================================
// gtc_lane_packer.sv  Defect run packer of one band
// ===========================================================================

module gtc_lane_packer
  import gtc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 advance,

  // defect flags in column order
  input  logic                 pixel_valid,
  input  logic                 pixel_sol,
  input  logic                 pixel_sof,
  input  logic                 pixel_defect,
  input  logic [7:0]           pixel_peak,

  // lane run records
  output logic [REC_BITS-1:0]  record_data,
  output logic                 record_valid
);

  logic [COL_BITS-1:0]  column;
  logic [COL_BITS-1:0]  column_now;
  logic                 row_last;
  logic                 frame_first;
  logic                 row_end_due;

  logic                 run_open;
  logic [COL_BITS-1:0]  run_start;
  logic [9:0]           run_length;
  logic [7:0]           run_peak;
  logic                 run_begins;
  logic [COL_BITS-1:0]  start_now;
  logic [9:0]           length_now;
  logic [7:0]           peak_now;

  logic                 ends_before;
  logic                 ends_here;
  logic [COL_BITS-1:0]  end_start;
  logic [9:0]           end_length;
  logic [7:0]           end_peak;
  logic                 end_held;
  logic                 end_sent;

  logic                 held_valid;
  logic [9:0]           held_length;
  logic [7:0]           held_peak;
  logic                 held_last;

  logic [REC_BITS-1:0]  run_record;
  logic [REC_BITS-1:0]  row_end_record;

  logic                 clk_pixel;
  logic                 clk_defect;
  logic                 clk_held;
  logic                 clk_record;

  // ---------------------------------------------------------------------------
  // Run of the current pixel
  // ---------------------------------------------------------------------------

  assign column_now = pixel_sol ? '0 : column + 1'b1;
  assign row_last   = (column_now == COL_BITS'(BAND - 1));

  assign run_begins = pixel_defect && !run_open;
  assign start_now  = run_begins ? column_now : run_start;
  assign length_now = run_begins ? 10'd1 : run_length + 10'd1;
  assign peak_now   = (run_begins || (pixel_peak > run_peak)) ? pixel_peak : run_peak;

  gtc_clock_gate u_gate_pixel (
    .clk     (clk),
    .enable  (advance && pixel_valid),
    .scan_en (scan_en),
    .gclk    (clk_pixel)
  );

  always_ff @(posedge clk_pixel or negedge rst_n) begin
    if (!rst_n) begin
      column      <= '0;
      run_open    <= 1'b0;
      frame_first <= 1'b0;
    end else begin
      column   <= column_now;
      run_open <= pixel_defect && !row_last;
      if (pixel_sol) begin
        frame_first <= pixel_sof;
      end
    end
  end

  gtc_clock_gate u_gate_defect (
    .clk     (clk),
    .enable  (advance && pixel_valid && pixel_defect),
    .scan_en (scan_en),
    .gclk    (clk_defect)
  );

  always_ff @(posedge clk_defect) begin
    run_start  <= start_now;
    run_length <= length_now;
    run_peak   <= peak_now;
  end

  // ---------------------------------------------------------------------------
  // Finished runs
  // ---------------------------------------------------------------------------

  // a run ends on the column before this pixel, or on this pixel at column 511
  assign ends_before = pixel_valid && run_open && !pixel_defect;
  assign ends_here   = pixel_valid && pixel_defect && row_last;
  assign end_start   = ends_here ? start_now : run_start;
  assign end_length  = ends_here ? length_now : run_length;
  assign end_peak    = ends_here ? peak_now : run_peak;

  // a run from column 0 waits for the row-end record
  assign end_held = (ends_before || ends_here) && (end_start == '0);
  assign end_sent = (ends_before || ends_here) && (end_start != '0);

  gtc_clock_gate u_gate_held (
    .clk     (clk),
    .enable  (advance && end_held),
    .scan_en (scan_en),
    .gclk    (clk_held)
  );

  always_ff @(posedge clk_held) begin
    held_length <= end_length;
    held_peak   <= end_peak;
    held_last   <= ends_here;
  end

  // ---------------------------------------------------------------------------
  // Records
  // ---------------------------------------------------------------------------

  always_comb begin
    run_record                                 = '0;
    run_record[REC_LAST]                       = ends_here;
    run_record[REC_FRAME_FIRST]                = frame_first;
    run_record[REC_START_LSB +: COL_BITS]      = end_start;
    run_record[REC_LEN_LSB +: 10]              = end_length;
    run_record[REC_PEAK_LSB +: 8]              = end_peak;
  end

  // The row-end record leaves one cycle after column 511. No run can end on
  // columns 0 and 1 of the next row, so it never meets another record.
  always_comb begin
    row_end_record                             = '0;
    row_end_record[REC_ROW_END]                = 1'b1;
    row_end_record[REC_FRAME_FIRST]            = frame_first;
    if (held_valid) begin
      row_end_record[REC_FIRST]                = 1'b1;
      row_end_record[REC_LAST]                 = held_last;
      row_end_record[REC_LEN_LSB +: 10]        = held_length;
      row_end_record[REC_PEAK_LSB +: 8]        = held_peak;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    advance && row_end_due |-> !end_sent);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid   <= 1'b0;
      row_end_due  <= 1'b0;
      record_valid <= 1'b0;
    end else if (advance) begin
      record_valid <= row_end_due || end_sent;
      if (row_end_due) begin
        held_valid  <= 1'b0;
        row_end_due <= 1'b0;
      end else begin
        held_valid  <= held_valid || end_held;
        row_end_due <= pixel_valid && row_last;
      end
    end
  end

  gtc_clock_gate u_gate_record (
    .clk     (clk),
    .enable  (advance && (row_end_due || end_sent)),
    .scan_en (scan_en),
    .gclk    (clk_record)
  );

  always_ff @(posedge clk_record) begin
    record_data <= row_end_due ? row_end_record : run_record;
  end

endmodule
