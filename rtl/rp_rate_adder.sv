module rp_rate_adder #(
  parameter int WIDTH = 8,
  parameter bit DENSE = 1'b0
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH - 1);

  // prefix network over the carries into bits 1 and up, Kogge-Stone when dense and Sklansky otherwise
  logic [WIDTH-1:0] half;
  logic [LEVELS:0][WIDTH-2:0] g;
  logic [LEVELS:0][WIDTH-2:0] p;
  logic [WIDTH-2:0] carry;

  assign half = a ^ b;
  assign g[0] = a[WIDTH-2:0] & b[WIDTH-2:0];
  assign p[0] = half[WIDTH-2:0];

  // The merged spans are kept as nets, because synthesis otherwise folds the prefix back into a slower
  // chain wherever its estimate shows time to spare.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar index = 0; index < WIDTH - 1; index++) begin : g_bit
      localparam int LOWER = DENSE ? index - (1 << level) : ((index >> (level + 1)) << (level + 1)) + (1 << level) - 1;
      localparam bit MERGE = DENSE ? index >= (1 << level) : ((index >> level) & 1) == 1;

      if (MERGE) begin : g_merge
        (* keep *) logic merged;

        assign merged = g[level][index] | (p[level][index] & g[level][LOWER]);
        assign g[level + 1][index] = merged;

        // the last level's propagate serves only the carry in
        if (level + 1 < LEVELS) begin : g_span
          (* keep *) logic spanned;

          assign spanned = p[level][index] & p[level][LOWER];
          assign p[level + 1][index] = spanned;
        end else begin : g_last
          assign p[level + 1][index] = p[level][index] & p[level][LOWER];
        end
      end else begin : g_pass
        assign g[level + 1][index] = g[level][index];
        assign p[level + 1][index] = p[level][index];
      end
    end
  end

  // the carry in joins after the prefix, so a late carry in costs one level
  assign carry = g[LEVELS] | (p[LEVELS] & {(WIDTH - 1){carry_in}});
  assign sum = half ^ {carry, carry_in};

endmodule
