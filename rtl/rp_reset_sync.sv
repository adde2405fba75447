module rp_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_early,
  output logic rst_logic
);

  logic [2:0] stage;

  // plain flops: both edges of the reset are taken synchronously
  always_ff @(posedge clk) begin
    stage <= {stage[1:0], rst_n_in};
  end

  // test mode drives reset straight from the pin
  assign rst_early = scan_mode ? !rst_n_in : !stage[1];
  assign rst_logic = scan_mode ? !rst_n_in : !stage[2];

endmodule
