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

  logic x1_cnp;
  logic x1_timer;
  logic [40:0] refill_sum;
  logic [35:0] cut_sum;
  // column 0 is down to one bit before the last 3:2 level, so the two low carry bits are zero and not registered
  /* verilator lint_off UNUSEDSIGNAL */
  logic [40:0] refill_carry;
  logic [35:0] cut_carry;
  /* verilator lint_on UNUSEDSIGNAL */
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
  logic [19:0] x2_time;
  logic [40:0] x2_refill_sum;
  logic [40:2] x2_refill_carry;
  logic [35:0] x2_cut_sum;
  logic [35:2] x2_cut_carry;
  logic [15:0] x2_alpha_decayed;
  logic x2_step;
  logic [16:0] x2_bytes;
  logic [3:0] x2_tstage;
  logic [3:0] x2_bstage;
  logic [3:0] x2_phase;
  logic [18:0] x2_target;
  logic [18:0] x2_rate;
  logic [3:0] x2_alpha_shift;

  logic [23:0] credit_refilled;
  logic grant;
  // The target's load is a net of its own, so that a change to when it loads stays in front of its 19 bit
  // selects.
  (* keep *) logic rt_loads;
  logic [23:0] credit_debited;
  logic [18:0] rate_cut;
  logic [15:0] alpha_raised;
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
  end

  // X1
  assign x1_cnp = x1_event.kind == EV_CNP;
  assign x1_timer = x1_event.kind == EV_TIMER;

  rp_rate_refill_products u_refill_products (
    .rate(x1_context.rc),
    .credit(x1_context.credit),
    .last(x1_context.last),
    .now(now),
    .sum(refill_sum),
    .carry(refill_carry)
  );

  rp_rate_cut_products u_cut_products (
    .rate(x1_context.rc),
    .alpha(x1_context.alpha),
    .sum(cut_sum),
    .carry(cut_carry)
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

  // X1 register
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
    x2_time <= now;
    x2_refill_sum <= refill_sum;
    x2_refill_carry <= refill_carry[40:2];
    x2_cut_sum <= cut_sum;
    x2_cut_carry <= cut_carry[35:2];
    x2_alpha_decayed <= x1_context.alpha - (x1_context.alpha >> params.alpha_shift);
    x2_alpha_shift <= params.alpha_shift;
    x2_step <= x1_timer ? phase_step : byte_step;
    x2_bytes <= bytes_next;
    x2_tstage <= phase_step ? tstage_up : x1_context.tstage;
    x2_bstage <= byte_step ? bstage_up : x1_context.bstage;
    x2_phase <= phase_step ? 4'd0 : x1_context.phase + 4'd1;
    x2_target <= x1_cnp ? x1_context.rc : target_next;
    x2_rate <= rate_next;
  end

  // X2
  rp_rate_refill_final u_refill_final (
    .sum(x2_refill_sum),
    .carry({x2_refill_carry, 2'b00}),
    .bucket(params.bucket),
    .bits({x2_event.bytes, 3'b000}),
    .credit(credit_refilled),
    .grant(grant),
    .credit_left(credit_debited)
  );

  rp_rate_cut_final u_cut_final (
    .sum(x2_cut_sum),
    .carry({x2_cut_carry, 2'b00}),
    .rate_min(params.rate_min),
    .rate(rate_cut)
  );

  rp_rate_alpha u_alpha (
    .decayed(x2_alpha_decayed),
    .shift(x2_alpha_shift),
    .raised(alpha_raised)
  );

  assign rt_loads = x2_event.kind == EV_CNP
                  || (x2_step && (x2_event.kind == EV_TIMER || (x2_event.kind == EV_REQUEST && grant)));

  // new context, with the grant choosing between outcomes computed in parallel
  always_comb begin
    next_context = x2_context;
    case (x2_event.kind)
      EV_REQUEST: begin
        next_context.last = x2_time;
        next_context.credit = credit_refilled;
        if (grant) begin
          next_context.credit = credit_debited;
          next_context.bytes = x2_bytes;
          next_context.bstage = x2_bstage;
          if (x2_step) begin
            next_context.rc = x2_rate;
          end
        end
      end
      EV_CNP: begin
        next_context.last = x2_time;
        next_context.credit = credit_refilled;
        next_context.rc = rate_cut;
        next_context.alpha = alpha_raised;
        next_context.bytes = '0;
        next_context.tstage = '0;
        next_context.bstage = '0;
        next_context.phase = '0;
        next_context.cnp_seen = 1'b1;
      end
      EV_TIMER: begin
        next_context.last = x2_time;
        next_context.credit = credit_refilled;
        if (!x2_context.cnp_seen) begin
          next_context.alpha = x2_alpha_decayed;
        end
        next_context.cnp_seen = 1'b0;
        next_context.phase = x2_phase;
        next_context.tstage = x2_tstage;
        if (x2_step) begin
          next_context.rc = x2_rate;
        end
      end
      default: begin
      end
    endcase
    if (rt_loads) begin
      next_context.rt = x2_target;
    end
  end

  // W register
  always_ff @(posedge clk) begin
    if (rst) begin
      w_valid <= 1'b0;
      w_grant <= 1'b0;
    end else begin
      w_valid <= x2_valid;
      w_grant <= x2_valid && x2_event.kind == EV_REQUEST && grant;
    end
  end

  always_ff @(posedge clk) begin
    w_event <= x2_event;
    w_set <= x2_set;
    w_way <= x2_way;
    w_context <= next_context;
  end

endmodule
