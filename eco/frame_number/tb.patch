--- a/tb/gtc_tb_pkg.sv
+++ b/tb/gtc_tb_pkg.sv
@@ -53,6 +53,7 @@
     int        id;
     int        rows;
     int        first;
+    int        number;
     settings_t settings;
     bit        changing;
     int        later_first;
@@ -97,7 +98,7 @@
   endfunction
 
   function automatic string describe(bit [63:0] record);
-    return $sformatf("(row %0d, start %0d, len %0d, peak %0d, join %0d, low %h)",
+    return $sformatf("(row %0d, start %0d, len %0d, peak %0d, join %0d, frame %0d)",
                      record[63:48], record[47:37], record[36:25], record[24:17], record[16],
                      record[15:0]);
   endfunction
@@ -145,6 +146,7 @@
     row_t   planned_x[$];
     int     planned_shift[$];
     int     planned_fit[$];
+    int     frames_since_reset;
 
     // fetch and writeback
     int             fetch_row;
@@ -180,6 +182,11 @@
     int last_shift;
     bit marker_error_expected;
 
+    // frames whose records start after a clean first row, and frames with none
+    bit frame_has_records;
+    int late_record_frames;
+    int silent_frames;
+
     function new();
       cycle                 = 0;
       errors                = 0;
@@ -191,6 +198,7 @@
       source_abort          = 1'b0;
       source_busy           = 1'b0;
       next_frame_id         = 0;
+      frames_since_reset    = 0;
       fetch_row             = 0;
       fetch_column          = 0;
       restart_seen          = 1'b0;
@@ -207,6 +215,9 @@
       records_since_reset   = 0;
       last_shift            = 0;
       marker_error_expected = 1'b0;
+      frame_has_records     = 1'b0;
+      late_record_frames    = 0;
+      silent_frames         = 0;
       foreach (worst_round_trip[lane]) worst_round_trip[lane] = 0;
       quiet_interfaces();
     endfunction
@@ -267,7 +278,8 @@
       return longint'(frame_id) * 65536 + longint'(row);
     endfunction
 
-    // Queues the rows for the pixel source and plans the frame's output rows
+    // Queues the rows for the pixel source and plans the frame's output rows.
+    // Only a frame with an output row takes a frame number.
     function int queue_frame(row_t rows[$], settings_t settings, frame_t options);
       frame_t frame = options;
       frame.id        = next_frame_id++;
@@ -288,6 +300,7 @@
         plan.id          = frame.id;
         plan.rows        = rows.size() - 1;
         plan.first       = planned_x.size();
+        plan.number      = frames_since_reset++;
         plan.settings    = settings;
         plan.changing    = 1'b0;
         plan.later_first = 0;
@@ -422,11 +435,14 @@
           fail($sformatf("frame %0d output row %0d matches its old and its new settings alike", plan.id, fetch_row));
         end
         if (plan.changing && row_uses_later.exists(key) && row_uses_later[key]) begin
-          find_runs(later_flags, later_peaks, fetch_row, records);
+          find_runs(later_flags, later_peaks, fetch_row, plan.number, records);
         end else begin
-          find_runs(row_flags, row_peaks, fetch_row, records);
+          find_runs(row_flags, row_peaks, fetch_row, plan.number, records);
         end
         dr_close_row(records);
+        if (fetch_row == 0) frame_has_records = 1'b0;
+        if (records.size() > 0 && !frame_has_records && fetch_row > 0) late_record_frames++;
+        if (records.size() > 0) frame_has_records = 1'b1;
         rows_since_reset++;
         rows_checked++;
         row_edges++;
@@ -436,6 +452,7 @@
           if (plan.changing && !first_later_row.exists(plan.id)) begin
             fail($sformatf("the settings written at cycle %0d never reached frame %0d", change_cycle, plan.id));
           end
+          if (!frame_has_records) silent_frames++;
           void'(plans.pop_front());
           fetch_row = 0;
           frame_ends++;
@@ -618,6 +635,7 @@
       dr_pending.delete();
       source_queue.delete();
       source_abort          = 1'b1;
+      frames_since_reset    = 0;
       rows_since_reset      = 0;
       records_since_reset   = 0;
       last_shift            = 0;
--- a/tb/gtc_tb.sv
+++ b/tb/gtc_tb.sv
@@ -5,19 +5,23 @@
 // Runs (+period_ns is appended by the caller):
 //   +test=workload          back-to-back frames, sparse defects, drifting alignment; then every
 //                           window position with new settings, and stalls over dense rows
-//   +test=stalls +seed=1    random gaps and stalls on every channel, random settings
+//   +test=stalls +seed=1    random gaps and stalls on every channel, random settings, then frames of
+//                           one row and frames that start clean under the same stalls
 //   +test=stalls +seed=2    the same with other values
 //   +test=fsw_hold +seed=3  fsw_ready low for 1 to 100 cycles, and over a frame boundary
 //   +test=align +seed=4     offset step, constant offset, then gaps at row boundaries
 //   +test=window +seed=5    shifts to both window ends, featureless reference, clamping
-//   +test=dense +seed=6     dense defects and runs over every band edge, dr_ready stalls, and the
-//                           merge held at a row flush by dr_ready
+//   +test=dense +seed=6     dense defects and runs over every band edge, dr_ready stalls, the
+//                           merge held at a row flush by dr_ready, and a frame's last records held
+//                           on dr_data and in the spare register while the next frame goes on
 //   +test=flush +seed=7     stream stop and flush, rst_n when idle, 1,000-cycle pauses
-//   +test=edges +seed=8     frames of 1 to 3 rows, row and frame gaps, marker errors
+//   +test=edges +seed=8     frames of 1 to 3 rows, row and frame gaps, marker errors, frame numbers
+//                           over one-row frames and frames without records
 //   +test=apb +seed=9       register traffic mid-frame, VPHASE and ALPHA changed mid-frame, presetn
-//                           alone mid-traffic
+//                           alone mid-traffic, which keeps the frame count
 //   +test=reset +seed=10    rst_n alone mid-traffic, also with a record waiting on dr_ready, transfers
-//                           right after release, rows before pix_sof
+//                           right after release, rows before pix_sof and a one-row frame; the frame
+//                           count starts again at 0 after each cut
 //   +test=fsw_last +seed=11 fsw_ready falling with the last word of a row
 //
 // A run stops at its first error unless +keep_going is given.
@@ -542,6 +546,7 @@
 
   task automatic run_stalls();
     row_t rows[$];
+    int   late;
     board.pixel_gap_percent = 20;
     board.row_gap_longest   = 60;
     board.fsr_gap_percent   = 25;
@@ -559,6 +564,26 @@
       wait_idle();
     end
     check_counters();
+
+    // one-row frames around a frame whose first rows are clean
+    load_template(TEXTURED);
+    apply_settings(settings_with(1'b0, 0));
+    late = board.late_record_frames;
+    make_frame(rows, TEXTURED, 1, 0.0, 0.0, 2, 1'b1);
+    void'(board.queue_frame(rows, current, frame_options()));
+    make_frame(rows, TEXTURED, 5, 0.0, 0.0, 2, 1'b0);
+    rows[2] = add_run(rows[2], 450, 80, 90);
+    rows[3] = dense_row(rows[3], 6);
+    void'(board.queue_frame(rows, current, frame_options()));
+    make_frame(rows, TEXTURED, 1, 0.0, 0.0, 2, 1'b0);
+    rows[0] = dense_row(rows[0], 1);
+    void'(board.queue_frame(rows, current, frame_options()));
+    make_frame(rows, TEXTURED, 3, 0.0, 0.0, 2, 1'b1);
+    rows[0] = add_run(rows[0], 1600, 3, 90);
+    void'(board.queue_frame(rows, current, frame_options()));
+    wait_idle();
+    check_counters();
+    if (board.late_record_frames == late) board.fail("no frame gave its first records after a clean row");
   endtask
 
   task automatic run_fsw_hold();
@@ -680,9 +705,12 @@
   endtask
 
   task automatic run_dense();
-    row_t rows[$];
-    row_t image;
-    int   started;
+    row_t      rows[$];
+    row_t      next[$];
+    row_t      image;
+    int        started;
+    int        waiting;
+    bit [31:0] value;
     apply_settings(settings_with(1'b0, 0));
     board.dr_mode    = READY_BURSTS;
     board.dr_rate    = 40;
@@ -718,6 +746,34 @@
     board.dr_mode = READY_ALWAYS;
     wait_idle();
     check_counters();
+
+    // The last two records of a frame wait on dr_data and in the spare
+    // register while the merge resolves the clean first row of the next
+    // frame. ROWS shows that row resolved before dr_ready rises.
+    rows.delete();
+    rows.push_back(image_row(TEXTURED, 0, 0.0, 1));
+    rows.push_back(add_run(add_run(image_row(TEXTURED, 1, 0.0, 1), 300, 7, 90), 1300, 9, -90));
+    rows.push_back(image_row(TEXTURED, 2, 0.0, 1));
+    next.delete();
+    next.push_back(image_row(TEXTURED, 0, 0.0, 1));
+    next.push_back(add_run(image_row(TEXTURED, 1, 0.0, 1), 1900, 3, 90));
+    next.push_back(image_row(TEXTURED, 2, 0.0, 1));
+    started       = board.rows_since_reset;
+    board.dr_mode = READY_LOW;
+    void'(board.queue_frame(rows, current, frame_options()));
+    void'(board.queue_frame(next, current, frame_options()));
+    wait_rows(started + 4);
+    repeat (60) @(posedge clk);
+    repeat (20) @(posedge pclk);
+    register_read(ROWS_ADDRESS, value);
+    waiting = board.dr_rows.size() > 0 ? board.dr_rows[0].remaining : 0;
+    if (value != started + 3 || dr_valid !== 1'b1 || waiting != 2) begin
+      board.fail($sformatf("frame end scene: ROWS %0d, dr_valid %b, %0d records of the first frame waiting",
+                           value, dr_valid, waiting));
+    end
+    board.dr_mode = READY_ALWAYS;
+    wait_idle();
+    check_counters();
   endtask
 
   task automatic run_flush();
@@ -751,6 +807,8 @@
   task automatic run_edges();
     row_t   rows[$];
     frame_t options;
+    int     late;
+    int     silent;
     int     sizes[8] = '{1, 2, 3, 1, 1, 2, 3, 2};
     int     marker_rows[5]    = '{0, 2, 1, 1, -1};
     int     marker_columns[5] = '{0, 0, 200, 300, 0};
@@ -792,6 +850,35 @@
     void'(board.queue_frame(rows, current, frame_options()));
     wait_idle();
     check_counters();
+
+    // Frames that give no output row take no number, and frames that give
+    // no record still take one. The one-row frames carry defects.
+    load_template(TEXTURED);
+    apply_settings(settings_with(1'b0, 0));
+    late   = board.late_record_frames;
+    silent = board.silent_frames;
+    make_frame(rows, TEXTURED, 1, 0.0, 0.0, 2, 1'b0);
+    rows[0] = add_run(rows[0], 700, 6, 90);
+    void'(board.queue_frame(rows, current, frame_options()));
+    make_frame(rows, TEXTURED, 5, 0.0, 0.0, 2, 1'b0);
+    rows[3] = add_run(rows[3], 1500, 3, 90);
+    void'(board.queue_frame(rows, current, frame_options()));
+    make_frame(rows, TEXTURED, 3, 0.0, 0.0, 2, 1'b0);
+    void'(board.queue_frame(rows, current, frame_options()));
+    make_frame(rows, TEXTURED, 1, 0.0, 0.0, 2, 1'b0);
+    rows[0] = dense_row(rows[0], 1);
+    void'(board.queue_frame(rows, current, frame_options()));
+    make_frame(rows, TEXTURED, 1, 0.0, 0.0, 2, 1'b0);
+    rows[0] = dense_row(rows[0], 4);
+    void'(board.queue_frame(rows, current, frame_options()));
+    make_frame(rows, TEXTURED, 2, 0.0, 0.0, 2, 1'b0);
+    rows[0] = add_run(rows[0], 20, 2, 90);
+    void'(board.queue_frame(rows, current, frame_options()));
+    wait_idle();
+    check_counters();
+    if (board.late_record_frames == late || board.silent_frames == silent) begin
+      board.fail("the frame-number scene gave no frame with clean first rows, or none without records");
+    end
   endtask
 
   task automatic run_apb();
@@ -904,6 +991,7 @@
     register_expect(ID_ADDRESS, ID_VALUE);
     expect_settings(current);
     make_frame(rows, TEXTURED, 3, 1.0, 0.0, 2, 1'b1);
+    rows[0] = add_run(rows[0], 900, 4, 90);
     void'(board.queue_frame(rows, current, frame_options()));
     wait_idle();
     check_counters();
@@ -912,6 +1000,8 @@
   task automatic run_reset();
     row_t   rows[$];
     row_t   next[$];
+    row_t   single[$];
+    int     started;
     frame_t options = frame_options();
 
     board.dr_mode  = READY_RANDOM;
@@ -919,7 +1009,12 @@
     board.fsw_mode = READY_RANDOM;
     board.fsw_rate = 10;
 
-    // cut in the middle of a row, with a marker error to be cleared
+    // Cut in the middle of a row of frame 1, with a marker error to be
+    // cleared. Each frame after a cut has a record in row 0, which must
+    // carry frame 0 again.
+    make_frame(rows, TEXTURED, 2, 0.3, 0.02, 2, 1'b1);
+    rows[0] = add_run(rows[0], 640, 3, 90);
+    void'(board.queue_frame(rows, current, frame_options()));
     options.marker_row    = 1;
     options.marker_column = 77;
     options.marker_kind   = SOL_MISPLACED;
@@ -927,9 +1022,10 @@
     void'(board.queue_frame(rows, current, options));
     make_frame(rows, TEXTURED, 6, 0.3, 0.02, 2, 1'b1);
     void'(board.queue_frame(rows, current, frame_options()));
-    wait_rows(3);
+    wait_rows(4);
     while (board.fetch_column < 200) @(posedge clk);
     make_frame(next, TEXTURED, 5, 0.5, 0.02, 2, 1'b1);
+    next[0] = add_run(next[0], 1000, 4, 90);
     core_reset(7, next, 1'b0, 0);
     wait_idle();
     check_counters();
@@ -942,23 +1038,30 @@
     board.dr_rate     = 20;
     board.dr_longest  = 100;
     make_frame(rows, TEXTURED, 8, 0.3, 0.02, 2, 1'b1);
+    started = board.rows_since_reset;
     void'(board.queue_frame(rows, current, frame_options()));
-    wait_rows(2);
+    wait_rows(started + 2);
     while (fsw_ready || board.outstanding_writebacks() < 4) @(posedge clk);
     make_frame(next, TEXTURED, 4, 0.1, 0.02, 2, 1'b1);
+    next[0] = add_run(next[0], 1400, 2, 90);
     core_reset(12, next, 1'b1, 2);
     wait_idle();
     check_counters();
 
-    // cut while a record waits, with dr_ready held low through the reset
+    // Cut while a record waits, with dr_ready held low through the reset.
+    // A one-row frame waits through the reset ahead of the next frame.
     board.quiet_interfaces();
     make_frame(rows, TEXTURED, 6, 0.3, 0.02, 2, 1'b1);
     rows[1] = dense_row(rows[1], 5);
     void'(board.queue_frame(rows, current, frame_options()));
     board.dr_mode = READY_LOW;
     while (!dr_valid) @(posedge clk);
+    make_frame(single, TEXTURED, 1, 0.2, 0.02, 2, 1'b0);
+    single[0] = dense_row(single[0], 1);
     make_frame(next, TEXTURED, 3, 0.2, 0.02, 2, 1'b1);
-    core_reset(5, next, 1'b0, 0);
+    next[0] = add_run(next[0], 260, 5, 90);
+    core_reset(5, single, 1'b0, 0);
+    void'(board.queue_frame(next, current, frame_options()));
     board.dr_mode = READY_ALWAYS;
     wait_idle();
     check_counters();
@@ -1025,16 +1128,15 @@
     foreach (board.worst_round_trip[lane]) begin
       $display("FIGURE round_trip_cycles_lane%0d %0d", lane, board.worst_round_trip[lane]);
     end
+    $display("FIGURE round_trip_cycles %0d", board.worst_lane_round_trip());
 
-    // The workload's worst lane is taken over its measured frames alone
+    // workload figures over its measured frames alone
     if (test == "workload") begin
-      $display("FIGURE round_trip_cycles %0d", measured_round_trip);
+      $display("FIGURE round_trip_cycles_measured %0d", measured_round_trip);
       $display("FIGURE measured_end_ns %0d", longint'(measured_end_ns));
       $display("FIGURE pixels_per_cycle %.4f",
                4.0 * real'(u_source.measured_words) /
                real'(u_source.last_measured - u_source.first_measured + 1));
-    end else begin
-      $display("FIGURE round_trip_cycles %0d", board.worst_lane_round_trip());
     end
     finish_run();
   end
--- /dev/null
+++ b/tb/gtc_frame_wrap_tb.sv
@@ -0,0 +1,359 @@
+// ===========================================================================
+// gtc_frame_wrap_tb.sv  Frame number wrap at the defect-run merge
+// ===========================================================================
+
+module gtc_frame_wrap_tb;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  import gtc_pkg::*;
+
+  // ==========================================================================
+  // Frames and limits
+  // ==========================================================================
+
+  localparam int     LANES           = 4;
+  localparam int     NUMBERS         = 65536;
+  localparam int     WRAP_FRAMES     = NUMBERS + 6;
+  localparam int     BUSY_FIRST      = NUMBERS - 6;
+  localparam int     SILENT_FRAME    = NUMBERS - 3;
+  localparam int     RESET_FRAMES    = 3;
+  localparam longint WATCHDOG_CYCLES = 2000000;
+  localparam int     STALL_PATIENCE  = 2000;
+
+  // ==========================================================================
+  // Design
+  // ==========================================================================
+
+  logic                  clk;
+  logic                  rst_n;
+  logic [4*REC_BITS-1:0] fte_data;
+  logic [3:0]            fte_valid;
+  logic                  hold;
+  logic [63:0]           dr_data;
+  logic                  dr_valid;
+  logic                  dr_ready;
+  logic                  merge_full;
+  logic [31:0]           defect_count;
+  logic [31:0]           row_count;
+
+  initial begin
+    clk = 1'b0;
+    forever #5.0 clk = ~clk;
+  end
+
+  gtc_defect_merge dut (
+    .clk          (clk),
+    .rst_n        (rst_n),
+    .scan_en      (1'b0),
+    .fte_data     (fte_data),
+    .fte_valid    (fte_valid),
+    .hold         (hold),
+    .dr_data      (dr_data),
+    .dr_valid     (dr_valid),
+    .dr_ready     (dr_ready),
+    .merge_full   (merge_full),
+    .defect_count (defect_count),
+    .row_count    (row_count)
+  );
+
+  // ==========================================================================
+  // Scoreboard
+  // ==========================================================================
+
+  typedef struct {
+    int serial;
+    int frame;
+    int remaining;
+  } row_entry_t;
+
+  bit [REC_BITS-1:0] lane_queue [LANES][$];
+  int                lane_frame [LANES][$];
+  int                lane_done  [LANES];
+  row_entry_t        rows_expected[$];
+  bit                expected[bit [95:0]];
+  int                row_serial;
+  int                frames_sent;
+  int                rows_sent;
+  int                records_checked;
+  int                records_since_reset;
+  bit [3:0]          wrap_seen;
+  bit                wrap_stall;
+  bit                wrap_waited;
+  longint            cycle;
+  longint            progress;
+  int                errors;
+  string             first_error;
+
+  function automatic void fail(string message);
+    errors++;
+    if (errors == 1) first_error = message;
+    if (errors <= 10) $display("BENCH ERROR at cycle %0d: %s", cycle, message);
+  endfunction
+
+  function automatic string describe(bit [63:0] record);
+    return $sformatf("(row %0d, start %0d, len %0d, peak %0d, join %0d, frame %0d)",
+                     record[63:48], record[47:37], record[36:25], record[24:17], record[16],
+                     record[15:0]);
+  endfunction
+
+  function automatic bit [REC_BITS-1:0] lane_record(bit row_end, bit first, bit last, bit frame_first,
+                                                    int start, int length, int peak);
+    bit [REC_BITS-1:0] value = '0;
+    value[REC_ROW_END]         = row_end;
+    value[REC_FIRST]           = first;
+    value[REC_LAST]            = last;
+    value[REC_FRAME_FIRST]     = frame_first;
+    value[REC_START_LSB +: 9]  = 9'(start);
+    value[REC_LEN_LSB +: 10]   = 10'(length);
+    value[REC_PEAK_LSB +: 8]   = 8'(peak);
+    return value;
+  endfunction
+
+  function automatic void push_record(int lane, int frame, bit [REC_BITS-1:0] value);
+    lane_queue[lane].push_back(value);
+    lane_frame[lane].push_back(frame);
+  endfunction
+
+  function automatic void expect_record(int frame, int row, int start, int length, int peak, bit crossing);
+    bit [63:0] record = gtc_model_pkg::make_record(row, start, length, peak, crossing, frame);
+    expected[{32'(rows_expected[$].serial), record}] = 1'b1;
+    rows_expected[$].remaining++;
+  endfunction
+
+  // One frame of output rows as the lanes send them. A busy frame adds a
+  // run joined across the lane 1 and lane 2 edge and one held to the swath
+  // end, and a silent frame sends row ends alone.
+  function automatic void queue_frame(int frame, int rows, bit busy, bit silent);
+    int lane   = frame % LANES;
+    int start  = 16 + (frame * 37) % 400;
+    int length = 1 + frame % 7;
+    int peak   = 1 + frame % 200;
+    for (int row = 0; row < rows; row++) begin
+      bit         first_row = row == 0;
+      row_entry_t entry;
+      entry.serial    = row_serial++;
+      entry.frame     = frame;
+      entry.remaining = 0;
+      rows_expected.push_back(entry);
+
+      // run inside a band
+      if (!silent) begin
+        push_record(lane, frame, lane_record(1'b0, 1'b0, 1'b0, first_row, start, length, peak));
+        expect_record(frame, row, BAND * lane + start, length, peak, 1'b0);
+      end
+
+      // runs at band edges
+      if (busy) begin
+        push_record(1, frame, lane_record(1'b0, 1'b0, 1'b1, first_row, 500, 12, 40));
+        push_record(3, frame, lane_record(1'b0, 1'b0, 1'b1, first_row, 505, 7, 33));
+        expect_record(frame, row, BAND + 500, 15, 60, 1'b1);
+        expect_record(frame, row, 3 * BAND + 505, 7, 33, 1'b0);
+      end
+
+      // row ends
+      for (int end_lane = 0; end_lane < LANES; end_lane++) begin
+        if (busy && end_lane == 2) begin
+          push_record(end_lane, frame, lane_record(1'b1, 1'b1, 1'b0, first_row, 0, 3, 60));
+        end else begin
+          push_record(end_lane, frame, lane_record(1'b1, 1'b0, 1'b0, first_row, 0, 0, 0));
+        end
+      end
+      rows_sent++;
+    end
+    frames_sent++;
+  endfunction
+
+  function automatic void received(bit [63:0] record);
+    bit [95:0] key;
+    progress++;
+    records_since_reset++;
+    while (rows_expected.size() > 0 && rows_expected[0].remaining == 0) void'(rows_expected.pop_front());
+    if (rows_expected.size() == 0) begin
+      fail($sformatf("dr record %s with no row expected", describe(record)));
+      return;
+    end
+    key = {32'(rows_expected[0].serial), record};
+    if (!expected.exists(key)) begin
+      fail($sformatf("dr record %s not expected; frame %0d (number %0d) still expects %0d records",
+                     describe(record), rows_expected[0].frame, rows_expected[0].frame % NUMBERS,
+                     rows_expected[0].remaining));
+      return;
+    end
+    expected.delete(key);
+    rows_expected[0].remaining--;
+    records_checked++;
+    if (rows_expected[0].frame >= NUMBERS - 2 && rows_expected[0].frame < NUMBERS + 2) begin
+      wrap_seen[rows_expected[0].frame - (NUMBERS - 2)] = 1'b1;
+    end
+  endfunction
+
+  function automatic bit idle();
+    int queued = 0;
+    foreach (lane_queue[lane]) queued += lane_queue[lane].size();
+    while (rows_expected.size() > 0 && rows_expected[0].remaining == 0) void'(rows_expected.pop_front());
+    return queued == 0 && rows_expected.size() == 0 && !dr_valid;
+  endfunction
+
+  function automatic void cut_all();
+    foreach (lane_queue[lane]) begin
+      lane_queue[lane].delete();
+      lane_frame[lane].delete();
+      lane_done[lane] = -1;
+    end
+    rows_expected.delete();
+    expected.delete();
+    frames_sent         = 0;
+    rows_sent           = 0;
+    records_since_reset = 0;
+  endfunction
+
+  // ==========================================================================
+  // Lanes and record sink
+  // ==========================================================================
+
+  // dr_ready stalls are long and frequent around the wrap, and the first
+  // record of frame 65535 waits until frame 65536 has reached the merge
+  bit busy_stalls;
+  int low_left;
+
+  function automatic int delivered_frame();
+    int frame = lane_done[0];
+    foreach (lane_done[lane]) if (lane_done[lane] < frame) frame = lane_done[lane];
+    return frame;
+  endfunction
+
+  always @(negedge clk) begin
+    cycle++;
+    hold = $urandom_range(99) < 10;
+    for (int lane = 0; lane < LANES; lane++) begin
+      fte_valid[3-lane] = rst_n && lane_queue[lane].size() > 0;
+      fte_data[(3-lane)*REC_BITS +: REC_BITS] = fte_valid[3-lane] ? lane_queue[lane][0] : '0;
+    end
+    if (low_left > 0) low_left--;
+    else if ($urandom_range(999) < (busy_stalls ? 150 : 20)) low_left = 1 + int'($urandom_range(busy_stalls ? 40 : 10));
+    if (!wrap_stall && dr_valid && dr_data[15:0] == 16'hFFFF) begin
+      wrap_stall = 1'b1;
+      low_left   = 100;
+    end
+    dr_ready = low_left == 0;
+  end
+
+  always @(posedge clk) begin
+    if (rst_n) begin
+      if (!hold) begin
+        for (int lane = 0; lane < LANES; lane++) begin
+          if (fte_valid[3-lane]) begin
+            void'(lane_queue[lane].pop_front());
+            lane_done[lane] = lane_frame[lane].pop_front();
+            progress++;
+          end
+        end
+      end
+      if (dr_valid && !dr_ready && dr_data[15:0] == 16'hFFFF && delivered_frame() > NUMBERS) wrap_waited = 1'b1;
+      if (dr_valid && dr_ready) received(dr_data);
+    end
+    if (cycle == WATCHDOG_CYCLES) begin
+      fail($sformatf("watchdog after %0d cycles", WATCHDOG_CYCLES));
+      finish_run();
+    end
+  end
+
+  // ==========================================================================
+  // Run
+  // ==========================================================================
+
+  function automatic void finish_run();
+    if (errors == 0) $display("BENCH PASS");
+    else $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
+    $finish;
+  endfunction
+
+  // The lanes send every record of a row they have started, so a new frame
+  // starts only while no merge queue is crowded, as the fetch would stop.
+  task automatic fill(int last_frame);
+    while (frames_sent < last_frame) begin
+      int frame = frames_sent;
+      int rows  = frame >= BUSY_FIRST ? 2 : 1;
+      while (merge_full || lane_queue[0].size() > 2) @(negedge clk);
+      busy_stalls = frame >= BUSY_FIRST;
+      queue_frame(frame, rows, frame >= BUSY_FIRST && frame != SILENT_FRAME, frame == SILENT_FRAME);
+    end
+  endtask
+
+  task automatic wait_idle();
+    longint seen   = progress;
+    int     waited = 0;
+    while (!idle() && waited < STALL_PATIENCE) begin
+      @(posedge clk);
+      waited = progress == seen ? waited + 1 : 0;
+      seen   = progress;
+    end
+    if (!idle()) fail($sformatf("no progress for %0d cycles with %0d rows outstanding", STALL_PATIENCE,
+                                rows_expected.size()));
+    repeat (10) @(posedge clk);
+  endtask
+
+  task automatic check_counters();
+    if (row_count !== 32'(rows_sent)) fail($sformatf("row_count %0d, expected %0d", row_count, rows_sent));
+    if (defect_count !== 32'(records_since_reset)) begin
+      fail($sformatf("defect_count %0d, expected %0d", defect_count, records_since_reset));
+    end
+  endtask
+
+  initial begin
+    int seed;
+    seed = 1;
+    void'($value$plusargs("seed=%d", seed));
+    void'($urandom(seed));
+    errors              = 0;
+    first_error         = "";
+    cycle               = 0;
+    progress            = 0;
+    row_serial          = 0;
+    records_checked     = 0;
+    wrap_seen           = '0;
+    wrap_stall          = 1'b0;
+    wrap_waited         = 1'b0;
+    busy_stalls         = 1'b0;
+    low_left            = 0;
+    hold                = 1'b0;
+    dr_ready            = 1'b1;
+    fte_valid           = '0;
+    fte_data            = '0;
+    cut_all();
+
+    // reset
+    rst_n = 1'b0;
+    repeat (4) @(posedge clk);
+    @(negedge clk);
+    rst_n = 1'b1;
+
+    // across the wrap, then cut with frames in flight
+    fill(WRAP_FRAMES);
+    wait_idle();
+    check_counters();
+    if (wrap_seen !== 4'b1111) fail($sformatf("records of frames 65534 to 65537 seen: %b", wrap_seen));
+    if (!wrap_waited) fail("no record of frame 65535 waited at dr_data once frame 65536 had reached the merge");
+    $display("%0d frames across the wrap, %0d dr records checked", frames_sent, records_checked);
+    fill(WRAP_FRAMES + 8);
+    repeat (20) @(posedge clk);
+    #2.0;
+    rst_n = 1'b0;
+    cut_all();
+    repeat (3) @(posedge clk);
+    @(negedge clk);
+    rst_n = 1'b1;
+
+    // count from 0 again
+    busy_stalls = 1'b1;
+    for (int frame = 0; frame < RESET_FRAMES; frame++) queue_frame(frame, 2, 1'b1, 1'b0);
+    wait_idle();
+    check_counters();
+
+    $display("checked %0d dr records, %0d of them after rst_n", records_checked, records_since_reset);
+    finish_run();
+  end
+
+endmodule
