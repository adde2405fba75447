module rp_timebase (
  input  logic tb_clk,
  input  logic tb_rst,
  output logic toggle
);

  // 4/625 of a microsecond per tb_clk cycle, 156.25 cycles per microsecond
  localparam logic [9:0] STEP = 10'd4;
  localparam logic [9:0] MODULUS = 10'd625;

  logic [9:0] phase;
  logic [9:0] phase_sum;
  logic       wrap;

  assign phase_sum = phase + STEP;
  assign wrap = phase_sum >= MODULUS;

  always_ff @(posedge tb_clk) begin
    if (tb_rst) begin
      phase <= '0;
      toggle <= 1'b0;
    end else if (wrap) begin
      phase <= phase_sum - MODULUS;
      toggle <= !toggle;
    end else begin
      phase <= phase_sum;
    end
  end

endmodule
