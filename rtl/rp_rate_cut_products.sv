module rp_rate_cut_products (
  input  logic [18:0] rate,
  input  logic [15:0] alpha,
  output logic [35:0] sum,
  output logic [35:0] carry
);

  logic [16:0] factor;
  logic [17:0][35:0] rows;

  // 131072 - alpha is taken as {1, ~alpha} + 1, so the extra row of rate keeps the factor at 17 bits
  assign factor = {1'b1, ~alpha};

  for (genvar index = 0; index < 17; index++) begin : g_product
    assign rows[index] = factor[index] ? 36'(rate) << index : '0;
  end

  assign rows[17] = 36'(rate);

  rp_rate_tree #(
    .ROWS(18),
    .WIDTH(36)
  ) u_tree (
    .rows(rows),
    .sum(sum),
    .carry(carry)
  );

endmodule
