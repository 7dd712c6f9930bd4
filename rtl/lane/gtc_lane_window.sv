// ===========================================================================
// gtc_lane_window.sv  Interpolated row window around the processing column
// ===========================================================================

module gtc_lane_window
  import gtc_pkg::*;
#(
  localparam int W     = (N_OFF - 1) / 2,
  localparam int H     = W + 1,
  localparam int SPAN  = 2 * H
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  advance,

  // input register, processing column
  input  logic                  in_valid,
  input  logic                  in_sol,
  input  logic [2:0]            in_row,

  // input register, line-buffer read
  input  logic                  in_lb_valid,
  input  logic                  in_lb_sol,
  input  logic [7:0]            in_lb_older,
  input  logic [7:0]            in_lb_newer,
  input  logic [3:0]            vphase,

  // halo
  output logic                  west_parity,
  output logic [2:0]            east_row,
  input  logic [W-1:0][7:0]     west_older,
  input  logic [W-1:0][7:0]     west_newer,
  input  logic [H-1:0][7:0]     east_older,
  input  logic [H-1:0][7:0]     east_newer,
  input  logic                  west_present,
  input  logic                  east_present,

  // entry i holds v(c - W + i) for the column c in the window stage
  output logic [SPAN-1:0][7:0]  window,
  output logic                  window_valid,
  output logic [COL_BITS-1:0]   window_column
);

  logic [COL_BITS-1:0]  column_next;
  logic                 take_column;
  logic                 first_column;
  logic                 from_reads;
  logic                 east_fill;
  logic                 east_drain;
  logic [7:0]           read_value;
  logic [2:0]           preread_left;
  logic                 preread_beat;
  logic [H-1:0][7:0]    preread;
  logic [W-1:0][7:0]    west_value;
  logic [2:0]           east_index;
  logic [7:0]           east_older_pick;
  logic [7:0]           east_newer_pick;
  logic [7:0]           east_value;
  logic [H-1:0][7:0]    east_queue;
  logic [7:0]           east_next;
  logic [2:0]           pair_row;
  logic                 clk_preread;
  logic                 clk_window;
  logic                 clk_east;

  // ---------------------------------------------------------------------------
  // Column entering the window
  // ---------------------------------------------------------------------------

  assign column_next  = in_sol ? '0 : window_column + 1'b1;
  assign take_column  = advance && in_valid;
  assign first_column = (column_next == '0);
  assign from_reads   = (column_next <= COL_BITS'(BAND - 1 - H));
  assign east_fill    = (column_next >= COL_BITS'(1)) && (column_next <= COL_BITS'(H));
  assign east_drain   = (column_next >= COL_BITS'(BAND - H));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else if (advance) begin
      window_valid <= in_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Vertical interpolation of the line-buffer read
  // ---------------------------------------------------------------------------

  gtc_lane_blend u_blend_read (
    .near_value (in_lb_older),
    .far_value  (in_lb_newer),
    .phase      (vphase),
    .result     (read_value)
  );

  // ---------------------------------------------------------------------------
  // Pre-read of columns 0 to H - 1
  // ---------------------------------------------------------------------------

  assign preread_beat = in_lb_valid && (in_lb_sol || (preread_left != 3'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preread_left <= 3'd0;
    end else if (advance && preread_beat) begin
      preread_left <= in_lb_sol ? 3'(H - 1) : preread_left - 3'd1;
    end
  end

  gtc_clock_gate u_gate_preread (
    .clk     (clk),
    .enable  (advance && preread_beat),
    .scan_en (scan_en),
    .gclk    (clk_preread)
  );

  always_ff @(posedge clk_preread) begin
    preread <= {read_value, preread[H-1:1]};
  end

  // ---------------------------------------------------------------------------
  // West halo, interpolated for column 0
  // ---------------------------------------------------------------------------

  assign west_parity = in_row[0];

  for (genvar index = 0; index < W; index++) begin : g_west
    logic [7:0] blended;

    gtc_lane_blend u_blend (
      .near_value (west_older[index]),
      .far_value  (west_newer[index]),
      .phase      (vphase),
      .result     (blended)
    );

    // without a west neighbour every halo column repeats column 0
    assign west_value[index] = west_present ? blended : preread[0];
  end

  // ---------------------------------------------------------------------------
  // East halo, interpolated on columns 1 to H
  // ---------------------------------------------------------------------------

  // The east halo is read early in the row, because a later row overwrites
  // its slot while the pipeline may still be frozen near the row end.
  assign east_row   = pair_row;
  assign east_index = column_next[2:0] - 3'd1;

  always_comb begin
    east_older_pick = '0;
    east_newer_pick = '0;
    for (int index = 0; index < H; index++) begin
      if (east_index == 3'(index)) begin
        east_older_pick = east_older[index];
        east_newer_pick = east_newer[index];
      end
    end
  end

  gtc_lane_blend u_blend_east (
    .near_value (east_older_pick),
    .far_value  (east_newer_pick),
    .phase      (vphase),
    .result     (east_value)
  );

  gtc_clock_gate u_gate_east (
    .clk     (clk),
    .enable  (take_column && (east_fill || east_drain)),
    .scan_en (scan_en),
    .gclk    (clk_east)
  );

  always_ff @(posedge clk_east) begin
    east_queue <= {east_value, east_queue[H-1:1]};
  end

  // without an east neighbour every halo column repeats column 511
  assign east_next = east_present ? east_queue[0] : window[SPAN-1];

  // ---------------------------------------------------------------------------
  // Window
  // ---------------------------------------------------------------------------

  gtc_clock_gate u_gate_window (
    .clk     (clk),
    .enable  (take_column),
    .scan_en (scan_en),
    .gclk    (clk_window)
  );

  always_ff @(posedge clk_window or negedge rst_n) begin
    if (!rst_n) begin
      window_column <= '0;
      pair_row      <= 3'd0;
    end else begin
      window_column <= column_next;
      if (first_column) begin
        pair_row <= in_row;
      end
    end
  end

  // a column up to 511 - H arrives with the read of column c + H
  assert property (@(posedge clk) disable iff (!rst_n)
    take_column && from_reads |-> in_lb_valid && !preread_beat);

  always_ff @(posedge clk_window) begin
    if (first_column) begin
      window <= {read_value, preread, west_value};
    end else if (from_reads) begin
      window <= {read_value, window[SPAN-1:1]};
    end else begin
      window <= {east_next, window[SPAN-1:1]};
    end
  end

endmodule
