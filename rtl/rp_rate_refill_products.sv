module rp_rate_refill_products (
  input  logic [18:0] rate,
  input  logic [23:0] credit,
  input  logic [16:0] bits,
  input  logic [19:0] last,
  input  logic [19:0] now,
  output logic [2:0][40:0] partial
);

  logic [19:0] elapsed;
  logic [20:0] padded;
  logic [9:0] negative;
  logic [24:0] balance;
  logic [10:0][40:0] rows;

  // time wraps modulo 2^20 microseconds
  rp_rate_adder #(
    .WIDTH(20),
    .DENSE(1'b1)
  ) u_elapsed (
    .a(now),
    .b(~last),
    .carry_in(1'b1),
    .sum(elapsed)
  );

  // radix-4 digits of the rate select multiples of the late elapsed time
  assign padded = {1'b0, rate, 1'b0};

  for (genvar digit = 0; digit < 10; digit++) begin : g_digit
    logic [2:0] window;
    logic one;
    logic two;
    logic negative_one;
    logic negative_two;
    logic negative_zero;
    logic [20:0] selected;
    logic [40:0] term;

    assign window = padded[2 * digit +: 3];
    assign one = window[1] ^ window[0];
    assign two = (window[2] & !window[1] & !window[0]) | (!window[2] & window[1] & window[0]);
    assign negative[digit] = window[2];

    // The sign is folded into the selects, which come from the early rate, so the late elapsed time and its
    // complement pass one and-or level. A negative multiple is inverted over the full width, and its +1 is
    // placed in the free low bits of the next row.
    assign negative_one = one & negative[digit];
    assign negative_two = two & negative[digit];
    assign negative_zero = !one & !two & negative[digit];
    assign selected = ({21{one & !negative[digit]}} & {1'b0, elapsed}) | ({21{negative_one}} & ~{1'b0, elapsed})
                    | ({21{two & !negative[digit]}} & {elapsed, 1'b0}) | ({21{negative_two}} & ~{elapsed, 1'b0})
                    | {21{negative_zero}};
    assign term = {{20{negative[digit]}}, selected} << (2 * digit);

    if (digit == 0) begin : g_first
      assign rows[digit] = term;
    end else begin : g_next
      assign rows[digit] = term | (41'(negative[digit - 1]) << (2 * digit - 2));
    end
  end

  // The old credit less the packet joins the tree as one more row. The sign of the sum is then the packet
  // compare, and X2 adds the packet back for the refilled credit.
  assign balance = 25'(credit) - 25'(bits);
  assign rows[10] = {{16{balance[24]}}, balance};

  // the tree stops at three rows, and X2 takes the last 3:2 level
  rp_rate_tree #(
    .ROWS(11),
    .WIDTH(41),
    .OUTPUTS(3),
    .SPLIT(1'b1)
  ) u_tree (
    .rows(rows),
    .result(partial)
  );

endmodule
