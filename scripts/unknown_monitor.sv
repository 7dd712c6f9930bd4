// ===========================================================================
// unknown_monitor.sv  Unknown control outputs of gtc_top after reset
// ===========================================================================

module unknown_monitor (
  input logic        clk,
  input logic        rst_n,
  input logic        pclk,
  input logic        presetn,
  input logic        pix_ready,
  input logic        fsr_ready,
  input logic        fsr_restart,
  input logic        fsw_valid,
  input logic        dr_valid,
  input logic        apb_pready,
  input logic        apb_pslverr,
  input logic [19:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  // A reset has acted once its clock has risen twice with it asserted. From
  // then on every rising edge is checked, through later resets too.
  localparam int SETTLE    = 2;
  localparam int REPORTED  = 10;

  int core_edges;
  int apb_edges;
  int core_checked;
  int apb_checked;
  int failures;
  time last_failure;

  initial begin
    core_edges   = 0;
    apb_edges    = 0;
    core_checked = 0;
    apb_checked  = 0;
    failures     = 0;
  end

  function automatic void fail(string message);
    failures++;
    last_failure = $time;
    if (failures <= REPORTED) $error("unknown control output: %s", message);
  endfunction

  // ==========================================================================
  // clk domain
  // ==========================================================================

  always @(posedge clk) begin
    if (core_edges < SETTLE && rst_n === 1'b0) core_edges++;
    if (core_edges >= SETTLE) begin
      core_checked++;
      if ($isunknown({pix_ready, fsr_ready, fsr_restart, fsw_valid, dr_valid})) begin
        fail($sformatf("pix_ready %b fsr_ready %b fsr_restart %b fsw_valid %b dr_valid %b",
                       pix_ready, fsr_ready, fsr_restart, fsw_valid, dr_valid));
      end
      // In functional mode scan_out shows the last flop of each chain, whose
      // value the specification leaves open, so only its presence is kept.
    end
  end

  // ==========================================================================
  // pclk domain
  // ==========================================================================

  always @(posedge pclk) begin
    if (apb_edges < SETTLE && presetn === 1'b0) apb_edges++;
    if (apb_edges >= SETTLE) begin
      apb_checked++;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        fail($sformatf("apb_pready %b apb_pslverr %b", apb_pready, apb_pslverr));
      end
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  // A run in which a reset never acted has checked nothing, and fails.
  final begin
    if (core_checked == 0 || apb_checked == 0) begin
      $display("UNKNOWN CHECK FAIL: %0d clk and %0d pclk edges checked", core_checked, apb_checked);
    end else if (failures > 0) begin
      $display("UNKNOWN CHECK FAIL: %0d unknown samples in %0d clk and %0d pclk edges, the last at %0d ns", failures,
               core_checked, apb_checked, last_failure);
    end else begin
      $display("UNKNOWN CHECK PASS: %0d clk and %0d pclk edges", core_checked, apb_checked);
    end
  end

endmodule

bind gtc_top unknown_monitor u_unknown_monitor (.*);
