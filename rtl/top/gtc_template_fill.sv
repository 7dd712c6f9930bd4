// ===========================================================================
// gtc_template_fill.sv  Frame-store fetch by credit and template writes
// ===========================================================================

module gtc_template_fill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // frame-store read channel
  input  logic [159:0] fsr_data,
  input  logic         fsr_valid,
  output logic         fsr_ready,
  output logic         fsr_restart,

  input  logic         config_loaded,
  input  logic         merge_full,

  // row sequencer
  input  logic         fetch_start,
  input  logic         read_frame_first,
  input  logic [2:0]   issued_total,
  output logic [2:0]   fetched_total,

  input  logic         fsw_taken,

  // template buffer and reference write port
  output logic         write_enable,
  output logic [8:0]   write_column,
  output logic [159:0] write_data
);

  logic       accept;
  logic       accept_clock;
  logic       pair_done;
  logic [1:0] pairs;
  logic [1:0] pairs_next;
  logic       restarted;
  logic       restart_needed;
  logic       restart_fire;
  logic [4:0] outstanding;
  logic [2:0] ahead;
  logic [2:0] ahead_next;
  logic       ready_next;

  assign accept    = fsr_valid & fsr_ready;
  assign pair_done = accept & (write_column == 9'd510);

  // A new frame starts with a restart, once every fetched beat has left
  // on fsw, because the frame store then forgets the writebacks it expects.
  assign restart_needed = (pairs != 2'd0) & (write_column == 9'd511) & read_frame_first & ~restarted;
  assign restart_fire   = restart_needed & (outstanding == 5'd0);

  // The fill runs at most LEAD columns ahead of the issued column. The issue of
  // this cycle is left out, which keeps the path from fsw_ready short.
  assign ahead      = fetched_total - issued_total;
  assign ahead_next = ahead + {2'd0, accept};

  // pairs whose fetch has started and is not complete
  assign pairs_next = pairs + {1'b0, fetch_start} - {1'b0, pair_done};

  // A pair that starts a frame is fetched only after its restart.
  assign ready_next = config_loaded
                    & ~merge_full
                    & (pairs_next != 2'd0)
                    & ~((pair_done | fetch_start) & read_frame_first)
                    & ~restart_needed
                    & ~fsr_restart
                    & (ahead_next < 3'(gtc_pkg::LEAD));

  // fetch state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fsr_ready     <= 1'b0;
      fsr_restart   <= 1'b0;
      write_enable  <= 1'b0;
      pairs         <= '0;
      restarted     <= 1'b0;
      outstanding   <= '0;
      fetched_total <= '0;
      write_column  <= 9'd511;
    end else begin
      fsr_ready     <= ready_next;
      fsr_restart   <= restart_fire;
      write_enable  <= accept;
      pairs         <= pairs_next;
      outstanding   <= outstanding + {4'd0, accept} - {4'd0, fsw_taken};
      fetched_total <= fetched_total + {2'd0, accept};
      if (accept) begin
        write_column <= write_column + 9'd1;
      end
      if (pair_done) begin
        restarted <= 1'b0;
      end else if (restart_fire) begin
        restarted <= 1'b1;
      end
    end
  end

  // west-edge beat register, also the write data
  gtc_clock_gate u_accept_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (accept_clock)
  );

  always_ff @(posedge accept_clock) begin
    write_data <= fsr_data;
  end

  // checks
  assert property (@(posedge clk) disable iff (!rst_n)
    pairs != 2'd3);
  assert property (@(posedge clk) disable iff (!rst_n)
    ahead <= 3'(gtc_pkg::LEAD));

endmodule
