// ===========================================================================
// gtc_top.sv  Golden-template defect comparator, top level
// ===========================================================================

module gtc_top
  import gtc_pkg::*;
(
  // west
  input  logic [31:0]  pix_data,
  input  logic         pix_sol,
  input  logic         pix_sof,
  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [159:0] fsr_data,
  input  logic         fsr_valid,
  output logic         fsr_ready,
  output logic         fsr_restart,
  output logic [127:0] fsw_data,
  output logic         fsw_valid,
  input  logic         fsw_ready,

  // east
  output logic [63:0]  dr_data,
  output logic         dr_valid,
  input  logic         dr_ready,

  // south
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         pclk,
  input  logic         presetn,

  // north
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic core_rst_n;
  logic apb_rst_n;
  logic status_rst_n;

  gtc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  gtc_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // the status copies in the pclk domain are cleared by rst_n, not by presetn
  gtc_reset_sync u_status_reset (
    .clk       (pclk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (status_rst_n)
  );

  // ===========================================================================
  // Registers and crossings
  // ===========================================================================

  logic [27:0] config_apb;
  logic [27:0] config_core;
  logic        config_loaded;
  logic [74:0] status_core;
  logic [74:0] status_apb;
  logic        status_loaded;

  logic [7:0]            cf_k2;
  logic [2:0]            cf_alpha;
  logic [3:0]            cf_vphase;
  logic                  cf_detect_en;
  logic                  cf_update_en;
  logic                  align_en;
  logic [SHIFT_BITS-1:0] shift_init;

  logic [SHIFT_BITS-1:0] al_shift;
  logic                  marker_error;
  logic [31:0]           defect_count;
  logic [31:0]           row_count;

  gtc_apb_registers u_registers (
    .pclk                (pclk),
    .rst_n               (apb_rst_n),
    .scan_en             (scan_en),
    .apb_paddr           (apb_paddr),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .config_word         (config_apb),
    .status_loaded       (status_loaded),
    .status_shift        (status_apb[9:0]),
    .status_marker_error (status_apb[10]),
    .status_defects      (status_apb[42:11]),
    .status_rows         (status_apb[74:43])
  );

  gtc_word_sync #(
    .WIDTH (28)
  ) u_config_sync (
    .scan_en       (scan_en),
    .source_clk    (pclk),
    .source_rst_n  (apb_rst_n),
    .source_word   (config_apb),
    .target_clk    (clk),
    .target_rst_n  (core_rst_n),
    .target_word   (config_core),
    .target_loaded (config_loaded)
  );

  assign cf_detect_en = config_core[0];
  assign cf_update_en = config_core[1];
  assign align_en     = config_core[2];
  assign cf_k2        = config_core[10:3];
  assign cf_alpha     = config_core[13:11];
  assign cf_vphase    = config_core[17:14];
  assign shift_init   = config_core[27:18];

  assign status_core = {row_count, defect_count, marker_error, al_shift};

  gtc_word_sync #(
    .WIDTH (75)
  ) u_status_sync (
    .scan_en       (scan_en),
    .source_clk    (clk),
    .source_rst_n  (core_rst_n),
    .source_word   (status_core),
    .target_clk    (pclk),
    .target_rst_n  (status_rst_n),
    .target_word   (status_apb),
    .target_loaded (status_loaded)
  );

  // ===========================================================================
  // Pixel input and row sequencing
  // ===========================================================================

  logic [1:0]  lb_write_enable;
  logic [8:0]  lb_write_column;
  logic [31:0] lb_write_data;
  logic        live_valid;
  logic        live_sol;
  logic        pair_ready;
  logic        pair_frame_first;
  logic [2:0]  pair_row;
  logic        read_next;

  logic        lb_read_enable;
  logic [8:0]  lb_read_column;
  logic        tb_read_enable;
  logic [8:0]  tb_read_column;
  logic [2:0]  issued_total;
  logic [2:0]  fetched_total;
  logic        row_commit;
  logic        fetch_start;
  logic        commit_frame_first;
  logic        read_frame_first;
  logic        fit_pending;
  logic        issue_block;
  logic        hold;

  logic        lb_valid;
  logic        lb_sol;
  logic        lb_swap;
  logic        tr_valid;
  logic        pr_sol;
  logic        pr_sof;
  logic [2:0]  pr_row;

  gtc_pixel_input u_pixel_input (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .pix_data         (pix_data),
    .pix_sol          (pix_sol),
    .pix_sof          (pix_sof),
    .pix_valid        (pix_valid),
    .pix_ready        (pix_ready),
    .config_loaded    (config_loaded),
    .read_next        (read_next),
    .write_enable     (lb_write_enable),
    .write_column     (lb_write_column),
    .write_data       (lb_write_data),
    .live_valid       (live_valid),
    .live_sol         (live_sol),
    .pair_ready       (pair_ready),
    .pair_frame_first (pair_frame_first),
    .pair_row         (pair_row),
    .marker_error     (marker_error)
  );

  gtc_row_sequencer u_row_sequencer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .pair_ready         (pair_ready),
    .pair_frame_first   (pair_frame_first),
    .pair_row           (pair_row),
    .align_en           (align_en),
    .fit_pending        (fit_pending),
    .fetched_total      (fetched_total),
    .issue_block        (issue_block),
    .read_enable        (lb_read_enable),
    .read_column        (lb_read_column),
    .read_next          (read_next),
    .process_enable     (tb_read_enable),
    .process_column     (tb_read_column),
    .issued_total       (issued_total),
    .row_commit         (row_commit),
    .fetch_start        (fetch_start),
    .commit_frame_first (commit_frame_first),
    .read_frame_first   (read_frame_first),
    .lb_valid           (lb_valid),
    .lb_sol             (lb_sol),
    .lb_swap            (lb_swap),
    .tr_valid           (tr_valid),
    .pr_sol             (pr_sol),
    .pr_sof             (pr_sof),
    .pr_row             (pr_row)
  );

  // ===========================================================================
  // Template fill
  // ===========================================================================

  logic         fill_write_enable;
  logic [8:0]   fill_write_column;
  logic [159:0] fill_write_data;
  logic         merge_full;
  logic         fsw_taken;

  gtc_template_fill u_template_fill (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .fsr_data         (fsr_data),
    .fsr_valid        (fsr_valid),
    .fsr_ready        (fsr_ready),
    .fsr_restart      (fsr_restart),
    .config_loaded    (config_loaded),
    .merge_full       (merge_full),
    .fetch_start      (fetch_start),
    .read_frame_first (read_frame_first),
    .issued_total     (issued_total),
    .fetched_total    (fetched_total),
    .fsw_taken        (fsw_taken),
    .write_enable     (fill_write_enable),
    .write_column     (fill_write_column),
    .write_data       (fill_write_data)
  );

  // ===========================================================================
  // Memories
  // ===========================================================================

  logic [3:0][31:0] tb_read_data;
  logic [31:0]      lb0_read_data;
  logic [31:0]      lb1_read_data;
  logic [31:0]      mr_read_data;

  gtc_sram u_tb0 (
    .clk     (clk),
    .wr_en   (fill_write_enable),
    .wr_addr (fill_write_column),
    .wr_data (fill_write_data[31:0]),
    .rd_en   (tb_read_enable),
    .rd_addr (tb_read_column),
    .rd_data (tb_read_data[0])
  );

  gtc_sram u_tb1 (
    .clk     (clk),
    .wr_en   (fill_write_enable),
    .wr_addr (fill_write_column),
    .wr_data (fill_write_data[63:32]),
    .rd_en   (tb_read_enable),
    .rd_addr (tb_read_column),
    .rd_data (tb_read_data[1])
  );

  gtc_sram u_tb2 (
    .clk     (clk),
    .wr_en   (fill_write_enable),
    .wr_addr (fill_write_column),
    .wr_data (fill_write_data[95:64]),
    .rd_en   (tb_read_enable),
    .rd_addr (tb_read_column),
    .rd_data (tb_read_data[2])
  );

  gtc_sram u_tb3 (
    .clk     (clk),
    .wr_en   (fill_write_enable),
    .wr_addr (fill_write_column),
    .wr_data (fill_write_data[127:96]),
    .rd_en   (tb_read_enable),
    .rd_addr (tb_read_column),
    .rd_data (tb_read_data[3])
  );

  gtc_sram u_mr (
    .clk     (clk),
    .wr_en   (fill_write_enable),
    .wr_addr (fill_write_column),
    .wr_data (fill_write_data[159:128]),
    .rd_en   (tb_read_enable),
    .rd_addr (tb_read_column),
    .rd_data (mr_read_data)
  );

  gtc_sram u_lb0 (
    .clk     (clk),
    .wr_en   (lb_write_enable[0]),
    .wr_addr (lb_write_column),
    .wr_data (lb_write_data),
    .rd_en   (lb_read_enable),
    .rd_addr (lb_read_column),
    .rd_data (lb0_read_data)
  );

  gtc_sram u_lb1 (
    .clk     (clk),
    .wr_en   (lb_write_enable[1]),
    .wr_addr (lb_write_column),
    .wr_data (lb_write_data),
    .rd_en   (lb_read_enable),
    .rd_addr (lb_read_column),
    .rd_data (lb1_read_data)
  );

  // The older row of a pair sits in either buffer, so its byte is selected
  // on the way to the lanes by a register that is aligned with the data.
  logic [31:0] lb_older;
  logic [31:0] lb_newer;

  assign lb_older = lb_swap ? lb1_read_data : lb0_read_data;
  assign lb_newer = lb_swap ? lb0_read_data : lb1_read_data;

  // ===========================================================================
  // Lanes
  // ===========================================================================

  logic [3:0][SCORE_BITS-1:0] sc_data;
  logic [3:0]                 sc_valid;
  logic [3:0][127:0]          ftw_out_data;
  logic [3:0][3:0]            ftw_out_valid;
  logic [3:0][123:0]          fte_out_data;
  logic [3:0][3:0]            fte_out_valid;
  logic [3:0][7:0]            hx_w_out_data;
  logic [3:0]                 hx_w_out_valid;
  logic [3:0][7:0]            hx_e_out_data;
  logic [3:0]                 hx_e_out_valid;
  logic [3:0][95:0]           ftw_in_data;
  logic [3:0][2:0]            ftw_in_valid;
  logic [3:0][92:0]           fte_in_data;
  logic [3:0][2:0]            fte_in_valid;
  logic [3:0][7:0]            hx_w_in_data;
  logic [3:0]                 hx_w_in_valid;
  logic [3:0][7:0]            hx_e_in_data;
  logic [3:0]                 hx_e_in_valid;
  logic [3:0][3:0]            lane_scan_out;

  // neighbour links; the outer ends are tied off
  assign ftw_in_data[3]   = '0;
  assign ftw_in_valid[3]  = '0;
  assign fte_in_data[0]   = '0;
  assign fte_in_valid[0]  = '0;
  assign hx_w_in_data[0]  = '0;
  assign hx_w_in_valid[0] = 1'b0;
  assign hx_e_in_data[3]  = '0;
  assign hx_e_in_valid[3] = 1'b0;

  for (genvar lane = 0; lane < 3; lane++) begin : g_link
    assign ftw_in_data[lane]     = ftw_out_data[lane+1][95:0];
    assign ftw_in_valid[lane]    = ftw_out_valid[lane+1][2:0];
    assign fte_in_data[lane+1]   = fte_out_data[lane][92:0];
    assign fte_in_valid[lane+1]  = fte_out_valid[lane][2:0];
    assign hx_w_in_data[lane+1]  = hx_e_out_data[lane];
    assign hx_w_in_valid[lane+1] = hx_e_out_valid[lane];
    assign hx_e_in_data[lane]    = hx_w_out_data[lane+1];
    assign hx_e_in_valid[lane]   = hx_w_out_valid[lane+1];
  end

  gtc_lane u_lane0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (lane_scan_out[0]),
    .hold           (hold),
    .px_live_data   (lb_write_data[7:0]),
    .px_live_valid  (live_valid),
    .px_live_sol    (live_sol),
    .px_lb_a        (lb_older[7:0]),
    .px_lb_b        (lb_newer[7:0]),
    .px_lb_valid    (lb_valid),
    .px_lb_sol      (lb_sol),
    .px_mr          (mr_read_data[7:0]),
    .px_pr_sol      (pr_sol),
    .px_pr_sof      (pr_sof),
    .px_pr_row      (pr_row),
    .tr_data        (tb_read_data[0]),
    .tr_valid       (tr_valid),
    .al_shift       (al_shift),
    .cf_k2          (cf_k2),
    .cf_alpha       (cf_alpha),
    .cf_vphase      (cf_vphase),
    .cf_detect_en   (cf_detect_en),
    .cf_update_en   (cf_update_en),
    .sc_data        (sc_data[0]),
    .sc_valid       (sc_valid[0]),
    .ftw_in_data    (ftw_in_data[0]),
    .ftw_in_valid   (ftw_in_valid[0]),
    .ftw_out_data   (ftw_out_data[0]),
    .ftw_out_valid  (ftw_out_valid[0]),
    .fte_in_data    (fte_in_data[0]),
    .fte_in_valid   (fte_in_valid[0]),
    .fte_out_data   (fte_out_data[0]),
    .fte_out_valid  (fte_out_valid[0]),
    .hx_w_in_data   (hx_w_in_data[0]),
    .hx_w_in_valid  (hx_w_in_valid[0]),
    .hx_w_out_data  (hx_w_out_data[0]),
    .hx_w_out_valid (hx_w_out_valid[0]),
    .hx_e_in_data   (hx_e_in_data[0]),
    .hx_e_in_valid  (hx_e_in_valid[0]),
    .hx_e_out_data  (hx_e_out_data[0]),
    .hx_e_out_valid (hx_e_out_valid[0])
  );

  gtc_lane u_lane1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (lane_scan_out[1]),
    .hold           (hold),
    .px_live_data   (lb_write_data[15:8]),
    .px_live_valid  (live_valid),
    .px_live_sol    (live_sol),
    .px_lb_a        (lb_older[15:8]),
    .px_lb_b        (lb_newer[15:8]),
    .px_lb_valid    (lb_valid),
    .px_lb_sol      (lb_sol),
    .px_mr          (mr_read_data[15:8]),
    .px_pr_sol      (pr_sol),
    .px_pr_sof      (pr_sof),
    .px_pr_row      (pr_row),
    .tr_data        (tb_read_data[1]),
    .tr_valid       (tr_valid),
    .al_shift       (al_shift),
    .cf_k2          (cf_k2),
    .cf_alpha       (cf_alpha),
    .cf_vphase      (cf_vphase),
    .cf_detect_en   (cf_detect_en),
    .cf_update_en   (cf_update_en),
    .sc_data        (sc_data[1]),
    .sc_valid       (sc_valid[1]),
    .ftw_in_data    (ftw_in_data[1]),
    .ftw_in_valid   (ftw_in_valid[1]),
    .ftw_out_data   (ftw_out_data[1]),
    .ftw_out_valid  (ftw_out_valid[1]),
    .fte_in_data    (fte_in_data[1]),
    .fte_in_valid   (fte_in_valid[1]),
    .fte_out_data   (fte_out_data[1]),
    .fte_out_valid  (fte_out_valid[1]),
    .hx_w_in_data   (hx_w_in_data[1]),
    .hx_w_in_valid  (hx_w_in_valid[1]),
    .hx_w_out_data  (hx_w_out_data[1]),
    .hx_w_out_valid (hx_w_out_valid[1]),
    .hx_e_in_data   (hx_e_in_data[1]),
    .hx_e_in_valid  (hx_e_in_valid[1]),
    .hx_e_out_data  (hx_e_out_data[1]),
    .hx_e_out_valid (hx_e_out_valid[1])
  );

  gtc_lane u_lane2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (lane_scan_out[2]),
    .hold           (hold),
    .px_live_data   (lb_write_data[23:16]),
    .px_live_valid  (live_valid),
    .px_live_sol    (live_sol),
    .px_lb_a        (lb_older[23:16]),
    .px_lb_b        (lb_newer[23:16]),
    .px_lb_valid    (lb_valid),
    .px_lb_sol      (lb_sol),
    .px_mr          (mr_read_data[23:16]),
    .px_pr_sol      (pr_sol),
    .px_pr_sof      (pr_sof),
    .px_pr_row      (pr_row),
    .tr_data        (tb_read_data[2]),
    .tr_valid       (tr_valid),
    .al_shift       (al_shift),
    .cf_k2          (cf_k2),
    .cf_alpha       (cf_alpha),
    .cf_vphase      (cf_vphase),
    .cf_detect_en   (cf_detect_en),
    .cf_update_en   (cf_update_en),
    .sc_data        (sc_data[2]),
    .sc_valid       (sc_valid[2]),
    .ftw_in_data    (ftw_in_data[2]),
    .ftw_in_valid   (ftw_in_valid[2]),
    .ftw_out_data   (ftw_out_data[2]),
    .ftw_out_valid  (ftw_out_valid[2]),
    .fte_in_data    (fte_in_data[2]),
    .fte_in_valid   (fte_in_valid[2]),
    .fte_out_data   (fte_out_data[2]),
    .fte_out_valid  (fte_out_valid[2]),
    .hx_w_in_data   (hx_w_in_data[2]),
    .hx_w_in_valid  (hx_w_in_valid[2]),
    .hx_w_out_data  (hx_w_out_data[2]),
    .hx_w_out_valid (hx_w_out_valid[2]),
    .hx_e_in_data   (hx_e_in_data[2]),
    .hx_e_in_valid  (hx_e_in_valid[2]),
    .hx_e_out_data  (hx_e_out_data[2]),
    .hx_e_out_valid (hx_e_out_valid[2])
  );

  gtc_lane u_lane3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (lane_scan_out[3]),
    .hold           (hold),
    .px_live_data   (lb_write_data[31:24]),
    .px_live_valid  (live_valid),
    .px_live_sol    (live_sol),
    .px_lb_a        (lb_older[31:24]),
    .px_lb_b        (lb_newer[31:24]),
    .px_lb_valid    (lb_valid),
    .px_lb_sol      (lb_sol),
    .px_mr          (mr_read_data[31:24]),
    .px_pr_sol      (pr_sol),
    .px_pr_sof      (pr_sof),
    .px_pr_row      (pr_row),
    .tr_data        (tb_read_data[3]),
    .tr_valid       (tr_valid),
    .al_shift       (al_shift),
    .cf_k2          (cf_k2),
    .cf_alpha       (cf_alpha),
    .cf_vphase      (cf_vphase),
    .cf_detect_en   (cf_detect_en),
    .cf_update_en   (cf_update_en),
    .sc_data        (sc_data[3]),
    .sc_valid       (sc_valid[3]),
    .ftw_in_data    (ftw_in_data[3]),
    .ftw_in_valid   (ftw_in_valid[3]),
    .ftw_out_data   (ftw_out_data[3]),
    .ftw_out_valid  (ftw_out_valid[3]),
    .fte_in_data    (fte_in_data[3]),
    .fte_in_valid   (fte_in_valid[3]),
    .fte_out_data   (fte_out_data[3]),
    .fte_out_valid  (fte_out_valid[3]),
    .hx_w_in_data   (hx_w_in_data[3]),
    .hx_w_in_valid  (hx_w_in_valid[3]),
    .hx_w_out_data  (hx_w_out_data[3]),
    .hx_w_out_valid (hx_w_out_valid[3]),
    .hx_e_in_data   (hx_e_in_data[3]),
    .hx_e_in_valid  (hx_e_in_valid[3]),
    .hx_e_out_data  (hx_e_out_data[3]),
    .hx_e_out_valid (hx_e_out_valid[3])
  );

  // ===========================================================================
  // Solver, collector and merge
  // ===========================================================================

  gtc_alignment_solver u_alignment_solver (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .sc_data            (sc_data),
    .sc_valid           (sc_valid),
    .hold               (hold),
    .row_commit         (row_commit),
    .commit_frame_first (commit_frame_first),
    .align_en           (align_en),
    .shift_init         (shift_init),
    .al_shift           (al_shift),
    .fit_pending        (fit_pending)
  );

  gtc_writeback_collector u_writeback_collector (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .ftw_data    (ftw_out_data[0]),
    .ftw_valid   (ftw_out_valid[0]),
    .fsw_data    (fsw_data),
    .fsw_valid   (fsw_valid),
    .fsw_ready   (fsw_ready),
    .issue_block (issue_block),
    .hold        (hold),
    .fsw_taken   (fsw_taken)
  );

  gtc_defect_merge u_defect_merge (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .fte_data     (fte_out_data[3]),
    .fte_valid    (fte_out_valid[3]),
    .hold         (hold),
    .dr_data      (dr_data),
    .dr_valid     (dr_valid),
    .dr_ready     (dr_ready),
    .merge_full   (merge_full),
    .defect_count (defect_count),
    .row_count    (row_count)
  );

  // ===========================================================================
  // Scan
  // ===========================================================================

  // the top's own chains are stitched after placement
  assign scan_out = {4'd0, lane_scan_out[3], lane_scan_out[2], lane_scan_out[1], lane_scan_out[0]};

  logic unused_links;

  assign unused_links = ^{scan_in[19:16],
                          ftw_out_data[1][127:96], ftw_out_valid[1][3],
                          ftw_out_data[2][127:96], ftw_out_valid[2][3],
                          ftw_out_data[3][127:96], ftw_out_valid[3][3],
                          fte_out_data[0][123:93], fte_out_valid[0][3],
                          fte_out_data[1][123:93], fte_out_valid[1][3],
                          fte_out_data[2][123:93], fte_out_valid[2][3],
                          hx_w_out_data[0], hx_w_out_valid[0],
                          hx_e_out_data[3], hx_e_out_valid[3]};

endmodule
