module rp_rate_target (
  input  logic [18:0] target,
  input  logic [18:0] rate,
  input  logic [3:0] timer_stage,
  input  logic [3:0] byte_stage,
  input  logic [3:0] recovery_stages,
  input  logic [18:0] rate_ai,
  input  logic [18:0] rate_hai,
  input  logic [18:0] line_rate,
  output logic [18:0] target_next,
  output logic [18:0] rate_next
);

  logic fast;
  logic hyper;
  logic [18:0] increment;
  logic [19:0] raised;
  logic clamp;
  logic [19:0] pair;
  logic [18:0] average;

  // fast recovery, hyper or additive increase
  assign fast = timer_stage < recovery_stages && byte_stage < recovery_stages;
  assign hyper = timer_stage >= recovery_stages && byte_stage >= recovery_stages;

  always_comb begin
    if (fast) begin
      increment = '0;
    end else if (hyper) begin
      increment = rate_hai;
    end else begin
      increment = rate_ai;
    end
  end

  assign raised = 20'(target) + 20'(increment);
  assign clamp = raised > 20'(line_rate);
  assign target_next = clamp ? line_rate : raised[18:0];

  // the average is summed beside the clamp, not after it
  assign pair = clamp ? 20'(line_rate) + 20'(rate) : 20'(target) + 20'(increment) + 20'(rate);
  assign average = 19'(pair >> 1);
  assign rate_next = average > line_rate ? line_rate : average;

endmodule
