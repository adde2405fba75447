module rp_sweeper
  import rp_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic [15:0]      interval,
  input  logic             pop,
  output logic             valid,
  output logic [SET_W-1:0] set,
  output logic [WAY_W-1:0] way,
  output logic             urgent
);

  logic [15:0] gap;
  logic [9:0] position;
  logic [5:0] age;
  logic due;
  logic start;

  // set bits 1:0 change fastest, so consecutive timer events use different bank pairs
  assign set = {position[9:4], position[1:0]};
  assign way = position[3:2];

  // the gap runs while an event waits, so a late issue is made up by the next one
  assign due = interval != 16'd0 && gap >= interval - 16'd1;
  assign start = due && (!valid || pop);
  assign urgent = (age == 6'd63);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
      gap <= '0;
      position <= '0;
      age <= '0;
    end else begin
      if (start) begin
        valid <= 1'b1;
      end else if (pop) begin
        valid <= 1'b0;
      end

      if (start) begin
        gap <= '0;
      end else if (!due) begin
        gap <= gap + 16'd1;
      end

      if (pop) begin
        position <= position + 10'd1;
      end

      if (start) begin
        age <= '0;
      end else if (valid && !urgent) begin
        age <= age + 6'd1;
      end
    end
  end

endmodule
