--- /dev/null
+++ b/tb/gtc_config_crossing_tb.sv
@@ -0,0 +1,372 @@
+// ===========================================================================
+// gtc_config_crossing_tb.sv  Configuration crossing through presetn alone
+// ===========================================================================
+
+// The bench compiles against a copy of gtc_word_sync whose capture register
+// reads held_word_late and whose request synchronizer reads request_late.
+// The bench drives each bit of both from held_word and request after a
+// delay of its own below one clk period, drawn again at every launch. The
+// resets are made as in gtc_top, and presetn is asserted alone.
+
+module gtc_config_crossing_tb;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  // ==========================================================================
+  // Clocks and limits
+  // ==========================================================================
+
+  localparam int  WIDTH            = 28;
+  localparam real PCLK_PERIOD_NS   = 40.0;
+  localparam int  PHASE_CYCLES     = 16;
+  localparam int  SETTLE_CYCLES    = 64;
+  localparam int  CAPTURE_PATIENCE = 400;
+  localparam int  MIN_CHANGED_BITS = 8;
+  localparam int  QUIET_PERCENT    = 10;
+
+  // register values after reset, {SHIFT_INIT, VPHASE, ALPHA, K2, CTRL}
+  localparam logic [WIDTH-1:0] DEFAULT_WORD = {10'h000, 4'h0, 3'h4, 8'h90, 3'h7};
+
+  // error kinds
+  localparam int HELD     = 0;
+  localparam int CAPTURED = 1;
+  localparam int OTHER    = 2;
+
+  real    period_ns;
+  int     presetn_events;
+  int     aim_percent;
+  int     write_percent;
+  int     seed;
+
+  logic             clk;
+  logic             pclk;
+  logic             presetn;
+  logic             rst_n;
+  logic             source_rst_n;
+  logic             target_rst_n;
+  logic [WIDTH-1:0] source_word;
+  logic [WIDTH-1:0] target_word;
+  logic             target_loaded;
+
+  // ==========================================================================
+  // Design
+  // ==========================================================================
+
+  gtc_reset_sync u_source_reset (
+    .clk       (pclk),
+    .rst_n_in  (presetn),
+    .test_mode (1'b0),
+    .rst_n_out (source_rst_n)
+  );
+
+  gtc_reset_sync u_target_reset (
+    .clk       (clk),
+    .rst_n_in  (rst_n),
+    .test_mode (1'b0),
+    .rst_n_out (target_rst_n)
+  );
+
+  gtc_word_sync #(
+    .WIDTH (WIDTH)
+  ) dut (
+    .scan_en       (1'b0),
+    .source_clk    (pclk),
+    .source_rst_n  (source_rst_n),
+    .source_word   (source_word),
+    .target_clk    (clk),
+    .target_rst_n  (target_rst_n),
+    .target_word   (target_word),
+    .target_loaded (target_loaded)
+  );
+
+  // ==========================================================================
+  // Results
+  // ==========================================================================
+
+  bit      words_held[bit [WIDTH-1:0]];
+  real     request_delay;
+  real     word_delay[WIDTH];
+  bit      writing;
+  bit      checking;
+  bit      capture_taken;
+  longint  events;
+  longint  events_inside;
+  longint  launches;
+  longint  captures;
+  longint  cut_captures;
+  int      phase_steps;
+  int      since_capture;
+  realtime last_launch;
+  realtime worst_capture_gap;
+  realtime shortest_width;
+  realtime longest_width;
+  int      errors[3];
+  string   first_error;
+
+  function automatic void fail(int kind, string message);
+    errors[kind]++;
+    if (first_error == "") first_error = message;
+    if (errors[kind] <= 10) $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
+  endfunction
+
+  function automatic void finish_run();
+    if (errors[HELD] + errors[CAPTURED] + errors[OTHER] == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL: %0d errors (%0d held word, %0d captured word, %0d other), first: %s",
+               errors[HELD] + errors[CAPTURED] + errors[OTHER], errors[HELD], errors[CAPTURED], errors[OTHER],
+               first_error);
+    end
+    $finish;
+  endfunction
+
+  // ==========================================================================
+  // Clocks
+  // ==========================================================================
+
+  task automatic run_clk();
+    #(period_ns * $urandom_range(999) / 1000.0);
+    forever #(period_ns / 2.0) clk = ~clk;
+  endtask
+
+  // After every PHASE_CYCLES cycles one low phase of pclk is stretched by a
+  // random part of its period, so that the presetn events meet clk at many
+  // phases. At 13.333 ns the phase would otherwise hardly move.
+  task automatic run_pclk();
+    #(PCLK_PERIOD_NS * $urandom_range(999) / 1000.0);
+    forever begin
+      repeat (PHASE_CYCLES) begin
+        #(PCLK_PERIOD_NS / 2.0) pclk = 1'b1;
+        #(PCLK_PERIOD_NS / 2.0) pclk = 1'b0;
+      end
+      #(PCLK_PERIOD_NS * $urandom_range(1, 999) / 1000.0);
+      phase_steps++;
+    end
+  endtask
+
+  // ==========================================================================
+  // Registers
+  // ==========================================================================
+
+  // A write changes at least MIN_CHANGED_BITS bits and keeps as many away
+  // from the defaults, so that a word mixed from two others is told apart.
+  function automatic logic [WIDTH-1:0] next_word(logic [WIDTH-1:0] word);
+    logic [WIDTH-1:0] next;
+    do begin
+      next = WIDTH'($urandom);
+    end while ($countones(next ^ word) < MIN_CHANGED_BITS ||
+               $countones(next ^ DEFAULT_WORD) < MIN_CHANGED_BITS);
+    return next;
+  endfunction
+
+  always @(posedge pclk or negedge source_rst_n) begin
+    if (!source_rst_n) begin
+      source_word <= DEFAULT_WORD;
+    end else if (writing && $urandom_range(99) < write_percent) begin
+      source_word <= next_word(source_word);
+    end
+  end
+
+  // ==========================================================================
+  // Delayed request and word bits
+  // ==========================================================================
+
+  // The clk side can still capture the held word while the acknowledge is
+  // low and the request is anywhere on its way to the capture.
+  function automatic bit capture_open();
+    return dut.acknowledge !== 1'b1 &&
+           (dut.request_late !== 1'b0 || dut.u_request_sync.meta !== 1'b0 || dut.request_seen !== 1'b0);
+  endfunction
+
+  // Checked at the launch edge before the word loads, so that the clk side
+  // is seen as it was just before the edge, also when a clk edge falls at
+  // the same time.
+  always @(posedge dut.launch_clock) begin
+    if (checking && dut.source_word !== dut.held_word && capture_open()) begin
+      fail(HELD, $sformatf({"held word changes from %h to %h while the clk side can capture it ",
+                            "(request_late %b, first stage %b, request_seen %b)"}, dut.held_word, dut.source_word,
+                           dut.request_late, dut.u_request_sync.meta, dut.request_seen));
+    end
+    launches++;
+    last_launch   = $realtime;
+    request_delay = period_ns * $urandom_range(999) / 1000.0;
+    foreach (word_delay[bit_index]) word_delay[bit_index] = period_ns * $urandom_range(999) / 1000.0;
+  end
+
+  always @(dut.request) begin
+    dut.request_late <= #(request_delay) dut.request;
+  end
+
+  always @(dut.held_word) begin
+    if (!$isunknown(dut.held_word)) words_held[dut.held_word] = 1'b1;
+    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
+      dut.held_word_late[bit_index] <= #(word_delay[bit_index]) dut.held_word[bit_index];
+    end
+  end
+
+  // ==========================================================================
+  // Captures
+  // ==========================================================================
+
+  // A capture with the request low takes a transfer that presetn cut short.
+  always @(posedge dut.capture_clock) begin
+    captures++;
+    since_capture = 0;
+    if (dut.request !== 1'b1) cut_captures++;
+    if ($realtime - last_launch > worst_capture_gap) worst_capture_gap = $realtime - last_launch;
+    capture_taken = 1'b1;
+  end
+
+  // The captured word must be one that the held word held whole. It is
+  // read half a clk period after the capture.
+  always @(negedge clk) begin
+    if (capture_taken) begin
+      capture_taken = 1'b0;
+      if ($isunknown(target_word)) begin
+        fail(CAPTURED, $sformatf("captured word %h has unknown bits", target_word));
+      end else if (!words_held.exists(target_word)) begin
+        fail(CAPTURED, $sformatf("captured word %h was never held whole (held word %h, %0d words held)", target_word,
+                                 dut.held_word, words_held.num()));
+      end
+    end
+  end
+
+  always @(posedge pclk) begin
+    if (writing && source_rst_n === 1'b1) begin
+      since_capture++;
+      if (since_capture == CAPTURE_PATIENCE) begin
+        fail(OTHER, $sformatf("no capture for %0d pclk cycles out of reset", CAPTURE_PATIENCE));
+      end
+    end
+  end
+
+  // ==========================================================================
+  // presetn events
+  // ==========================================================================
+
+  function automatic bit in_transfer();
+    return dut.request === 1'b1 || dut.request_late === 1'b1 || dut.u_request_sync.meta === 1'b1 ||
+           dut.request_seen === 1'b1;
+  endfunction
+
+  task automatic pulse_presetn();
+    realtime width;
+    width = PCLK_PERIOD_NS * $urandom_range(50, 4000) / 1000.0;
+    if (events == 0 || width < shortest_width) shortest_width = width;
+    if (width > longest_width) longest_width = width;
+    events++;
+    if (in_transfer()) events_inside++;
+    presetn = 1'b0;
+    #(width);
+    presetn = 1'b1;
+  endtask
+
+  // Most events come a random part of a pclk period after the request of
+  // a programmed word rises. Its capture can then fall on the edge at which
+  // an open launch gate reloads the word. The rest come at random moments.
+  task automatic next_event();
+    if ($urandom_range(99) < aim_percent) begin
+      do begin
+        @(posedge dut.request);
+        #(PCLK_PERIOD_NS * $urandom_range(1, 999) / 1000.0);
+      end while (dut.held_word === DEFAULT_WORD || dut.request !== 1'b1);
+    end else begin
+      #(PCLK_PERIOD_NS * $urandom_range(6000) / 1000.0);
+    end
+    pulse_presetn();
+  endtask
+
+  // ==========================================================================
+  // Run
+  // ==========================================================================
+
+  initial begin
+    realtime watchdog;
+    period_ns      = 12.0;
+    presetn_events = 10000;
+    aim_percent    = 70;
+    write_percent  = 50;
+    seed           = 1;
+    void'($value$plusargs("period_ns=%f", period_ns));
+    void'($value$plusargs("presetn_events=%d", presetn_events));
+    void'($value$plusargs("aim_percent=%d", aim_percent));
+    void'($value$plusargs("write_percent=%d", write_percent));
+    void'($value$plusargs("seed=%d", seed));
+    void'($urandom(seed));
+
+    errors            = '{0, 0, 0};
+    first_error       = "";
+    events            = 0;
+    events_inside     = 0;
+    launches          = 0;
+    captures          = 0;
+    cut_captures      = 0;
+    phase_steps       = 0;
+    since_capture     = 0;
+    last_launch       = 0.0;
+    worst_capture_gap = 0.0;
+    shortest_width    = 0.0;
+    longest_width     = 0.0;
+    request_delay     = 0.0;
+    foreach (word_delay[bit_index]) word_delay[bit_index] = 0.0;
+    writing           = 1'b0;
+    checking          = 1'b0;
+    capture_taken     = 1'b0;
+    clk               = 1'b0;
+    pclk              = 1'b0;
+    presetn           = 1'b1;
+    rst_n             = 1'b1;
+    dut.request_late  = 1'b0;
+    $display("config crossing of %0d bits, clk %0.3f ns, pclk %0.1f ns, seed %0d, %0d presetn events, %0d%% aimed",
+             WIDTH, period_ns, PCLK_PERIOD_NS, seed, presetn_events, aim_percent);
+
+    watchdog = PCLK_PERIOD_NS * (100.0 * presetn_events + 1000.0);
+    fork
+      run_clk();
+      run_pclk();
+      begin
+        #(watchdog);
+        fail(OTHER, $sformatf("watchdog after %0.0f ns", watchdog));
+        finish_run();
+      end
+    join_none
+
+    // both resets asserted together, then released apart
+    #1.0;
+    presetn = 1'b0;
+    rst_n   = 1'b0;
+    repeat (3) @(posedge clk);
+    #(period_ns * $urandom_range(999) / 1000.0);
+    rst_n = 1'b1;
+    repeat (3) @(posedge pclk);
+    #(PCLK_PERIOD_NS * $urandom_range(999) / 1000.0);
+    presetn = 1'b1;
+    checking = 1'b1;
+    writing  = 1'b1;
+
+    // presetn alone, with quiet spells in which transfers complete
+    repeat (presetn_events) begin
+      next_event();
+      if ($urandom_range(99) < QUIET_PERCENT) repeat ($urandom_range(20, 60)) @(posedge pclk);
+      else #(PCLK_PERIOD_NS * $urandom_range(3000) / 1000.0);
+    end
+
+    // the last word written must cross
+    writing = 1'b0;
+    repeat (SETTLE_CYCLES) @(posedge pclk);
+    #1.0;
+    if (target_loaded !== 1'b1) fail(OTHER, "target_loaded never rose");
+    else if (target_word !== source_word) begin
+      fail(OTHER, $sformatf("last word %h did not cross, the clk side holds %h", source_word, target_word));
+    end
+
+    $display("presetn asserted %0d times, %0d of them inside a transfer, for %0.3f to %0.3f ns", events,
+             events_inside, shortest_width, longest_width);
+    $display("%0d launches, %0d captures, %0d of them from a cut transfer, %0d phase steps", launches, captures,
+             cut_captures, phase_steps);
+    $display("launch to capture at most %0.3f ns", worst_capture_gap);
+    finish_run();
+  end
+
+endmodule
