module rp_rate_pipe
  import rp_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic x0_valid,
  input  event_t x0_event,
  input  logic [7:0] x0_set,
  input  logic [1:0] x0_way,
  input  context_t x0_operand,
  // the sweep period is read by the sweeper alone
  /* verilator lint_off UNUSEDSIGNAL */
  input  params_t params,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [19:0] now,
  output logic w_valid,
  output event_t w_event,
  output logic [7:0] w_set,
  output logic [1:0] w_way,
  output context_t w_context,
  output logic w_grant
);

  logic x1_valid;
  event_t x1_event;
  logic [7:0] x1_set;
  logic [1:0] x1_way;
  context_t x1_context;
  logic x1_request;
  logic x1_cnp;
  logic x1_timer;

  logic [36:0] cut_sum;
  // Bit 0 of a carry row is always zero. The refill tree's third row is zero below bit 12 as well, because
  // only one of the three rows that it is the carry of reaches below bit 11. None of these is registered.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0][40:0] refill_partial;
  logic [36:0] cut_carry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] alpha_decayed;
  logic [15:0] alpha_raised;
  logic byte_step;
  logic [16:0] bytes_next;
  logic [3:0] tstage_up;
  logic [3:0] bstage_up;
  logic phase_step;
  logic [3:0] increase_tstage;
  logic [3:0] increase_bstage;
  logic [18:0] target_next;
  logic [18:0] rate_next;

  logic x2_valid;
  event_t x2_event;
  logic [7:0] x2_set;
  logic [1:0] x2_way;
  context_t x2_context;
  logic x2_request;
  logic x2_cnp;
  logic x2_timer;
  logic x2_refill;
  logic x2_raise;
  logic x2_request_raise;
  logic x2_decay;
  logic [19:0] x2_time;
  logic [40:0] x2_refill_sum;
  logic [40:1] x2_refill_carry;
  logic [40:12] x2_refill_third;
  logic [36:0] x2_cut_sum;
  logic [36:1] x2_cut_carry;
  logic [15:0] x2_alpha_decayed;
  logic [15:0] x2_alpha_raised;
  logic [16:0] x2_bytes;
  logic [3:0] x2_tstage;
  logic [3:0] x2_bstage;
  logic [3:0] x2_phase;
  logic [18:0] x2_target;
  logic [18:0] x2_rate;

  logic full;
  logic covers;
  logic [23:0] credit_total;
  logic [23:0] credit_left;
  logic bucket_covers;
  logic [23:0] bucket_left;
  logic grant;
  logic [18:0] quotient;
  logic below;
  logic take_rate;
  logic take_packet;
  // the credit's two outcomes are kept as nets, so that the bucket compare selects between them last
  (* keep *) logic [23:0] credit_full;
  (* keep *) logic [23:0] credit_open;
  context_t next_context;

  // operand register
  always_ff @(posedge clk) begin
    if (rst) begin
      x1_valid <= 1'b0;
    end else begin
      x1_valid <= x0_valid;
    end
  end

  always_ff @(posedge clk) begin
    x1_event <= x0_event;
    x1_set <= x0_set;
    x1_way <= x0_way;
    x1_context <= x0_operand;
    x1_request <= x0_event.kind == EV_REQUEST;
    x1_cnp <= x0_event.kind == EV_CNP;
    x1_timer <= x0_event.kind == EV_TIMER;
  end

  // X1
  rp_rate_refill_products u_refill_products (
    .rate(x1_context.rc),
    .credit(x1_context.credit),
    .bits({x1_event.bytes, 3'b000}),
    .last(x1_context.last),
    .now(now),
    .partial(refill_partial)
  );

  rp_rate_cut_products u_cut_products (
    .rate(x1_context.rc),
    .alpha(x1_context.alpha),
    .sum(cut_sum),
    .carry(cut_carry)
  );

  rp_rate_alpha u_alpha (
    .alpha(x1_context.alpha),
    .shift(params.alpha_shift),
    .decayed(alpha_decayed),
    .raised(alpha_raised)
  );

  rp_rate_bytes u_bytes (
    .count(x1_context.bytes),
    .packet(x1_event.bytes),
    .threshold(params.byte_threshold),
    .step(byte_step),
    .count_next(bytes_next)
  );

  // stage counts
  assign tstage_up = x1_context.tstage == 4'd15 ? 4'd15 : x1_context.tstage + 4'd1;
  assign bstage_up = x1_context.bstage == 4'd15 ? 4'd15 : x1_context.bstage + 4'd1;
  assign phase_step = x1_context.phase >= params.increase_divide;

  // a timer step counts the timer stage, a byte step the byte stage
  assign increase_tstage = x1_timer ? tstage_up : x1_context.tstage;
  assign increase_bstage = x1_timer ? x1_context.bstage : bstage_up;

  rp_rate_target u_target (
    .target(x1_context.rt),
    .rate(x1_context.rc),
    .timer_stage(increase_tstage),
    .byte_stage(increase_bstage),
    .recovery_stages(params.recovery_stages),
    .rate_ai(params.rate_ai),
    .rate_hai(params.rate_hai),
    .line_rate(params.line_rate),
    .target_next(target_next),
    .rate_next(rate_next)
  );

  // X1 register, with the outcome selects of X2 decoded here
  always_ff @(posedge clk) begin
    if (rst) begin
      x2_valid <= 1'b0;
    end else begin
      x2_valid <= x1_valid;
    end
  end

  always_ff @(posedge clk) begin
    x2_event <= x1_event;
    x2_set <= x1_set;
    x2_way <= x1_way;
    x2_context <= x1_context;
    x2_request <= x1_request;
    x2_cnp <= x1_cnp;
    x2_timer <= x1_timer;
    x2_refill <= x1_request || x1_cnp || x1_timer;
    x2_raise <= x1_timer && phase_step;
    x2_request_raise <= x1_request && byte_step;
    x2_decay <= x1_timer && !x1_context.cnp_seen;
    x2_time <= now;
    x2_refill_sum <= refill_partial[0];
    x2_refill_carry <= refill_partial[1][40:1];
    x2_refill_third <= refill_partial[2][40:12];
    x2_cut_sum <= cut_sum;
    x2_cut_carry <= cut_carry[36:1];
    x2_alpha_decayed <= alpha_decayed;
    x2_alpha_raised <= alpha_raised;
    x2_bytes <= bytes_next;
    x2_tstage <= phase_step ? tstage_up : x1_context.tstage;
    x2_bstage <= byte_step ? bstage_up : x1_context.bstage;
    x2_phase <= phase_step ? 4'd0 : x1_context.phase + 4'd1;
    x2_target <= x1_cnp ? x1_context.rc : target_next;
    x2_rate <= rate_next;
  end

  // X2
  rp_rate_refill_final u_refill_final (
    .partial({{x2_refill_third, 12'd0}, {x2_refill_carry, 1'b0}, x2_refill_sum}),
    .bucket(params.bucket),
    .bits({x2_event.bytes, 3'b000}),
    .full(full),
    .covers(covers),
    .total(credit_total),
    .left(credit_left),
    .bucket_covers(bucket_covers),
    .bucket_left(bucket_left)
  );

  rp_rate_cut_final u_cut_final (
    .sum(x2_cut_sum),
    .carry({x2_cut_carry, 1'b0}),
    .rate_min(params.rate_min),
    .quotient(quotient),
    .below(below)
  );

  // A packet larger than the bucket is never granted, and one within it is granted when the refilled
  // credit covers it, so the bucket compare stays off the grant.
  assign grant = covers && bucket_covers;
  assign take_rate = x2_raise || (x2_request_raise && grant);
  assign take_packet = x2_request && grant;

  // credit of a full bucket, and of a partial one
  assign credit_full = x2_request && bucket_covers ? bucket_left : params.bucket;
  assign credit_open = x2_request && covers ? credit_left : credit_total;

  always_comb begin
    next_context = x2_context;

    if (x2_refill) begin
      next_context.last = x2_time;
      next_context.credit = full ? credit_full : credit_open;
    end

    if (x2_cnp) begin
      next_context.rc = below ? params.rate_min : quotient;
    end else if (take_rate) begin
      next_context.rc = x2_rate;
    end

    if (x2_cnp || take_rate) begin
      next_context.rt = x2_target;
    end

    if (x2_cnp) begin
      next_context.alpha = x2_alpha_raised;
    end else if (x2_decay) begin
      next_context.alpha = x2_alpha_decayed;
    end

    if (x2_cnp) begin
      next_context.bytes = '0;
      next_context.bstage = '0;
    end else if (take_packet) begin
      next_context.bytes = x2_bytes;
      next_context.bstage = x2_bstage;
    end

    if (x2_cnp) begin
      next_context.tstage = '0;
      next_context.phase = '0;
      next_context.cnp_seen = 1'b1;
    end else if (x2_timer) begin
      next_context.tstage = x2_tstage;
      next_context.phase = x2_phase;
      next_context.cnp_seen = 1'b0;
    end
  end

  // W register
  always_ff @(posedge clk) begin
    if (rst) begin
      w_valid <= 1'b0;
      w_grant <= 1'b0;
    end else begin
      w_valid <= x2_valid;
      w_grant <= x2_valid && take_packet;
    end
  end

  always_ff @(posedge clk) begin
    w_event <= x2_event;
    w_set <= x2_set;
    w_way <= x2_way;
    w_context <= next_context;
  end

endmodule
