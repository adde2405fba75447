module rp_rate_bytes (
  input  logic [16:0] count,
  input  logic [13:0] packet,
  input  logic [16:0] threshold,
  output logic step,
  output logic [16:0] count_next
);

  logic [17:0] total;
  logic [18:0] excess_sum;
  logic [18:0] excess_carry;
  logic [18:0] excess;
  logic [17:0] kept;

  rp_rate_adder #(
    .WIDTH(18)
  ) u_total (
    .a(18'(count)),
    .b(18'(packet)),
    .carry_in(1'b0),
    .sum(total)
  );

  // the count past the threshold, and its sign, from the three operands at once rather than from the total
  rp_rate_csa #(
    .WIDTH(19)
  ) u_excess_row (
    .a(19'(count)),
    .b(19'(packet)),
    .c(~19'(threshold)),
    .sum(excess_sum),
    .carry(excess_carry)
  );

  rp_rate_adder #(
    .WIDTH(19)
  ) u_excess (
    .a(excess_sum),
    .b(excess_carry | 19'd1),
    .carry_in(1'b0),
    .sum(excess)
  );

  // a zero threshold turns the byte counter's increase off
  assign step = threshold != '0 && !excess[18];
  assign kept = step ? excess[17:0] : total;
  assign count_next = kept[17] ? 17'h1ffff : kept[16:0];

endmodule
