module rp_rate_cut_final (
  input  logic [35:0] sum,
  input  logic [35:0] carry,
  input  logic [18:0] rate_min,
  output logic [18:0] rate
);

  // zero truncates the cut, and 36'd65536 would round it to nearest
  localparam logic [35:0] ROUNDING = 36'd0;

  logic [18:0] quotient;

  assign quotient = 19'((sum + carry + ROUNDING) >> 17);

  assign rate = quotient < rate_min ? rate_min : quotient;

endmodule
