// ===========================================================================
// gtc_alignment_solver.sv  Score sum, parabola fit and row shift
// ===========================================================================

module gtc_alignment_solver
  import gtc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // scores of the four lanes, lane i at bits 25i+24:25i
  input  logic [4*SCORE_BITS-1:0]   sc_data,
  input  logic [3:0]                sc_valid,
  input  logic                      hold,

  // row start
  input  logic                      row_commit,
  input  logic                      commit_frame_first,
  input  logic                      align_en,
  input  logic [SHIFT_BITS-1:0]     shift_init,

  output logic [SHIFT_BITS-1:0]     al_shift,
  output logic                      fit_pending
);

  localparam int SUM_BITS = SCORE_BITS + 2;
  localparam int WINDOW   = (N_OFF - 1) / 2;
  localparam logic [3:0] LAST_BEAT = 4'(N_OFF - 1);
  localparam logic signed [SHIFT_BITS-1:0] SHIFT_LIMIT = SHIFT_BITS'(16 * WINDOW);

  // ---------------------------------------------------------------------------
  // Score sum
  // ---------------------------------------------------------------------------

  logic                take;
  logic                take_clock;
  logic [SUM_BITS-1:0] sum;
  logic [SUM_BITS-1:0] sum_q;
  logic                sum_valid;

  assign take = sc_valid[0] & ~hold;
  assign sum  = SUM_BITS'(sc_data[0*SCORE_BITS +: SCORE_BITS])
              + SUM_BITS'(sc_data[1*SCORE_BITS +: SCORE_BITS])
              + SUM_BITS'(sc_data[2*SCORE_BITS +: SCORE_BITS])
              + SUM_BITS'(sc_data[3*SCORE_BITS +: SCORE_BITS]);

  gtc_clock_gate u_take_gate (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (take_clock)
  );

  always_ff @(posedge take_clock) begin
    sum_q <= sum;
  end

  // ---------------------------------------------------------------------------
  // Minimum and its neighbours
  // ---------------------------------------------------------------------------

  logic [3:0]          beat;
  logic                better;
  logic                right_armed;
  logic [SUM_BITS-1:0] previous;
  logic [SUM_BITS-1:0] best;
  logic [SUM_BITS-1:0] left;
  logic [SUM_BITS-1:0] right;
  logic [3:0]          best_index;
  logic                best_load;
  logic                right_load;
  logic                sum_clock;
  logic                best_clock;
  logic                right_clock;
  logic                scores_done;

  // the lowest offset wins a tie
  assign better      = (beat == 4'd0) | (sum_q < best);
  assign scores_done = sum_valid & (beat == LAST_BEAT);
  assign best_load   = sum_valid & better;
  assign right_load  = sum_valid & right_armed & ~better;

  gtc_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (sum_valid),
    .scan_en (scan_en),
    .gclk    (sum_clock)
  );

  gtc_clock_gate u_best_gate (
    .clk     (clk),
    .enable  (best_load),
    .scan_en (scan_en),
    .gclk    (best_clock)
  );

  gtc_clock_gate u_right_gate (
    .clk     (clk),
    .enable  (right_load),
    .scan_en (scan_en),
    .gclk    (right_clock)
  );

  always_ff @(posedge sum_clock) begin
    previous <= sum_q;
  end

  always_ff @(posedge best_clock) begin
    best       <= sum_q;
    best_index <= beat;
    left       <= previous;
  end

  always_ff @(posedge right_clock) begin
    right <= sum_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid   <= 1'b0;
      beat        <= '0;
      right_armed <= 1'b0;
    end else begin
      sum_valid <= take;
      if (sum_valid) begin
        beat        <= (beat == LAST_BEAT) ? 4'd0 : beat + 4'd1;
        right_armed <= better;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Parabola fit
  // ---------------------------------------------------------------------------

  // num = A - C and den = A - 2B + C, with |num| <= den, so the quotient
  // (16|num| + den) / (2 den) has four bits and takes four restoring steps.
  // Step 1 forms |num| and den in the remainder and divisor, step 2 the
  // dividend and 16 den, and steps 3 to 6 divide.
  logic [2:0]          step;
  logic                step_clock;
  logic [SUM_BITS-1:0] left_minus_right;
  logic [SUM_BITS-1:0] right_minus_left;
  logic                negative_next;
  logic [SUM_BITS:0]   denominator;
  logic                negative;
  logic                integer_only;
  logic [SUM_BITS+5:0] remainder;
  logic [SUM_BITS+4:0] divisor;
  logic [SUM_BITS+6:0] difference;
  logic [2:0]          quotient;
  logic signed [SHIFT_BITS-1:0] offset;
  logic signed [SHIFT_BITS-1:0] fraction;
  logic signed [SHIFT_BITS-1:0] fit;
  logic                fit_done;
  logic                fit_clock;
  logic [1:0]          rows_open;

  assign left_minus_right = left - right;
  assign right_minus_left = right - left;
  assign negative_next    = left < right;
  assign denominator      = {1'b0, left} + {1'b0, right} - {best, 1'b0};
  assign difference       = {1'b0, remainder} - {2'b0, divisor};

  gtc_clock_gate u_step_gate (
    .clk     (clk),
    .enable  (step != 3'd0),
    .scan_en (scan_en),
    .gclk    (step_clock)
  );

  always_ff @(posedge step_clock) begin
    case (step)
      3'd1: begin
        remainder    <= (SUM_BITS+6)'(negative_next ? right_minus_left : left_minus_right);
        divisor      <= (SUM_BITS+5)'(denominator);
        negative     <= negative_next;
        integer_only <= (best_index == 4'd0) | (best_index == LAST_BEAT);
      end
      3'd2: begin
        remainder    <= {remainder[SUM_BITS+1:0], 4'd0} + {1'b0, divisor};
        divisor      <= {divisor[SUM_BITS:0], 4'd0};
        integer_only <= integer_only | (divisor == '0);
        quotient     <= '0;
      end
      default: begin
        if (!difference[SUM_BITS+6]) begin
          remainder <= difference[SUM_BITS+5:0];
        end
        divisor  <= divisor >> 1;
        quotient <= {quotient[1:0], ~difference[SUM_BITS+6]};
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (scores_done) begin
      step <= 3'd1;
    end else if (step == 3'd6) begin
      step <= '0;
    end else if (step != 3'd0) begin
      step <= step + 3'd1;
    end
  end

  // The fit never leaves the window, so only SHIFT_INIT is clamped. The
  // last quotient bit is taken straight from the final step.
  assign offset   = SHIFT_BITS'({best_index, 4'd0}) - SHIFT_BITS'(16 * WINDOW);
  assign fraction = SHIFT_BITS'({quotient[2:0], ~difference[SUM_BITS+6]});
  assign fit_done = step == 3'd6;

  gtc_clock_gate u_fit_gate (
    .clk     (clk),
    .enable  (fit_done),
    .scan_en (scan_en),
    .gclk    (fit_clock)
  );

  always_ff @(posedge fit_clock) begin
    if (integer_only) begin
      fit <= offset;
    end else if (negative) begin
      fit <= offset - fraction;
    end else begin
      fit <= offset + fraction;
    end
  end

  // rows started whose fit is still due
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_open <= '0;
    end else begin
      rows_open <= rows_open + {1'b0, row_commit} - {1'b0, fit_done};
    end
  end

  assign fit_pending = rows_open != 2'd0;

  // ---------------------------------------------------------------------------
  // Shift of each row
  // ---------------------------------------------------------------------------

  logic signed [SHIFT_BITS-1:0] initial_shift;
  logic signed [SHIFT_BITS-1:0] clamped_shift;

  assign initial_shift = shift_init;
  assign clamped_shift = (initial_shift > SHIFT_LIMIT)  ? SHIFT_LIMIT
                       : (initial_shift < -SHIFT_LIMIT) ? -SHIFT_LIMIT
                       : initial_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      al_shift <= '0;
    end else if (row_commit) begin
      if (commit_frame_first) begin
        al_shift <= clamped_shift;
      end else if (align_en) begin
        al_shift <= fit;
      end
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (!rst_n)
    rows_open != 2'd3);
  assert property (@(posedge clk) disable iff (!rst_n)
    !take | (&sc_valid));

endmodule
