module rp_rate_csa #(
  parameter int WIDTH = 8,
  parameter bit SPLIT = 1'b0
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-2:0] majority;

  // A split row keeps a ^ b as a net, so that synthesis builds it of two-input gates rather than of the
  // library's full adder, whose sum output is slow.
  if (SPLIT) begin : g_split
    (* keep *) logic [WIDTH-1:0] half;

    assign half = a ^ b;
    assign sum = half ^ c;
    assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (half[WIDTH-2:0] & c[WIDTH-2:0]);
  end else begin : g_plain
    assign sum = a ^ b ^ c;
    assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
  end

  assign carry = {majority, 1'b0};

endmodule
