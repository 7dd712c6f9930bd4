// ===========================================================================
// gtc_record_queue.sv  Queue of 16 lane run records
// ===========================================================================

module gtc_record_queue
  import gtc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                push,
  input  logic [REC_BITS-1:0] push_record,
  input  logic                pop,
  output logic [REC_BITS-1:0] head,
  output logic                head_valid,
  output logic                crowded
);

  localparam int DEPTH         = 16;
  localparam int CROWDED_LEVEL = 6;

  logic [DEPTH-1:0][REC_BITS-1:0] stored;
  logic [3:0]                     write_pointer;
  logic [3:0]                     read_pointer;
  logic [4:0]                     count;
  logic [4:0]                     count_next;

  // entries, each behind its own clock gate
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                entry_clock;
    logic [REC_BITS-1:0] value;

    gtc_clock_gate u_gate (
      .clk     (clk),
      .enable  (push & (write_pointer == 4'(entry))),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= push_record;
    end

    assign stored[entry] = value;
  end

  assign head       = stored[read_pointer];
  assign head_valid = count != 5'd0;
  assign count_next = count + {4'd0, push} - {4'd0, pop};

  // pointers and level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      crowded       <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {3'd0, push};
      read_pointer  <= read_pointer + {3'd0, pop};
      count         <= count_next;
      crowded       <= count_next >= 5'(CROWDED_LEVEL);
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (!rst_n)
    !(push & ~pop & (count == 5'(DEPTH))));
  assert property (@(posedge clk) disable iff (!rst_n)
    !pop | head_valid);

endmodule
