// ===========================================================================
// gtc_apb_registers.sv  APB register file in the pclk domain
// ===========================================================================

module gtc_apb_registers (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        scan_en,

  // APB
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // {SHIFT_INIT, VPHASE, ALPHA, K2, CTRL}
  output logic [27:0] config_word,

  // status copies, valid once loaded after rst_n
  input  logic        status_loaded,
  input  logic [9:0]  status_shift,
  input  logic        status_marker_error,
  input  logic [31:0] status_defects,
  input  logic [31:0] status_rows
);

  localparam logic [31:0] BLOCK_ID = 32'h4754_4301;

  // register indexes, address bits 11:2
  localparam logic [9:0] INDEX_ID         = 10'h000;
  localparam logic [9:0] INDEX_CTRL       = 10'h001;
  localparam logic [9:0] INDEX_K2         = 10'h002;
  localparam logic [9:0] INDEX_ALPHA      = 10'h003;
  localparam logic [9:0] INDEX_VPHASE     = 10'h004;
  localparam logic [9:0] INDEX_SHIFT_INIT = 10'h005;
  localparam logic [9:0] INDEX_STATUS     = 10'h006;
  localparam logic [9:0] INDEX_DEFECTS    = 10'h007;
  localparam logic [9:0] INDEX_ROWS       = 10'h008;

  logic [9:0]  index;
  logic [2:0]  control;
  logic [7:0]  k2;
  logic [2:0]  alpha;
  logic [3:0]  vphase;
  logic [9:0]  shift_init;
  logic [31:0] read_value;
  logic        mapped;
  logic        writable;
  logic        error;
  logic        write;
  logic        read_setup;
  logic        read_clock;

  assign index = apb_paddr[11:2];

  // decode and read data
  always_comb begin
    read_value = '0;
    mapped     = 1'b1;
    writable   = 1'b1;
    case (index)
      INDEX_ID: begin
        read_value = BLOCK_ID;
        writable   = 1'b0;
      end
      INDEX_CTRL:       read_value[2:0] = control;
      INDEX_K2:         read_value[7:0] = k2;
      INDEX_ALPHA:      read_value[2:0] = alpha;
      INDEX_VPHASE:     read_value[3:0] = vphase;
      INDEX_SHIFT_INIT: read_value[9:0] = shift_init;
      INDEX_STATUS: begin
        read_value[9:0] = status_loaded ? status_shift : 10'd0;
        read_value[16]  = status_loaded & status_marker_error;
        writable        = 1'b0;
      end
      INDEX_DEFECTS: begin
        read_value = status_loaded ? status_defects : 32'd0;
        writable   = 1'b0;
      end
      INDEX_ROWS: begin
        read_value = status_loaded ? status_rows : 32'd0;
        writable   = 1'b0;
      end
      default: begin
        mapped   = 1'b0;
        writable = 1'b0;
      end
    endcase
  end

  assign error      = ~mapped | (apb_pwrite & ~writable);
  assign write      = apb_psel & apb_penable & apb_pwrite & apb_pready & ~error;
  assign read_setup = apb_psel & ~apb_pwrite;

  // writable registers
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      control    <= 3'h7;
      k2         <= 8'h90;
      alpha      <= 3'h4;
      vphase     <= 4'h0;
      shift_init <= 10'h000;
    end else if (write) begin
      case (index)
        INDEX_CTRL:       control    <= apb_pwdata[2:0];
        INDEX_K2:         k2         <= apb_pwdata[7:0];
        INDEX_ALPHA:      alpha      <= apb_pwdata[2:0];
        INDEX_VPHASE:     vphase     <= apb_pwdata[3:0];
        INDEX_SHIFT_INIT: shift_init <= apb_pwdata[9:0];
        default: ;
      endcase
    end
  end

  assign config_word = {shift_init, vphase, alpha, k2, control};

  // address bits 1:0 and the upper write bits are ignored
  logic unused_bits;

  assign unused_bits = ^{apb_paddr[1:0], apb_pwdata[31:10]};

  // Read data and error are registered while psel is high, so they are
  // ready in the access phase and also after wait states in reset.
  gtc_clock_gate u_read_gate (
    .clk     (pclk),
    .enable  (read_setup),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock) begin
    apb_prdata <= read_value;
  end

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= 1'b1;
      apb_pslverr <= apb_psel & error;
    end
  end

endmodule
