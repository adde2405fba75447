module rp_rate_alpha (
  input  logic [15:0] decayed,
  input  logic [3:0] shift,
  output logic [15:0] raised
);

  logic [16:0] total;

  // the sum reaches 65536 at most
  assign total = 17'(decayed) + (17'h10000 >> shift);
  assign raised = total[16] ? 16'hffff : total[15:0];

endmodule
