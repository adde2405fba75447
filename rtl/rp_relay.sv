module rp_relay #(
  parameter int WIDTH = 24
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_early,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             out_open;
  logic             skid_valid_next;

  assign in_fire = in_valid && in_ready;
  assign out_open = !out_valid || out_ready;

  always_comb begin
    skid_valid_next = skid_valid;
    if (out_open) begin
      skid_valid_next = 1'b0;
    end else if (in_fire) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      if (out_open) begin
        out_valid <= skid_valid || in_fire;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_open) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (!out_open && in_fire) begin
      skid_data <= in_data;
    end
  end

  // stay closed until the receiver first shows ready after reset, which is the end of its tag sweep
  logic receiver_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      receiver_open <= 1'b0;
    end else if (out_ready) begin
      receiver_open <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_early || rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !skid_valid_next && (receiver_open || out_ready);
    end
  end

endmodule
