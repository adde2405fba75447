module rp_rate_target (
  input  logic [18:0] target,
  input  logic [3:0] timer_stage,
  input  logic [3:0] byte_stage,
  input  logic [3:0] recovery_stages,
  input  logic [18:0] rate_ai,
  input  logic [18:0] rate_hai,
  input  logic [18:0] line_rate,
  output logic [18:0] target_next
);

  logic fast;
  logic hyper;
  logic [18:0] increment;
  logic [19:0] raised;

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
  assign target_next = raised > 20'(line_rate) ? line_rate : raised[18:0];

endmodule
