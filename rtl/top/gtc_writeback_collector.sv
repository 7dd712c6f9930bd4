// ===========================================================================
// gtc_writeback_collector.sv  Writeback collector, fsw register and hold
// ===========================================================================

module gtc_writeback_collector (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // ftw slots of lane 0, slot k from lane k
  input  logic [127:0] ftw_data,
  input  logic [3:0]   ftw_valid,

  // frame-store write channel
  output logic [127:0] fsw_data,
  output logic         fsw_valid,
  input  logic         fsw_ready,

  output logic         issue_block,
  output logic         hold,
  output logic         fsw_taken
);

  logic         hold_issue;
  logic         arrive;
  logic         take;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic [127:0] second;
  logic [127:0] third;
  logic         head_load;
  logic         second_load;
  logic         third_load;
  logic         head_clock;
  logic         second_clock;
  logic         third_clock;

  assign arrive = ftw_valid[0] & ~hold;
  assign take   = fsw_valid & fsw_ready;

  // hold_issue stops the issue in the next cycle, and the lanes one later
  assign issue_block = fsw_valid & ~fsw_ready;

  // three beats: fsw register and two behind it
  assign count_next  = count + {1'b0, arrive} - {1'b0, take};
  assign head_load   = take | ((count == 2'd0) & arrive);
  assign second_load = (take & count[1]) | ((count == 2'd1) & arrive);
  assign third_load  = ((count == 2'd2) | (take & (count == 2'd3))) & arrive;

  gtc_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_clock)
  );

  gtc_clock_gate u_second_gate (
    .clk     (clk),
    .enable  (second_load),
    .scan_en (scan_en),
    .gclk    (second_clock)
  );

  gtc_clock_gate u_third_gate (
    .clk     (clk),
    .enable  (third_load),
    .scan_en (scan_en),
    .gclk    (third_clock)
  );

  always_ff @(posedge head_clock) begin
    fsw_data <= count[1] ? second : ftw_data;
  end

  always_ff @(posedge second_clock) begin
    second <= (count == 2'd3) ? third : ftw_data;
  end

  always_ff @(posedge third_clock) begin
    third <= ftw_data;
  end

  // count, valid and hold
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count      <= '0;
      fsw_valid  <= 1'b0;
      fsw_taken  <= 1'b0;
      hold_issue <= 1'b0;
      hold       <= 1'b0;
    end else begin
      count      <= count_next;
      fsw_valid  <= count_next != 2'd0;
      fsw_taken  <= take;
      hold_issue <= issue_block;
      hold       <= hold_issue;
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (!rst_n)
    !((count == 2'd3) & arrive & ~take));
  assert property (@(posedge clk) disable iff (!rst_n)
    !arrive | (&ftw_valid));

endmodule
