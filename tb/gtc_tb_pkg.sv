// ===========================================================================
// gtc_tb_pkg.sv  Testbench scoreboard and frame store contents
// ===========================================================================

package gtc_tb_pkg;

  import gtc_model_pkg::*;

  // ==========================================================================
  // Limits
  // ==========================================================================

  localparam int STORE_ROWS     = 64;
  localparam int ROUND_TRIP     = 14;
  localparam int MIN_ROUND_TRIP = 11;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_BURSTS,
    READY_ROW_EDGE,
    READY_FRAME_END,
    READY_LAST_WORD,
    READY_LOW
  } ready_mode_t;

  // marker faults
  localparam int SOL_MISSING   = 0;
  localparam int SOL_MISPLACED = 1;
  localparam int SOF_MISPLACED = 2;

  typedef struct {
    int id;
    int rows;
    int first_row;
    int frame_gap;
    int pause_row;
    int pause_cycles;
    int marker_row;
    int marker_column;
    int marker_kind;
    bit measured;
    bit headless;
  } frame_t;

  // A frame whose settings change while it runs has a second plan for
  // every row, and each row must follow one of the two throughout.
  typedef struct {
    int        id;
    int        rows;
    int        first;
    settings_t settings;
    bit        changing;
    int        later_first;
    settings_t later;
  } plan_t;

  typedef struct {
    longint     cycle;
    longint     low_cycles;
    int         frame_id;
    int         row;
    int         column;
    int         shift;
    bit         lost;
    bit         checked;
    bit [127:0] expected;
    bit         changing;
    bit [127:0] later_expected;
  } flight_t;

  typedef struct {
    longint serial;
    int     row;
    bit     complete;
    int     remaining;
  } expected_row_t;

  function automatic frame_t frame_options();
    frame_t options;
    options.id            = 0;
    options.rows          = 0;
    options.first_row     = 0;
    options.frame_gap     = 0;
    options.pause_row     = -1;
    options.pause_cycles  = 0;
    options.marker_row    = -1;
    options.marker_column = 0;
    options.marker_kind   = SOL_MISSING;
    options.measured      = 1'b0;
    options.headless      = 1'b0;
    return options;
  endfunction

  function automatic string describe(bit [63:0] record);
    return $sformatf("(row %0d, start %0d, len %0d, peak %0d, join %0d, low %h)",
                     record[63:48], record[47:37], record[36:25], record[24:17], record[16],
                     record[15:0]);
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  class gtc_scoreboard;

    // run state
    longint cycle;
    int     errors;
    string  first_error;
    bit     reset_seen;
    longint progress;

    // interface behaviour; a rate is the percent of low cycles (random mode)
    // or the bursts started in 1,000 cycles (burst mode)
    int          pixel_gap_percent;
    int          row_gap_longest;
    int          fsr_gap_percent;
    ready_mode_t fsw_mode;
    int          fsw_rate;
    int          fsw_longest;
    ready_mode_t dr_mode;
    int          dr_rate;
    int          dr_longest;
    int          row_edges;
    int          frame_ends;

    // frame store contents
    bit [15:0] store_mean     [STORE_ROWS][SWATH];
    bit [15:0] store_variance [STORE_ROWS][SWATH];
    row_t      store_median   [STORE_ROWS];

    // frames
    row_t   pixel_rows[$];
    frame_t source_queue[$];
    bit     source_abort;
    bit     source_busy;
    int     next_frame_id;
    longint row_accepted[longint];
    plan_t  plans[$];
    row_t   planned_x[$];
    int     planned_shift[$];
    int     planned_fit[$];

    // fetch and writeback
    int             fetch_row;
    int             fetch_column;
    bit             restart_seen;
    bit [SWATH-1:0] row_flags;
    row_t           row_peaks;
    bit [SWATH-1:0] later_flags;
    row_t           later_peaks;
    flight_t        in_flight[$];
    longint         fsw_low_cycles;

    // defect records
    expected_row_t  dr_rows[$];
    bit             dr_expected[bit [95:0]];
    bit [63:0]      dr_pending[$];
    longint         dr_serial;

    // settings changed in the middle of a frame; a negative cycle means not yet written
    longint change_cycle;
    longint row_started[longint];
    bit     row_uses_later[longint];
    int     first_later_row[int];

    // results
    int worst_round_trip [LANES];
    int shortest_round_trip;
    int columns_checked;
    int rows_checked;
    int records_checked;
    int rows_since_reset;
    int records_since_reset;
    int last_shift;
    bit marker_error_expected;

    function new();
      cycle                 = 0;
      errors                = 0;
      first_error           = "";
      reset_seen            = 1'b0;
      progress              = 0;
      row_edges             = 0;
      frame_ends            = 0;
      source_abort          = 1'b0;
      source_busy           = 1'b0;
      next_frame_id         = 0;
      fetch_row             = 0;
      fetch_column          = 0;
      restart_seen          = 1'b0;
      row_flags             = '0;
      row_peaks             = '0;
      fsw_low_cycles        = 0;
      dr_serial             = 0;
      change_cycle          = 0;
      shortest_round_trip   = 1000000;
      columns_checked       = 0;
      rows_checked          = 0;
      records_checked       = 0;
      rows_since_reset      = 0;
      records_since_reset   = 0;
      last_shift            = 0;
      marker_error_expected = 1'b0;
      foreach (worst_round_trip[lane]) worst_round_trip[lane] = 0;
      quiet_interfaces();
    endfunction

    function void fail(string message);
      errors++;
      if (errors == 1) first_error = message;
      if (errors <= 10) $display("BENCH ERROR at cycle %0d: %s", cycle, message);
    endfunction

    function void quiet_interfaces();
      pixel_gap_percent = 0;
      row_gap_longest   = 0;
      fsr_gap_percent   = 0;
      fsw_mode          = READY_ALWAYS;
      fsw_rate          = 0;
      fsw_longest       = 1;
      dr_mode           = READY_ALWAYS;
      dr_rate           = 0;
      dr_longest        = 1;
    endfunction

    // ========================================================================
    // Frame store contents
    // ========================================================================

    function void set_template(int row, int column, bit [15:0] mean, bit [15:0] variance,
                               bit [7:0] median);
      store_mean[row][column]             = mean;
      store_variance[row][column]         = variance;
      store_median[row][8*column +: 8]    = median;
    endfunction

    function bit [159:0] store_beat(int row, int column);
      bit [159:0] beat;
      int         store_row = row % STORE_ROWS;
      for (int lane = 0; lane < LANES; lane++) begin
        int g = BAND * lane + column;
        beat[32*lane +: 16]    = store_mean[store_row][g];
        beat[32*lane+16 +: 16] = store_variance[store_row][g];
        beat[128+8*lane +: 8]  = store_median[store_row][8*g +: 8];
      end
      return beat;
    endfunction

    function void store_writeback(int row, int column, bit [127:0] data);
      for (int lane = 0; lane < LANES; lane++) begin
        store_mean[row % STORE_ROWS][BAND*lane + column]     = data[32*lane +: 16];
        store_variance[row % STORE_ROWS][BAND*lane + column] = data[32*lane+16 +: 16];
      end
    endfunction

    // ========================================================================
    // Frames
    // ========================================================================

    function longint row_key(int frame_id, int row);
      return longint'(frame_id) * 65536 + longint'(row);
    endfunction

    // Queues the rows for the pixel source and plans the frame's output rows
    function int queue_frame(row_t rows[$], settings_t settings, frame_t options);
      frame_t frame = options;
      frame.id        = next_frame_id++;
      frame.rows      = rows.size();
      frame.first_row = pixel_rows.size();
      foreach (rows[r]) pixel_rows.push_back(rows[r]);
      source_queue.push_back(frame);

      // rows without pix_sof after a reset form no pairs
      if (rows.size() >= 2 && !options.headless) begin
        row_t  medians[$];
        row_t  resampled[$];
        int    shifts[$];
        int    fits[$];
        plan_t plan;
        for (int r = 0; r + 1 < rows.size(); r++) medians.push_back(store_median[r % STORE_ROWS]);
        plan_frame(rows, medians, settings, shifts, fits, resampled);
        plan.id          = frame.id;
        plan.rows        = rows.size() - 1;
        plan.first       = planned_x.size();
        plan.settings    = settings;
        plan.changing    = 1'b0;
        plan.later_first = 0;
        plan.later       = settings;
        foreach (resampled[r]) begin
          planned_x.push_back(resampled[r]);
          planned_shift.push_back(shifts[r]);
          planned_fit.push_back(fits[r]);
        end
        plans.push_back(plan);
      end
      return frame.id;
    endfunction

    // Adds the plan of a frame whose settings become later at some row
    // start. The shift must not depend on that row, so alignment is off.
    function void plan_change(int frame_id, row_t rows[$], settings_t later);
      row_t medians[$];
      row_t resampled[$];
      int   shifts[$];
      int   fits[$];
      foreach (plans[i]) begin
        if (plans[i].id != frame_id) continue;
        if (plans[i].settings.align_en || later.align_en || plans[i].settings.shift_init != later.shift_init) begin
          fail($sformatf("frame %0d changes settings that move its shift", frame_id));
        end
        for (int r = 0; r + 1 < rows.size(); r++) medians.push_back(store_median[r % STORE_ROWS]);
        plan_frame(rows, medians, later, shifts, fits, resampled);
        plans[i].changing    = 1'b1;
        plans[i].later_first = planned_x.size();
        plans[i].later       = later;
        change_cycle         = -1;
        foreach (resampled[r]) begin
          planned_x.push_back(resampled[r]);
          planned_shift.push_back(shifts[r]);
          planned_fit.push_back(fits[r]);
        end
        return;
      end
      fail($sformatf("no frame %0d waits for a change of settings", frame_id));
    endfunction

    // ========================================================================
    // Template fetch and writeback
    // ========================================================================

    function void fetched(int row, int column, bit [159:0] beat);
      flight_t    flight;
      plan_t      plan;
      bit [127:0] writeback;
      bit [3:0]   defects;
      bit [31:0]  peaks;
      bit [63:0]  records[$];

      progress++;
      flight.cycle          = cycle;
      flight.low_cycles     = fsw_low_cycles;
      flight.frame_id       = -1;
      flight.row            = row;
      flight.column         = column;
      flight.shift          = 0;
      flight.lost           = 1'b0;
      flight.checked        = 1'b0;
      flight.expected       = '0;
      flight.changing       = 1'b0;
      flight.later_expected = '0;

      if (plans.size() == 0) begin
        fail($sformatf("fsr beat of row %0d, column %0d taken with no frame waiting for it", row, column));
        in_flight.push_back(flight);
        return;
      end
      plan = plans[0];

      // order of the fetch
      if (fetch_row == 0 && fetch_column == 0) begin
        if (!restart_seen) fail($sformatf("frame %0d fetched without fsr_restart before it", plan.id));
        restart_seen = 1'b0;
      end
      if (row != fetch_row || column != fetch_column) begin
        fail($sformatf("frame %0d took the fsr beat of row %0d, column %0d where row %0d, column %0d was due",
                       plan.id, row, column, fetch_row, fetch_column));
      end
      if (fetch_column == 0) begin
        longint key = row_key(plan.id, fetch_row + 1);
        if (!row_accepted.exists(key) || row_accepted[key] >= cycle) begin
          fail($sformatf("frame %0d output row %0d fetched before input row %0d was complete",
                         plan.id, fetch_row, fetch_row + 1));
        end
        row_flags   = '0;
        row_peaks   = '0;
        later_flags = '0;
        later_peaks = '0;
        last_shift  = planned_shift[plan.first + fetch_row];
        row_started[row_key(plan.id, fetch_row)] = cycle;
        dr_open_row(fetch_row);
      end

      // expected update of the column
      process_column(planned_x[plan.first + fetch_row], fetch_column, beat, plan.settings,
                     writeback, defects, peaks);
      for (int lane = 0; lane < LANES; lane++) begin
        int g = BAND * lane + fetch_column;
        row_flags[g]        = defects[lane];
        row_peaks[8*g +: 8] = peaks[8*lane +: 8];
      end
      if (plan.changing) begin
        bit [127:0] later_writeback;
        process_column(planned_x[plan.later_first + fetch_row], fetch_column, beat, plan.later,
                       later_writeback, defects, peaks);
        for (int lane = 0; lane < LANES; lane++) begin
          int g = BAND * lane + fetch_column;
          later_flags[g]        = defects[lane];
          later_peaks[8*g +: 8] = peaks[8*lane +: 8];
        end
        flight.changing       = 1'b1;
        flight.later_expected = later_writeback;
      end
      flight.frame_id = plan.id;
      flight.row      = fetch_row;
      flight.column   = fetch_column;
      flight.shift    = planned_shift[plan.first + fetch_row];
      flight.checked  = 1'b1;
      flight.expected = writeback;
      in_flight.push_back(flight);

      // end of an output row
      fetch_column++;
      if (fetch_column == BAND) begin
        longint key = row_key(plan.id, fetch_row);
        if (plan.changing && !row_uses_later.exists(key)) begin
          fail($sformatf("frame %0d output row %0d matches its old and its new settings alike", plan.id, fetch_row));
        end
        if (plan.changing && row_uses_later.exists(key) && row_uses_later[key]) begin
          find_runs(later_flags, later_peaks, fetch_row, records);
        end else begin
          find_runs(row_flags, row_peaks, fetch_row, records);
        end
        dr_close_row(records);
        rows_since_reset++;
        rows_checked++;
        row_edges++;
        fetch_column = 0;
        fetch_row++;
        if (fetch_row == plan.rows) begin
          if (plan.changing && !first_later_row.exists(plan.id)) begin
            fail($sformatf("the settings written at cycle %0d never reached frame %0d", change_cycle, plan.id));
          end
          void'(plans.pop_front());
          fetch_row = 0;
          frame_ends++;
        end
      end
    endfunction

    function int outstanding_writebacks();
      int count = 0;
      foreach (in_flight[i]) if (!in_flight[i].lost) count++;
      return count;
    endfunction

    function void restarted();
      int count = outstanding_writebacks();
      if (count > 0) fail($sformatf("fsr_restart with %0d writebacks outstanding", count));
      if (fetch_row != 0 || fetch_column != 0) begin
        fail($sformatf("fsr_restart in the middle of frame %0d, at row %0d, column %0d",
                       plans[0].id, fetch_row, fetch_column));
      end
      in_flight.delete();
      restart_seen = 1'b1;
    endfunction

    // The first beat of a row that fits only one of the two plans decides
    // the row's settings. The new settings never reach a row that started
    // before they were written, and no row after them goes back.
    function void choose_settings(inout flight_t flight, input bit [127:0] data);
      longint key = row_key(flight.frame_id, flight.row);
      bit     old_fits   = data === flight.expected;
      bit     later_fits = data === flight.later_expected;
      if (!row_uses_later.exists(key) && old_fits != later_fits) begin
        row_uses_later[key] = later_fits;
        if (later_fits) begin
          if (change_cycle < 0 || row_started[key] < change_cycle) begin
            fail($sformatf("frame %0d output row %0d uses settings written after it started", flight.frame_id, flight.row));
          end
          if (!first_later_row.exists(flight.frame_id)) first_later_row[flight.frame_id] = flight.row;
        end else if (first_later_row.exists(flight.frame_id)) begin
          fail($sformatf("frame %0d output row %0d returns to the old settings after row %0d took the new",
                         flight.frame_id, flight.row, first_later_row[flight.frame_id]));
        end
      end
      if (row_uses_later.exists(key) && row_uses_later[key]) flight.expected = flight.later_expected;
    endfunction

    // Checks one fsw beat and gives the store address it belongs to
    function bit written_back(bit [127:0] data, output int row, output int column);
      flight_t flight;
      int      round_trip;
      int      low_cycles;

      progress++;
      row    = 0;
      column = 0;
      if (in_flight.size() == 0) begin
        fail("fsw beat with no fetched beat outstanding");
        return 1'b0;
      end
      flight = in_flight.pop_front();
      row    = flight.row;
      column = flight.column;
      if (flight.lost) begin
        fail($sformatf("fsw beat of row %0d, column %0d, fetched before rst_n", flight.row, flight.column));
        return 1'b0;
      end
      if (!flight.checked) return 1'b1;
      if (flight.changing) choose_settings(flight, data);

      // data of every lane
      if (data !== flight.expected) begin
        string lanes = "";
        int    first = -1;
        for (int lane = LANES - 1; lane >= 0; lane--) begin
          if (data[32*lane +: 32] !== flight.expected[32*lane +: 32]) begin
            lanes = {$sformatf(" %0d", lane), lanes};
            first = lane;
          end
        end
        fail($sformatf("fsw frame %0d row %0d column %0d (shift %0d) differs in lanes%s; lane %0d mean %h variance %h, expected %h %h",
                       flight.frame_id, flight.row, flight.column, flight.shift, lanes, first,
                       data[32*first +: 16], data[32*first+16 +: 16],
                       flight.expected[32*first +: 16], flight.expected[32*first+16 +: 16]));
      end

      // round trip of every lane slice
      round_trip = int'(cycle - flight.cycle);
      low_cycles = int'(fsw_low_cycles - flight.low_cycles);
      if (round_trip < MIN_ROUND_TRIP || round_trip > ROUND_TRIP + low_cycles) begin
        fail($sformatf("round trip of frame %0d row %0d column %0d is %0d cycles with fsw_ready low for %0d",
                       flight.frame_id, flight.row, flight.column, round_trip, low_cycles));
      end

      // The lanes share one handshake, so a lane's figure counts only the
      // beats in which its own slice carried the expected update.
      for (int lane = 0; lane < LANES; lane++) begin
        if (data[32*lane +: 32] !== flight.expected[32*lane +: 32]) continue;
        if (round_trip - low_cycles > worst_round_trip[lane]) worst_round_trip[lane] = round_trip - low_cycles;
      end
      if (round_trip < shortest_round_trip) shortest_round_trip = round_trip;
      columns_checked++;
      return 1'b1;
    endfunction

    // ========================================================================
    // Defect records
    // ========================================================================

    function void dr_open_row(int row);
      expected_row_t entry;
      entry.serial    = dr_serial++;
      entry.row       = row;
      entry.complete  = 1'b0;
      entry.remaining = 0;
      dr_rows.push_back(entry);
    endfunction

    function void dr_close_row(bit [63:0] records[$]);
      int last = dr_rows.size() - 1;
      foreach (records[i]) dr_expected[{32'(dr_rows[last].serial), records[i]}] = 1'b1;
      dr_rows[last].remaining = records.size();
      dr_rows[last].complete  = 1'b1;
      dr_service();
    endfunction

    function void record_received(bit [63:0] record);
      progress++;
      records_since_reset++;
      dr_pending.push_back(record);
      dr_service();
    endfunction

    // Matches received records with the oldest output row once its fetch is complete
    function void dr_service();
      while (1) begin
        bit [63:0] record;
        bit [95:0] key;
        while (dr_rows.size() > 0 && dr_rows[0].complete && dr_rows[0].remaining == 0) begin
          void'(dr_rows.pop_front());
        end
        if (dr_pending.size() == 0) return;
        if (dr_rows.size() == 0) begin
          fail($sformatf("dr record %s with no output row in progress", describe(dr_pending[0])));
          void'(dr_pending.pop_front());
          continue;
        end
        if (!dr_rows[0].complete) return;
        record = dr_pending.pop_front();
        key    = {32'(dr_rows[0].serial), record};
        if (dr_expected.exists(key)) begin
          dr_expected.delete(key);
          dr_rows[0].remaining--;
          records_checked++;
        end else begin
          fail($sformatf("dr record %s not expected; output row %0d still expects %0d records, such as %s",
                         describe(record), dr_rows[0].row, dr_rows[0].remaining,
                         describe(some_expected(dr_rows[0].serial))));
        end
      end
    endfunction

    function bit [63:0] some_expected(longint serial);
      foreach (dr_expected[key]) if (key[95:64] == 32'(serial)) return key[63:0];
      return '0;
    endfunction

    // ========================================================================
    // Reset of the clk domain
    // ========================================================================

    // Everything in flight is lost; the frame store itself keeps its addresses
    function void cut_all();
      foreach (in_flight[i]) in_flight[i].lost = 1'b1;
      plans.delete();
      fetch_row    = 0;
      fetch_column = 0;
      restart_seen = 1'b0;
      dr_rows.delete();
      dr_expected.delete();
      dr_pending.delete();
      source_queue.delete();
      source_abort          = 1'b1;
      rows_since_reset      = 0;
      records_since_reset   = 0;
      last_shift            = 0;
      marker_error_expected = 1'b0;
    endfunction

    // ========================================================================
    // Progress
    // ========================================================================

    function bit idle();
      dr_service();
      return !source_busy && source_queue.size() == 0 && plans.size() == 0 &&
             outstanding_writebacks() == 0 && dr_rows.size() == 0 && dr_pending.size() == 0;
    endfunction

    function string pending_work();
      string text = "";
      if (source_busy || source_queue.size() > 0) begin
        text = {text, $sformatf(" %0d frames still to send;", source_queue.size() + int'(source_busy))};
      end
      if (plans.size() > 0) begin
        text = {text, $sformatf(" frame %0d waits for the fsr beat of row %0d, column %0d;",
                                plans[0].id, fetch_row, fetch_column)};
      end
      if (outstanding_writebacks() > 0) begin
        text = {text, $sformatf(" %0d fsw beats missing;", outstanding_writebacks())};
      end
      if (dr_rows.size() > 0) begin
        text = {text, $sformatf(" output row %0d misses %0d dr records;", dr_rows[0].row,
                                dr_rows[0].remaining)};
      end
      return text;
    endfunction

    function int worst_lane_round_trip();
      int worst = 0;
      foreach (worst_round_trip[lane]) if (worst_round_trip[lane] > worst) worst = worst_round_trip[lane];
      return worst;
    endfunction

  endclass

  gtc_scoreboard board;

endpackage
