// ===========================================================================
// gtc_row_sequencer.sv  Row pairs, line-buffer reads and column issue
// ===========================================================================

module gtc_row_sequencer
  import gtc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // completed pair from the pixel input
  input  logic       pair_ready,
  input  logic       pair_frame_first,
  input  logic [2:0] pair_row,

  // shift interlock
  input  logic       align_en,
  input  logic       fit_pending,

  // fetch credit and hold
  input  logic [2:0] fetched_total,
  input  logic       issue_block,

  // line-buffer reads
  output logic       read_enable,
  output logic [8:0] read_column,
  output logic       read_next,

  // template buffer and reference reads
  output logic       process_enable,
  output logic [8:0] process_column,
  output logic [2:0] issued_total,

  // row start, and the start of its template fetch
  output logic       row_commit,
  output logic       fetch_start,
  output logic       commit_frame_first,
  output logic       read_frame_first,

  // lane markers, aligned with the read data
  output logic       lb_valid,
  output logic       lb_sol,
  output logic       lb_swap,
  output logic       tr_valid,
  output logic       pr_sol,
  output logic       pr_sof,
  output logic [2:0] pr_row
);

  localparam int HALO = (N_OFF - 1) / 2 + 1;
  localparam logic [8:0] PREREAD_LAST = 9'(HALO - 1);
  localparam logic [8:0] STREAM_LAST  = 9'(511 - HALO);

  // The fetch of a pair starts with this pre-read column, so that column 0
  // of the template waits at most LEAD - 1 cycles for its issue, also when
  // the pair starts from idle.
  localparam int         FETCH_FROM   = (HALO > 4) ? HALO - 4 : 0;

  logic       waiting;
  logic       waiting_frame_first;
  logic [2:0] waiting_row;
  logic       candidate;
  logic       candidate_frame_first;
  logic [2:0] candidate_row;
  logic       shift_ready;

  logic       reading;
  logic [2:0] read_row;
  logic       preread;
  logic       preread_done;
  logic       preread_fire;
  logic       stream_read;
  logic       read_fire;

  logic       processing;
  logic       process_frame_first;
  logic [2:0] process_row;
  logic [8:0] process_next;
  logic       process_start;
  logic       process_fire;

  // waiting pair
  assign candidate             = waiting | pair_ready;
  assign candidate_frame_first = waiting ? waiting_frame_first : pair_frame_first;
  assign candidate_row         = waiting ? waiting_row : pair_row;

  // A row takes the fit of the row before it, so with alignment on it may
  // only start once every started row has its fit.
  assign shift_ready = candidate_frame_first | ~align_en | ~fit_pending;

  // The row's shift is loaded when the pair is committed, whatever the
  // hold, so it is on al_shift before the first read reaches the lanes.
  assign row_commit         = candidate & ~reading & shift_ready;
  assign commit_frame_first = candidate_frame_first;

  // pre-read of columns 0 to HALO - 1
  assign preread      = reading & ((read_column == 9'd511) | (read_column < PREREAD_LAST));
  assign preread_done = reading & (read_column == PREREAD_LAST);
  assign preread_fire = (preread | row_commit) & ~issue_block;

  // processing issue, with the read HALO columns ahead
  assign process_next  = process_column + 9'd1;
  assign process_start = ~processing & preread_done;
  assign process_fire  = (processing | process_start) & (fetched_total != issued_total) & ~issue_block;
  assign stream_read   = process_fire & (process_next <= STREAM_LAST);

  assign read_fire = preread_fire | stream_read;

  assign fetch_start = preread_fire & (read_column + 9'd1 == 9'(FETCH_FROM));
  assign read_next = read_fire;

  // pair state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting        <= 1'b0;
      reading        <= 1'b0;
      processing     <= 1'b0;
      read_enable    <= 1'b0;
      process_enable <= 1'b0;
      issued_total   <= '0;
    end else begin
      waiting        <= candidate & ~row_commit;
      read_enable    <= read_fire;
      process_enable <= process_fire;
      if (row_commit) begin
        reading <= 1'b1;
      end else if (read_fire & (read_column == 9'd510)) begin
        reading <= 1'b0;
      end
      if (process_fire) begin
        processing   <= process_next != 9'd511;
        issued_total <= issued_total + 3'd1;
      end
    end
  end

  // An idle column counter rests at 511, so the next pair starts at 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_column    <= 9'd511;
      process_column <= 9'd511;
    end else begin
      if (read_fire) begin
        read_column <= read_column + 9'd1;
      end
      if (process_fire) begin
        process_column <= process_next;
      end
    end
  end

  // pair attributes
  always_ff @(posedge clk) begin
    if (pair_ready) begin
      waiting_frame_first <= pair_frame_first;
      waiting_row         <= pair_row;
    end
    if (row_commit) begin
      read_frame_first <= candidate_frame_first;
      read_row         <= candidate_row;
    end
    if (process_fire & process_start) begin
      process_frame_first <= read_frame_first;
      process_row         <= read_row;
    end
  end

  // lane markers
  // The buffer select has a reset because it steers SRAM data straight
  // into the lanes, where an unknown select would spread.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lb_valid <= 1'b0;
      lb_sol   <= 1'b0;
      lb_swap  <= 1'b0;
      tr_valid <= 1'b0;
      pr_sol   <= 1'b0;
    end else begin
      lb_valid <= read_enable;
      lb_sol   <= read_enable & (read_column == 9'd0);
      lb_swap  <= read_row[0];
      tr_valid <= process_enable;
      pr_sol   <= process_enable & (process_column == 9'd0);
    end
  end

  always_ff @(posedge clk) begin
    pr_sof <= process_frame_first;
    pr_row <= process_row;
  end

  // checks, with the shift ready before the pre-read
  assert property (@(posedge clk) disable iff (!rst_n)
    !stream_read | (read_column + 9'd1 == process_next + 9'(HALO)));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(waiting & pair_ready));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(candidate & ~reading) | shift_ready);

endmodule
