// ===========================================================================
// gtc_defect_merge.sv  Defect-run merge across band edges
// ===========================================================================

module gtc_defect_merge
  import gtc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // fte slots of lane 3, slot k from lane 3 - k
  input  logic [4*REC_BITS-1:0] fte_data,
  input  logic [3:0]            fte_valid,
  input  logic                  hold,

  // defect records
  output logic [63:0]           dr_data,
  output logic                  dr_valid,
  input  logic                  dr_ready,

  output logic                  merge_full,
  output logic [31:0]           defect_count,
  output logic [31:0]           row_count
);

  typedef struct packed {
    logic       row_end;
    logic       first;
    logic       last;
    logic       frame_first;
    logic [8:0] start;
    logic [9:0] length;
    logic [7:0] peak;
  } lane_record_t;

  typedef struct packed {
    logic        frame_first;
    logic [10:0] start;
    logic [11:0] length;
    logic [7:0]  peak;
    logic        crosses;
  } run_t;

  // ---------------------------------------------------------------------------
  // Lane queues
  // ---------------------------------------------------------------------------

  lane_record_t [3:0] head;
  logic [3:0]         head_valid;
  logic [3:0]         pop;
  logic [3:0]         crowded;

  for (genvar lane = 0; lane < 4; lane++) begin : g_queue
    logic [REC_BITS-1:0] head_bits;

    gtc_record_queue u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .push        (fte_valid[3-lane] & ~hold),
      .push_record (fte_data[(3-lane)*REC_BITS +: REC_BITS]),
      .pop         (pop[lane]),
      .head        (head_bits),
      .head_valid  (head_valid[lane]),
      .crowded     (crowded[lane])
    );

    assign head[lane] = head_bits;
  end

  assign merge_full = |crowded;

  // ---------------------------------------------------------------------------
  // Row resolution
  // ---------------------------------------------------------------------------

  // Lanes below edge_lane have sent their row end for this row, and edge
  // value 4 emits the run still open at the swath end.
  logic [2:0]   edge_lane;
  logic         flush;
  lane_record_t edge_head;
  logic         edge_present;
  logic         take_open;
  logic         take_end;
  logic         take_flush;
  logic         end_emits;
  logic         output_free;
  logic [3:0]   plain;
  logic         take_plain;
  logic [1:0]   plain_lane;
  lane_record_t plain_head;
  logic         emit;
  run_t         emitted;

  run_t         carry;
  logic         carry_valid;
  logic [10:0]  open_start;
  logic [9:0]   open_length;
  logic [7:0]   open_peak;
  logic         open_frame_first;
  logic         open_valid;
  run_t         open_run;
  run_t         lane_run;
  run_t         joined;
  logic         row_frame_first;
  logic [15:0]  row_in_frame;
  logic         unused_plain_flags;

  logic [47:0]  record;
  logic [47:0]  output_record;
  logic [47:0]  spare;
  logic         spare_valid;
  logic         take;
  logic         taken;
  logic         output_open;
  logic         output_load;
  logic         spare_load;
  logic         output_clock;
  logic         spare_clock;
  logic         open_clock;
  logic         carry_clock;

  assign flush        = edge_lane[2];
  assign edge_head    = head[edge_lane[1:0]];
  assign edge_present = ~flush & head_valid[edge_lane[1:0]];
  assign output_free  = ~spare_valid;

  // run of the edge lane's record, in global columns
  assign lane_run.frame_first = edge_head.frame_first;
  assign lane_run.start       = {edge_lane[1:0], edge_head.start};
  assign lane_run.length      = {2'd0, edge_head.length};
  assign lane_run.peak        = edge_head.peak;
  assign lane_run.crosses     = 1'b0;

  // run open at the edge lane's east edge
  assign open_run.frame_first = open_frame_first;
  assign open_run.start       = open_start;
  assign open_run.length      = {2'd0, open_length};
  assign open_run.peak        = open_peak;
  assign open_run.crosses     = 1'b0;

  // the carried run continued by the edge lane's column-0 run
  assign joined.frame_first = carry.frame_first;
  assign joined.start       = carry.start;
  assign joined.length      = carry.length + {2'd0, edge_head.length};
  assign joined.peak        = (edge_head.peak > carry.peak) ? edge_head.peak : carry.peak;
  assign joined.crosses     = 1'b1;

  // A row end with a column-0 run closes the carried run unless the run
  // spans the band, and one without closes it as it stands.
  assign end_emits = edge_head.first ? ~edge_head.last : carry_valid;

  assign take_open  = edge_present & ~edge_head.row_end & edge_head.last;
  assign take_end   = edge_present & edge_head.row_end & (~end_emits | output_free);
  assign take_flush = flush & (~carry_valid | output_free);

  // records inside a band leave in any order
  for (genvar lane = 0; lane < 4; lane++) begin : g_plain
    assign plain[lane] = head_valid[lane]
                       & ~head[lane].row_end
                       & ~head[lane].last
                       & (3'(lane) >= edge_lane);
  end

  always_comb begin
    plain_lane = 2'd3;
    for (int lane = 3; lane >= 0; lane--) begin
      if (plain[lane]) begin
        plain_lane = 2'(lane);
      end
    end
  end

  assign plain_head = head[plain_lane];
  assign take_plain = ~take_open & ~take_end & ~take_flush & (|plain) & output_free;

  assign unused_plain_flags = ^{plain_head.row_end, plain_head.first, plain_head.last};

  always_comb begin
    pop = '0;
    if (take_open | take_end) begin
      pop[edge_lane[1:0]] = 1'b1;
    end else if (take_plain) begin
      pop[plain_lane] = 1'b1;
    end
  end

  // record to send
  always_comb begin
    emit    = 1'b0;
    emitted = carry;
    if (take_plain) begin
      emit                = 1'b1;
      emitted.frame_first = plain_head.frame_first;
      emitted.start       = {plain_lane, plain_head.start};
      emitted.length      = {2'd0, plain_head.length};
      emitted.peak        = plain_head.peak;
      emitted.crosses     = 1'b0;
    end else if (take_end & end_emits) begin
      emit = 1'b1;
      if (edge_head.first) begin
        emitted = carry_valid ? joined : lane_run;
      end
    end else if (take_flush & carry_valid) begin
      emit = 1'b1;
    end
  end

  // carried and open runs
  gtc_clock_gate u_open_gate (
    .clk     (clk),
    .enable  (take_open),
    .scan_en (scan_en),
    .gclk    (open_clock)
  );

  gtc_clock_gate u_carry_gate (
    .clk     (clk),
    .enable  (take_end),
    .scan_en (scan_en),
    .gclk    (carry_clock)
  );

  always_ff @(posedge open_clock) begin
    open_start       <= lane_run.start;
    open_length      <= edge_head.length;
    open_peak        <= edge_head.peak;
    open_frame_first <= edge_head.frame_first;
  end

  always_ff @(posedge carry_clock) begin
    if (edge_head.first & edge_head.last) begin
      carry <= carry_valid ? joined : lane_run;
    end else begin
      carry <= open_run;
    end
    row_frame_first <= edge_head.frame_first;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_lane    <= '0;
      carry_valid  <= 1'b0;
      open_valid   <= 1'b0;
      row_in_frame <= '0;
      row_count    <= '0;
    end else begin
      if (take_open) begin
        open_valid <= 1'b1;
      end
      if (take_end) begin
        edge_lane   <= edge_lane + 3'd1;
        open_valid  <= 1'b0;
        carry_valid <= (edge_head.first & edge_head.last) | open_valid;
      end
      if (take_flush) begin
        edge_lane    <= '0;
        carry_valid  <= 1'b0;
        row_in_frame <= (row_frame_first ? 16'd0 : row_in_frame) + 16'd1;
        row_count    <= row_count + 32'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------

  // A spare register behind dr_data takes a record while dr_ready is low,
  // so the merge itself never waits on dr_ready.
  assign record = {emitted.frame_first ? 16'd0 : row_in_frame,
                   emitted.start,
                   emitted.length,
                   emitted.peak,
                   emitted.crosses};

  assign take        = dr_valid & dr_ready;
  assign output_open = ~dr_valid | take;
  assign output_load = output_open & (spare_valid | emit);
  assign spare_load  = emit & ~output_open;

  gtc_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (output_load),
    .scan_en (scan_en),
    .gclk    (output_clock)
  );

  gtc_clock_gate u_spare_gate (
    .clk     (clk),
    .enable  (spare_load),
    .scan_en (scan_en),
    .gclk    (spare_clock)
  );

  always_ff @(posedge output_clock) begin
    output_record <= spare_valid ? spare : record;
  end

  assign dr_data = {output_record, 16'd0};

  always_ff @(posedge spare_clock) begin
    spare <= record;
  end

  // the defect count follows the handshake one cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dr_valid     <= 1'b0;
      spare_valid  <= 1'b0;
      taken        <= 1'b0;
      defect_count <= '0;
    end else begin
      if (output_open) begin
        dr_valid    <= spare_valid | emit;
        spare_valid <= 1'b0;
      end else if (emit) begin
        spare_valid <= 1'b1;
      end
      taken <= take;
      if (taken) begin
        defect_count <= defect_count + 32'd1;
      end
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (!rst_n)
    !(take_end & edge_head.first & edge_head.last & open_valid));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(take_open & open_valid));

endmodule
