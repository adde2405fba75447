module rp_tag_store
  import rp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  output logic                  init_busy,
  input  logic                  read_valid,
  input  logic [SET_W-1:0]      read_set,
  input  logic                  write_valid,
  input  logic [SET_W-1:0]      write_set,
  input  logic [WAY_W-1:0]      write_way,
  input  logic [TAG_W-1:0]      write_tag,
  output logic [3:0]            way_valid,
  output logic [3:0][TAG_W-1:0] way_tag
);

  localparam int WORD_W = 2 * (TAG_W + 1);

  logic [SET_W-1:0] init_set;
  logic read_done;
  logic [SET_W-1:0] address;
  logic [1:0] enable;
  logic [1:0] write_enable;
  logic [1:0][WORD_W-1:0] write_word;
  logic [1:0][WORD_W-1:0] read_word;
  logic [1:0][WORD_W-1:0] word;

  // invalidate every set after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy <= 1'b1;
      init_set <= '0;
    end else if (init_busy) begin
      init_set <= init_set + 8'd1;
      if (init_set == 8'hff) begin
        init_busy <= 1'b0;
      end
    end
  end

  assign address = init_busy ? init_set : (write_valid ? write_set : read_set);

  for (genvar m = 0; m < 2; m++) begin : gen_macro
    logic write_here;

    assign write_here = write_valid && write_way[1] == 1'(m);
    assign write_enable[m] = init_busy || write_here;
    assign enable[m] = write_enable[m] || read_valid;

    // read-modify-write of one half, the other way keeps the word read for this event
    always_comb begin
      write_word[m] = word[m];
      if (write_way[0]) begin
        write_word[m][WORD_W-1:TAG_W+1] = {1'b1, write_tag};
      end else begin
        write_word[m][TAG_W:0] = {1'b1, write_tag};
      end
      if (init_busy) begin
        write_word[m] = '0;
      end
    end

    rp_sram_256x34 u_ram (
      .clk   (clk),
      .ce    (enable[m]),
      .we    (write_enable[m]),
      .addr  (address),
      .wdata (write_word[m]),
      .rdata (read_word[m])
    );

    assign way_valid[2*m]   = word[m][TAG_W];
    assign way_tag[2*m]     = word[m][TAG_W-1:0];
    assign way_valid[2*m+1] = word[m][WORD_W-1];
    assign way_tag[2*m+1]   = word[m][WORD_W-2:TAG_W+1];
  end

  // tag register beside the macros
  always_ff @(posedge clk) begin
    if (rst) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      word <= read_word;
    end
  end

  port_collision: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(read_valid && (write_valid || init_busy)));

endmodule
