// ===========================================================================
// gtc_reset_pulse_tb.sv  Short rst_n pulse in test mode
// ===========================================================================

module gtc_reset_pulse_tb;

  timeunit 1ns;
  timeprecision 1ps;

  gtc_tb bench ();

  // ==========================================================================
  // Pulse at the first cut
  // ==========================================================================

  // The bench's first cut after its power-on reset is cut short, with
  // test_mode high from then on. Later cuts keep their full length because
  // the protocol checker samples rst_n only at clk edges, and a short pulse
  // at a waiting fsw beat or with THROTTLED set trips the checker or the
  // merge's THROTTLED assertion on a correct design.
  real pulse_ns;
  real fell_ns;
  real rose_ns;
  real last_edge_ns;
  int  edges_inside;

  always @(posedge bench.clk) last_edge_ns = $realtime;

  initial begin
    pulse_ns = 2.0;
    void'($value$plusargs("pulse_ns=%f", pulse_ns));
    wait (gtc_tb_pkg::board != null && gtc_tb_pkg::board.reset_seen);

    @(negedge bench.rst_n);
    fell_ns = $realtime;
    force bench.dut.test_mode = 1'b1;
    edges_inside = 0;
    fork
      #(pulse_ns);
      forever @(posedge bench.clk) edges_inside++;
    join_any
    disable fork;

    // The bench raises rst_n itself at the end of its cut, which leaves
    // the early release in place.
    bench.rst_n = 1'b1;
    rose_ns = $realtime;
    #0;
    if (edges_inside != 0 || bench.dut.test_mode !== 1'b1 || bench.dut.rst_n !== 1'b1) begin
      $display("RESET PULSE FAIL: rst_n low from %.3f to %.3f ns over %0d clk edges, test_mode %b",
               fell_ns, rose_ns, edges_inside, bench.dut.test_mode);
    end else begin
      $display("RESET PULSE rst_n low at %.3f ns for %.3f ns, %.3f ns after a clk edge, test_mode %b",
               fell_ns, rose_ns - fell_ns, fell_ns - last_edge_ns, bench.dut.test_mode);
    end
  end

endmodule
