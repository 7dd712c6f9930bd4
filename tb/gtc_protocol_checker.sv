// ===========================================================================
// gtc_protocol_checker.sv  Handshake, reset and unknown-value checks
// ===========================================================================

module gtc_protocol_checker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         pix_ready,
  input  logic         fsr_ready,
  input  logic         fsr_restart,
  input  logic [127:0] fsw_data,
  input  logic         fsw_valid,
  input  logic         fsw_ready,
  input  logic [63:0]  dr_data,
  input  logic         dr_valid,
  input  logic         dr_ready,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_prdata,
  input  logic         apb_pready,
  input  logic         apb_pslverr
);

  import gtc_tb_pkg::*;

  // edges in reset before outputs are judged
  localparam int SETTLE = 2;

  int         reset_edges;
  int         edges_since_release;
  bit         armed;
  bit         fsw_waiting;
  bit [127:0] fsw_offered;
  bit         dr_waiting;
  bit [63:0]  dr_offered;
  bit         restart_before;
  int         preset_edges;
  int         pclk_since_release;
  bit         pclk_armed;

  initial begin
    reset_edges         = 0;
    edges_since_release = 0;
    armed               = 1'b0;
    fsw_waiting         = 1'b0;
    fsw_offered         = '0;
    dr_waiting          = 1'b0;
    dr_offered          = '0;
    restart_before      = 1'b0;
    preset_edges        = 0;
    pclk_since_release  = 0;
    pclk_armed          = 1'b0;
  end

  // ==========================================================================
  // clk domain
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges >= SETTLE) armed = 1'b1;
      edges_since_release = 0;
      fsw_waiting         = 1'b0;
      dr_waiting          = 1'b0;
      restart_before      = 1'b0;
      if (armed && (pix_ready !== 1'b0 || fsr_ready !== 1'b0 || fsw_valid !== 1'b0 ||
                    dr_valid !== 1'b0 || fsr_restart !== 1'b0)) begin
        board.fail($sformatf("rst_n asserted but pix_ready %b fsr_ready %b fsw_valid %b dr_valid %b fsr_restart %b",
                       pix_ready, fsr_ready, fsw_valid, dr_valid, fsr_restart));
      end
    end else if (armed) begin
      reset_edges = 0;
      edges_since_release++;

      // the reset synchroniser holds the block for two more edges
      if (edges_since_release <= 2 &&
          (pix_ready !== 1'b0 || fsr_ready !== 1'b0 || fsw_valid !== 1'b0 || dr_valid !== 1'b0)) begin
        board.fail($sformatf("transfer possible %0d cycles after rst_n rose", edges_since_release));
      end

      // no unknown control output
      if ($isunknown({pix_ready, fsr_ready, fsr_restart, fsw_valid, dr_valid})) begin
        board.fail($sformatf("unknown control output: pix_ready %b fsr_ready %b fsr_restart %b fsw_valid %b dr_valid %b",
                       pix_ready, fsr_ready, fsr_restart, fsw_valid, dr_valid));
      end
      if (fsw_valid === 1'b1 && $isunknown(fsw_data)) board.fail("fsw_data unknown while fsw_valid is high");
      if (dr_valid === 1'b1 && $isunknown(dr_data)) board.fail("dr_data unknown while dr_valid is high");

      // valid held with its data until taken
      if (fsw_waiting && (fsw_valid !== 1'b1 || fsw_data !== fsw_offered)) begin
        board.fail("fsw beat withdrawn or changed before it was taken");
      end
      if (dr_waiting && (dr_valid !== 1'b1 || dr_data !== dr_offered)) begin
        board.fail($sformatf("dr record %s withdrawn or changed before it was taken", describe(dr_offered)));
      end
      fsw_waiting = fsw_valid === 1'b1 && fsw_ready !== 1'b1;
      fsw_offered = fsw_data;
      dr_waiting  = dr_valid === 1'b1 && dr_ready !== 1'b1;
      dr_offered  = dr_data;

      // restart pulse
      if (fsr_restart === 1'b1 && restart_before) board.fail("fsr_restart high for more than one cycle");
      if ((fsr_restart === 1'b1 || restart_before) && fsr_ready !== 1'b0) begin
        board.fail("fsr_ready high in the restart cycle or the cycle after it");
      end
      restart_before = fsr_restart === 1'b1;
    end
  end

  // ==========================================================================
  // pclk domain
  // ==========================================================================

  always @(posedge pclk) begin
    if (!presetn) begin
      preset_edges++;
      if (preset_edges >= SETTLE) pclk_armed = 1'b1;
      pclk_since_release = 0;
      if (pclk_armed && apb_pready !== 1'b0) board.fail("apb_pready high while presetn is asserted");
    end else if (pclk_armed) begin
      preset_edges = 0;
      pclk_since_release++;

      // the synchroniser holds the registers for two more edges
      if (pclk_since_release <= 2 && apb_pready !== 1'b0) begin
        board.fail($sformatf("apb_pready high %0d pclk cycles after presetn rose", pclk_since_release));
      end
      if ($isunknown(apb_pready)) board.fail("apb_pready unknown");
      if (apb_psel && apb_penable && apb_pready === 1'b1 &&
          ($isunknown(apb_pslverr) || (!apb_pwrite && $isunknown(apb_prdata)))) begin
        board.fail("APB read data or pslverr unknown at the end of an access");
      end
    end
  end

endmodule
