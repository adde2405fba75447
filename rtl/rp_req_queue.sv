module rp_req_queue #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_early,
  input  logic             hold,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic [1:0] count;
  logic [1:0] count_next;
  logic [WIDTH-1:0] skid_data;
  logic push;
  logic head_load;
  logic skid_load;

  assign push = in_valid && in_ready;
  assign out_valid = (count != 2'd0);

  always_comb begin
    count_next = count;
    if (push && !out_pop) begin
      count_next = count + 2'd1;
    end else if (out_pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  // head refills from the skid entry first
  assign head_load = out_pop ? (push || count == 2'd2) : (push && count == 2'd0);
  assign skid_load = push && !out_pop && count == 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
    end else begin
      count <= count_next;
    end
  end

  // ready falls with the early reset stage, before the queue itself is cleared
  always_ff @(posedge clk) begin
    in_ready <= !rst_early && !rst && !hold && count_next != 2'd2;
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      out_data <= (count == 2'd2) ? skid_data : in_data;
    end
    if (skid_load) begin
      skid_data <= in_data;
    end
  end

  overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(push && count == 2'd2));

  underflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(out_pop && count == 2'd0));

endmodule
