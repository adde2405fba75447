module rp_rate_average (
  input  logic [18:0] target,
  input  logic [18:0] rate,
  input  logic [18:0] line_rate,
  output logic [18:0] rate_next
);

  logic [18:0] average;

  assign average = 19'((20'(target) + 20'(rate)) >> 1);
  assign rate_next = average > line_rate ? line_rate : average;

endmodule
