module rp_rate_carry #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic carry_in,
  output logic carry_out
);

  localparam int LEVELS = $clog2(WIDTH);

  // binary tree of generate and propagate pairs
  logic [LEVELS:0][WIDTH-1:0] g;
  logic [LEVELS-1:0][WIDTH-1:0] p;

  assign g[0] = (a & b) | {{(WIDTH - 1){1'b0}}, (a[0] ^ b[0]) & carry_in};
  assign p[0] = a ^ b;

  // nodes kept as in the adder
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int GROUPS = (WIDTH + (1 << level) - 1) >> level;

    for (genvar group = 0; group < WIDTH; group++) begin : g_group
      if (2 * group + 1 < GROUPS) begin : g_merge
        (* keep *) logic merged;

        assign merged = g[level][2 * group + 1] | (p[level][2 * group + 1] & g[level][2 * group]);
        assign g[level + 1][group] = merged;
      end else if (2 * group < GROUPS) begin : g_pass
        assign g[level + 1][group] = g[level][2 * group];
      end else begin : g_none
        assign g[level + 1][group] = 1'b0;
      end

      // the top level needs no propagate
      if (level + 1 < LEVELS && 2 * group + 1 < GROUPS) begin : g_span
        (* keep *) logic spanned;

        assign spanned = p[level][2 * group + 1] & p[level][2 * group];
        assign p[level + 1][group] = spanned;
      end else if (level + 1 < LEVELS && 2 * group < GROUPS) begin : g_carry
        assign p[level + 1][group] = p[level][2 * group];
      end else if (level + 1 < LEVELS) begin : g_unused
        assign p[level + 1][group] = 1'b0;
      end
    end
  end

  assign carry_out = g[LEVELS][0];

endmodule
