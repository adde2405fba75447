module rp_time (
  input  logic        clk,
  input  logic        rst,
  input  logic        toggle,
  output logic [19:0] now
);

  logic toggle_sync;
  logic toggle_seen;

  rp_sync #(
    .STAGES (2)
  ) u_toggle_sync (
    .clk (clk),
    .d   (toggle),
    .q   (toggle_sync)
  );

  // tracked through reset as well, so that leaving reset never counts a tick
  always_ff @(posedge clk) begin
    toggle_seen <= toggle_sync;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
    end else if (toggle_sync != toggle_seen) begin
      now <= now + 20'd1;
    end
  end

endmodule
