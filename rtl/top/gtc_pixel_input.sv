// ===========================================================================
// gtc_pixel_input.sv  Pixel input, marker check and line-buffer writes
// ===========================================================================

module gtc_pixel_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // pixel stream
  input  logic [31:0] pix_data,
  input  logic        pix_sol,
  input  logic        pix_sof,
  input  logic        pix_valid,
  output logic        pix_ready,

  input  logic        config_loaded,
  input  logic        read_next,

  // line-buffer write port, also the live pixel path
  output logic [1:0]  write_enable,
  output logic [8:0]  write_column,
  output logic [31:0] write_data,
  output logic        live_valid,
  output logic        live_sol,

  // completed row pair
  output logic        pair_ready,
  output logic        pair_frame_first,
  output logic [2:0]  pair_row,

  output logic        marker_error
);

  logic       accept;
  logic       accept_clock;
  logic [8:0] column;
  logic [8:0] column_next;
  logic [2:0] row;
  logic [2:0] row_before;
  logic       row_end;
  logic       row_sof;
  logic       previous_in_frame;
  logic       previous_sof;
  logic       pair_valid;
  logic       marker_mismatch;
  logic [9:0] guard;
  logic [9:0] guard_base;
  logic [9:0] guard_next;
  logic       ready_next;

  assign accept = pix_valid & pix_ready;
  assign row_end = accept & (column == 9'd511);
  assign row_before = (row == 3'd0) ? 3'd5 : row - 3'd1;

  // the pair of the previous and this row, both in one frame
  assign pair_valid = previous_in_frame & ~row_sof;

  // markers are read on the counted column 0 only
  assign marker_mismatch = (column == 9'd0) ? ~pix_sol : (pix_sol | pix_sof);

  // accepted word
  gtc_clock_gate u_accept_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (accept_clock)
  );

  always_ff @(posedge accept_clock) begin
    write_data   <= pix_data;
    write_column <= column;
  end

  // column and row count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column            <= '0;
      row               <= '0;
      row_sof           <= 1'b0;
      previous_in_frame <= 1'b0;
      previous_sof      <= 1'b0;
      marker_error      <= 1'b0;
    end else if (accept) begin
      column       <= column + 9'd1;
      marker_error <= marker_error | marker_mismatch;
      if (column == 9'd0) begin
        row_sof <= pix_sof;
      end
      if (column == 9'd511) begin
        row               <= (row == 3'd5) ? 3'd0 : row + 3'd1;
        previous_in_frame <= previous_in_frame | row_sof;
        previous_sof      <= row_sof;
      end
    end
  end

  // A pair is ready in the cycle that accepts its last word, so its
  // pre-read follows the previous pair's last read with no gap and a row
  // costs 512 cycles. The pre-read only reaches columns 0 to H - 1.
  assign pair_ready       = row_end & pair_valid;
  assign pair_frame_first = previous_sof;
  assign pair_row         = row_before;

  // Column c of the next row may be accepted once the newest pair has read
  // column c, counting a read presented in the same cycle, so the write
  // follows the read by exactly one cycle. A guard of 512 means no pair is
  // left that reads the buffer being written. The read of the next cycle
  // depends on fsw_ready, so it selects between two prepared results.
  assign column_next = accept ? column + 9'd1 : column;

  always_comb begin
    if (row_end) begin
      guard_base = pair_valid ? 10'd0 : 10'd512;
    end else begin
      guard_base = guard;
    end
  end

  assign guard_next = read_next ? guard_base + 10'd1 : guard_base;
  assign ready_next = config_loaded
                    & (read_next ? ({1'b0, column_next} <= guard_base)
                                 : ({1'b0, column_next} < guard_base));

  // write strobes and pair ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
      live_valid   <= 1'b0;
      live_sol     <= 1'b0;
      guard        <= 10'd512;
      pix_ready    <= 1'b0;
    end else begin
      write_enable[0] <= accept & ~row[0];
      write_enable[1] <= accept & row[0];
      live_valid      <= accept;
      live_sol        <= accept & (column == 9'd0);
      guard           <= guard_next;
      pix_ready       <= ready_next;
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (!rst_n)
    !((guard_base == 10'd512) & read_next));

endmodule
