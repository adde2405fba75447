module rp_rate_alpha (
  input  logic [15:0] alpha,
  input  logic [3:0] shift,
  input  logic cnp,
  input  logic cnp_seen,
  output logic [15:0] alpha_next
);

  logic [15:0] decayed;
  logic [16:0] raised;

  assign decayed = alpha - (alpha >> shift);
  assign raised = 17'(decayed) + (17'h10000 >> shift);

  // raised never exceeds 65536
  always_comb begin
    if (cnp) begin
      alpha_next = raised[16] ? 16'hffff : raised[15:0];
    end else if (cnp_seen) begin
      alpha_next = alpha;
    end else begin
      alpha_next = decayed;
    end
  end

endmodule
