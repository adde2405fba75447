module rp_rate_refill_products (
  input  logic [18:0] rate,
  input  logic [23:0] credit,
  input  logic [19:0] last,
  input  logic [19:0] now,
  output logic [40:0] sum,
  output logic [40:0] carry
);

  logic [19:0] elapsed;
  logic [20:0] padded;
  logic [9:0] negative;
  logic [10:0][40:0] rows;

  // time wraps modulo 2^20 microseconds
  assign elapsed = now - last;

  // radix-4 digits of the rate select multiples of the late elapsed time
  assign padded = {1'b0, rate, 1'b0};

  for (genvar digit = 0; digit < 10; digit++) begin : g_digit
    logic [2:0] window;
    logic one;
    logic two;
    logic [20:0] magnitude;
    logic [40:0] term;

    assign window = padded[2 * digit +: 3];
    assign one = window[1] ^ window[0];
    assign two = (window[2] & !window[1] & !window[0]) | (!window[2] & window[1] & window[0]);
    assign negative[digit] = window[2];
    assign magnitude = ({21{one}} & {1'b0, elapsed}) | ({21{two}} & {elapsed, 1'b0});

    // a negative multiple is inverted over the full width, and its +1 is placed in the free low bits of the next row
    assign term = ({41{negative[digit]}} ^ 41'(magnitude)) << (2 * digit);

    if (digit == 0) begin : g_first
      assign rows[digit] = term;
    end else begin : g_next
      assign rows[digit] = term | (41'(negative[digit - 1]) << (2 * digit - 2));
    end
  end

  // the old credit joins the tree as one more row
  assign rows[10] = 41'(credit);

  rp_rate_tree #(
    .ROWS(11),
    .WIDTH(41)
  ) u_tree (
    .rows(rows),
    .sum(sum),
    .carry(carry)
  );

endmodule
