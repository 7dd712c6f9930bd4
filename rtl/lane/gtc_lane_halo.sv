// ===========================================================================
// gtc_lane_halo.sv  Halo exchange and halo storage of one lane
// ===========================================================================

module gtc_lane_halo
  import gtc_pkg::*;
#(
  localparam int W     = (N_OFF - 1) / 2,
  localparam int H     = W + 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // live pixels
  input  logic [7:0]          px_live_data,
  input  logic                px_live_valid,
  input  logic                px_live_sol,

  // neighbours
  input  logic [7:0]          hx_w_in_data,
  input  logic                hx_w_in_valid,
  output logic [7:0]          hx_w_out_data,
  output logic                hx_w_out_valid,
  input  logic [7:0]          hx_e_in_data,
  input  logic                hx_e_in_valid,
  output logic [7:0]          hx_e_out_data,
  output logic                hx_e_out_valid,

  // halo of a row pair, older row n and newer row n + 1
  input  logic                west_parity,
  input  logic [2:0]          east_row,
  output logic [W-1:0][7:0]   west_older,
  output logic [W-1:0][7:0]   west_newer,
  output logic [H-1:0][7:0]   east_older,
  output logic [H-1:0][7:0]   east_newer,
  output logic                west_present,
  output logic                east_present
);

  function automatic logic [1:0] modulo_three(input logic [2:0] row);
    case (row)
      3'd0, 3'd3, 3'd6: return 2'd0;
      3'd1, 3'd4, 3'd7: return 2'd1;
      default:          return 2'd2;
    endcase
  endfunction

  logic [COL_BITS-1:0] live_next;
  logic [COL_BITS-1:0] live_column;
  logic [2:0]          live_row;
  logic                west_edge;
  logic                east_edge;
  logic                clk_live;
  logic                clk_west_out;
  logic                clk_east_out;

  logic [1:0][W-1:0][7:0] west_store;
  logic [2:0][H-1:0][7:0] east_store;

  // ---------------------------------------------------------------------------
  // Live column and row count
  // ---------------------------------------------------------------------------

  assign live_column = px_live_sol ? '0 : live_next;

  gtc_clock_gate u_gate_live (
    .clk     (clk),
    .enable  (px_live_valid),
    .scan_en (scan_en),
    .gclk    (clk_live)
  );

  // The row count starts at 5 so that the first row after reset is row 0.
  always_ff @(posedge clk_live or negedge rst_n) begin
    if (!rst_n) begin
      live_next <= '0;
      live_row  <= 3'd5;
    end else begin
      live_next <= live_column + 1'b1;
      if (px_live_sol) begin
        live_row <= (live_row == 3'd5) ? 3'd0 : live_row + 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Halo out
  // ---------------------------------------------------------------------------

  assign west_edge = px_live_valid && (live_column < COL_BITS'(H));
  assign east_edge = px_live_valid && (live_column >= COL_BITS'(BAND - H));

  gtc_clock_gate u_gate_west_out (
    .clk     (clk),
    .enable  (west_edge),
    .scan_en (scan_en),
    .gclk    (clk_west_out)
  );

  gtc_clock_gate u_gate_east_out (
    .clk     (clk),
    .enable  (east_edge),
    .scan_en (scan_en),
    .gclk    (clk_east_out)
  );

  always_ff @(posedge clk_west_out) begin
    hx_w_out_data <= px_live_data;
  end

  always_ff @(posedge clk_east_out) begin
    hx_e_out_data <= px_live_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hx_w_out_valid <= 1'b0;
      hx_e_out_valid <= 1'b0;
    end else begin
      hx_w_out_valid <= west_edge;
      hx_e_out_valid <= east_edge;
    end
  end

  // ---------------------------------------------------------------------------
  // Halo storage
  // ---------------------------------------------------------------------------

  // Each slot shifts in the H beats of its row. The west slots keep the last
  // W beats only, because column -H is never read.
  for (genvar slot = 0; slot < 2; slot++) begin : g_west_slot
    logic              clk_slot;
    logic [W-1:0][7:0] store;

    gtc_clock_gate u_gate (
      .clk     (clk),
      .enable  (hx_w_in_valid && (live_row[0] == 1'(slot))),
      .scan_en (scan_en),
      .gclk    (clk_slot)
    );

    always_ff @(posedge clk_slot) begin
      store <= {hx_w_in_data, store[W-1:1]};
    end

    assign west_store[slot] = store;
  end

  for (genvar slot = 0; slot < 3; slot++) begin : g_east_slot
    logic              clk_slot;
    logic [H-1:0][7:0] store;

    gtc_clock_gate u_gate (
      .clk     (clk),
      .enable  (hx_e_in_valid && (modulo_three(live_row) == 2'(slot))),
      .scan_en (scan_en),
      .gclk    (clk_slot)
    );

    always_ff @(posedge clk_slot) begin
      store <= {hx_e_in_data, store[H-1:1]};
    end

    assign east_store[slot] = store;
  end

  // a side that has never sent a halo has no neighbour
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_present <= 1'b0;
      east_present <= 1'b0;
    end else begin
      west_present <= west_present || hx_w_in_valid;
      east_present <= east_present || hx_e_in_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Halo of the row pair
  // ---------------------------------------------------------------------------

  assign west_older = west_store[west_parity];
  assign west_newer = west_store[!west_parity];
  assign east_older = east_store[modulo_three(east_row)];
  assign east_newer = east_store[modulo_three(east_row + 3'd1)];

endmodule
