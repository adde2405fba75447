module rp_ctx_store
  import rp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  read_valid,
  input  logic [SET_W-1:0]      read_set,
  input  logic [WAY_W-1:0]      read_way,
  input  logic                  write_valid,
  input  logic [SET_W-1:0]      write_set,
  input  logic [WAY_W-1:0]      write_way,
  input  context_t              write_data,
  input  logic [SET_W-1:0]      x0_set,
  input  logic [WAY_W-1:0]      x0_way,
  output context_t              x0_data,
  output logic [3:0]            buffer_valid,
  output logic [3:0][SET_W-1:0] buffer_set,
  output logic [3:0][WAY_W-1:0] buffer_way
);

  logic [SET_W-1:0] read_address;
  logic [SET_W-1:0] write_address;
  context_t [3:0] read_data;
  context_t [3:0] buffer_data;
  logic [1:0] x0_bank;
  logic w_match;
  logic buffer_match;

  assign read_address = {read_set[SET_W-1:2], read_way};
  assign write_address = {write_set[SET_W-1:2], write_way};

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    logic read_here;
    logic write_here;
    logic buffer_load;
    logic memory_write;
    logic enable;
    logic [SET_W-1:0] buffer_address;
    logic [SET_W-1:0] address;
    context_t word;
    logic buffer_clk;
    context_t buffer_word;

    assign read_here = read_valid && read_set[1:0] == 2'(b);
    assign write_here = write_valid && write_set[1:0] == 2'(b);

    // a write that loses the port to a read waits in the buffer, which drains ahead
    // of any newer write, so one location is always written in order
    assign buffer_load = write_here && (read_here || buffer_valid[b]);
    assign memory_write = !read_here && (write_here || buffer_valid[b]);
    assign enable = read_here || memory_write;

    always_comb begin
      if (read_here) begin
        address = read_address;
      end else if (buffer_valid[b]) begin
        address = buffer_address;
      end else begin
        address = write_address;
      end
    end

    assign word = buffer_valid[b] ? buffer_data[b] : write_data;

    rp_sram_256x64 u_low (
      .clk   (clk),
      .ce    (enable),
      .we    (memory_write),
      .addr  (address),
      .wdata (word[63:0]),
      .rdata (read_data[b][63:0])
    );

    rp_sram_256x64 u_high (
      .clk   (clk),
      .ce    (enable),
      .we    (memory_write),
      .addr  (address),
      .wdata (word[127:64]),
      .rdata (read_data[b][127:64])
    );

    // write buffer
    always_ff @(posedge clk) begin
      if (rst) begin
        buffer_valid[b] <= 1'b0;
      end else begin
        buffer_valid[b] <= buffer_load || (buffer_valid[b] && read_here);
      end
    end

    always_ff @(posedge clk) begin
      if (buffer_load) begin
        buffer_address <= write_address;
      end
    end

    rp_clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (buffer_load),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      buffer_word <= write_data;
    end

    assign buffer_data[b] = buffer_word;

    assign buffer_set[b] = {buffer_address[SET_W-1:2], 2'(b)};
    assign buffer_way[b] = buffer_address[1:0];

    overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(read_here && write_here && buffer_valid[b]));
  end

  // operand select, newest source first
  assign x0_bank = x0_set[1:0];
  assign w_match = write_valid && write_set == x0_set && write_way == x0_way;
  assign buffer_match = buffer_valid[x0_bank] && buffer_set[x0_bank] == x0_set && buffer_way[x0_bank] == x0_way;

  always_comb begin
    if (w_match) begin
      x0_data = write_data;
    end else if (buffer_match) begin
      x0_data = buffer_data[x0_bank];
    end else begin
      x0_data = read_data[x0_bank];
    end
  end

endmodule
