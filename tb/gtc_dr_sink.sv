// ===========================================================================
// gtc_dr_sink.sv  Defect record receiver with ready stalls
// ===========================================================================

module gtc_dr_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] dr_data,
  input  logic        dr_valid,
  output logic        dr_ready
);

  import gtc_tb_pkg::*;

  int low_left;
  int edges_seen;

  initial begin
    dr_ready   = 1'b1;
    low_left   = 0;
    edges_seen = 0;
  end

  always @(posedge clk) begin
    automatic bit start;

    if (board.reset_seen && rst_n && dr_valid && dr_ready) board.record_received(dr_data);

    // dr_ready pattern
    if (low_left > 0) low_left--;
    if (low_left == 0) begin
      case (board.dr_mode)
        READY_BURSTS:   start = int'($urandom_range(999)) < board.dr_rate;
        READY_ROW_EDGE: start = board.row_edges != edges_seen;
        default:        start = 1'b0;
      endcase
      if (start) low_left = 1 + int'($urandom_range(board.dr_longest - 1));
    end
    edges_seen  = board.row_edges;
    dr_ready   <= low_left == 0 && board.dr_mode != READY_LOW &&
                  !(board.dr_mode == READY_RANDOM && int'($urandom_range(99)) < board.dr_rate);
  end

endmodule
