// ===========================================================================
// gtc_repeater.sv  Feedthrough repeater kept through optimization
// ===========================================================================

module gtc_repeater (
  input  logic a,
  output logic x
);

  sky130_fd_sc_hd__buf_4 u_cell (
    .A (a),
    .X (x)
  );

endmodule
