// ===========================================================================
// gtc_tb.sv  Self-checking top-level testbench of gtc_top
// ===========================================================================
//
// Runs (+period_ns is appended by the caller):
//   +test=workload          back-to-back frames, sparse defects, drifting alignment; then every
//                           window position with new settings, and stalls over dense rows
//   +test=stalls +seed=1    random gaps and stalls on every channel, random settings
//   +test=stalls +seed=2    the same with other values
//   +test=fsw_hold +seed=3  fsw_ready low for 1 to 100 cycles, and over a frame boundary
//   +test=align +seed=4     offset step, constant offset, then gaps at row boundaries
//   +test=window +seed=5    shifts to both window ends, featureless reference, clamping
//   +test=dense +seed=6     dense defects and runs over every band edge, dr_ready stalls, and the
//                           merge held at a row flush by dr_ready
//   +test=flush +seed=7     stream stop and flush, rst_n when idle, 1,000-cycle pauses
//   +test=edges +seed=8     frames of 1 to 3 rows, row and frame gaps, marker errors
//   +test=apb +seed=9       register traffic mid-frame, VPHASE and ALPHA changed mid-frame, presetn
//                           alone mid-traffic
//   +test=reset +seed=10    rst_n alone mid-traffic, also with a record waiting on dr_ready, transfers
//                           right after release, rows before pix_sof
//   +test=fsw_last +seed=11 fsw_ready falling with the last word of a row
//
// A run stops at its first error unless +keep_going is given.

module gtc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import gtc_model_pkg::*;
  import gtc_scene_pkg::*;
  import gtc_tb_pkg::*;

  // ==========================================================================
  // Registers
  // ==========================================================================

  localparam bit [11:0] ID_ADDRESS         = 12'h000;
  localparam bit [11:0] CTRL_ADDRESS       = 12'h004;
  localparam bit [11:0] K2_ADDRESS         = 12'h008;
  localparam bit [11:0] ALPHA_ADDRESS      = 12'h00C;
  localparam bit [11:0] VPHASE_ADDRESS     = 12'h010;
  localparam bit [11:0] SHIFT_INIT_ADDRESS = 12'h014;
  localparam bit [11:0] STATUS_ADDRESS     = 12'h018;
  localparam bit [11:0] DEFECTS_ADDRESS    = 12'h01C;
  localparam bit [11:0] ROWS_ADDRESS       = 12'h020;

  localparam bit [31:0] ID_VALUE = 32'h4754_4301;

  // ==========================================================================
  // Run limits
  // ==========================================================================

  localparam longint WATCHDOG_CYCLES = 150000;
  localparam int     STALL_PATIENCE  = 5000;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  period_ns;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  initial begin
    period_ns = 13.333;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // 25 MHz, phase unrelated to clk
  initial begin
    pclk = 1'b0;
    #7.3;
    forever #20.0 pclk = ~pclk;
  end

  // cycle count, advanced between the edges at which the agents work
  always @(negedge clk) if (board != null) board.cycle++;

  // ==========================================================================
  // Design and agents
  // ==========================================================================

  logic [31:0]  pix_data;
  logic         pix_sol;
  logic         pix_sof;
  logic         pix_valid;
  logic         pix_ready;
  logic         last_word;
  logic [159:0] fsr_data;
  logic         fsr_valid;
  logic         fsr_ready;
  logic         fsr_restart;
  logic [127:0] fsw_data;
  logic         fsw_valid;
  logic         fsw_ready;
  logic [63:0]  dr_data;
  logic         dr_valid;
  logic         dr_ready;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [19:0]  scan_out;

  gtc_top dut (
    .pix_data    (pix_data),
    .pix_sol     (pix_sol),
    .pix_sof     (pix_sof),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .fsr_data    (fsr_data),
    .fsr_valid   (fsr_valid),
    .fsr_ready   (fsr_ready),
    .fsr_restart (fsr_restart),
    .fsw_data    (fsw_data),
    .fsw_valid   (fsw_valid),
    .fsw_ready   (fsw_ready),
    .dr_data     (dr_data),
    .dr_valid    (dr_valid),
    .dr_ready    (dr_ready),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .pclk        (pclk),
    .presetn     (presetn),
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (20'd0),
    .scan_out    (scan_out)
  );

  gtc_pixel_source u_source (
    .clk       (clk),
    .rst_n     (rst_n),
    .pix_data  (pix_data),
    .pix_sol   (pix_sol),
    .pix_sof   (pix_sof),
    .pix_valid (pix_valid),
    .pix_ready (pix_ready),
    .last_word (last_word)
  );

  gtc_frame_store u_store (
    .clk         (clk),
    .rst_n       (rst_n),
    .fsr_data    (fsr_data),
    .fsr_valid   (fsr_valid),
    .fsr_ready   (fsr_ready),
    .fsr_restart (fsr_restart),
    .fsw_data    (fsw_data),
    .fsw_valid   (fsw_valid),
    .fsw_ready   (fsw_ready),
    .last_word   (last_word)
  );

  gtc_dr_sink u_sink (
    .clk      (clk),
    .rst_n    (rst_n),
    .dr_data  (dr_data),
    .dr_valid (dr_valid),
    .dr_ready (dr_ready)
  );

  gtc_apb_master u_apb (
    .pclk        (pclk),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  gtc_protocol_checker u_checker (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .pix_ready   (pix_ready),
    .fsr_ready   (fsr_ready),
    .fsr_restart (fsr_restart),
    .fsw_data    (fsw_data),
    .fsw_valid   (fsw_valid),
    .fsw_ready   (fsw_ready),
    .dr_data     (dr_data),
    .dr_valid    (dr_valid),
    .dr_ready    (dr_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================

  bit keep_going;
  bit finished;

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    if (board.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors, first: %s", board.errors, board.first_error);
    $finish;
  endfunction

  always @(posedge clk) begin
    if (board.errors > 0 && !keep_going) finish_run();
    if (board.cycle == WATCHDOG_CYCLES) begin
      board.fail($sformatf("watchdog after %0d cycles:%s", WATCHDOG_CYCLES, board.pending_work()));
      finish_run();
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  settings_t current;

  // workload figures, taken before its unmeasured frames
  int      measured_round_trip;
  realtime measured_end_ns;

  // One process drives the APB master, so each access site stays small
  bit        request_write;
  bit [11:0] request_address;
  bit [31:0] request_data;
  bit [31:0] response_data;
  bit        response_error;
  int        requests;
  int        responses;

  initial begin
    requests  = 0;
    responses = 0;
    forever begin
      @(posedge pclk);
      if (requests != responses) begin
        u_apb.transfer(request_write, request_address, request_data, response_data, response_error);
        responses++;
      end
    end
  end

  task automatic register_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                                 output bit [31:0] read_data, output bit error);
    request_write   = write;
    request_address = address;
    request_data    = data;
    requests++;
    wait (responses == requests);
    read_data = response_data;
    error     = response_error;
  endtask

  task automatic register_write(bit [11:0] address, bit [31:0] value);
    bit [31:0] read_data;
    bit        error;
    register_access(1'b1, address, value, read_data, error);
    if (error) board.fail($sformatf("APB write of %h to %h gave pslverr", value, address));
  endtask

  task automatic register_read(input bit [11:0] address, output bit [31:0] value);
    bit error;
    register_access(1'b0, address, '0, value, error);
    if (error) board.fail($sformatf("APB read of %h gave pslverr", address));
  endtask

  task automatic register_expect(bit [11:0] address, bit [31:0] expected);
    bit [31:0] value;
    register_read(address, value);
    if (value !== expected) board.fail($sformatf("register %h reads %h, expected %h", address, value, expected));
  endtask

  // Unmapped and read-only accesses: pslverr, reads give zero
  task automatic register_refused(bit write, bit [11:0] address);
    bit [31:0] value;
    bit        error;
    register_access(write, address, 32'hA5C3_5A3C, value, error);
    if (!error) board.fail($sformatf("APB %s of %h gave no pslverr", write ? "write" : "read", address));
    if (!write && value !== '0) board.fail($sformatf("unmapped read of %h gave %h", address, value));
  endtask

  task automatic apply_settings(settings_t settings);
    register_write(CTRL_ADDRESS, {29'd0, settings.align_en, settings.update_en, settings.detect_en});
    register_write(K2_ADDRESS, {24'd0, settings.k2});
    register_write(ALPHA_ADDRESS, {29'd0, settings.alpha});
    register_write(VPHASE_ADDRESS, {28'd0, settings.vphase});
    register_write(SHIFT_INIT_ADDRESS, {22'd0, settings.shift_init});
    current = settings;
    repeat (24) @(posedge pclk);
  endtask

  task automatic expect_settings(settings_t settings);
    register_expect(CTRL_ADDRESS, {29'd0, settings.align_en, settings.update_en, settings.detect_en});
    register_expect(K2_ADDRESS, {24'd0, settings.k2});
    register_expect(ALPHA_ADDRESS, {29'd0, settings.alpha});
    register_expect(VPHASE_ADDRESS, {28'd0, settings.vphase});
    register_expect(SHIFT_INIT_ADDRESS, {22'd0, settings.shift_init});
  endtask

  // STATUS and the counters against the bench once the block is idle
  task automatic check_counters();
    bit [31:0] value;
    repeat (20) @(posedge pclk);
    register_read(STATUS_ADDRESS, value);
    if (value !== {15'd0, board.marker_error_expected, 6'd0, 10'(board.last_shift)}) begin
      board.fail($sformatf("STATUS reads %h, expected shift %0d and marker error %0d", value, board.last_shift,
                     board.marker_error_expected));
    end
    register_expect(DEFECTS_ADDRESS, board.records_since_reset);
    register_expect(ROWS_ADDRESS, board.rows_since_reset);
  endtask

  // ==========================================================================
  // Waits and resets
  // ==========================================================================

  task automatic wait_idle();
    longint seen   = board.progress;
    int     waited = 0;
    while (!board.idle() && waited < STALL_PATIENCE) begin
      @(posedge clk);
      waited = board.progress == seen ? waited + 1 : 0;
      seen   = board.progress;
    end
    if (!board.idle()) begin
      board.fail($sformatf("no transfer for %0d cycles with outputs missing:%s", STALL_PATIENCE,
                           board.pending_work()));
    end

    // stray beats would show up here
    repeat (40) @(posedge clk);
  endtask

  task automatic wait_rows(int count);
    longint seen   = board.progress;
    int     waited = 0;
    while (board.rows_since_reset < count && waited < STALL_PATIENCE) begin
      @(posedge clk);
      waited = board.progress == seen ? waited + 1 : 0;
      seen   = board.progress;
    end
    if (board.rows_since_reset < count) board.fail($sformatf("output row %0d never started:%s", count, board.pending_work()));
  endtask

  // Both resets are asserted twice. The first time, before any clock edge,
  // clears a design that starts unknown. The second gives the reset
  // synchronisers a falling edge also in a design that starts at zero,
  // which the registers on gated clocks need to see. Resets are released
  // on a falling clock edge, so the synchronisers' first edge is the same
  // in every build.
  task automatic power_on_reset();
    rst_n   = 1'b1;
    presetn = 1'b1;
    #1;
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge pclk);
    #(period_ns * 0.37);

    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (6) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    board.reset_seen = 1'b1;
    repeat (8) @(posedge clk);
  endtask

  // Asserts rst_n between clock edges; the next frame waits at the input through the reset
  task automatic core_reset(int cycles, row_t next_rows[$], bit read_status, int headless_rows);
    bit [31:0] value;
    bit        error;
    row_t      stray[$];
    frame_t    options = frame_options();
    #(period_ns * 0.37);
    rst_n = 1'b0;
    board.cut_all();
    if (headless_rows > 0) begin
      options.headless = 1'b1;
      make_frame(stray, TEXTURED, headless_rows, 0.0, 0.0, 2, 1'b1);
      void'(board.queue_frame(stray, current, options));
    end
    if (next_rows.size() > 0) void'(board.queue_frame(next_rows, current, frame_options()));

    // status copies read zero while rst_n is asserted
    if (read_status) begin
      register_expect(STATUS_ADDRESS, '0);
      register_expect(DEFECTS_ADDRESS, '0);
      register_expect(ROWS_ADDRESS, '0);
    end
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // register access in the first pclk cycle after the release
    @(posedge pclk);
    u_apb.transfer(1'b0, ID_ADDRESS, '0, value, error);
    if (error || value !== ID_VALUE) board.fail($sformatf("ID read right after rst_n gave %h, pslverr %b", value, error));
  endtask

  // STATUS in the middle of each row gives the shift of that row
  task automatic check_row_shifts(int rows);
    bit [31:0] value;
    for (int r = 0; r < rows; r++) begin
      int waited = 0;
      while ((board.fetch_row != r || board.fetch_column < 160) && waited < STALL_PATIENCE) begin
        @(posedge clk);
        waited++;
      end
      register_read(STATUS_ADDRESS, value);
      if (value[9:0] !== 10'(board.last_shift)) begin
        board.fail($sformatf("STATUS gives shift %0d in output row %0d, expected %0d",
                             $signed(value[9:0]), r, board.last_shift));
      end
    end
  endtask

  // ==========================================================================
  // Scenes and settings
  // ==========================================================================

  function automatic void load_template(texture_t texture);
    for (int r = 0; r < STORE_ROWS; r++) begin
      for (int g = 0; g < SWATH; g++) begin
        board.set_template(r, g, template_mean(texture, r, g), template_variance(),
                           template_median(texture, r, g));
      end
    end
  endfunction

  // The scene must give the fit it was built for
  function automatic void expect_planned_fits(int first, int fit, string scene);
    for (int r = first; r < board.planned_fit.size(); r++) begin
      if (board.planned_fit[r] != fit) begin
        board.fail($sformatf("%s scene gives a fit of %0d, not %0d", scene, board.planned_fit[r], fit));
        return;
      end
    end
  endfunction

  function automatic settings_t settings_with(bit align_en, int shift_init);
    settings_t settings = DEFAULT_SETTINGS;
    settings.align_en   = align_en;
    settings.shift_init = 10'(shift_init);
    return settings;
  endfunction

  function automatic settings_t random_settings();
    settings_t settings;
    settings.detect_en  = $urandom_range(7) != 0;
    settings.update_en  = $urandom_range(5) != 0;
    settings.align_en   = $urandom_range(2) != 0;
    settings.k2         = 8'(16 + $urandom_range(239));
    settings.alpha      = 3'($urandom_range(7));
    settings.vphase     = 4'($urandom_range(15));
    settings.shift_init = 10'(int'($urandom_range(2 * MAX_SHIFT + 40)) - MAX_SHIFT - 20);
    return settings;
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    row_t   rows[$];
    frame_t options = frame_options();
    real    starts[3] = '{0.10, -0.15, 0.05};
    real    drifts[3] = '{0.055, -0.045, 0.07};

    options.measured = 1'b1;
    foreach (starts[f]) begin
      make_frame(rows, TEXTURED, 20, starts[f], drifts[f], 2, 1'b1);
      void'(board.queue_frame(rows, current, options));
    end
    wait_idle();
    check_counters();
    measured_round_trip = board.worst_lane_round_trip();
    measured_end_ns     = $realtime;

    // The lane's sign-off runs this test alone, so it goes on to settings
    // and stalls that the measured frames leave out.

    // every window position with a fraction, new settings each frame
    for (int whole = -W; whole <= W; whole++) begin
      settings_t settings = random_settings();
      int        shift    = 16 * whole + (whole == W ? 0 : 1 + int'($urandom_range(14)));
      settings.align_en   = 1'b0;
      settings.vphase     = 4'(1 + $urandom_range(14));
      settings.shift_init = 10'(shift);
      apply_settings(settings);
      make_frame(rows, TEXTURED, 3, real'(shift) / 16.0, 0.0, 2, 1'b1);
      if (whole < 1 - W) foreach (rows[y]) rows[y] = add_band_edges(rows[y]);
      void'(board.queue_frame(rows, current, frame_options()));
      wait_idle();
    end

    // fsw_ready and dr_ready stalls over dense rows and long runs
    board.fsw_mode = READY_RANDOM;
    board.fsw_rate = 20;
    board.dr_mode  = READY_RANDOM;
    board.dr_rate  = 20;
    apply_settings(settings_with(1'b1, 8));
    make_frame(rows, TEXTURED, 7, 0.4, 0.05, 2, 1'b1);
    for (int y = 2; y < 5; y++) rows[y] = dense_row(rows[y], y);
    void'(board.queue_frame(rows, current, frame_options()));
    wait_idle();
    check_counters();
  endtask

  task automatic run_stalls();
    row_t rows[$];
    board.pixel_gap_percent = 20;
    board.row_gap_longest   = 60;
    board.fsr_gap_percent   = 25;
    board.fsw_mode          = READY_RANDOM;
    board.fsw_rate          = 20;
    board.dr_mode           = READY_RANDOM;
    board.dr_rate           = 35;
    for (int group = 0; group < 3; group++) begin
      apply_settings(random_settings());
      for (int f = 0; f < 2; f++) begin
        make_frame(rows, TEXTURED, 3 + int'($urandom_range(5)), real'($urandom_range(300)) / 100.0 - 1.5,
                   real'($urandom_range(100)) / 1000.0 - 0.05, 2, 1'b1);
        void'(board.queue_frame(rows, current, frame_options()));
      end
      wait_idle();
    end
    check_counters();
  endtask

  task automatic run_fsw_hold();
    row_t rows[$];
    board.fsw_mode    = READY_BURSTS;
    board.fsw_rate    = 15;
    board.fsw_longest = 100;
    board.dr_mode     = READY_RANDOM;
    board.dr_rate     = 10;
    for (int f = 0; f < 2; f++) begin
      make_frame(rows, TEXTURED, 6, 0.4, 0.05, 2, 1'b1);
      void'(board.queue_frame(rows, current, frame_options()));
    end
    wait_idle();

    // The last columns of a frame wait in the pipeline while the next
    // frame's first pair becomes ready, so its restart must wait for them.
    board.fsw_mode    = READY_FRAME_END;
    board.fsw_longest = 1500;
    board.dr_mode     = READY_ALWAYS;
    for (int f = 0; f < 2; f++) begin
      make_frame(rows, TEXTURED, 3, 0.4, 0.05, 2, 1'b1);
      void'(board.queue_frame(rows, current, frame_options()));
    end
    wait_idle();
    check_counters();
  endtask

  task automatic run_align();
    row_t rows[$];
    row_t tail[$];
    int   first;

    // step in the image offset
    make_frame(rows, TEXTURED, 7, 0.5, 0.0, 2, 1'b1);
    make_frame(tail, TEXTURED, 14, 2.25, 0.0, 2, 1'b1);
    for (int y = 7; y < 14; y++) rows.push_back(tail[y]);
    void'(board.queue_frame(rows, current, frame_options()));
    check_row_shifts(13);
    wait_idle();

    // constant offset
    load_template(TEXTURED);
    for (int r = 1; r < STORE_ROWS; r++) board.store_median[r] = board.store_median[0];
    make_steady_frame(tail, 12, 1.3);
    first = board.planned_fit.size();
    void'(board.queue_frame(tail, current, frame_options()));
    expect_planned_fits(first, board.planned_fit[first], "constant-offset");
    wait_idle();
    check_counters();

    // the step again, with gaps and stalls at row boundaries
    load_template(TEXTURED);
    board.row_gap_longest = 150;
    board.fsw_mode        = READY_ROW_EDGE;
    board.fsw_longest     = 30;
    board.dr_mode         = READY_ROW_EDGE;
    board.dr_longest      = 60;
    void'(board.queue_frame(rows, current, frame_options()));
    wait_idle();
    check_counters();
  endtask

  task automatic run_window();
    row_t rows[$];
    int   first;
    load_template(EDGE_TEXTURE);

    // true offset at each window end
    apply_settings(settings_with(1'b1, MAX_SHIFT));
    make_frame(rows, EDGE_TEXTURE, 5, real'(W), 0.0, 1, 1'b1);
    first = board.planned_fit.size();
    void'(board.queue_frame(rows, current, frame_options()));
    expect_planned_fits(first, MAX_SHIFT, "east window end");
    wait_idle();
    apply_settings(settings_with(1'b1, -MAX_SHIFT));
    make_frame(rows, EDGE_TEXTURE, 5, -real'(W), 0.0, 1, 1'b1);
    first = board.planned_fit.size();
    void'(board.queue_frame(rows, current, frame_options()));
    expect_planned_fits(first, -MAX_SHIFT, "west window end");
    wait_idle();

    // offsets beyond and across the window
    apply_settings(settings_with(1'b1, 0));
    make_frame(rows, EDGE_TEXTURE, 3, real'(W) + 1.5, 0.0, 1, 1'b0);
    first = board.planned_fit.size();
    void'(board.queue_frame(rows, current, frame_options()));
    expect_planned_fits(first, MAX_SHIFT, "beyond the window");
    make_frame(rows, EDGE_TEXTURE, 9, 0.1 - real'(W), 1.7, 1, 1'b1);
    void'(board.queue_frame(rows, current, frame_options()));
    wait_idle();

    // register values outside the window are clamped
    apply_settings(settings_with(1'b0, -512));
    make_frame(rows, EDGE_TEXTURE, 3, -real'(W), 0.0, 1, 1'b1);
    void'(board.queue_frame(rows, current, frame_options()));
    wait_idle();
    apply_settings(settings_with(1'b0, 511));
    make_frame(rows, EDGE_TEXTURE, 3, real'(W), 0.0, 1, 1'b1);
    void'(board.queue_frame(rows, current, frame_options()));
    wait_idle();
    apply_settings(settings_with(1'b0, -MAX_SHIFT - 18));
    make_frame(rows, EDGE_TEXTURE, 3, 0.5 - real'(W), 0.0, 1, 1'b1);
    void'(board.queue_frame(rows, current, frame_options()));
    wait_idle();
    check_counters();

    // featureless reference, with a flat and a textured image
    load_template(FLAT);
    apply_settings(settings_with(1'b1, 24));
    make_frame(rows, FLAT, 4, 0.0, 0.0, 0, 1'b0);
    first = board.planned_fit.size();
    void'(board.queue_frame(rows, current, frame_options()));
    expect_planned_fits(first, -MAX_SHIFT, "featureless");
    make_frame(rows, TEXTURED, 3, 1.0, 0.0, 2, 1'b0);
    void'(board.queue_frame(rows, current, frame_options()));
    wait_idle();
    check_counters();
  endtask

  task automatic run_dense();
    row_t rows[$];
    row_t image;
    int   started;
    apply_settings(settings_with(1'b0, 0));
    board.dr_mode    = READY_BURSTS;
    board.dr_rate    = 40;
    board.dr_longest = 60;
    for (int f = 0; f < 2; f++) begin
      rows.delete();
      for (int y = 0; y < 8; y++) begin
        rows.push_back(dense_row(image_row(TEXTURED, y, 0.0, 1), y + 3 * f));
      end
      void'(board.queue_frame(rows, current, frame_options()));
    end
    wait_idle();
    check_counters();

    // The merge waits at the end of a row whose last run reaches the swath
    // end, because dr_ready is held low behind two records. It stays low
    // until lane 0 has queued the next row's row end, which must wait for
    // the flush. The row needs exactly two other runs to get there.
    load_template(TEXTURED);
    board.quiet_interfaces();
    rows.delete();
    rows.push_back(image_row(TEXTURED, 0, 0.0, 1));
    image = add_run(image_row(TEXTURED, 1, 0.0, 1), 100, 11, 90);
    image = add_run(image, 1200, 11, 90);
    rows.push_back(add_run(image, SWATH - 18, 18, 90));
    rows.push_back(add_run(image_row(TEXTURED, 2, 0.0, 1), 1100, 5, 90));
    rows.push_back(image_row(TEXTURED, 3, 0.0, 1));
    started       = board.rows_since_reset;
    board.dr_mode = READY_LOW;
    void'(board.queue_frame(rows, current, frame_options()));
    wait_rows(started + 3);
    repeat (40) @(posedge clk);
    board.dr_mode = READY_ALWAYS;
    wait_idle();
    check_counters();
  endtask

  task automatic run_flush();
    row_t   rows[$];
    row_t   none[$];
    frame_t options = frame_options();

    // everything of the last row arrives with no more input
    make_frame(rows, TEXTURED, 4, 0.6, 0.02, 2, 1'b1);
    void'(board.queue_frame(rows, current, frame_options()));
    wait_idle();
    check_counters();

    // rst_n once the block has flushed
    core_reset(6, none, 1'b0, 0);
    repeat (8) @(posedge clk);
    check_counters();

    // pauses of 1,000 cycles inside a pair and between pairs
    options.pause_row    = 3;
    options.pause_cycles = 1000;
    make_frame(rows, TEXTURED, 6, 0.6, 0.02, 2, 1'b1);
    void'(board.queue_frame(rows, current, options));
    options.pause_row = 1;
    make_frame(rows, TEXTURED, 3, 0.2, 0.02, 2, 1'b1);
    void'(board.queue_frame(rows, current, options));
    wait_idle();
    check_counters();
  endtask

  task automatic run_edges();
    row_t   rows[$];
    frame_t options;
    int     sizes[8] = '{1, 2, 3, 1, 1, 2, 3, 2};
    int     marker_rows[5]    = '{0, 2, 1, 1, -1};
    int     marker_columns[5] = '{0, 0, 200, 300, 0};
    int     marker_kinds[5]   = '{SOL_MISSING, SOL_MISSING, SOL_MISPLACED, SOF_MISPLACED, SOL_MISSING};

    // short frames back to back
    foreach (sizes[f]) begin
      make_frame(rows, TEXTURED, sizes[f], 0.3, 0.1, 2, 1'b1);
      void'(board.queue_frame(rows, current, frame_options()));
    end
    wait_idle();
    check_counters();

    // gaps at row and frame boundaries, and markers at the wrong place;
    // the first frame starts with pix_sof alone, which still starts it
    board.row_gap_longest = 40;
    foreach (marker_rows[f]) begin
      options               = frame_options();
      options.frame_gap     = int'($urandom_range(50));
      options.marker_row    = marker_rows[f];
      options.marker_column = marker_columns[f];
      options.marker_kind   = marker_kinds[f];
      make_frame(rows, TEXTURED, 3, 0.3, 0.1, 2, 1'b1);
      void'(board.queue_frame(rows, current, options));
    end
    wait_idle();
    check_counters();

    // swath edges at both ends of the window
    board.row_gap_longest = 0;
    apply_settings(settings_with(1'b0, -MAX_SHIFT));
    rows.delete();
    for (int y = 0; y < 4; y++) rows.push_back(swath_edge_row(image_row(TEXTURED, y, -real'(W), 1), y));
    void'(board.queue_frame(rows, current, frame_options()));
    wait_idle();
    apply_settings(settings_with(1'b0, MAX_SHIFT));
    rows.delete();
    for (int y = 0; y < 4; y++) rows.push_back(swath_edge_row(image_row(TEXTURED, y, real'(W), 1), y + 1));
    void'(board.queue_frame(rows, current, frame_options()));
    wait_idle();
    check_counters();
  endtask

  task automatic run_apb();
    row_t      rows[$];
    bit [31:0] defects_before;
    bit [31:0] rows_before;
    bit [31:0] value;
    bit        error;
    int        started;
    int        frame_id;
    settings_t changed;

    // values after reset
    register_expect(ID_ADDRESS, ID_VALUE);
    expect_settings(DEFAULT_SETTINGS);
    register_expect(STATUS_ADDRESS, '0);
    register_expect(DEFECTS_ADDRESS, '0);
    register_expect(ROWS_ADDRESS, '0);

    // every register in the middle of a frame
    make_frame(rows, TEXTURED, 10, 0.4, 0.03, 2, 1'b1);
    void'(board.queue_frame(rows, current, frame_options()));
    wait_rows(2);
    register_expect(ID_ADDRESS, ID_VALUE);
    register_write(CTRL_ADDRESS, 32'hFFFF_FFFF);
    register_expect(CTRL_ADDRESS, 32'h0000_0007);
    register_write(K2_ADDRESS, 32'hFFFF_FF90);
    register_expect(K2_ADDRESS, 32'h0000_0090);
    register_write(ALPHA_ADDRESS, 32'hFFFF_FFF4);
    register_expect(ALPHA_ADDRESS, 32'h0000_0004);
    register_write(VPHASE_ADDRESS, 32'hFFFF_FFF0);
    register_expect(VPHASE_ADDRESS, 32'h0000_0000);
    register_write(SHIFT_INIT_ADDRESS, 32'hFFFF_FC00);
    register_expect(SHIFT_INIT_ADDRESS, 32'h0000_0000);

    // address bits 1:0 are ignored
    register_expect(12'h00B, 32'h0000_0090);
    register_write(12'h00F, 32'h0000_0004);
    register_expect(12'h00D, 32'h0000_0004);

    // read-only and unmapped addresses
    register_refused(1'b1, ID_ADDRESS);
    register_refused(1'b1, STATUS_ADDRESS);
    register_refused(1'b1, DEFECTS_ADDRESS);
    register_refused(1'b1, ROWS_ADDRESS);
    register_expect(ID_ADDRESS, ID_VALUE);
    register_refused(1'b0, 12'h024);
    register_refused(1'b0, 12'h040);
    register_refused(1'b0, 12'h800);
    register_refused(1'b0, 12'hFFC);
    register_refused(1'b1, 12'h024);
    register_refused(1'b1, 12'hFFF);
    expect_settings(DEFAULT_SETTINGS);

    // counters only grow, and trail the bench
    register_read(DEFECTS_ADDRESS, defects_before);
    register_read(ROWS_ADDRESS, rows_before);
    repeat (60) @(posedge pclk);
    register_read(DEFECTS_ADDRESS, value);
    if (value < defects_before || value > board.records_since_reset) board.fail($sformatf("DEFECTS moved from %0d to %0d", defects_before, value));
    register_read(ROWS_ADDRESS, value);
    if (value < rows_before || value > board.rows_since_reset) board.fail($sformatf("ROWS moved from %0d to %0d", rows_before, value));

    // SHIFT_INIT written mid-frame reaches the next frame only
    register_write(SHIFT_INIT_ADDRESS, 32'h0000_03E8);
    current.shift_init = 10'h3E8;
    make_frame(rows, TEXTURED, 4, -1.5, 0.0, 2, 1'b1);
    void'(board.queue_frame(rows, current, frame_options()));
    wait_idle();
    check_counters();

    // VPHASE, then ALPHA, changed mid-frame: each reaches a later row start,
    // and every row keeps one value throughout
    apply_settings(settings_with(1'b0, -20));
    for (int step = 0; step < 2; step++) begin
      changed = current;
      if (step == 0) changed.vphase = 4'd11;
      else changed.alpha = 3'd1;
      started = board.rows_since_reset;
      make_frame(rows, TEXTURED, 8, -1.25, 0.0, 2, 1'b1);
      frame_id = board.queue_frame(rows, current, frame_options());
      board.plan_change(frame_id, rows, changed);
      wait_rows(started + 2);
      if (step == 0) register_write(VPHASE_ADDRESS, {28'd0, changed.vphase});
      else register_write(ALPHA_ADDRESS, {29'd0, changed.alpha});
      board.change_cycle = board.cycle;
      current            = changed;
      wait_idle();
    end
    check_counters();

    // presetn alone in mid-traffic, with the defaults already in place
    apply_settings(DEFAULT_SETTINGS);
    started = board.rows_since_reset;
    make_frame(rows, TEXTURED, 10, 0.4, 0.03, 2, 1'b1);
    void'(board.queue_frame(rows, current, frame_options()));
    wait_rows(started + 3);
    #13.7;
    presetn = 1'b0;
    repeat (5) @(posedge pclk);

    // The release is clear of a pclk edge, and the write starts inside the
    // synchroniser's two cycles, so it gets wait states.
    #5.0;
    presetn = 1'b1;
    u_apb.transfer(1'b1, SHIFT_INIT_ADDRESS, 32'h0000_0010, value, error);
    if (error) board.fail("write right after presetn gave pslverr");
    register_expect(SHIFT_INIT_ADDRESS, 32'h0000_0010);
    current.shift_init = 10'h010;
    register_expect(ID_ADDRESS, ID_VALUE);
    expect_settings(current);
    make_frame(rows, TEXTURED, 3, 1.0, 0.0, 2, 1'b1);
    void'(board.queue_frame(rows, current, frame_options()));
    wait_idle();
    check_counters();
  endtask

  task automatic run_reset();
    row_t   rows[$];
    row_t   next[$];
    frame_t options = frame_options();

    board.dr_mode  = READY_RANDOM;
    board.dr_rate  = 30;
    board.fsw_mode = READY_RANDOM;
    board.fsw_rate = 10;

    // cut in the middle of a row, with a marker error to be cleared
    options.marker_row    = 1;
    options.marker_column = 77;
    options.marker_kind   = SOL_MISPLACED;
    make_frame(rows, TEXTURED, 8, 0.3, 0.02, 2, 1'b1);
    void'(board.queue_frame(rows, current, options));
    make_frame(rows, TEXTURED, 6, 0.3, 0.02, 2, 1'b1);
    void'(board.queue_frame(rows, current, frame_options()));
    wait_rows(3);
    while (board.fetch_column < 200) @(posedge clk);
    make_frame(next, TEXTURED, 5, 0.5, 0.02, 2, 1'b1);
    core_reset(7, next, 1'b0, 0);
    wait_idle();
    check_counters();

    // cut while fsw_ready and dr_ready are held low
    board.fsw_mode    = READY_BURSTS;
    board.fsw_rate    = 20;
    board.fsw_longest = 100;
    board.dr_mode     = READY_BURSTS;
    board.dr_rate     = 20;
    board.dr_longest  = 100;
    make_frame(rows, TEXTURED, 8, 0.3, 0.02, 2, 1'b1);
    void'(board.queue_frame(rows, current, frame_options()));
    wait_rows(2);
    while (fsw_ready || board.outstanding_writebacks() < 4) @(posedge clk);
    make_frame(next, TEXTURED, 4, 0.1, 0.02, 2, 1'b1);
    core_reset(12, next, 1'b1, 2);
    wait_idle();
    check_counters();

    // cut while a record waits, with dr_ready held low through the reset
    board.quiet_interfaces();
    make_frame(rows, TEXTURED, 6, 0.3, 0.02, 2, 1'b1);
    rows[1] = dense_row(rows[1], 5);
    void'(board.queue_frame(rows, current, frame_options()));
    board.dr_mode = READY_LOW;
    while (!dr_valid) @(posedge clk);
    make_frame(next, TEXTURED, 3, 0.2, 0.02, 2, 1'b1);
    core_reset(5, next, 1'b0, 0);
    board.dr_mode = READY_ALWAYS;
    wait_idle();
    check_counters();
  endtask

  task automatic run_fsw_last();
    row_t rows[$];
    load_template(EDGE_TEXTURE);
    board.fsw_mode    = READY_LAST_WORD;
    board.fsw_longest = 12;
    apply_settings(settings_with(1'b0, 40));
    make_frame(rows, EDGE_TEXTURE, 8, 2.5, 0.0, 1, 1'b1);
    void'(board.queue_frame(rows, current, frame_options()));
    wait_idle();
    board.fsw_longest = 40;
    apply_settings(settings_with(1'b1, -56));
    make_frame(rows, EDGE_TEXTURE, 8, -3.3, 0.05, 1, 1'b1);
    void'(board.queue_frame(rows, current, frame_options()));
    wait_idle();
    check_counters();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    string test;
    int    seed;

    board      = new();
    finished   = 1'b0;
    keep_going = $test$plusargs("keep_going");
    current    = DEFAULT_SETTINGS;
    test       = "workload";
    seed       = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    load_template(TEXTURED);
    power_on_reset();

    case (test)
      "workload": run_workload();
      "stalls":   run_stalls();
      "fsw_hold": run_fsw_hold();
      "align":    run_align();
      "window":   run_window();
      "dense":    run_dense();
      "flush":    run_flush();
      "edges":    run_edges();
      "apb":      run_apb();
      "reset":    run_reset();
      "fsw_last": run_fsw_last();
      default:    board.fail($sformatf("unknown test %s", test));
    endcase

    if (board.columns_checked == 0) board.fail("no template column was checked");
    $display("checked %0d fsw beats, %0d output rows, %0d dr records; round trip %0d to %0d cycles",
             board.columns_checked, board.rows_checked, board.records_checked, board.shortest_round_trip,
             board.worst_lane_round_trip());

    // round trip less the cycles with fsw_ready low, worst over the run
    foreach (board.worst_round_trip[lane]) begin
      $display("FIGURE round_trip_cycles_lane%0d %0d", lane, board.worst_round_trip[lane]);
    end

    // The workload's worst lane is taken over its measured frames alone
    if (test == "workload") begin
      $display("FIGURE round_trip_cycles %0d", measured_round_trip);
      $display("FIGURE measured_end_ns %0d", longint'(measured_end_ns));
      $display("FIGURE pixels_per_cycle %.4f",
               4.0 * real'(u_source.measured_words) /
               real'(u_source.last_measured - u_source.first_measured + 1));
    end else begin
      $display("FIGURE round_trip_cycles %0d", board.worst_lane_round_trip());
    end
    finish_run();
  end

endmodule
