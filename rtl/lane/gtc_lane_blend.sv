// ===========================================================================
// gtc_lane_blend.sv  Two-tap interpolation in sixteenths
// ===========================================================================

module gtc_lane_blend (
  input  logic [7:0] near_value,
  input  logic [7:0] far_value,
  input  logic [3:0] phase,
  output logic [7:0] result
);

  logic signed [8:0]  difference;
  logic signed [4:0]  weight;
  logic signed [11:0] product;
  logic [11:0]        total;

  // (near * (16 - phase) + far * phase + 8) >> 4, with one product
  assign difference = signed'({1'b0, far_value}) - signed'({1'b0, near_value});
  assign weight     = signed'({1'b0, phase});
  assign product    = 12'(difference) * 12'(weight);

  // The sum lies in 8 to 4088, so 12 bits hold it without loss.
  assign total  = {near_value, 4'b0000} + product + 12'd8;
  assign result = 8'(total >> 4);

endmodule
