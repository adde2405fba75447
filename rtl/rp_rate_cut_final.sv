module rp_rate_cut_final (
  input  logic [36:0] sum,
  input  logic [36:0] carry,
  input  logic [18:0] rate_min,
  output logic [18:0] quotient,
  output logic below
);

  // zero truncates the cut, and 36'd65536 would round it to nearest
  localparam logic [35:0] ROUNDING = 36'd0;

  logic [36:0] round_sum;
  logic [36:0] round_carry;
  logic quotient_in;
  logic [36:0] limit_sum;
  logic [36:0] limit_carry;
  logic limit_top;

  // The rounding constant is one more addend, taken by a carry-save row that both the quotient and the
  // compare with rate_min read. Changing it changes only the row's gates at its set bits, and no depth.
  rp_rate_csa #(
    .WIDTH(37)
  ) u_round_row (
    .a(sum),
    .b(carry),
    .c(37'(ROUNDING)),
    .sum(round_sum),
    .carry(round_carry)
  );

  // the low 17 bits give only their carry into the quotient
  rp_rate_carry #(
    .WIDTH(17)
  ) u_quotient_low (
    .a(round_sum[16:0]),
    .b(round_carry[16:0]),
    .carry_in(1'b0),
    .carry_out(quotient_in)
  );

  rp_rate_adder #(
    .WIDTH(19)
  ) u_quotient (
    .a(round_sum[35:17]),
    .b(round_carry[35:17]),
    .carry_in(quotient_in),
    .sum(quotient)
  );

  // The rounded product is below 2^36, so bit 36 of it less rate_min << 17 is the sign. The +1 of the
  // negation goes into the free carry bit 0.
  rp_rate_csa #(
    .WIDTH(37)
  ) u_limit_row (
    .a(round_sum),
    .b(round_carry),
    .c(~(37'(rate_min) << 17)),
    .sum(limit_sum),
    .carry(limit_carry)
  );

  rp_rate_carry #(
    .WIDTH(36)
  ) u_below (
    .a(limit_sum[35:0]),
    .b(limit_carry[35:0] | 36'd1),
    .carry_in(1'b0),
    .carry_out(limit_top)
  );

  assign below = limit_sum[36] ^ limit_carry[36] ^ limit_top;

endmodule
