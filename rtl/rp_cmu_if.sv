module rp_cmu_if
  import rp_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      rst_early,
  input  logic                      hold,
  input  logic                      scan_en,
  input  logic                      push_valid,
  input  logic                      push_write,
  input  logic [FLOW_W-1:0]         push_flow,
  input  context_t                  push_data,
  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic                      cmu_req_valid,
  input  logic                      cmu_req_ready,
  output logic                      cmu_req_write,
  output logic [FLOW_W-1:0]         cmu_req_flow,
  output context_t                  cmu_req_data,
  input  logic                      cmu_fill_valid,
  output logic                      cmu_fill_ready,
  input  logic [FLOW_W-1:0]         cmu_fill_flow,
  input  context_t                  cmu_fill_data,
  output logic                      fill_valid,
  output logic [FLOW_W-1:0]         fill_flow,
  output context_t                  fill_data
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0][FLOW_W-1:0] entry_flow;
  context_t [DEPTH-1:0] entry_data;
  logic pop;
  logic [COUNT_W-1:0] push_index;
  logic fill_take;
  logic fill_clk;

  // request queue: entry 0 drives the port, the others move down on each transfer
  assign pop = cmu_req_valid && cmu_req_ready;
  assign cmu_req_valid = occupied[0];
  assign cmu_req_write = entry_write[0];
  assign cmu_req_flow = entry_flow[0];
  assign cmu_req_data = entry_data[0];

  always_comb begin
    count = '0;
    for (int k = 0; k < DEPTH; k++) begin
      count = count + COUNT_W'(occupied[k]);
    end
  end

  assign push_index = count - COUNT_W'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      occupied <= '0;
      entry_write <= '0;
    end else begin
      for (int k = 0; k < DEPTH; k++) begin
        if (push_valid && push_index == COUNT_W'(k)) begin
          occupied[k] <= 1'b1;
          entry_write[k] <= push_write;
        end else if (pop) begin
          occupied[k] <= (k < DEPTH - 1) ? occupied[(k+1)%DEPTH] : 1'b0;
          entry_write[k] <= (k < DEPTH - 1) ? entry_write[(k+1)%DEPTH] : 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (push_valid && push_index == COUNT_W'(k)) begin
        entry_flow[k] <= push_flow;
        entry_data[k] <= push_data;
      end else if (pop && k < DEPTH - 1 && occupied[(k+1)%DEPTH]) begin
        entry_flow[k] <= entry_flow[(k+1)%DEPTH];
        entry_data[k] <= entry_data[(k+1)%DEPTH];
      end
    end
  end

  // fill register, emptied into the miss queue the next cycle
  always_ff @(posedge clk) begin
    cmu_fill_ready <= !rst_early && !rst && !hold;
  end

  assign fill_take = cmu_fill_valid && cmu_fill_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= fill_take;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_take) begin
      fill_flow <= cmu_fill_flow;
    end
  end

  rp_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_take),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data <= cmu_fill_data;
  end

  overflow: assert property (@(posedge clk) disable iff (rst) !(push_valid && count == COUNT_W'(DEPTH) && !pop));

endmodule
