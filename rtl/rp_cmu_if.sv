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
  localparam int SPARE = DEPTH - 1;
  localparam int POINTER_W = $clog2(SPARE);

  logic [SPARE-1:0] spare_write;
  logic [SPARE-1:0][FLOW_W-1:0] spare_flow;
  context_t [SPARE-1:0] spare_data;
  logic spare_head_write;
  logic [FLOW_W-1:0] spare_head_flow;
  context_t spare_head_data;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0] spare_count;
  logic pop;
  logic head_free;
  logic head_from_spare;
  logic head_from_push;
  logic spare_push;
  logic fill_take;
  logic fill_clk;

  // the head register drives the port and the rest wait in a ring. a push is always
  // written into the ring, so the ready input steers only the head and the pointers
  assign pop = cmu_req_valid && cmu_req_ready;
  assign head_free = !cmu_req_valid || cmu_req_ready;
  assign head_from_spare = head_free && spare_count != '0;
  assign head_from_push = head_free && spare_count == '0 && push_valid;
  assign spare_push = push_valid && !head_from_push;
  assign count = spare_count + COUNT_W'(cmu_req_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      cmu_req_valid <= 1'b0;
      cmu_req_write <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      spare_count <= '0;
    end else begin
      if (head_from_spare) begin
        cmu_req_valid <= 1'b1;
        cmu_req_write <= spare_head_write;
      end else if (head_from_push) begin
        cmu_req_valid <= 1'b1;
        cmu_req_write <= push_write;
      end else if (pop) begin
        cmu_req_valid <= 1'b0;
      end
      if (spare_push) begin
        write_pointer <= (write_pointer == POINTER_W'(SPARE - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (head_from_spare) begin
        read_pointer <= (read_pointer == POINTER_W'(SPARE - 1)) ? '0 : read_pointer + 1'b1;
      end
      spare_count <= spare_count + COUNT_W'(spare_push) - COUNT_W'(head_from_spare);
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_spare) begin
      cmu_req_flow <= spare_head_flow;
      cmu_req_data <= spare_head_data;
    end else if (head_from_push) begin
      cmu_req_flow <= push_flow;
      cmu_req_data <= push_data;
    end
  end

  always_comb begin
    spare_head_write = 1'b0;
    spare_head_flow = '0;
    spare_head_data = '0;
    for (int k = 0; k < SPARE; k++) begin
      if (read_pointer == POINTER_W'(k)) begin
        spare_head_write = spare_write[k];
        spare_head_flow = spare_flow[k];
        spare_head_data = spare_data[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SPARE; k++) begin
      if (push_valid && write_pointer == POINTER_W'(k)) begin
        spare_write[k] <= push_write;
        spare_flow[k] <= push_flow;
        spare_data[k] <= push_data;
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

  overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(spare_push && !head_from_spare && spare_count == COUNT_W'(SPARE)));

endmodule
