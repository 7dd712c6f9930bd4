// ===========================================================================
// gtc_pixel_source.sv  Pixel stream driver with gaps and markers
// ===========================================================================

module gtc_pixel_source (
  input  logic        clk,
  input  logic        rst_n,
  output logic [31:0] pix_data,
  output logic        pix_sol,
  output logic        pix_sof,
  output logic        pix_valid,
  input  logic        pix_ready,
  output logic        last_word
);

  import gtc_model_pkg::*;
  import gtc_tb_pkg::*;

  frame_t frame;
  row_t   pixels;
  bit     active;
  bit     faulty_word;
  int     row;
  int     column;
  int     wait_cycles;

  // rate of the measured frames
  longint measured_words;
  longint first_measured;
  longint last_measured;

  initial begin
    pix_data       = '0;
    pix_sol        = 1'b0;
    pix_sof        = 1'b0;
    pix_valid      = 1'b0;
    last_word      = 1'b0;
    active         = 1'b0;
    faulty_word    = 1'b0;
    row            = 0;
    column         = 0;
    wait_cycles    = 0;
    pixels         = '0;
    measured_words = 0;
    first_measured = -1;
    last_measured  = -1;
  end

  function automatic bit [31:0] word_at(int word_column);
    bit [31:0] word;
    for (int lane = 0; lane < LANES; lane++) word[8*lane +: 8] = pixels[8*(BAND*lane + word_column) +: 8];
    return word;
  endfunction

  function automatic int gap_before_row(int next_row);
    if (next_row == frame.pause_row) return frame.pause_cycles;
    if (board.row_gap_longest > 0) return int'($urandom_range(board.row_gap_longest));
    return 0;
  endfunction

  always @(posedge clk) begin
    automatic bit accepted = board.reset_seen && rst_n && pix_valid && pix_ready;
    automatic bit free     = accepted || !pix_valid;

    // accepted word
    if (accepted) begin
      board.progress++;
      if (frame.measured) begin
        measured_words++;
        if (first_measured < 0) first_measured = board.cycle;
        last_measured = board.cycle;
      end
      if (faulty_word) board.marker_error_expected = 1'b1;
      if (column == BAND - 1) board.row_accepted[board.row_key(frame.id, row)] = board.cycle;
      column++;
      if (column == BAND) begin
        column = 0;
        row++;
        if (row == frame.rows) begin
          active            = 1'b0;
          board.source_busy = 1'b0;
        end else begin
          pixels      = board.pixel_rows[frame.first_row + row];
          wait_cycles = gap_before_row(row);
        end
      end
    end

    // frame cut by rst_n
    if (board.source_abort) begin
      board.source_abort = 1'b0;
      board.source_busy  = 1'b0;
      active             = 1'b0;
      free               = 1'b1;
    end

    // next frame
    if (!active && board.source_queue.size() > 0) begin
      frame             = board.source_queue.pop_front();
      board.source_busy = 1'b1;
      active            = 1'b1;
      row               = 0;
      column            = 0;
      pixels            = board.pixel_rows[frame.first_row];
      wait_cycles       = frame.frame_gap;
      if (frame.pause_row == 0) wait_cycles += frame.pause_cycles;
    end

    // a word once offered stays until it is taken
    if (free) begin
      if (!active) begin
        pix_valid <= 1'b0;
        last_word <= 1'b0;
      end else if (wait_cycles > 0) begin
        wait_cycles--;
        pix_valid <= 1'b0;
        last_word <= 1'b0;
      end else if (int'($urandom_range(99)) < board.pixel_gap_percent) begin
        pix_valid <= 1'b0;
        last_word <= 1'b0;
      end else begin
        automatic bit start_of_row   = column == 0;
        automatic bit start_of_frame = column == 0 && row == 0 && !frame.headless;
        faulty_word = 1'b0;
        if (row == frame.marker_row && column == frame.marker_column) begin
          faulty_word = 1'b1;
          case (frame.marker_kind)
            SOL_MISSING:   start_of_row = 1'b0;
            SOL_MISPLACED: start_of_row = 1'b1;
            default:       start_of_frame = 1'b1;
          endcase
        end
        pix_valid <= 1'b1;
        pix_data  <= word_at(column);
        pix_sol   <= start_of_row;
        pix_sof   <= start_of_frame;
        last_word <= column == BAND - 1;
      end
    end
  end

endmodule
