module rp_rate_alpha (
  input  logic [15:0] alpha,
  input  logic [3:0] shift,
  output logic [15:0] decayed,
  output logic [15:0] raised
);

  logic [16:0] shifted;
  logic [16:0] gain;
  logic [16:0] raised_sum;
  logic [16:0] raised_carry;
  logic [16:0] total;

  // decay alpha - (alpha >> shift), and the average with gain 65536 >> shift beside it, not after it
  assign shifted = 17'(alpha >> shift);
  assign gain = 17'h10000 >> shift;

  rp_rate_adder #(
    .WIDTH(16)
  ) u_decayed (
    .a(alpha),
    .b(~shifted[15:0]),
    .carry_in(1'b1),
    .sum(decayed)
  );

  rp_rate_csa #(
    .WIDTH(17)
  ) u_raised_row (
    .a(17'(alpha)),
    .b(~shifted),
    .c(gain),
    .sum(raised_sum),
    .carry(raised_carry)
  );

  // the +1 of the negation goes into the free carry bit 0, and the sum reaches 65536 at most
  rp_rate_adder #(
    .WIDTH(17)
  ) u_raised (
    .a(raised_sum),
    .b(raised_carry | 17'd1),
    .carry_in(1'b0),
    .sum(total)
  );

  assign raised = total[16] ? 16'hffff : total[15:0];

endmodule
