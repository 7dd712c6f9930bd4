// ===========================================================================
// gtc_word_sync.sv  Held-word crossing with a four-phase handshake
// ===========================================================================

module gtc_word_sync #(
  parameter int WIDTH = 8
) (
  input  logic             scan_en,

  // source domain
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic [WIDTH-1:0] source_word,

  // target domain
  input  logic             target_clk,
  input  logic             target_rst_n,
  output logic [WIDTH-1:0] target_word,
  output logic             target_loaded
);

  logic             request;
  logic             request_seen;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic             launch;
  logic             capture;
  logic [WIDTH-1:0] held_word;
  logic             launch_clock;
  logic             capture_clock;

  // ---------------------------------------------------------------------------
  // Source side
  // ---------------------------------------------------------------------------

  // the word is held from launch until the acknowledge has returned
  assign launch = ~request & ~acknowledge_seen;

  gtc_sync u_acknowledge_sync (
    .clk   (source_clk),
    .rst_n (source_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  gtc_clock_gate u_launch_gate (
    .clk     (source_clk),
    .enable  (launch),
    .scan_en (scan_en),
    .gclk    (launch_clock)
  );

  always_ff @(posedge launch_clock) begin
    held_word <= source_word;
  end

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Target side
  // ---------------------------------------------------------------------------

  assign capture = request_seen & ~acknowledge;

  gtc_sync u_request_sync (
    .clk   (target_clk),
    .rst_n (target_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // The word has no reset, so target_loaded tells whether it is valid
  // since the target reset.
  gtc_clock_gate u_capture_gate (
    .clk     (target_clk),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    target_word <= held_word;
  end

  always_ff @(posedge target_clk or negedge target_rst_n) begin
    if (!target_rst_n) begin
      acknowledge   <= 1'b0;
      target_loaded <= 1'b0;
    end else begin
      acknowledge   <= request_seen;
      target_loaded <= target_loaded | capture;
    end
  end

endmodule
