module rp_rate_target (
  input  logic [18:0] target,
  input  logic [18:0] rate,
  input  logic [3:0] timer_stage,
  input  logic [3:0] byte_stage,
  input  logic [3:0] recovery_stages,
  input  logic [18:0] rate_ai,
  input  logic [18:0] rate_hai,
  input  logic [18:0] line_rate,
  output logic [18:0] target_next,
  output logic [18:0] rate_next
);

  logic fast;
  logic hyper;
  logic [18:0] increment;
  logic [18:0] raised;
  logic [20:0] over_line_sum;
  logic [20:0] over_line_carry;
  logic over_line_top;
  logic clamp;
  logic [20:0] pair_sum;
  logic [20:0] pair_carry;
  logic [20:0] pair;
  logic [21:0] over_pair_sum;
  logic [21:0] over_pair_carry;
  logic over_pair_top;
  logic pair_over;
  logic [19:0] line_pair;
  logic [20:0] over_line_pair_sum;
  logic [20:0] over_line_pair_carry;
  logic over_line_pair_top;
  logic line_pair_over;

  // fast recovery, hyper or additive increase
  assign fast = timer_stage < recovery_stages && byte_stage < recovery_stages;
  assign hyper = timer_stage >= recovery_stages && byte_stage >= recovery_stages;

  always_comb begin
    if (fast) begin
      increment = '0;
    end else if (hyper) begin
      increment = rate_hai;
    end else begin
      increment = rate_ai;
    end
  end

  // Both outcomes of the line-rate clamp are summed and compared beside the clamp itself. Each compare
  // takes its operands through carry-save rows and keeps only the sign.

  // raised target, and its clamp from target + increment - line_rate - 1
  rp_rate_adder #(
    .WIDTH(19)
  ) u_raised (
    .a(target),
    .b(increment),
    .carry_in(1'b0),
    .sum(raised)
  );

  rp_rate_csa #(
    .WIDTH(21)
  ) u_over_line_row (
    .a(21'(target)),
    .b(21'(increment)),
    .c(~21'(line_rate)),
    .sum(over_line_sum),
    .carry(over_line_carry)
  );

  rp_rate_carry #(
    .WIDTH(20)
  ) u_over_line (
    .a(over_line_sum[19:0]),
    .b(over_line_carry[19:0]),
    .carry_in(1'b0),
    .carry_out(over_line_top)
  );

  assign clamp = !(over_line_sum[20] ^ over_line_carry[20] ^ over_line_top);
  assign target_next = clamp ? line_rate : raised;

  // unclamped pair, and its average over the line rate from pair - 2 line_rate - 2
  rp_rate_csa #(
    .WIDTH(21)
  ) u_pair_row (
    .a(21'(target)),
    .b(21'(increment)),
    .c(21'(rate)),
    .sum(pair_sum),
    .carry(pair_carry)
  );

  rp_rate_adder #(
    .WIDTH(21)
  ) u_pair (
    .a(pair_sum),
    .b(pair_carry),
    .carry_in(1'b0),
    .sum(pair)
  );

  rp_rate_csa #(
    .WIDTH(22)
  ) u_over_pair_row (
    .a(22'(pair_sum)),
    .b(22'(pair_carry)),
    .c(~{21'(line_rate), 1'b1}),
    .sum(over_pair_sum),
    .carry(over_pair_carry)
  );

  rp_rate_carry #(
    .WIDTH(21)
  ) u_over_pair (
    .a(over_pair_sum[20:0]),
    .b(over_pair_carry[20:0]),
    .carry_in(1'b0),
    .carry_out(over_pair_top)
  );

  assign pair_over = !(over_pair_sum[21] ^ over_pair_carry[21] ^ over_pair_top);

  // clamped pair, and its average over the line rate from rate - line_rate - 2
  rp_rate_adder #(
    .WIDTH(20)
  ) u_line_pair (
    .a(20'(line_rate)),
    .b(20'(rate)),
    .carry_in(1'b0),
    .sum(line_pair)
  );

  rp_rate_csa #(
    .WIDTH(21)
  ) u_over_line_pair_row (
    .a(21'(rate)),
    .b(~21'(line_rate)),
    .c('1),
    .sum(over_line_pair_sum),
    .carry(over_line_pair_carry)
  );

  rp_rate_carry #(
    .WIDTH(20)
  ) u_over_line_pair (
    .a(over_line_pair_sum[19:0]),
    .b(over_line_pair_carry[19:0]),
    .carry_in(1'b0),
    .carry_out(over_line_pair_top)
  );

  assign line_pair_over = !(over_line_pair_sum[20] ^ over_line_pair_carry[20] ^ over_line_pair_top);

  always_comb begin
    if (clamp) begin
      rate_next = line_pair_over ? line_rate : 19'(line_pair >> 1);
    end else begin
      rate_next = pair_over ? line_rate : 19'(pair >> 1);
    end
  end

endmodule
