module rp_victim (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] way_valid,
  input  logic [3:0] blocked,
  output logic       found,
  output logic [1:0] way
);

  logic [7:0] lfsr;
  logic [3:0] eligible;
  logic [1:0] start;

  // x^8 + x^6 + x^5 + x^4 + 1
  always_ff @(posedge clk) begin
    if (rst) begin
      lfsr <= 8'h01;
    end else begin
      lfsr <= {lfsr[6:0], lfsr[7] ^ lfsr[5] ^ lfsr[4] ^ lfsr[3]};
    end
  end

  assign eligible = ~blocked;
  assign start = lfsr[1:0];

  // an invalid way first, else the first eligible way from a random start
  always_comb begin
    found = 1'b0;
    way = start;
    for (int k = 3; k >= 0; k--) begin
      if (eligible[start + 2'(k)]) begin
        found = 1'b1;
        way = start + 2'(k);
      end
    end
    for (int k = 3; k >= 0; k--) begin
      if (!way_valid[k]) begin
        found = 1'b1;
        way = 2'(k);
      end
    end
  end

endmodule
