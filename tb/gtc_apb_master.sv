// ===========================================================================
// gtc_apb_master.sv  APB master on pclk
// ===========================================================================

module gtc_apb_master (
  input  logic        pclk,
  output logic [11:0] apb_paddr,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  import gtc_tb_pkg::*;

  localparam int PATIENCE = 200;

  initial begin
    apb_paddr   = '0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_pwdata  = '0;
  end

  // The bus is driven and sampled on the falling edge of pclk. Driving it
  // at the rising edge that the registers sample races in Verilator, and
  // the coverage build then lost a write that ended on the first edge with
  // apb_pready high.
  task automatic transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                          output bit [31:0] read_data, output bit error);
    int waited = 0;

    // setup
    @(negedge pclk);
    apb_paddr   = address;
    apb_pwrite  = write;
    apb_pwdata  = data;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;

    // access, which ends at the next rising edge with apb_pready high
    @(negedge pclk);
    apb_penable = 1'b1;
    while (!apb_pready && waited < PATIENCE) begin
      @(negedge pclk);
      waited++;
    end
    if (!apb_pready) board.fail($sformatf("APB access to %h never completed", address));
    if ($isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata))) begin
      board.fail($sformatf("APB access to %h returned unknown bits", address));
    end
    read_data = apb_prdata;
    error     = apb_pslverr;

    // idle
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

endmodule
