module rp_rate_refill_products (
  input  logic [18:0] rate,
  input  logic [23:0] credit,
  input  logic [19:0] last,
  input  logic [19:0] now,
  output logic [40:0] sum,
  output logic [40:0] carry
);

  logic [19:0] elapsed;
  logic [19:0][40:0] rows;

  // time wraps modulo 2^20 microseconds
  assign elapsed = now - last;

  // rate times elapsed, plus the old credit
  for (genvar index = 0; index < 19; index++) begin : g_product
    assign rows[index] = rate[index] ? 41'(elapsed) << index : '0;
  end

  assign rows[19] = 41'(credit);

  rp_rate_tree #(
    .ROWS(20),
    .WIDTH(41)
  ) u_tree (
    .rows(rows),
    .sum(sum),
    .carry(carry)
  );

endmodule
