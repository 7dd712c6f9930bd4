--- a/tb/gtc_dr_sink.sv
+++ b/tb/gtc_dr_sink.sv
@@ -23,6 +23,7 @@
 
   always @(posedge clk) begin
     automatic bit start;
+    automatic bit ready;
 
     if (board.reset_seen && rst_n && dr_valid && dr_ready) board.record_received(dr_data);
 
@@ -36,9 +37,14 @@
       endcase
       if (start) low_left = 1 + int'($urandom_range(board.dr_longest - 1));
     end
-    edges_seen  = board.row_edges;
-    dr_ready   <= low_left == 0 && board.dr_mode != READY_LOW &&
-                  !(board.dr_mode == READY_RANDOM && int'($urandom_range(99)) < board.dr_rate);
+    edges_seen = board.row_edges;
+    ready      = low_left == 0 && board.dr_mode != READY_LOW &&
+                 !(board.dr_mode == READY_RANDOM && int'($urandom_range(99)) < board.dr_rate);
+    dr_ready  <= ready;
+
+    // A stall while an output row is open may crowd a record queue, and
+    // THROTTLED is open from then on unless a scene settles it.
+    if (!ready && rst_n && board.dr_rows.size() > 0 && !board.throttle_scene) board.throttle_open = 1'b1;
   end
 
 endmodule
--- a/tb/gtc_tb.sv
+++ b/tb/gtc_tb.sv
@@ -4,30 +4,44 @@
 //
 // Runs (+period_ns is appended by the caller):
 //   +test=workload          back-to-back frames, sparse defects, drifting alignment; then every
-//                           window position with new settings, stalls over dense rows, and the
-//                           variance floor's cases, with a region whose variance decays to 0
+//                           window position with new settings, stalls over dense rows, the
+//                           variance floor's cases, with a region whose variance decays to 0, and a
+//                           dr_ready stall that crowds a record queue
 //   +test=stalls +seed=1    random gaps and stalls on every channel, random settings, then frames of
-//                           one row and frames that start clean under the same stalls, and random
-//                           variances of 0 to 20 with residuals near both thresholds
+//                           one row and frames that start clean under the same stalls, random
+//                           variances of 0 to 20 with residuals near both thresholds, and a stall
+//                           that crowds a queue
 //   +test=stalls +seed=2    the same with other values
-//   +test=fsw_hold +seed=3  fsw_ready low for 1 to 100 cycles, and over a frame boundary
-//   +test=align +seed=4     offset step, constant offset, then gaps at row boundaries
+//   +test=fsw_hold +seed=3  fsw_ready low for 1 to 100 cycles, and over a frame boundary, then a stall
+//                           that crowds a queue
+//   +test=align +seed=4     offset step, constant offset, then gaps at row boundaries and a stall
+//                           that crowds a queue
 //   +test=window +seed=5    shifts to both window ends, featureless reference, clamping
-//   +test=dense +seed=6     dense defects and runs over every band edge, dr_ready stalls, the
-//                           merge held at a row flush by dr_ready, and a frame's last records held
-//                           on dr_data and in the spare register while the next frame goes on
-//   +test=flush +seed=7     stream stop and flush, rst_n when idle, 1,000-cycle pauses
+//   +test=dense +seed=6     dense defects and runs over every band edge, dr_ready stalls, rows that
+//                           crowd the record queues by their number of records, the merge held at
+//                           a row flush by dr_ready, and a frame's last records held on dr_data and
+//                           in the spare register while the next frame goes on
+//   +test=flush +seed=7     stream stop and flush, rst_n when idle, 1,000-cycle pauses, and a stall
+//                           one record short of crowding a queue
 //   +test=edges +seed=8     frames of 1 to 3 rows, row and frame gaps, marker errors, frame numbers
 //                           over one-row frames and frames without records
-//   +test=apb +seed=9       register traffic mid-frame, VPHASE, ALPHA and K2 changed mid-frame, presetn
-//                           alone mid-traffic, which keeps the frame count
-//   +test=reset +seed=10    rst_n alone mid-traffic, also with a record waiting on dr_ready, transfers
-//                           right after release, rows before pix_sof and a one-row frame; the frame
-//                           count starts again at 0 after each cut
+//   +test=apb +seed=9       register traffic mid-frame, VPHASE, ALPHA and K2 changed mid-frame, stalls
+//                           one record short of crowding a queue and over it, writes to STATUS,
+//                           presetn alone mid-traffic, which keeps the frame count and THROTTLED
+//   +test=reset +seed=10    rst_n alone mid-traffic, also with a record waiting on dr_ready and after a
+//                           stall that crowds a queue, transfers right after release, rows before
+//                           pix_sof and a one-row frame; the frame count starts again at 0 and
+//                           THROTTLED reads 0 after each cut
 //   +test=fsw_last +seed=11 fsw_ready falling with the last word of a row
 //
-// A run stops at its first error unless +keep_going is given. Each run ends
-// with a CASE line for every kind of variance-floor test.
+// A run stops at its first error unless +keep_going is given, which prints
+// every error. Each run ends with a CASE line for every kind of
+// variance-floor test, and a THROTTLED line from a last read of ID and
+// STATUS.
+//
+// +records=N keeps the dense run sending dense frames until N dr records
+// have been sent, and it then ends with a DEFECTS line from a last read.
+// It lets DEFECTS pass 2^17, which the twelve runs never reach.
 
 module gtc_tb;
 
@@ -52,7 +66,9 @@
   localparam bit [11:0] DEFECTS_ADDRESS    = 12'h01C;
   localparam bit [11:0] ROWS_ADDRESS       = 12'h020;
 
-  localparam bit [31:0] ID_VALUE = 32'h4754_4320;
+  localparam bit [31:0] ID_VALUE = 32'h4754_4321;
+
+  localparam int THROTTLED_BIT = 17;
 
   // ==========================================================================
   // Run limits
@@ -60,6 +76,11 @@
 
   localparam longint WATCHDOG_CYCLES = 150000;
   localparam int     STALL_PATIENCE  = 5000;
+  localparam longint RECORD_CYCLES   = 8;
+
+  // +records=N adds RECORD_CYCLES to the watchdog for each record
+  int     records_wanted  = 0;
+  longint watchdog_cycles = WATCHDOG_CYCLES;
 
   // ==========================================================================
   // Clocks and resets
@@ -235,8 +256,8 @@
 
   always @(posedge clk) begin
     if (board.errors > 0 && !keep_going) finish_run();
-    if (board.cycle == WATCHDOG_CYCLES) begin
-      board.fail($sformatf("watchdog after %0d cycles:%s", WATCHDOG_CYCLES, board.pending_work()));
+    if (board.cycle == watchdog_cycles) begin
+      board.fail($sformatf("watchdog after %0d cycles:%s", watchdog_cycles, board.pending_work()));
       finish_run();
     end
   end
@@ -302,6 +323,12 @@
     if (value !== expected) board.fail($sformatf("register %h reads %h, expected %h", address, value, expected));
   endtask
 
+  task automatic id_expect(string where);
+    bit [31:0] value;
+    register_read(ID_ADDRESS, value);
+    if (value !== ID_VALUE) board.fail($sformatf("ID reads %h, expected %h %s", value, ID_VALUE, where));
+  endtask
+
   // Unmapped and read-only accesses: pslverr, reads give zero
   task automatic register_refused(bit write, bit [11:0] address);
     bit [31:0] value;
@@ -329,14 +356,34 @@
     register_expect(SHIFT_INIT_ADDRESS, {22'd0, settings.shift_init});
   endtask
 
+  // Bit 17 of a STATUS read against the scenes. While a stall may have
+  // crowded a queue the bit can read either value, but once it has read 1
+  // it must stay 1 until rst_n.
+  function automatic void judge_throttled(bit value, string where);
+    bit expected = board.throttle_expected;
+    if (board.throttle_open && !board.throttle_expected) expected = board.throttle_seen | value;
+    if (value !== expected) board.fail($sformatf("THROTTLED reads %0d, expected %0d %s", value, expected, where));
+    if (value) board.throttle_seen = 1'b1;
+  endfunction
+
+  task automatic status_expect(bit [31:0] fields, string where);
+    bit [31:0] value;
+    register_read(STATUS_ADDRESS, value);
+    judge_throttled(value[THROTTLED_BIT], where);
+    value[THROTTLED_BIT] = 1'b0;
+    if (value !== fields) board.fail($sformatf("STATUS reads %h without bit 17, expected %h %s", value, fields, where));
+  endtask
+
   // STATUS and the counters against the bench once the block is idle
   task automatic check_counters();
     bit [31:0] value;
     repeat (20) @(posedge pclk);
     register_read(STATUS_ADDRESS, value);
+    judge_throttled(value[THROTTLED_BIT], "once the block is idle");
+    value[THROTTLED_BIT] = 1'b0;
     if (value !== {15'd0, board.marker_error_expected, 6'd0, 10'(board.last_shift)}) begin
-      board.fail($sformatf("STATUS reads %h, expected shift %0d and marker error %0d", value, board.last_shift,
-                     board.marker_error_expected));
+      board.fail($sformatf("STATUS reads %h without bit 17, expected shift %0d and marker error %0d", value,
+                           board.last_shift, board.marker_error_expected));
     end
     register_expect(DEFECTS_ADDRESS, board.records_since_reset);
     register_expect(ROWS_ADDRESS, board.rows_since_reset);
@@ -424,7 +471,7 @@
 
     // status copies read zero while rst_n is asserted
     if (read_status) begin
-      register_expect(STATUS_ADDRESS, '0);
+      status_expect('0, "while rst_n is asserted");
       register_expect(DEFECTS_ADDRESS, '0);
       register_expect(ROWS_ADDRESS, '0);
     end
@@ -435,7 +482,9 @@
     // register access in the first pclk cycle after the release
     @(posedge pclk);
     u_apb.transfer(1'b0, ID_ADDRESS, '0, value, error);
-    if (error || value !== ID_VALUE) board.fail($sformatf("ID read right after rst_n gave %h, pslverr %b", value, error));
+    if (error) board.fail("ID read right after rst_n gave pslverr");
+    if (value !== ID_VALUE) board.fail($sformatf("ID reads %h, expected %h right after rst_n", value, ID_VALUE));
+    status_expect('0, "right after rst_n");
   endtask
 
   // STATUS in the middle of each row gives the shift of that row
@@ -452,6 +501,7 @@
         board.fail($sformatf("STATUS gives shift %0d in output row %0d, expected %0d",
                              $signed(value[9:0]), r, board.last_shift));
       end
+      judge_throttled(value[THROTTLED_BIT], $sformatf("in output row %0d", r));
     end
   endtask
 
@@ -459,7 +509,10 @@
   // Scenes and settings
   // ==========================================================================
 
+  texture_t template_texture;
+
   function automatic void load_template(texture_t texture);
+    template_texture = texture;
     for (int r = 0; r < STORE_ROWS; r++) begin
       for (int g = 0; g < SWATH; g++) begin
         board.set_template(r, g, template_mean(texture, r, g), template_variance(),
@@ -681,6 +734,97 @@
   endtask
 
   // ==========================================================================
+  // Record queue stalls
+  // ==========================================================================
+
+  // A lane queues one record for each run and one at the row end, and a
+  // queue is crowded at 6 records. A short stall holds back 5 records of
+  // lane 0, one short of crowding even if none leaves its queue. A long
+  // one holds back 13 and must stop the fetch inside the row, after the
+  // sixth record at the earliest.
+  localparam int SHORT_RUNS     = 4;
+  localparam int CROWD_RUNS     = 12;
+  localparam int FIRST_RUN      = 40;
+  localparam int RUN_SPACING    = 20;
+  localparam int STALL_CYCLES   = 700;
+  localparam int REFRESH_CYCLES = 16;
+
+  // dr carries at most one record a cycle. With every other channel ready,
+  // a row of more than this many records cannot pass without crowding.
+  localparam int FLOW_RECORDS = BAND + 64;
+
+  function automatic void restore_template_row();
+    for (int g = 0; g < SWATH; g++) begin
+      board.set_template(0, g, template_mean(template_texture, 0, g), template_variance(),
+                         template_median(template_texture, 0, g));
+    end
+  endfunction
+
+  // dr_ready is held low from before a frame of one output row until
+  // STALL_CYCLES after its fetch began, which covers the whole row at one
+  // column a cycle unless a crowded queue stops the fetch. The row holds
+  // one-pixel runs in lane 0 and none elsewhere, and the queues start
+  // empty, since ROWS shows every earlier row resolved. The interfaces
+  // are left quiet, so fsr_ready falls inside the row only when a queue
+  // crowds, and STATUS must show it one refresh later.
+  task automatic stall_scene(bit crowds);
+    row_t      rows[$];
+    bit [31:0] value;
+    int        waited  = 0;
+    int        runs    = crowds ? CROWD_RUNS : SHORT_RUNS;
+    int        stopped = 0;
+    longint    opened;
+
+    board.quiet_interfaces();
+    wait_idle();
+    check_counters();
+    if (!crowds && (board.throttle_open || board.throttle_expected)) begin
+      board.fail("the short stall scene starts with THROTTLED already set or open");
+    end
+
+    quiet_frame(rows, 2, 1'b1);
+    for (int k = 0; k < runs; k++) begin
+      foreach (rows[r]) rows[r][8*(FIRST_RUN + RUN_SPACING*k) +: 8] = 8'(QUIET_LEVEL + 90);
+    end
+    board.throttle_scene = 1'b1;
+    board.dr_mode        = READY_LOW;
+    void'(board.queue_frame(rows, current, frame_options()));
+    while (board.dr_rows.size() == 0 && waited < STALL_PATIENCE) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (board.dr_rows.size() == 0) board.fail($sformatf("the stall scene's row never started:%s", board.pending_work()));
+
+    // fetch stop inside the row
+    opened = board.cycle;
+    while (board.cycle < opened + STALL_CYCLES && stopped == 0) begin
+      @(posedge clk);
+      if (fsr_ready === 1'b0 && board.fetch_column > 0) stopped = board.fetch_column;
+    end
+    if (crowds) begin
+      if (stopped <= FIRST_RUN + RUN_SPACING * 5) begin
+        board.fail($sformatf("the crowding stall stopped the fetch at column %0d", stopped));
+      end
+      board.throttle_expected = 1'b1;
+      repeat (REFRESH_CYCLES) @(posedge pclk);
+      register_read(STATUS_ADDRESS, value);
+      judge_throttled(value[THROTTLED_BIT], "one refresh after a crowded queue stopped the fetch");
+    end else if (stopped != 0) begin
+      board.fail($sformatf("the short stall stopped the fetch at column %0d", stopped));
+    end
+    while (board.cycle < opened + STALL_CYCLES) @(posedge clk);
+    board.dr_mode = READY_ALWAYS;
+
+    wait_idle();
+    board.throttle_scene = 1'b0;
+    if (board.lane_records[0] != runs + 1) begin
+      board.fail($sformatf("the stall scene queued %0d records in lane 0, not %0d", board.lane_records[0], runs + 1));
+    end
+    restore_template_row();
+    check_counters();
+  endtask
+
+  // ==========================================================================
   // Runs
   // ==========================================================================
 
@@ -730,6 +874,7 @@
     check_counters();
 
     run_floor_scene();
+    stall_scene(1'b1);
   endtask
 
   task automatic run_stalls();
@@ -774,6 +919,7 @@
     if (board.late_record_frames == late) board.fail("no frame gave its first records after a clean row");
 
     run_floor_random();
+    stall_scene(1'b1);
   endtask
 
   task automatic run_fsw_hold();
@@ -800,6 +946,8 @@
     end
     wait_idle();
     check_counters();
+
+    stall_scene(1'b1);
   endtask
 
   task automatic run_align();
@@ -835,6 +983,8 @@
     void'(board.queue_frame(rows, current, frame_options()));
     wait_idle();
     check_counters();
+
+    stall_scene(1'b1);
   endtask
 
   task automatic run_window();
@@ -913,6 +1063,23 @@
       void'(board.queue_frame(rows, current, frame_options()));
     end
     wait_idle();
+
+    // more of the same frames for +records
+    for (int f = 2; board.records_since_reset < records_wanted; f++) begin
+      rows.delete();
+      for (int y = 0; y < 8; y++) rows.push_back(dense_row(image_row(TEXTURED, y, 0.0, 1), y + 3 * f));
+      void'(board.queue_frame(rows, current, frame_options()));
+      wait_idle();
+    end
+
+    // A row of a defect on every second pixel holds 1,024 records, and the
+    // pixel, fsr and fsw channels never wait, so a queue crowded whatever
+    // dr_ready did.
+    if (board.heaviest_row <= FLOW_RECORDS || board.pixel_gap_percent != 0 || board.fsr_gap_percent != 0 ||
+        board.fsw_mode != READY_ALWAYS) begin
+      board.fail($sformatf("the dense rows gave at most %0d records a row", board.heaviest_row));
+    end
+    board.throttle_expected = 1'b1;
     check_counters();
 
     // The merge waits at the end of a row whose last run reaches the swath
@@ -992,6 +1159,8 @@
     void'(board.queue_frame(rows, current, options));
     wait_idle();
     check_counters();
+
+    stall_scene(1'b0);
   endtask
 
   task automatic run_edges();
@@ -1086,7 +1255,7 @@
     $display("ID reads %h", value);
     if (value !== ID_VALUE) board.fail($sformatf("ID reads %h, expected %h", value, ID_VALUE));
     expect_settings(DEFAULT_SETTINGS);
-    register_expect(STATUS_ADDRESS, '0);
+    status_expect('0, "after reset");
     register_expect(DEFECTS_ADDRESS, '0);
     register_expect(ROWS_ADDRESS, '0);
 
@@ -1094,7 +1263,7 @@
     make_frame(rows, TEXTURED, 10, 0.4, 0.03, 2, 1'b1);
     void'(board.queue_frame(rows, current, frame_options()));
     wait_rows(2);
-    register_expect(ID_ADDRESS, ID_VALUE);
+    id_expect("in the middle of a frame");
     register_write(CTRL_ADDRESS, 32'hFFFF_FFFF);
     register_expect(CTRL_ADDRESS, 32'h0000_0007);
     register_write(K2_ADDRESS, 32'hFFFF_FF90);
@@ -1111,12 +1280,14 @@
     register_write(12'h00F, 32'h0000_0004);
     register_expect(12'h00D, 32'h0000_0004);
 
-    // read-only and unmapped addresses
+    // read-only and unmapped addresses, with bit 17 set in the write to STATUS
     register_refused(1'b1, ID_ADDRESS);
     register_refused(1'b1, STATUS_ADDRESS);
     register_refused(1'b1, DEFECTS_ADDRESS);
     register_refused(1'b1, ROWS_ADDRESS);
-    register_expect(ID_ADDRESS, ID_VALUE);
+    id_expect("after a write to it");
+    register_read(STATUS_ADDRESS, value);
+    judge_throttled(value[THROTTLED_BIT], "after a write of 1 to it");
     register_refused(1'b0, 12'h024);
     register_refused(1'b0, 12'h040);
     register_refused(1'b0, 12'h800);
@@ -1189,6 +1360,15 @@
     floor_expect("K2 change", KIND_LOADED_ZERO, '{BETWEEN, DEFECTS});
     load_template(TEXTURED);
 
+    // A stall one record short of crowding leaves THROTTLED at 0, and one
+    // that crowds sets it. A write of 0 to STATUS does not clear it.
+    stall_scene(1'b0);
+    stall_scene(1'b1);
+    register_access(1'b1, STATUS_ADDRESS, '0, value, error);
+    if (!error) board.fail("APB write of 0 to STATUS gave no pslverr");
+    register_read(STATUS_ADDRESS, value);
+    judge_throttled(value[THROTTLED_BIT], "after a write of 0 to it");
+
     // presetn alone in mid-traffic, with the defaults already in place
     apply_settings(DEFAULT_SETTINGS);
     started = board.rows_since_reset;
@@ -1207,7 +1387,9 @@
     if (error) board.fail("write right after presetn gave pslverr");
     register_expect(SHIFT_INIT_ADDRESS, 32'h0000_0010);
     current.shift_init = 10'h010;
-    register_expect(ID_ADDRESS, ID_VALUE);
+    id_expect("after presetn");
+    register_read(STATUS_ADDRESS, value);
+    judge_throttled(value[THROTTLED_BIT], "after presetn");
     expect_settings(current);
     make_frame(rows, TEXTURED, 3, 1.0, 0.0, 2, 1'b1);
     rows[0] = add_run(rows[0], 900, 4, 90);
@@ -1249,6 +1431,9 @@
     wait_idle();
     check_counters();
 
+    // THROTTLED is set before the next cut, which must clear it
+    stall_scene(1'b1);
+
     // cut while fsw_ready and dr_ready are held low
     board.fsw_mode    = READY_BURSTS;
     board.fsw_rate    = 20;
@@ -1308,17 +1493,21 @@
   // ==========================================================================
 
   initial begin
-    string test;
-    int    seed;
+    string     test;
+    int        seed;
+    bit [31:0] value;
 
     board      = new();
     finished   = 1'b0;
     keep_going = $test$plusargs("keep_going");
+    if (keep_going) board.print_limit = 1000;
     current    = DEFAULT_SETTINGS;
     test       = "workload";
     seed       = 1;
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("seed=%d", seed));
+    if ($value$plusargs("records=%d", records_wanted)) watchdog_cycles += RECORD_CYCLES * records_wanted;
+    if (records_wanted > 0 && test != "dense") board.fail("+records is for the dense run only");
     void'($urandom(seed));
     load_template(TEXTURED);
     power_on_reset();
@@ -1338,6 +1527,18 @@
       default:    board.fail($sformatf("unknown test %s", test));
     endcase
 
+    // ID and THROTTLED once more, with the run's own expectation
+    repeat (20) @(posedge pclk);
+    id_expect("at the end of the run");
+    register_read(STATUS_ADDRESS, value);
+    if (board.throttle_open && !board.throttle_expected) board.fail("THROTTLED is still open at the end of the run");
+    $display("THROTTLED expected %0d read %0d", board.throttle_expected, value[THROTTLED_BIT]);
+    judge_throttled(value[THROTTLED_BIT], "at the end of the run");
+    if (records_wanted > 0) begin
+      register_read(DEFECTS_ADDRESS, value);
+      $display("DEFECTS reads %0d (%h) after %0d dr records", value, value, board.records_since_reset);
+    end
+
     if (board.columns_checked == 0) board.fail("no template column was checked");
     $display("checked %0d fsw beats, %0d output rows, %0d dr records; round trip %0d to %0d cycles",
              board.columns_checked, board.rows_checked, board.records_checked, board.shortest_round_trip,
--- a/tb/gtc_tb_pkg.sv
+++ b/tb/gtc_tb_pkg.sv
@@ -291,6 +291,19 @@
     // variance-floor tallies by kind
     int floor_tally[KINDS][TALLIES];
 
+    // STATUS bit 17 (THROTTLED). expected is set once a scene has surely
+    // crowded a record queue, open while a dr_ready stall may have, and
+    // seen once the bit has read 1 since rst_n.
+    bit throttle_expected;
+    bit throttle_open;
+    bit throttle_seen;
+    bit throttle_scene;
+    int lane_records[LANES];
+    int heaviest_row;
+
+    // every error is printed in a run with +keep_going, up to this many
+    int print_limit;
+
     function new();
       cycle                 = 0;
       errors                = 0;
@@ -327,13 +340,20 @@
       foreach (worst_round_trip[lane]) worst_round_trip[lane] = 0;
       foreach (floor_tally[kind, tally]) floor_tally[kind][tally] = 0;
       foreach (store_decayed[row, column]) store_decayed[row][column] = 1'b0;
+      throttle_expected     = 1'b0;
+      throttle_open         = 1'b0;
+      throttle_seen         = 1'b0;
+      throttle_scene        = 1'b0;
+      heaviest_row          = 0;
+      print_limit           = 10;
+      foreach (lane_records[lane]) lane_records[lane] = 0;
       quiet_interfaces();
     endfunction
 
     function void fail(string message);
       errors++;
       if (errors == 1) first_error = message;
-      if (errors <= 10) $display("BENCH ERROR at cycle %0d: %s", cycle, message);
+      if (errors <= print_limit) $display("BENCH ERROR at cycle %0d: %s", cycle, message);
     endfunction
 
     function void quiet_interfaces();
@@ -602,10 +622,13 @@
         if (plan.changing && row_uses_later.exists(key) && row_uses_later[key]) begin
           find_runs(later_flags, later_peaks, fetch_row, plan.number, records);
           dr_close_row(records, later_kinds);
+          count_lane_records(later_flags);
         end else begin
           find_runs(row_flags, row_peaks, fetch_row, plan.number, records);
           dr_close_row(records, row_kinds);
+          count_lane_records(row_flags);
         end
+        if (records.size() > heaviest_row) heaviest_row = records.size();
         if (fetch_row == 0) frame_has_records = 1'b0;
         if (records.size() > 0 && !frame_has_records && fetch_row > 0) late_record_frames++;
         if (records.size() > 0) frame_has_records = 1'b1;
@@ -626,6 +649,18 @@
       end
     endfunction
 
+    // Records that each lane queues for a row: one for every run that does
+    // not start at band column 0, and the row-end record, which carries a
+    // run from column 0.
+    function void count_lane_records(bit [SWATH-1:0] flags);
+      for (int lane = 0; lane < LANES; lane++) begin
+        lane_records[lane] = 1;
+        for (int c = 1; c < BAND; c++) begin
+          if (flags[BAND*lane + c] && !flags[BAND*lane + c - 1]) lane_records[lane]++;
+        end
+      end
+    endfunction
+
     function int outstanding_writebacks();
       int count = 0;
       foreach (in_flight[i]) if (!in_flight[i].lost) count++;
@@ -857,6 +892,9 @@
       records_since_reset   = 0;
       last_shift            = 0;
       marker_error_expected = 1'b0;
+      throttle_expected     = 1'b0;
+      throttle_open         = 1'b0;
+      throttle_seen         = 1'b0;
     endfunction
 
     // ========================================================================
