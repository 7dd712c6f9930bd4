--- a/tb/gtc_tb_pkg.sv
+++ b/tb/gtc_tb_pkg.sv
@@ -60,25 +60,63 @@
     settings_t later;
   } plan_t;
 
+  // Pixel tests by template variance and K2. Release 1.1 differs from
+  // 1.2 only in the first four kinds, where V lies below the floor.
+  typedef enum bit [3:0] {
+    KIND_DECAYED,
+    KIND_LOADED_ZERO,
+    KIND_LOW,
+    KIND_V15,
+    KIND_V16,
+    KIND_V17,
+    KIND_K2_ZERO,
+    KIND_LARGEST,
+    KIND_OTHER
+  } floor_kind_t;
+
+  localparam int KINDS = 9;
+
+  // what a pixel test showed
+  localparam int TESTS        = 0;
+  localparam int BETWEEN      = 1;
+  localparam int DEFECTS      = 2;
+  localparam int EDGE_PASS    = 3;
+  localparam int EDGE_DEFECT  = 4;
+  localparam int RECORDS      = 5;
+  localparam int MISSES       = 6;
+  localparam int TALLIES      = 7;
+
+  typedef struct packed {
+    floor_kind_t kind;
+    bit          between;
+    bit          defect;
+    bit          edge_pass;
+    bit          edge_defect;
+  } floor_test_t;
+
   typedef struct {
-    longint     cycle;
-    longint     low_cycles;
-    int         frame_id;
-    int         row;
-    int         column;
-    int         shift;
-    bit         lost;
-    bit         checked;
-    bit [127:0] expected;
-    bit         changing;
-    bit [127:0] later_expected;
+    longint                   cycle;
+    longint                   low_cycles;
+    int                       frame_id;
+    int                       row;
+    int                       column;
+    int                       shift;
+    bit                       lost;
+    bit                       checked;
+    bit [127:0]               expected;
+    bit                       changing;
+    bit [127:0]               later_expected;
+    floor_test_t [LANES-1:0]  tests;
+    floor_test_t [LANES-1:0]  later_tests;
   } flight_t;
 
   typedef struct {
-    longint serial;
-    int     row;
-    bit     complete;
-    int     remaining;
+    longint           serial;
+    int               row;
+    bit [15:0]        number;
+    bit               complete;
+    int               remaining;
+    bit [4*SWATH-1:0] kinds;
   } expected_row_t;
 
   function automatic frame_t frame_options();
@@ -97,6 +135,65 @@
     return options;
   endfunction
 
+  function automatic string kind_name(int kind);
+    case (kind)
+      KIND_DECAYED:     return "decayed";
+      KIND_LOADED_ZERO: return "loaded_zero";
+      KIND_LOW:         return "low";
+      KIND_V15:         return "v15";
+      KIND_V16:         return "v16";
+      KIND_V17:         return "v17";
+      KIND_K2_ZERO:     return "k2_zero";
+      KIND_LARGEST:     return "largest";
+      default:          return "other";
+    endcase
+  endfunction
+
+  function automatic string tally_name(int tally);
+    case (tally)
+      TESTS:       return "tests";
+      BETWEEN:     return "between";
+      DEFECTS:     return "defects";
+      EDGE_PASS:   return "edge_pass";
+      EDGE_DEFECT: return "edge_defect";
+      RECORDS:     return "records";
+      default:     return "misses";
+    endcase
+  endfunction
+
+  function automatic floor_kind_t floor_kind(bit [15:0] variance, settings_t settings, bit decayed);
+    if (!settings.detect_en) return KIND_OTHER;
+    if (settings.k2 == 0) return KIND_K2_ZERO;
+    if (variance == 0) return decayed ? KIND_DECAYED : KIND_LOADED_ZERO;
+    if (variance < 15) return KIND_LOW;
+    if (variance == 15) return KIND_V15;
+    if (variance == 16) return KIND_V16;
+    if (variance == 17) return KIND_V17;
+    if (variance == 16'hFFFF && settings.k2 == 8'hFF) return KIND_LARGEST;
+    return KIND_OTHER;
+  endfunction
+
+  // The bench's own reading of a test, beside the model's verdict. between
+  // marks a residual that 1.1's threshold K2*V flags and the floor passes.
+  // An edge is a residual one step of d away from the other verdict.
+  function automatic floor_test_t floor_test(int x, bit [15:0] mean, bit [15:0] variance,
+                                             settings_t settings, bit decayed);
+    floor_test_t test;
+    longint      difference = longint'(x * 256 - int'(mean));
+    longint      magnitude  = difference < 0 ? -difference : difference;
+    longint      level      = (magnitude * magnitude) >> 8;
+    longint      lower      = magnitude == 0 ? 0 : ((magnitude - 1) * (magnitude - 1)) >> 8;
+    longint      upper      = ((magnitude + 1) * (magnitude + 1)) >> 8;
+    longint      plain      = longint'(settings.k2) * longint'(variance);
+    longint      floored    = longint'(settings.k2) * (variance < 16 ? 64'd16 : longint'(variance));
+    test.kind        = floor_kind(variance, settings, decayed);
+    test.defect      = settings.detect_en && level > floored;
+    test.between     = settings.detect_en && level > plain && level <= floored;
+    test.edge_pass   = settings.detect_en && level <= floored && upper > floored;
+    test.edge_defect = test.defect && lower <= floored;
+    return test;
+  endfunction
+
   function automatic string describe(bit [63:0] record);
     return $sformatf("(row %0d, start %0d, len %0d, peak %0d, join %0d, frame %0d)",
                      record[63:48], record[47:37], record[36:25], record[24:17], record[16],
@@ -130,10 +227,11 @@
     int          row_edges;
     int          frame_ends;
 
-    // frame store contents
+    // frame store contents; decayed marks a variance that the update took to 0
     bit [15:0] store_mean     [STORE_ROWS][SWATH];
     bit [15:0] store_variance [STORE_ROWS][SWATH];
     row_t      store_median   [STORE_ROWS];
+    bit        store_decayed  [STORE_ROWS][SWATH];
 
     // frames
     row_t   pixel_rows[$];
@@ -149,21 +247,24 @@
     int     frames_since_reset;
 
     // fetch and writeback
-    int             fetch_row;
-    int             fetch_column;
-    bit             restart_seen;
-    bit [SWATH-1:0] row_flags;
-    row_t           row_peaks;
-    bit [SWATH-1:0] later_flags;
-    row_t           later_peaks;
-    flight_t        in_flight[$];
-    longint         fsw_low_cycles;
+    int               fetch_row;
+    int               fetch_column;
+    bit               restart_seen;
+    bit [SWATH-1:0]   row_flags;
+    row_t             row_peaks;
+    bit [SWATH-1:0]   later_flags;
+    row_t             later_peaks;
+    bit [4*SWATH-1:0] row_kinds;
+    bit [4*SWATH-1:0] later_kinds;
+    flight_t          in_flight[$];
+    longint           fsw_low_cycles;
 
     // defect records
     expected_row_t  dr_rows[$];
     bit             dr_expected[bit [95:0]];
     bit [63:0]      dr_pending[$];
     longint         dr_serial;
+    expected_row_t  dr_done;
 
     // settings changed in the middle of a frame; a negative cycle means not yet written
     longint change_cycle;
@@ -187,6 +288,9 @@
     int late_record_frames;
     int silent_frames;
 
+    // variance-floor tallies by kind
+    int floor_tally[KINDS][TALLIES];
+
     function new();
       cycle                 = 0;
       errors                = 0;
@@ -206,6 +310,8 @@
       row_peaks             = '0;
       fsw_low_cycles        = 0;
       dr_serial             = 0;
+      dr_done.row           = -1;
+      dr_done.kinds         = '0;
       change_cycle          = 0;
       shortest_round_trip   = 1000000;
       columns_checked       = 0;
@@ -219,6 +325,8 @@
       late_record_frames    = 0;
       silent_frames         = 0;
       foreach (worst_round_trip[lane]) worst_round_trip[lane] = 0;
+      foreach (floor_tally[kind, tally]) floor_tally[kind][tally] = 0;
+      foreach (store_decayed[row, column]) store_decayed[row][column] = 1'b0;
       quiet_interfaces();
     endfunction
 
@@ -249,6 +357,7 @@
       store_mean[row][column]             = mean;
       store_variance[row][column]         = variance;
       store_median[row][8*column +: 8]    = median;
+      store_decayed[row][column]          = 1'b0;
     endfunction
 
     function bit [159:0] store_beat(int row, int column);
@@ -265,11 +374,63 @@
 
     function void store_writeback(int row, int column, bit [127:0] data);
       for (int lane = 0; lane < LANES; lane++) begin
-        store_mean[row % STORE_ROWS][BAND*lane + column]     = data[32*lane +: 16];
-        store_variance[row % STORE_ROWS][BAND*lane + column] = data[32*lane+16 +: 16];
+        int        g        = BAND * lane + column;
+        bit [15:0] variance = data[32*lane+16 +: 16];
+        store_decayed[row % STORE_ROWS][g] = variance == 0 &&
+            (store_decayed[row % STORE_ROWS][g] || store_variance[row % STORE_ROWS][g] != 0);
+        store_mean[row % STORE_ROWS][g]     = data[32*lane +: 16];
+        store_variance[row % STORE_ROWS][g] = variance;
+      end
+    endfunction
+
+    // Tests of one beat's four pixels, checked against the model's flags
+    function void floor_tests(input row_t resampled, input int row, input int column,
+                              input bit [159:0] beat, input settings_t settings, input bit [3:0] defects,
+                              output floor_test_t [LANES-1:0] tests, inout bit [4*SWATH-1:0] kinds);
+      for (int lane = 0; lane < LANES; lane++) begin
+        int g = BAND * lane + column;
+        tests[lane] = floor_test(int'(resampled[8*g +: 8]), beat[32*lane +: 16], beat[32*lane+16 +: 16],
+                                 settings, store_decayed[row % STORE_ROWS][g]);
+        kinds[4*g +: 4] = tests[lane].kind;
+        if (tests[lane].defect != defects[lane]) begin
+          fail($sformatf("the model's flag %0d at row %0d column %0d differs from K2 * max(V, 16) (K2 %0d, V %0d)",
+                         defects[lane], row, g, settings.k2, beat[32*lane+16 +: 16]));
+        end
       end
     endfunction
 
+    function void tally_floor(floor_test_t test, bit missed);
+      int kind = int'(test.kind);
+      floor_tally[kind][TESTS]++;
+      if (test.between) floor_tally[kind][BETWEEN]++;
+      if (test.defect) floor_tally[kind][DEFECTS]++;
+      if (test.edge_pass) floor_tally[kind][EDGE_PASS]++;
+      if (test.edge_defect) floor_tally[kind][EDGE_DEFECT]++;
+      if (missed) floor_tally[kind][MISSES]++;
+    endfunction
+
+    // A record counts once for each kind in its span. A record that went
+    // wrong counts for the first kind below the floor in its span or next
+    // to it, if any, since a pixel flagged in error joins its neighbours' runs.
+    function void tally_record(bit [63:0] record, bit [4*SWATH-1:0] kinds, int tally);
+      bit seen[KINDS];
+      int start  = int'(record[47:37]);
+      int length = int'(record[36:25]);
+      int first  = tally == MISSES && start > 0 ? start - 1 : start;
+      int last   = tally == MISSES ? start + length : start + length - 1;
+      foreach (seen[kind]) seen[kind] = 1'b0;
+      for (int g = first; g <= last && g < SWATH; g++) seen[int'(kinds[4*g +: 4])] = 1'b1;
+      if (tally == MISSES) begin
+        for (int kind = KIND_DECAYED; kind <= KIND_V15; kind++) begin
+          if (seen[kind]) begin
+            floor_tally[kind][tally]++;
+            return;
+          end
+        end
+      end
+      foreach (seen[kind]) if (seen[kind]) floor_tally[kind][tally]++;
+    endfunction
+
     // ========================================================================
     // Frames
     // ========================================================================
@@ -396,7 +557,7 @@
         later_peaks = '0;
         last_shift  = planned_shift[plan.first + fetch_row];
         row_started[row_key(plan.id, fetch_row)] = cycle;
-        dr_open_row(fetch_row);
+        dr_open_row(fetch_row, plan.number);
       end
 
       // expected update of the column
@@ -407,6 +568,8 @@
         row_flags[g]        = defects[lane];
         row_peaks[8*g +: 8] = peaks[8*lane +: 8];
       end
+      floor_tests(planned_x[plan.first + fetch_row], fetch_row, fetch_column, beat, plan.settings, defects,
+                  flight.tests, row_kinds);
       if (plan.changing) begin
         bit [127:0] later_writeback;
         process_column(planned_x[plan.later_first + fetch_row], fetch_column, beat, plan.later,
@@ -416,6 +579,8 @@
           later_flags[g]        = defects[lane];
           later_peaks[8*g +: 8] = peaks[8*lane +: 8];
         end
+        floor_tests(planned_x[plan.later_first + fetch_row], fetch_row, fetch_column, beat, plan.later,
+                    defects, flight.later_tests, later_kinds);
         flight.changing       = 1'b1;
         flight.later_expected = later_writeback;
       end
@@ -436,10 +601,11 @@
         end
         if (plan.changing && row_uses_later.exists(key) && row_uses_later[key]) begin
           find_runs(later_flags, later_peaks, fetch_row, plan.number, records);
+          dr_close_row(records, later_kinds);
         end else begin
           find_runs(row_flags, row_peaks, fetch_row, plan.number, records);
+          dr_close_row(records, row_kinds);
         end
-        dr_close_row(records);
         if (fetch_row == 0) frame_has_records = 1'b0;
         if (records.size() > 0 && !frame_has_records && fetch_row > 0) late_record_frames++;
         if (records.size() > 0) frame_has_records = 1'b1;
@@ -496,7 +662,10 @@
                          flight.frame_id, flight.row, first_later_row[flight.frame_id]));
         end
       end
-      if (row_uses_later.exists(key) && row_uses_later[key]) flight.expected = flight.later_expected;
+      if (row_uses_later.exists(key) && row_uses_later[key]) begin
+        flight.expected = flight.later_expected;
+        flight.tests    = flight.later_tests;
+      end
     endfunction
 
     // Checks one fsw beat and gives the store address it belongs to
@@ -521,6 +690,9 @@
       end
       if (!flight.checked) return 1'b1;
       if (flight.changing) choose_settings(flight, data);
+      for (int lane = 0; lane < LANES; lane++) begin
+        tally_floor(flight.tests[lane], data[32*lane +: 32] !== flight.expected[32*lane +: 32]);
+      end
 
       // data of every lane
       if (data !== flight.expected) begin
@@ -561,20 +733,26 @@
     // Defect records
     // ========================================================================
 
-    function void dr_open_row(int row);
+    function void dr_open_row(int row, int number);
       expected_row_t entry;
       entry.serial    = dr_serial++;
       entry.row       = row;
+      entry.number    = 16'(number);
       entry.complete  = 1'b0;
       entry.remaining = 0;
+      entry.kinds     = '0;
       dr_rows.push_back(entry);
     endfunction
 
-    function void dr_close_row(bit [63:0] records[$]);
+    function void dr_close_row(bit [63:0] records[$], bit [4*SWATH-1:0] kinds);
       int last = dr_rows.size() - 1;
-      foreach (records[i]) dr_expected[{32'(dr_rows[last].serial), records[i]}] = 1'b1;
+      foreach (records[i]) begin
+        dr_expected[{32'(dr_rows[last].serial), records[i]}] = 1'b1;
+        tally_record(records[i], kinds, RECORDS);
+      end
       dr_rows[last].remaining = records.size();
       dr_rows[last].complete  = 1'b1;
+      dr_rows[last].kinds     = kinds;
       dr_service();
     endfunction
 
@@ -591,22 +769,36 @@
         bit [63:0] record;
         bit [95:0] key;
         while (dr_rows.size() > 0 && dr_rows[0].complete && dr_rows[0].remaining == 0) begin
-          void'(dr_rows.pop_front());
+          dr_done = dr_rows.pop_front();
         end
         if (dr_pending.size() == 0) return;
         if (dr_rows.size() == 0) begin
+          if (dr_pending[0][63:48] == 16'(dr_done.row) && dr_pending[0][15:0] == dr_done.number) begin
+            tally_record(dr_pending[0], dr_done.kinds, MISSES);
+          end
           fail($sformatf("dr record %s with no output row in progress", describe(dr_pending[0])));
           void'(dr_pending.pop_front());
           continue;
         end
         if (!dr_rows[0].complete) return;
-        record = dr_pending.pop_front();
+        record = dr_pending[0];
         key    = {32'(dr_rows[0].serial), record};
+        if (!dr_expected.exists(key) && dr_row_passed(record)) begin
+          dr_missing();
+          continue;
+        end
+        void'(dr_pending.pop_front());
         if (dr_expected.exists(key)) begin
           dr_expected.delete(key);
           dr_rows[0].remaining--;
           records_checked++;
+        end else if (record[63:48] == 16'(dr_done.row) && record[15:0] == dr_done.number &&
+                     (record[63:48] != 16'(dr_rows[0].row) || record[15:0] != dr_rows[0].number)) begin
+          tally_record(record, dr_done.kinds, MISSES);
+          fail($sformatf("dr record %s not expected; its output row %0d has had all its records",
+                         describe(record), dr_done.row));
         end else begin
+          tally_record(record, dr_rows[0].kinds, MISSES);
           fail($sformatf("dr record %s not expected; output row %0d still expects %0d records, such as %s",
                          describe(record), dr_rows[0].row, dr_rows[0].remaining,
                          describe(some_expected(dr_rows[0].serial))));
@@ -614,6 +806,30 @@
       end
     endfunction
 
+    // A record of a later output row, by its row and frame fields, shows
+    // that the oldest row's records still expected will never come.
+    function bit dr_row_passed(bit [63:0] record);
+      if (record[63:48] == 16'(dr_rows[0].row) && record[15:0] == dr_rows[0].number) return 1'b0;
+      for (int i = 1; i < dr_rows.size(); i++) begin
+        if (record[63:48] == 16'(dr_rows[i].row) && record[15:0] == dr_rows[i].number) return 1'b1;
+      end
+      return 1'b0;
+    endfunction
+
+    // Fails the oldest row's missing records and goes on with the next row,
+    // so that a run with +keep_going stays in step
+    function void dr_missing();
+      bit [95:0] keys[$];
+      fail($sformatf("output row %0d of frame %0d misses %0d records, such as %s", dr_rows[0].row,
+                     dr_rows[0].number, dr_rows[0].remaining, describe(some_expected(dr_rows[0].serial))));
+      foreach (dr_expected[key]) if (key[95:64] == 32'(dr_rows[0].serial)) keys.push_back(key);
+      foreach (keys[i]) begin
+        tally_record(keys[i][63:0], dr_rows[0].kinds, MISSES);
+        dr_expected.delete(keys[i]);
+      end
+      void'(dr_rows.pop_front());
+    endfunction
+
     function bit [63:0] some_expected(longint serial);
       foreach (dr_expected[key]) if (key[95:64] == 32'(serial)) return key[63:0];
       return '0;
@@ -631,6 +847,7 @@
       fetch_column = 0;
       restart_seen = 1'b0;
       dr_rows.delete();
+      dr_done.row = -1;
       dr_expected.delete();
       dr_pending.delete();
       source_queue.delete();
--- a/tb/gtc_tb.sv
+++ b/tb/gtc_tb.sv
@@ -4,9 +4,11 @@
 //
 // Runs (+period_ns is appended by the caller):
 //   +test=workload          back-to-back frames, sparse defects, drifting alignment; then every
-//                           window position with new settings, and stalls over dense rows
+//                           window position with new settings, stalls over dense rows, and the
+//                           variance floor's cases, with a region whose variance decays to 0
 //   +test=stalls +seed=1    random gaps and stalls on every channel, random settings, then frames of
-//                           one row and frames that start clean under the same stalls
+//                           one row and frames that start clean under the same stalls, and random
+//                           variances of 0 to 20 with residuals near both thresholds
 //   +test=stalls +seed=2    the same with other values
 //   +test=fsw_hold +seed=3  fsw_ready low for 1 to 100 cycles, and over a frame boundary
 //   +test=align +seed=4     offset step, constant offset, then gaps at row boundaries
@@ -17,14 +19,15 @@
 //   +test=flush +seed=7     stream stop and flush, rst_n when idle, 1,000-cycle pauses
 //   +test=edges +seed=8     frames of 1 to 3 rows, row and frame gaps, marker errors, frame numbers
 //                           over one-row frames and frames without records
-//   +test=apb +seed=9       register traffic mid-frame, VPHASE and ALPHA changed mid-frame, presetn
+//   +test=apb +seed=9       register traffic mid-frame, VPHASE, ALPHA and K2 changed mid-frame, presetn
 //                           alone mid-traffic, which keeps the frame count
 //   +test=reset +seed=10    rst_n alone mid-traffic, also with a record waiting on dr_ready, transfers
 //                           right after release, rows before pix_sof and a one-row frame; the frame
 //                           count starts again at 0 after each cut
 //   +test=fsw_last +seed=11 fsw_ready falling with the last word of a row
 //
-// A run stops at its first error unless +keep_going is given.
+// A run stops at its first error unless +keep_going is given. Each run ends
+// with a CASE line for every kind of variance-floor test.
 
 module gtc_tb;
 
@@ -495,6 +498,189 @@
   endfunction
 
   // ==========================================================================
+  // Variance-floor scenes
+  // ==========================================================================
+
+  // Quiet pixels lie between the cases: no residual and a variance far
+  // above the floor, so no release flags them and no run joins two cases.
+  localparam int QUIET_LEVEL    = 100;
+  localparam int QUIET_VARIANCE = 1000;
+  localparam int CASE_LEVEL     = 128;
+
+  int floor_start[KINDS][TALLIES];
+
+  function automatic void floor_mark();
+    foreach (floor_start[kind, tally]) floor_start[kind][tally] = board.floor_tally[kind][tally];
+  endfunction
+
+  // A case that a scene was built for must have shown up in it
+  function automatic void floor_expect(string scene, floor_kind_t kind, int tallies[$]);
+    foreach (tallies[i]) begin
+      if (board.floor_tally[kind][tallies[i]] == floor_start[kind][tallies[i]]) begin
+        board.fail($sformatf("%s scene gave no %s of kind %s", scene, tally_name(tallies[i]), kind_name(kind)));
+      end
+    end
+  endfunction
+
+  // smallest residual magnitude whose (d * d) >> 8 exceeds threshold
+  function automatic int first_flagged(longint threshold);
+    int magnitude = int'($sqrt(real'(threshold) * 256.0));
+    while (magnitude > 0 && ((longint'(magnitude - 1) * longint'(magnitude - 1)) >> 8) > threshold) magnitude--;
+    while (((longint'(magnitude) * longint'(magnitude)) >> 8) <= threshold) magnitude++;
+    return magnitude;
+  endfunction
+
+  // Image rows and template rows 0 to count - 2, all quiet
+  function automatic void quiet_frame(output row_t rows[$], input int count, input bit templates);
+    row_t image;
+    for (int g = 0; g < SWATH; g++) image[8*g +: 8] = 8'(QUIET_LEVEL);
+    rows.delete();
+    for (int r = 0; r < count; r++) begin
+      rows.push_back(image);
+      if (templates && r + 1 < count) begin
+        for (int g = 0; g < SWATH; g++) begin
+          board.set_template(r, g, 16'(QUIET_LEVEL * 256), 16'(QUIET_VARIANCE), 8'(QUIET_LEVEL));
+        end
+      end
+    end
+  endfunction
+
+  // Band column c of every lane in output row r gets variance V and a
+  // residual of the given magnitude, positive in even lanes. Residuals
+  // beyond 255 LSB need x = 0.
+  function automatic void floor_pixel(inout row_t rows[$], input int r, input int c, input int magnitude,
+                                      input bit [15:0] variance);
+    for (int lane = 0; lane < LANES; lane++) begin
+      int g = BAND * lane + c;
+      int x = CASE_LEVEL;
+      int mean;
+      if (magnitude > 32000) begin
+        x    = lane % 2 == 0 && magnitude <= 65280 ? 255 : 0;
+        mean = x == 255 ? 65280 - magnitude : magnitude;
+      end else begin
+        mean = lane % 2 == 0 ? 256 * x - magnitude : 256 * x + magnitude;
+      end
+      rows[r][8*g +: 8] = 8'(x);
+      board.set_template(r, g, 16'(mean), variance, 8'(x));
+    end
+  endfunction
+
+  // Residuals at V and K2: none, 1/16 LSB, both sides of K2 * V and of
+  // K2 * max(V, 16), and one between the two, one case every 4 columns
+  function automatic void floor_cases(inout row_t rows[$], input int r, inout int c, input bit [15:0] variance,
+                                      input int k2);
+    longint plain     = longint'(k2) * longint'(variance);
+    longint floored   = longint'(k2) * (variance < 16 ? 64'd16 : longint'(variance));
+    int     magnitudes[$];
+    magnitudes = '{0, 16, first_flagged(plain), (first_flagged(plain) + first_flagged(floored)) / 2,
+                   first_flagged(floored) - 1, first_flagged(floored)};
+    foreach (magnitudes[i]) begin
+      floor_pixel(rows, r, c, magnitudes[i] > 65535 ? 65535 : magnitudes[i], variance);
+      c += 4;
+    end
+  endfunction
+
+  // Seven frames of one output row at K2 of 144, 255, 1, 0, 255, 16 and 15,
+  // each with the cases of V = 0, 5, 15, 16, 17 and 65535. A region of
+  // band columns 200 to 215 starts at V = 12 without residual, decays to
+  // V = 0 under ALPHA = 1 in the first four frames, and then sees +1 LSB
+  // (columns 200 to 207) or -1 LSB under ALPHA = 7, which keeps V at 0.
+  // Release 1.1 flags it in every later frame, 1.2 only at K2 = 15.
+  task automatic run_floor_scene();
+    row_t      rows[$];
+    settings_t settings;
+    int        column;
+    bit [15:0] variances[6] = '{0, 5, 15, 16, 17, 16'hFFFF};
+    int        k2s[7]       = '{144, 255, 1, 0, 255, 16, 15};
+
+    board.quiet_interfaces();
+    floor_mark();
+    quiet_frame(rows, 2, 1'b1);
+    for (int lane = 0; lane < LANES; lane++) begin
+      for (int c = 200; c < 216; c++) board.set_template(0, BAND * lane + c, 16'(256 * CASE_LEVEL), 16'd12, 8'(CASE_LEVEL));
+    end
+    foreach (k2s[f]) begin
+      settings       = settings_with(1'b0, 0);
+      settings.k2    = 8'(k2s[f]);
+      settings.alpha = f < 4 ? 3'd1 : 3'd7;
+      apply_settings(settings);
+      quiet_frame(rows, 2, 1'b0);
+      column = 8;
+      foreach (variances[v]) floor_cases(rows, 0, column, variances[v], k2s[f]);
+      for (int lane = 0; lane < LANES; lane++) begin
+        for (int c = 200; c < 216; c++) begin
+          rows[0][8*(BAND*lane + c) +: 8] = 8'(f < 4 ? CASE_LEVEL : c < 208 ? CASE_LEVEL + 1 : CASE_LEVEL - 1);
+        end
+      end
+      void'(board.queue_frame(rows, current, frame_options()));
+      wait_idle();
+      if (f == 3) begin
+        for (int lane = 0; lane < LANES; lane++) begin
+          for (int c = 200; c < 216; c++) begin
+            if (board.store_variance[0][BAND * lane + c] != 0 || !board.store_decayed[0][BAND * lane + c]) begin
+              board.fail($sformatf("the floor scene's region holds V = %0d at column %0d after four frames",
+                                   board.store_variance[0][BAND * lane + c], BAND * lane + c));
+            end
+          end
+        end
+      end
+    end
+    check_counters();
+    floor_expect("floor", KIND_DECAYED, '{TESTS, BETWEEN, DEFECTS, RECORDS});
+    floor_expect("floor", KIND_LOADED_ZERO, '{BETWEEN, EDGE_PASS, EDGE_DEFECT, RECORDS});
+    floor_expect("floor", KIND_LOW, '{BETWEEN, EDGE_PASS, EDGE_DEFECT});
+    floor_expect("floor", KIND_V15, '{BETWEEN, EDGE_PASS, EDGE_DEFECT});
+    floor_expect("floor", KIND_V16, '{EDGE_PASS, EDGE_DEFECT});
+    floor_expect("floor", KIND_V17, '{EDGE_PASS, EDGE_DEFECT});
+    floor_expect("floor", KIND_K2_ZERO, '{EDGE_PASS, EDGE_DEFECT, RECORDS});
+    floor_expect("floor", KIND_LARGEST, '{EDGE_PASS, EDGE_DEFECT, RECORDS});
+  endtask
+
+  // Three frames of three output rows under the run's stalls, with a random
+  // K2 (the last 0), ALPHA and UPDATE_EN. Every second column holds V of 0
+  // to 20, or now and then 65535, with a residual near its thresholds.
+  task automatic run_floor_random();
+    row_t      rows[$];
+    settings_t settings;
+    bit [15:0] variance;
+    longint    floored;
+    int        magnitude;
+
+    floor_mark();
+    for (int f = 0; f < 3; f++) begin
+      settings           = settings_with(1'b0, 0);
+      settings.k2        = f == 2 ? 8'd0 : 8'(1 + $urandom_range(254));
+      settings.alpha     = 3'($urandom_range(7));
+      settings.update_en = $urandom_range(3) != 0;
+      apply_settings(settings);
+      quiet_frame(rows, 4, 1'b1);
+      for (int r = 0; r < 3; r++) begin
+        for (int c = 2; c < BAND - 2; c += 2) begin
+          variance = $urandom_range(20) == 0 ? 16'hFFFF : 16'($urandom_range(20));
+          floored  = longint'(settings.k2) * (variance < 16 ? 64'd16 : longint'(variance));
+          case ($urandom_range(4))
+            0: magnitude = first_flagged(longint'(settings.k2) * longint'(variance));
+            1: magnitude = first_flagged(floored) - 1;
+            2: magnitude = first_flagged(floored);
+            3: magnitude = (first_flagged(longint'(settings.k2) * longint'(variance)) + first_flagged(floored)) / 2;
+            default: magnitude = int'($urandom_range(2 * first_flagged(floored) + 16));
+          endcase
+          floor_pixel(rows, r, c, magnitude > 65535 ? 65535 : magnitude, variance);
+        end
+      end
+      void'(board.queue_frame(rows, current, frame_options()));
+      wait_idle();
+    end
+    check_counters();
+    floor_expect("random floor", KIND_LOADED_ZERO, '{BETWEEN, DEFECTS});
+    floor_expect("random floor", KIND_LOW, '{BETWEEN});
+    floor_expect("random floor", KIND_V15, '{BETWEEN});
+    floor_expect("random floor", KIND_V16, '{EDGE_PASS, EDGE_DEFECT});
+    floor_expect("random floor", KIND_V17, '{EDGE_PASS, EDGE_DEFECT});
+    floor_expect("random floor", KIND_K2_ZERO, '{EDGE_DEFECT});
+  endtask
+
+  // ==========================================================================
   // Runs
   // ==========================================================================
 
@@ -542,6 +728,8 @@
     void'(board.queue_frame(rows, current, frame_options()));
     wait_idle();
     check_counters();
+
+    run_floor_scene();
   endtask
 
   task automatic run_stalls();
@@ -584,6 +772,8 @@
     wait_idle();
     check_counters();
     if (board.late_record_frames == late) board.fail("no frame gave its first records after a clean row");
+
+    run_floor_random();
   endtask
 
   task automatic run_fsw_hold();
@@ -970,6 +1160,33 @@
     end
     check_counters();
 
+    // K2 from 144 to 16 mid-frame. Column 0 of each band (V = 20) tells
+    // the two values apart. Column 511 holds V = 0 with (sq >> 8) = 1000,
+    // which only the floor of K2 = 16 flags, and is tested while the next
+    // row's K2 is already loaded in the step before.
+    apply_settings(settings_with(1'b0, 0));
+    changed    = current;
+    changed.k2 = 8'd16;
+    floor_mark();
+    quiet_frame(rows, 8, 1'b1);
+    for (int r = 0; r < 7; r++) begin
+      int column = 8;
+      floor_pixel(rows, r, 0, first_flagged(999), 16'd20);
+      floor_pixel(rows, r, BAND - 1, first_flagged(999), 16'd0);
+      floor_cases(rows, r, column, 16'd0, 16);
+    end
+    started  = board.rows_since_reset;
+    frame_id = board.queue_frame(rows, current, frame_options());
+    board.plan_change(frame_id, rows, changed);
+    wait_rows(started + 2);
+    register_write(K2_ADDRESS, {24'd0, changed.k2});
+    board.change_cycle = board.cycle;
+    current            = changed;
+    wait_idle();
+    check_counters();
+    floor_expect("K2 change", KIND_LOADED_ZERO, '{BETWEEN, DEFECTS});
+    load_template(TEXTURED);
+
     // presetn alone in mid-traffic, with the defaults already in place
     apply_settings(DEFAULT_SETTINGS);
     started = board.rows_since_reset;
@@ -1124,6 +1341,15 @@
              board.columns_checked, board.rows_checked, board.records_checked, board.shortest_round_trip,
              board.worst_lane_round_trip());
 
+    // pixel tests, records and mismatches of each kind
+    foreach (board.floor_tally[kind]) begin
+      $display("CASE %-11s tests %0d between %0d defects %0d edge_pass %0d edge_defect %0d records %0d misses %0d",
+               kind_name(kind), board.floor_tally[kind][TESTS], board.floor_tally[kind][BETWEEN],
+               board.floor_tally[kind][DEFECTS], board.floor_tally[kind][EDGE_PASS],
+               board.floor_tally[kind][EDGE_DEFECT], board.floor_tally[kind][RECORDS],
+               board.floor_tally[kind][MISSES]);
+    end
+
     // round trip less the cycles with fsw_ready low, worst over the run
     foreach (board.worst_round_trip[lane]) begin
       $display("FIGURE round_trip_cycles_lane%0d %0d", lane, board.worst_round_trip[lane]);
