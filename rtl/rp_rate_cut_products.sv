module rp_rate_cut_products (
  input  logic [18:0] rate,
  input  logic [15:0] alpha,
  output logic [36:0] sum,
  output logic [36:0] carry
);

  logic [18:0] padded;
  logic [8:0] negative;
  logic [9:0][36:0] rows;

  // 131072 - alpha is taken as {1, ~alpha} + 1, and radix-4 digits of {1, ~alpha} select multiples of rate
  assign padded = {1'b0, 1'b1, ~alpha, 1'b0};

  for (genvar digit = 0; digit < 9; digit++) begin : g_digit
    logic [2:0] window;
    logic one;
    logic two;
    logic [19:0] magnitude;
    logic [36:0] term;

    assign window = padded[2 * digit +: 3];
    assign one = window[1] ^ window[0];
    assign two = (window[2] & !window[1] & !window[0]) | (!window[2] & window[1] & window[0]);
    assign negative[digit] = window[2];
    assign magnitude = ({20{one}} & {1'b0, rate}) | ({20{two}} & {rate, 1'b0});

    // a negative multiple is inverted over the full width, and its +1 is placed in the free low bits of the next row
    assign term = ({37{negative[digit]}} ^ 37'(magnitude)) << (2 * digit);

    if (digit == 0) begin : g_first
      assign rows[digit] = term;
    end else begin : g_next
      assign rows[digit] = term | (37'(negative[digit - 1]) << (2 * digit - 2));
    end
  end

  // the top digit reads the zero pad and is never negative, so the last row is free for the +1 of the factor
  assign rows[9] = 37'(rate);

  // one bit wider than the product, to keep the sign of the compare with rate_min in X2
  rp_rate_tree #(
    .ROWS(10),
    .WIDTH(37)
  ) u_tree (
    .rows(rows),
    .result({carry, sum})
  );

endmodule
