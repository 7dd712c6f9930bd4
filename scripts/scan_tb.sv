// ===========================================================================
// scan_tb.sv  Shift through every scan chain of a netlist
// ===========================================================================

module scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif

  localparam real PERIOD  = 40.0;
  localparam int  PRELUDE = 64;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  // Every other input is held low. test_mode takes the resets straight from
  // their pins, which stay high.
`ifdef SCAN_TOP
  gtc_top dut (
    .pix_data    ('0),
    .pix_sol     (1'b0),
    .pix_sof     (1'b0),
    .pix_valid   (1'b0),
    .pix_ready   (),
    .fsr_data    ('0),
    .fsr_valid   (1'b0),
    .fsr_ready   (),
    .fsr_restart (),
    .fsw_data    (),
    .fsw_valid   (),
    .fsw_ready   (1'b0),
    .dr_data     (),
    .dr_valid    (),
    .dr_ready    (1'b0),
    .apb_paddr   ('0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  ('0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .pclk        (clk),
    .presetn     (1'b1),
    .clk         (clk),
    .rst_n       (1'b1),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  gtc_lane dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .hold           (1'b0),
    .px_live_data   ('0),
    .px_live_valid  (1'b0),
    .px_live_sol    (1'b0),
    .px_lb_a        ('0),
    .px_lb_b        ('0),
    .px_lb_valid    (1'b0),
    .px_lb_sol      (1'b0),
    .px_mr          ('0),
    .px_pr_sol      (1'b0),
    .px_pr_sof      (1'b0),
    .px_pr_row      ('0),
    .tr_data        ('0),
    .tr_valid       (1'b0),
    .al_shift       ('0),
    .cf_k2          ('0),
    .cf_alpha       ('0),
    .cf_vphase      ('0),
    .cf_detect_en   (1'b0),
    .cf_update_en   (1'b0),
    .sc_data        (),
    .sc_valid       (),
    .ftw_in_data    ('0),
    .ftw_in_valid   ('0),
    .ftw_out_data   (),
    .ftw_out_valid  (),
    .fte_in_data    ('0),
    .fte_in_valid   ('0),
    .fte_out_data   (),
    .fte_out_valid  (),
    .hx_w_in_data   ('0),
    .hx_w_in_valid  (1'b0),
    .hx_w_out_data  (),
    .hx_w_out_valid (),
    .hx_e_in_data   ('0),
    .hx_e_in_valid  (1'b0),
    .hx_e_out_data  (),
    .hx_e_out_valid ()
  );
`endif

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // A block of 0011 runs first, then a pseudo-random sequence of its own for
  // each chain, so that a chain that picks up another's bits also fails.
  function automatic logic pattern_bit(int chain, int cycle);
    logic [31:0] state;
    if (cycle < PRELUDE) return cycle[1];
    state = 32'h9E37_79B9 ^ (32'(chain) * 32'h85EB_CA6B) ^ (32'(cycle) * 32'hC2B2_AE35);
    state ^= state >> 16;
    state *= 32'h7FEB_352D;
    state ^= state >> 15;
    state *= 32'h846C_A68B;
    state ^= state >> 16;
    return state[0];
  endfunction

  // ==========================================================================
  // Shift and verdict
  // ==========================================================================

  int     length [CHAINS];
  logic   sent [CHAINS][];
  logic   seen [CHAINS][];
  int     cycles;
  int     chains;
  int     failures;

  // Delay at which every bit after the chain has filled matches the input,
  // or -1
  function automatic int fitting_length(int chain);
    for (int delay = 1; delay < cycles - PRELUDE; delay++) begin
      bit fits = 1'b1;
      for (int cycle = delay; cycle < cycles && fits; cycle++) begin
        fits = seen[chain][cycle] === sent[chain][cycle - delay];
      end
      if (fits) return delay;
    end
    return -1;
  endfunction

  initial begin
    int longest;
    int given;
    int mismatches;
    int unknown;
    int first;
    int fits;

    if (!$value$plusargs("chains=%d", chains)) $fatal(1, "no +chains given");
    if (chains != CHAINS) $fatal(1, "+chains=%0d, but the bench has %0d chains", chains, CHAINS);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given) || given < 1) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      length[chain] = given;
      if (given > longest) longest = given;
    end

    // twice the longest chain, so every chain is filled and emptied once
    cycles = PRELUDE + 2 * longest + 16;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
    end

    // Bits go in and come out at the falling edge, half a period away from
    // the shift. The output seen in a cycle is the state after the rising
    // edge before it, so a chain of L flops returns bit t in cycle t + L.
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = pattern_bit(chain, cycle);
        scan_in[chain]     = sent[chain][cycle];
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches = 0;
      unknown    = 0;
      first      = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] !== sent[chain][cycle - length[chain]]) begin
          mismatches++;
          if (first < 0) first = cycle;
          if ($isunknown(seen[chain][cycle])) unknown++;
        end
      end
      if (mismatches == 0) begin
        $display("chain %2d: %4d flops, %4d bits returned in order", chain, length[chain],
                 cycles - length[chain]);
      end else begin
        fits = fitting_length(chain);
        failures++;
        $error("chain %0d: %0d of %0d bits wrong (%0d unknown), first in cycle %0d; %s", chain, mismatches,
               cycles - length[chain], unknown, first,
               fits < 0 ? "no chain length fits" : $sformatf("it shifts as %0d flops, not %0d", fits, length[chain]));
      end
    end

    if (failures == 0) $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, cycles);
    else $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
