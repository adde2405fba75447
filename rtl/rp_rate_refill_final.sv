module rp_rate_refill_final (
  input  logic [2:0][40:0] partial,
  input  logic [23:0] bucket,
  input  logic [16:0] bits,
  output logic full,
  output logic covers,
  output logic [23:0] total,
  output logic [23:0] left,
  output logic bucket_covers,
  output logic [23:0] bucket_left
);

  logic [40:0] sum;
  logic [40:0] carry;
  logic covers_top;
  logic [40:0] total_sum;
  logic [40:0] total_carry;
  logic [40:0] full_sum;
  logic [40:0] full_carry;
  logic full_top;
  logic [24:0] bucket_difference;

  // last level of the refill tree, whose rows add up to the refilled credit less the packet
  rp_rate_csa #(
    .WIDTH(41)
  ) u_last_row (
    .a(partial[0]),
    .b(partial[1]),
    .c(partial[2]),
    .sum(sum),
    .carry(carry)
  );

  // The refilled credit is below 2^40 and the packet below 2^17, so bit 40 of a difference is its sign.
  rp_rate_carry #(
    .WIDTH(40)
  ) u_covers (
    .a(sum[39:0]),
    .b(carry[39:0]),
    .carry_in(1'b0),
    .carry_out(covers_top)
  );

  assign covers = !(sum[40] ^ carry[40] ^ covers_top);

  rp_rate_adder #(
    .WIDTH(24)
  ) u_left (
    .a(sum[23:0]),
    .b(carry[23:0]),
    .carry_in(1'b0),
    .sum(left)
  );

  // refilled credit, with the packet added back
  rp_rate_csa #(
    .WIDTH(41)
  ) u_total_row (
    .a(sum),
    .b(carry),
    .c(41'(bits)),
    .sum(total_sum),
    .carry(total_carry)
  );

  rp_rate_adder #(
    .WIDTH(24)
  ) u_total (
    .a(total_sum[23:0]),
    .b(total_carry[23:0]),
    .carry_in(1'b0),
    .sum(total)
  );

  // bucket compare on the refilled credit less the bucket, with the +1 of the negation in the free carry bit 0
  rp_rate_csa #(
    .WIDTH(41)
  ) u_full_row (
    .a(total_sum),
    .b(total_carry),
    .c(~41'(bucket)),
    .sum(full_sum),
    .carry(full_carry)
  );

  rp_rate_carry #(
    .WIDTH(40)
  ) u_full (
    .a(full_sum[39:0]),
    .b(full_carry[39:0] | 40'd1),
    .carry_in(1'b0),
    .carry_out(full_top)
  );

  assign full = !(full_sum[40] ^ full_carry[40] ^ full_top);

  // a full bucket gives the packet compare and debit from the bucket alone
  rp_rate_adder #(
    .WIDTH(25),
    .DENSE(1'b1)
  ) u_bucket_left (
    .a(25'(bucket)),
    .b(~25'(bits)),
    .carry_in(1'b1),
    .sum(bucket_difference)
  );

  assign bucket_covers = !bucket_difference[24];
  assign bucket_left = bucket_difference[23:0];

endmodule
