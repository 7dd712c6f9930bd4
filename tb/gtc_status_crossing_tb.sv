// ===========================================================================
// gtc_status_crossing_tb.sv  Status word crossing with skewed word bits
// ===========================================================================

// The bench compiles against a copy of gtc_word_sync whose capture register
// reads held_word_late in place of held_word. The bench drives each bit of
// held_word_late from held_word after a delay of its own, drawn again at
// every launch, so that the capture can see the bits of a word in flight.
// STATUS_WIDTH is the width at which gtc_top instantiates u_status_sync.

module gtc_status_crossing_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Clocks and limits
  // ==========================================================================

  localparam int  WIDTH            = `STATUS_WIDTH;
  localparam real PCLK_PERIOD_NS   = 40.0;
  localparam int  PHASE_CYCLES     = 64;
  localparam int  SETTLE_CYCLES    = 64;
  localparam int  CAPTURE_PATIENCE = 100;
  localparam int  MIN_CAPTURES     = 1000;

  real    period_ns;
  int     pclk_cycles;
  int     climb_percent;
  int     seed;

  logic             clk;
  logic             pclk;
  logic             source_rst_n;
  logic             target_rst_n;
  logic [WIDTH-1:0] source_word;
  logic [WIDTH-1:0] target_word;
  logic             target_loaded;

  // ==========================================================================
  // Design
  // ==========================================================================

  gtc_word_sync #(
    .WIDTH (WIDTH)
  ) dut (
    .scan_en       (1'b0),
    .source_clk    (clk),
    .source_rst_n  (source_rst_n),
    .source_word   (source_word),
    .target_clk    (pclk),
    .target_rst_n  (target_rst_n),
    .target_word   (target_word),
    .target_loaded (target_loaded)
  );

  // ==========================================================================
  // Results
  // ==========================================================================

  logic [WIDTH-1:0] start_word;
  logic [WIDTH-1:0] previous_read;
  realtime          reached_at[$];
  longint           reached_edge[$];
  bit               climbing;
  bit               checking;
  longint           reads;
  longint           launches;
  longint           captures;
  longint           captures_in_flight;
  int               phase_steps;
  longint           pclk_edges;
  int               since_capture;
  realtime          last_launch;
  realtime          shortest_capture_gap;
  realtime          longest_capture_gap;
  realtime          worst_lag;
  longint           worst_lag_cycles;
  int               errors;
  string            first_error;

  function automatic void fail(string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= 10) $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    $finish;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  task automatic run_clk();
    #(period_ns * $urandom_range(999) / 1000.0);
    forever #(period_ns / 2.0) clk = ~clk;
  endtask

  // After every PHASE_CYCLES cycles one low phase of pclk is stretched by a
  // random part of its period, so that a run sees many phases of pclk
  // against clk. Without the steps the phase at 13.333 ns hardly moves.
  task automatic run_pclk();
    #(PCLK_PERIOD_NS * $urandom_range(999) / 1000.0);
    forever begin
      repeat (PHASE_CYCLES) begin
        #(PCLK_PERIOD_NS / 2.0) pclk = 1'b1;
        #(PCLK_PERIOD_NS / 2.0) pclk = 1'b0;
      end
      #(PCLK_PERIOD_NS * $urandom_range(1, 999) / 1000.0);
      phase_steps++;
    end
  endtask

  // ==========================================================================
  // Source count and skewed word bits
  // ==========================================================================

  // The count reached start_word + k at reached_at[k], after pclk edge
  // reached_edge[k].
  task automatic run_count();
    forever begin
      @(posedge clk);
      if (climbing && $urandom_range(99) < climb_percent) begin
        source_word <= source_word + 1'b1;
        reached_at.push_back($realtime);
        reached_edge.push_back(pclk_edges);
      end
    end
  endtask

  task automatic run_skew();
    forever begin
      @(dut.held_word);
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        dut.held_word_late[bit_index] <= #(period_ns * $urandom_range(1000) / 1000.0) dut.held_word[bit_index];
      end
    end
  endtask

  always @(posedge dut.launch_clock) begin
    launches++;
    last_launch = $realtime;
  end

  // captures that took a word while some of its bits were in flight
  always @(posedge dut.capture_clock) begin
    realtime gap;
    gap = $realtime - last_launch;
    captures++;
    since_capture = 0;
    if (dut.held_word_late !== dut.held_word) captures_in_flight++;
    if (captures == 1 || gap < shortest_capture_gap) shortest_capture_gap = gap;
    if (gap > longest_capture_gap) longest_capture_gap = gap;
  end

  // ==========================================================================
  // Reads
  // ==========================================================================

  // Every pclk cycle reads the word, as back-to-back reads of DEFECTS
  // would. A word must be a count that the source has reached, never
  // below the word read before it. The lag of a read is the time since the
  // count passed the word read, and the pclk edges since then, which a
  // stretched phase does not lengthen.
  function automatic void check_read(logic [WIDTH-1:0] word);
    longint  index;
    reads++;
    if ($isunknown(word)) begin
      fail($sformatf("read %0h has unknown bits", word));
      return;
    end
    if (word < start_word || word > source_word) begin
      fail($sformatf("read %0h is not a count reached (count %0h, started at %0h)", word, source_word, start_word));
    end else if (reads > 1 && word < previous_read) begin
      fail($sformatf("read %0h falls below the previous read %0h", word, previous_read));
    end else if (word != source_word) begin
      index = longint'(word - start_word) + 1;
      if ($realtime - reached_at[index] > worst_lag) worst_lag = $realtime - reached_at[index];
      if (pclk_edges - reached_edge[index] > worst_lag_cycles) worst_lag_cycles = pclk_edges - reached_edge[index];
    end
    previous_read = word;
  endfunction

  always @(posedge pclk) begin
    pclk_edges++;
    if (checking) begin
      check_read(target_word);
      since_capture++;
      if (climbing && since_capture == CAPTURE_PATIENCE) begin
        fail($sformatf("no capture for %0d pclk cycles", CAPTURE_PATIENCE));
      end
    end
    if (target_loaded === 1'b1) checking = 1'b1;
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    realtime watchdog;
    period_ns     = 12.0;
    pclk_cycles   = 100000;
    climb_percent = 50;
    seed          = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("pclk_cycles=%d", pclk_cycles));
    void'($value$plusargs("climb_percent=%d", climb_percent));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    errors               = 0;
    first_error          = "";
    reads                = 0;
    launches             = 0;
    captures             = 0;
    captures_in_flight   = 0;
    phase_steps          = 0;
    pclk_edges           = 0;
    since_capture        = 0;
    last_launch          = 0.0;
    shortest_capture_gap = 0.0;
    longest_capture_gap  = 0.0;
    worst_lag            = 0.0;
    worst_lag_cycles     = 0;
    climbing             = 1'b0;
    checking             = 1'b0;
    clk                  = 1'b0;
    pclk                 = 1'b0;
    source_rst_n         = 1'b0;
    target_rst_n         = 1'b0;
    start_word           = {$urandom, $urandom, $urandom};
    start_word[WIDTH-1]  = 1'b0;
    source_word          = start_word;
    reached_at.push_back(0.0);
    reached_edge.push_back(0);
    $display("crossing of %0d bits, clk %0.3f ns, pclk %0.1f ns, seed %0d, count climbs in %0d%% of clk cycles",
             WIDTH, period_ns, PCLK_PERIOD_NS, seed, climb_percent);

    // the run, its phase steps and the resets, twice over
    watchdog = 2.0 * (PCLK_PERIOD_NS * (pclk_cycles + SETTLE_CYCLES + 20) * (PHASE_CYCLES + 1) / PHASE_CYCLES);
    fork
      run_clk();
      run_pclk();
      run_count();
      run_skew();
      begin
        #(watchdog);
        fail($sformatf("watchdog after %0.0f ns", watchdog));
        finish_run();
      end
    join_none

    // resets released apart, each in its own domain
    repeat (3) @(posedge clk);
    #(period_ns * $urandom_range(999) / 1000.0);
    source_rst_n = 1'b1;
    repeat (3) @(posedge pclk);
    #(PCLK_PERIOD_NS * $urandom_range(999) / 1000.0);
    target_rst_n = 1'b1;

    // count, then let the last word cross
    climbing = 1'b1;
    repeat (pclk_cycles) @(posedge pclk);
    climbing = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge pclk);
    #1.0;

    if (!checking) fail("target_loaded never rose");
    if (captures < MIN_CAPTURES) fail($sformatf("%0d captures, fewer than %0d", captures, MIN_CAPTURES));
    if (previous_read !== source_word) begin
      fail($sformatf("last read %0h, not the final count %0h", previous_read, source_word));
    end

    $display("%0d words read after target_loaded, count climbed by %0d from %0h", reads,
             longint'(source_word - start_word), start_word);
    $display("%0d launches, %0d captures, %0d of them with word bits in flight, %0d phase steps", launches,
             captures, captures_in_flight, phase_steps);
    $display("launch to capture %0.3f to %0.3f ns, worst lag %0.3f ns, %0d pclk cycles", shortest_capture_gap,
             longest_capture_gap, worst_lag, worst_lag_cycles);
    finish_run();
  end

endmodule
