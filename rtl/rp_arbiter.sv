module rp_arbiter
  import rp_pkg::*;
#(
  parameter int MQ_DEPTH = 16,
  parameter int CMU_DEPTH = 4
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           init_busy,
  input  logic                           sch_valid,
  input  logic [FLOW_W-1:0]              sch_flow,
  input  logic [PKT_W-1:0]               sch_bytes,
  input  logic [RSP_TAG_W-1:0]           sch_tag,
  output logic                           sch_pop,
  input  logic                           cnp_valid,
  input  logic [FLOW_W-1:0]              cnp_flow,
  output logic                           cnp_pop,
  input  logic                           timer_valid,
  input  logic [SET_W-1:0]               timer_set,
  input  logic [WAY_W-1:0]               timer_way,
  input  logic                           timer_urgent,
  output logic                           timer_pop,
  input  logic                           replay_valid,
  input  logic [MQ_INDEX_W-1:0]          replay_entry,
  input  event_t                         replay_info,
  output logic                           replay_grant,
  input  logic                           install_valid,
  input  logic [MQ_INDEX_W-1:0]          install_entry,
  input  logic [FLOW_W-1:0]              install_flow,
  output logic                           install_grant,
  input  logic [$clog2(MQ_DEPTH+1)-1:0]  mq_count,
  input  logic                           mq_alloc,
  input  logic                           mq_free,
  input  logic [$clog2(CMU_DEPTH+1)-1:0] cmu_count,
  input  logic                           x0_push,
  input  logic                           c_push,
  // the arbiter reads the flags and set of T and C, not their way or entry
  /* verilator lint_off UNUSEDSIGNAL */
  input  lane_slot_t                     t_slot,
  input  lane_slot_t                     c_slot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                           c_read,
  input  logic                           x0_valid,
  input  logic [1:0]                     x0_bank,
  input  logic                           x1_valid,
  input  logic [1:0]                     x1_bank,
  input  logic                           x2_valid,
  input  logic [1:0]                     x2_bank,
  input  logic                           w_valid,
  input  logic [1:0]                     w_bank,
  input  logic [3:0]                     buffer_valid,
  output lane_slot_t                     a_slot
);

  typedef enum logic [2:0] {
    PICK_NONE,
    PICK_REPLAY,
    PICK_INSTALL,
    PICK_SCH,
    PICK_CNP,
    PICK_TIMER
  } pick_t;

  // winner of the last round-robin turn
  typedef enum logic [1:0] {
    TURN_SCH,
    TURN_CNP,
    TURN_TIMER
  } turn_t;

  localparam int MQ_SUM_W = $clog2(MQ_DEPTH + 3);
  localparam int CMU_SUM_W = $clog2(CMU_DEPTH + 5);

  logic [MQ_SUM_W-1:0] mq_sum;
  logic [CMU_SUM_W-1:0] cmu_sum;
  logic mq_room_after_new;
  logic mq_room_after_none;
  logic cmu_room_after_push;
  logic cmu_room_after_none;
  logic new_room;
  logic cmu_room;
  logic [3:0] read_0;
  logic [3:0] read_1;
  logic [3:0] read_2;
  logic [3:0] write_0;
  logic [3:0] write_1;
  logic [3:0] write_2;
  logic [3:0] write_3;
  logic [3:0] write_4;
  logic [3:0] full_1;
  logic [3:0] full_2;
  logic [3:0] full_3;
  logic [3:0] conflict_if_read;
  logic [3:0] conflict_if_idle;
  logic [3:0] conflict_after_read;
  logic [3:0] conflict_after_idle;
  logic [3:0] conflict;
  logic block;
  logic replay_held;
  logic install_held;
  logic sch_held;
  logic cnp_held;
  logic timer_held;
  logic replay_ok;
  logic install_ok;
  // The round robin reads each new event's condition from a net of its own, so that a change to one
  // condition lands in front of the round robin and leaves its decode as laid out.
  (* keep *) logic sch_ok;
  (* keep *) logic cnp_ok;
  (* keep *) logic timer_ok;
  turn_t last_turn;
  pick_t pick;
  logic [SET_W-1:0] pick_set;
  logic grant;
  lane_slot_t next_slot;

  function automatic logic new_event(logic valid, logic replay, event_kind_t kind);
    return valid && !replay && kind != EV_INSTALL;
  endfunction

  // an event that may queue a fetch or a write-back when it reaches X0
  function automatic logic may_push(logic valid, logic replay, logic by_way);
    return valid && !replay && !by_way;
  endfunction

  function automatic logic [3:0] bank(logic valid, logic [1:0] bank_pair);
    return valid ? (4'b0001 << bank_pair) : 4'b0000;
  endfunction

  function automatic logic held(logic [SET_W-1:0] set, logic a_valid, logic [SET_W-1:0] a_set, logic t_valid, logic [SET_W-1:0] t_set);
    return (a_valid && a_set == set) || (t_valid && t_set == set);
  endfunction

  // room in the miss queue and the request queue is worked out a cycle ahead for
  // either content of A, so the counts stay off the grant path. the request queue's
  // transfer in this cycle is left out, which can only hold an event back
  assign mq_sum = MQ_SUM_W'(mq_count) + MQ_SUM_W'(mq_alloc) - MQ_SUM_W'(mq_free)
                + MQ_SUM_W'(new_event(a_slot.valid, a_slot.replay, a_slot.info.kind))
                + MQ_SUM_W'(new_event(t_slot.valid, t_slot.replay, t_slot.info.kind));
  assign cmu_sum = CMU_SUM_W'(cmu_count) + CMU_SUM_W'(x0_push) + CMU_SUM_W'(c_push)
                 + CMU_SUM_W'(may_push(a_slot.valid, a_slot.replay, a_slot.by_way))
                 + CMU_SUM_W'(may_push(t_slot.valid, t_slot.replay, t_slot.by_way));

  // write buffers a cycle ahead, with reads at C by the events now passing C, in T and
  // in A, and writes at W by the events now in W, X2, X1, X0 and passing C. only the read
  // of the event entering A now is open, so both outcomes are registered
  assign read_0 = bank(c_read, c_slot.set[1:0]);
  assign read_1 = bank(t_slot.valid, t_slot.set[1:0]);
  assign read_2 = bank(a_slot.valid, a_slot.set[1:0]);
  assign write_0 = bank(w_valid, w_bank);
  assign write_1 = bank(x2_valid, x2_bank);
  assign write_2 = bank(x1_valid, x1_bank);
  assign write_3 = bank(x0_valid, x0_bank);
  assign write_4 = read_0;
  assign full_1 = (read_0 & write_0) | (buffer_valid & (read_0 | write_0));
  assign full_2 = (read_1 & write_1) | (full_1 & (read_1 | write_1));
  assign full_3 = (read_2 & write_2) | (full_2 & (read_2 | write_2));
  assign conflict_if_read = (full_3 | write_3) & write_4;
  assign conflict_if_idle = full_3 & write_3 & write_4;

  always_ff @(posedge clk) begin
    if (rst) begin
      mq_room_after_new <= 1'b1;
      mq_room_after_none <= 1'b1;
      cmu_room_after_push <= 1'b1;
      cmu_room_after_none <= 1'b1;
      conflict_after_read <= '0;
      conflict_after_idle <= '0;
    end else begin
      mq_room_after_new <= 32'(mq_sum) < MQ_DEPTH - 1;
      mq_room_after_none <= 32'(mq_sum) < MQ_DEPTH;
      cmu_room_after_push <= 32'(cmu_sum) < CMU_DEPTH - 1;
      cmu_room_after_none <= 32'(cmu_sum) < CMU_DEPTH;
      conflict_after_read <= conflict_if_read;
      conflict_after_idle <= conflict_if_idle;
    end
  end

  assign new_room = new_event(a_slot.valid, a_slot.replay, a_slot.info.kind) ? mq_room_after_new : mq_room_after_none;
  assign cmu_room = may_push(a_slot.valid, a_slot.replay, a_slot.by_way) ? cmu_room_after_push : cmu_room_after_none;
  assign conflict = (bank(a_slot.valid, a_slot.set[1:0]) & conflict_after_read) | (~bank(a_slot.valid, a_slot.set[1:0]) & conflict_after_idle);

  // the tag port belongs to an install at C, so nothing enters A then
  assign block = init_busy || (t_slot.valid && t_slot.info.kind == EV_INSTALL);

  // set hold: one and two cycles after an event of the same set
  assign replay_held = held(replay_info.flow[SET_W-1:0], a_slot.valid, a_slot.set, t_slot.valid, t_slot.set);
  assign install_held = held(install_flow[SET_W-1:0], a_slot.valid, a_slot.set, t_slot.valid, t_slot.set);
  assign sch_held = held(sch_flow[SET_W-1:0], a_slot.valid, a_slot.set, t_slot.valid, t_slot.set);
  assign cnp_held = held(cnp_flow[SET_W-1:0], a_slot.valid, a_slot.set, t_slot.valid, t_slot.set);
  assign timer_held = held(timer_set, a_slot.valid, a_slot.set, t_slot.valid, t_slot.set);

  assign replay_ok = replay_valid && !replay_held;
  assign install_ok = install_valid && cmu_room && !install_held;
  assign sch_ok = sch_valid && new_room && cmu_room && !sch_held;
  assign cnp_ok = cnp_valid && new_room && cmu_room && !cnp_held;
  assign timer_ok = timer_valid && new_room && cmu_room && !timer_held;

  always_comb begin
    if (replay_ok) begin
      pick = PICK_REPLAY;
    end else if (install_ok) begin
      pick = PICK_INSTALL;
    end else if (timer_ok && timer_urgent) begin
      pick = PICK_TIMER;
    end else begin
      // the turn passes from the request to the CNP to the timer event
      case (last_turn)
        TURN_SCH: pick = cnp_ok ? PICK_CNP : timer_ok ? PICK_TIMER : sch_ok ? PICK_SCH : PICK_NONE;
        TURN_CNP: pick = timer_ok ? PICK_TIMER : sch_ok ? PICK_SCH : cnp_ok ? PICK_CNP : PICK_NONE;
        default: pick = sch_ok ? PICK_SCH : cnp_ok ? PICK_CNP : timer_ok ? PICK_TIMER : PICK_NONE;
      endcase
    end
  end

  always_comb begin
    case (pick)
      PICK_REPLAY: pick_set = replay_info.flow[SET_W-1:0];
      PICK_INSTALL: pick_set = install_flow[SET_W-1:0];
      PICK_SCH: pick_set = sch_flow[SET_W-1:0];
      PICK_CNP: pick_set = cnp_flow[SET_W-1:0];
      default: pick_set = timer_set;
    endcase
  end

  // the chosen candidate waits on a bank conflict and nothing else issues
  assign grant = pick != PICK_NONE && !block && !conflict[pick_set[1:0]];

  assign replay_grant = grant && pick == PICK_REPLAY;
  assign install_grant = grant && pick == PICK_INSTALL;
  assign sch_pop = grant && pick == PICK_SCH;
  assign cnp_pop = grant && pick == PICK_CNP;
  assign timer_pop = grant && pick == PICK_TIMER;

  always_comb begin
    next_slot = '0;
    next_slot.valid = 1'b1;
    next_slot.set = pick_set;
    case (pick)
      PICK_REPLAY: begin
        next_slot.info = replay_info;
        next_slot.replay = 1'b1;
        next_slot.entry = replay_entry;
      end
      PICK_INSTALL: begin
        next_slot.info.kind = EV_INSTALL;
        next_slot.info.flow = install_flow;
        next_slot.entry = install_entry;
      end
      PICK_SCH: begin
        next_slot.info.kind = EV_REQUEST;
        next_slot.info.flow = sch_flow;
        next_slot.info.bytes = sch_bytes;
        next_slot.info.tag = sch_tag;
      end
      PICK_CNP: begin
        next_slot.info.kind = EV_CNP;
        next_slot.info.flow = cnp_flow;
      end
      default: begin
        next_slot.info.kind = EV_TIMER;
        next_slot.info.flow[SET_W-1:0] = timer_set;
        next_slot.way = timer_way;
        next_slot.by_way = 1'b1;
      end
    endcase
  end

  // the payload loads on a grant alone, and the valid bit takes reset after it
  always_ff @(posedge clk) begin
    if (grant) begin
      a_slot <= next_slot;
    end
    if (rst) begin
      a_slot.valid <= 1'b0;
      last_turn <= TURN_SCH;
    end else begin
      a_slot.valid <= grant;
      if (sch_pop) begin
        last_turn <= TURN_SCH;
      end else if (cnp_pop) begin
        last_turn <= TURN_CNP;
      end else if (timer_pop) begin
        last_turn <= TURN_TIMER;
      end
    end
  end

endmodule
