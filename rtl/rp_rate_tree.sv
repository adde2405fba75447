module rp_rate_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // rows left after a number of 3:2 levels
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  // levels are stored one after another in a flat array of rows
  function automatic int first_row(int level);
    int index;
    index = 0;
    for (int previous = 0; previous < level; previous++) begin
      index += rows_after(previous);
    end
    return index;
  endfunction

  localparam int LEVELS = level_count();
  localparam int TOTAL = first_row(LEVELS + 1);

  logic [TOTAL-1:0][WIDTH-1:0] node;

  assign node[ROWS-1:0] = rows;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int FIRST_IN = first_row(level);
    localparam int FIRST_OUT = first_row(level + 1);
    localparam int GROUPS = rows_after(level) / 3;
    localparam int LEFT = rows_after(level) - 3 * GROUPS;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      rp_rate_csa #(
        .WIDTH(WIDTH)
      ) u_csa (
        .a(node[FIRST_IN + 3 * group]),
        .b(node[FIRST_IN + 3 * group + 1]),
        .c(node[FIRST_IN + 3 * group + 2]),
        .sum(node[FIRST_OUT + 2 * group]),
        .carry(node[FIRST_OUT + 2 * group + 1])
      );
    end

    for (genvar row = 0; row < LEFT; row++) begin : g_pass
      assign node[FIRST_OUT + 2 * GROUPS + row] = node[FIRST_IN + 3 * GROUPS + row];
    end
  end

  assign sum = node[TOTAL-2];
  assign carry = node[TOTAL-1];

endmodule
