// ===========================================================================
// gtc_frame_store.sv  Frame store model on the fsr and fsw channels
// ===========================================================================

module gtc_frame_store (
  input  logic         clk,
  input  logic         rst_n,
  output logic [159:0] fsr_data,
  output logic         fsr_valid,
  input  logic         fsr_ready,
  input  logic         fsr_restart,
  input  logic [127:0] fsw_data,
  input  logic         fsw_valid,
  output logic         fsw_ready,
  input  logic         last_word
);

  import gtc_model_pkg::*;
  import gtc_tb_pkg::*;

  int row;
  int column;
  int fsr_wait;
  bit ready_register;
  bit lower_on_last_word;
  int low_left;
  int edges_seen;
  int frames_seen;

  initial begin
    fsr_data           = '0;
    fsr_valid          = 1'b0;
    ready_register     = 1'b1;
    lower_on_last_word = 1'b0;
    row                = 0;
    column             = 0;
    fsr_wait           = 0;
    low_left           = 0;
    edges_seen         = 0;
    frames_seen        = 0;
  end

  // The last pixel word of a row lowers fsw_ready in the cycle it is offered
  assign fsw_ready = ready_register && !(lower_on_last_word && last_word);

  always @(posedge clk) begin
    automatic bit live  = board.reset_seen && rst_n;
    automatic bit taken = live && fsr_valid && fsr_ready;
    automatic bit free  = taken || !fsr_valid;
    automatic int store_row;
    automatic int store_column;
    automatic bit start;

    if (!fsw_ready) board.fsw_low_cycles++;

    // writeback into the template
    if (live && fsw_valid && fsw_ready) begin
      if (board.written_back(fsw_data, store_row, store_column)) begin
        board.store_writeback(store_row, store_column, fsw_data);
      end
    end

    // fetch
    if (taken) begin
      board.fetched(row, column, fsr_data);
      column++;
      if (column == BAND) begin
        column = 0;
        row++;
      end
    end

    // restart drops the offered beat
    if (live && fsr_restart) begin
      board.restarted();
      row    = 0;
      column = 0;
      free   = 1'b1;
    end

    // offer the next beat whether or not fsr_ready is high
    if (free) begin
      if (fsr_wait > 0) begin
        fsr_wait--;
        fsr_valid <= 1'b0;
      end else if (int'($urandom_range(99)) < board.fsr_gap_percent) begin
        fsr_wait   = int'($urandom_range(5));
        fsr_valid <= 1'b0;
      end else begin
        fsr_valid <= 1'b1;
        fsr_data  <= board.store_beat(row, column);
      end
    end

    // fsw_ready pattern
    if (low_left > 0) low_left--;
    if (low_left == 0) begin
      case (board.fsw_mode)
        READY_BURSTS:    start = int'($urandom_range(999)) < board.fsw_rate;
        READY_ROW_EDGE:  start = board.row_edges != edges_seen;
        READY_FRAME_END: start = board.frame_ends != frames_seen;
        READY_LAST_WORD: start = last_word;
        default:         start = 1'b0;
      endcase
      if (start) begin
        case (board.fsw_mode)
          READY_FRAME_END: low_left = board.fsw_longest;
          READY_LAST_WORD: low_left = int'($urandom_range(board.fsw_longest - 1));
          default:         low_left = 1 + int'($urandom_range(board.fsw_longest - 1));
        endcase
      end
    end
    edges_seen          = board.row_edges;
    frames_seen         = board.frame_ends;
    lower_on_last_word <= board.fsw_mode == READY_LAST_WORD;
    ready_register     <= low_left == 0 &&
                          !(board.fsw_mode == READY_RANDOM && int'($urandom_range(99)) < board.fsw_rate);
  end

endmodule
