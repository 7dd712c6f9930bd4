// ===========================================================================
// gtc_lane_correlator.sv  SSD correlator against the median reference
// ===========================================================================

module gtc_lane_correlator
  import gtc_pkg::*;
#(
  localparam int W     = (N_OFF - 1) / 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   advance,

  // input register, processing column
  input  logic                   in_valid,
  input  logic [7:0]             in_reference,

  // window stage, entry k holds v(c + k - W)
  input  logic [N_OFF-1:0][7:0]  window,
  input  logic                   window_valid,
  input  logic [COL_BITS-1:0]    window_column,

  // score beats, k = -W first
  output logic [SCORE_BITS-1:0]  sc_data,
  output logic                   sc_valid
);

  localparam int LAST_COLUMN = BAND - 1 - W - K_CLOSE;

  logic [7:0]                           reference;
  logic                                 summing;
  logic [N_OFF-1:0][15:0]               square;
  logic [N_OFF-1:0][15:0]               square_held;
  logic                                 square_valid;
  logic                                 square_first;
  logic                                 square_last;
  logic [N_OFF-1:0][SCORE_BITS-1:0]     sum;
  logic [3:0]                           send_left;
  logic                                 sending;
  logic                                 clk_run;
  logic                                 clk_reference;
  logic                                 clk_square;
  logic                                 clk_sum;
  logic                                 clk_score;

  // ---------------------------------------------------------------------------
  // Reference byte beside the window
  // ---------------------------------------------------------------------------

  gtc_clock_gate u_gate_reference (
    .clk     (clk),
    .enable  (advance && in_valid),
    .scan_en (scan_en),
    .gclk    (clk_reference)
  );

  always_ff @(posedge clk_reference) begin
    reference <= in_reference;
  end

  // ---------------------------------------------------------------------------
  // Squared differences at every offset
  // ---------------------------------------------------------------------------

  assign summing = window_valid
                && (window_column >= COL_BITS'(W))
                && (window_column <= COL_BITS'(LAST_COLUMN));

  for (genvar offset = 0; offset < N_OFF; offset++) begin : g_offset
    logic signed [8:0] difference;
    logic [7:0]        magnitude;

    assign difference     = signed'({1'b0, window[offset]}) - signed'({1'b0, reference});
    assign magnitude      = difference[8] ? 8'(-difference) : difference[7:0];
    assign square[offset] = magnitude * magnitude;
  end

  gtc_clock_gate u_gate_square (
    .clk     (clk),
    .enable  (advance && summing),
    .scan_en (scan_en),
    .gclk    (clk_square)
  );

  always_ff @(posedge clk_square) begin
    square_held <= square;
  end

  gtc_clock_gate u_gate_run (
    .clk     (clk),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (clk_run)
  );

  always_ff @(posedge clk_run or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_first <= 1'b0;
      square_last  <= 1'b0;
    end else begin
      square_valid <= summing;
      square_first <= (window_column == COL_BITS'(W));
      square_last  <= (window_column == COL_BITS'(LAST_COLUMN));
    end
  end

  // ---------------------------------------------------------------------------
  // Sums, shifted out as score beats once the last column is in
  // ---------------------------------------------------------------------------

  assign sending = (send_left != 4'd0);

  gtc_clock_gate u_gate_sum (
    .clk     (clk),
    .enable  (advance && (square_valid || sending)),
    .scan_en (scan_en),
    .gclk    (clk_sum)
  );

  for (genvar offset = 0; offset < N_OFF; offset++) begin : g_sum
    logic [SCORE_BITS-1:0] following;

    if (offset == N_OFF - 1) begin : g_end
      assign following = sum[offset];
    end else begin : g_inner
      assign following = sum[offset + 1];
    end

    always_ff @(posedge clk_sum) begin
      if (sending) begin
        sum[offset] <= following;
      end else if (square_first) begin
        sum[offset] <= SCORE_BITS'(square_held[offset]);
      end else begin
        sum[offset] <= sum[offset] + SCORE_BITS'(square_held[offset]);
      end
    end
  end

  always_ff @(posedge clk_run or negedge rst_n) begin
    if (!rst_n) begin
      send_left <= 4'd0;
      sc_valid  <= 1'b0;
    end else begin
      sc_valid <= sending;
      if (square_valid && square_last) begin
        send_left <= 4'(N_OFF);
      end else if (sending) begin
        send_left <= send_left - 4'd1;
      end
    end
  end

  gtc_clock_gate u_gate_score (
    .clk     (clk),
    .enable  (advance && sending),
    .scan_en (scan_en),
    .gclk    (clk_score)
  );

  always_ff @(posedge clk_score) begin
    sc_data <= sum[0];
  end

endmodule
