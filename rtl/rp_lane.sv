module rp_lane
  import rp_pkg::*;
#(
  parameter int MQ_DEPTH = 16
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 rst_early,
  input  params_t              params,
  input  logic [TIME_W-1:0]    now,
  input  logic                 sch_req_valid,
  output logic                 sch_req_ready,
  input  logic [FLOW_W-1:0]    sch_req_flow,
  input  logic [PKT_W-1:0]     sch_req_bytes,
  input  logic [RSP_TAG_W-1:0] sch_req_tag,
  output logic                 sch_rsp_valid,
  output logic [FLOW_W-1:0]    sch_rsp_flow,
  output logic [RSP_TAG_W-1:0] sch_rsp_tag,
  output logic                 sch_rsp_grant,
  input  logic                 cnp_valid,
  output logic                 cnp_ready,
  input  logic [FLOW_W-1:0]    cnp_flow,
  output logic                 cmu_req_valid,
  input  logic                 cmu_req_ready,
  output logic                 cmu_req_write,
  output logic [FLOW_W-1:0]    cmu_req_flow,
  output context_t             cmu_req_data,
  input  logic                 cmu_fill_valid,
  output logic                 cmu_fill_ready,
  input  logic [FLOW_W-1:0]    cmu_fill_flow,
  input  context_t             cmu_fill_data,
  output lane_counts_t         counts,
  input  logic                 scan_en
);

  localparam int CMU_DEPTH = 4;
  localparam int SCH_W = FLOW_W + PKT_W + RSP_TAG_W;

  logic init_busy;

  logic sch_valid;
  logic [FLOW_W-1:0] sch_flow;
  logic [PKT_W-1:0] sch_bytes;
  logic [RSP_TAG_W-1:0] sch_tag;
  logic sch_pop;
  logic cnp_head_valid;
  logic [FLOW_W-1:0] cnp_head_flow;
  logic cnp_pop;
  logic timer_valid;
  logic [SET_W-1:0] timer_set;
  logic [WAY_W-1:0] timer_way;
  logic timer_urgent;
  logic timer_pop;

  logic replay_valid;
  logic [MQ_INDEX_W-1:0] replay_entry;
  event_t replay_info;
  logic replay_grant;
  logic install_valid;
  logic [MQ_INDEX_W-1:0] install_entry;
  logic [FLOW_W-1:0] install_flow;
  logic install_grant;
  logic [$clog2(MQ_DEPTH+1)-1:0] mq_count;
  logic [$clog2(CMU_DEPTH+1)-1:0] cmu_count;

  lane_slot_t a_slot;
  lane_slot_t t_slot;
  lane_slot_t c_slot;

  logic [3:0] way_valid;
  logic [3:0][TAG_W-1:0] way_tag;
  logic c_join;
  logic c_ready;
  logic [WAY_W-1:0] c_way;
  logic [3:0] c_pinned;
  context_t c_fill_data;

  logic [3:0] hit_vector;
  logic hit;
  logic [WAY_W-1:0] hit_way;
  logic c_new;
  logic c_timer;
  logic c_install;
  logic c_replay;
  logic timer_live;
  logic [FLOW_W-1:0] c_flow;
  logic miss;
  logic join_queue;
  logic alloc_valid;
  event_t alloc_info;
  logic [3:0] blocked;
  logic victim_found;
  logic [WAY_W-1:0] victim_way;
  logic install_done;
  logic install_cancel;
  logic c_pass;
  logic c_writeback;
  logic c_push;
  logic [WAY_W-1:0] c_way_select;

  logic x0_valid;
  logic x0_fetch;
  logic x0_writeback;
  event_t x0_info;
  logic [SET_W-1:0] x0_set;
  logic [WAY_W-1:0] x0_way;
  logic [TAG_W-1:0] x0_victim_tag;
  logic fill_clk;
  context_t x0_fill;
  context_t x0_data;
  context_t x0_operand;
  logic x0_push;
  logic x1_valid;
  logic [SET_W-1:0] x1_set;
  logic [WAY_W-1:0] x1_way;
  logic x2_valid;
  logic [SET_W-1:0] x2_set;
  logic [WAY_W-1:0] x2_way;

  logic w_valid;
  // the packet length is not needed after the rate pipeline
  /* verilator lint_off UNUSEDSIGNAL */
  event_t w_event;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SET_W-1:0] w_set;
  logic [WAY_W-1:0] w_way;
  context_t w_context;
  logic w_grant;

  logic [3:0] buffer_valid;
  logic [3:0][SET_W-1:0] buffer_set;
  logic [3:0][WAY_W-1:0] buffer_way;

  logic fill_valid;
  logic [FLOW_W-1:0] fill_flow;
  context_t fill_data;

  // port queues
  rp_req_queue #(
    .WIDTH (SCH_W)
  ) u_sch_queue (
    .clk       (clk),
    .rst       (rst),
    .rst_early (rst_early),
    .hold      (init_busy),
    .in_valid  (sch_req_valid),
    .in_ready  (sch_req_ready),
    .in_data   ({sch_req_flow, sch_req_bytes, sch_req_tag}),
    .out_valid (sch_valid),
    .out_data  ({sch_flow, sch_bytes, sch_tag}),
    .out_pop   (sch_pop)
  );

  rp_req_queue #(
    .WIDTH (FLOW_W)
  ) u_cnp_queue (
    .clk       (clk),
    .rst       (rst),
    .rst_early (rst_early),
    .hold      (init_busy),
    .in_valid  (cnp_valid),
    .in_ready  (cnp_ready),
    .in_data   (cnp_flow),
    .out_valid (cnp_head_valid),
    .out_data  (cnp_head_flow),
    .out_pop   (cnp_pop)
  );

  rp_sweeper u_sweeper (
    .clk      (clk),
    .rst      (rst),
    .interval (params.timer_interval),
    .pop      (timer_pop),
    .valid    (timer_valid),
    .set      (timer_set),
    .way      (timer_way),
    .urgent   (timer_urgent)
  );

  // arbitration into A
  rp_arbiter #(
    .MQ_DEPTH  (MQ_DEPTH),
    .CMU_DEPTH (CMU_DEPTH)
  ) u_arbiter (
    .clk           (clk),
    .rst           (rst),
    .init_busy     (init_busy),
    .sch_valid     (sch_valid),
    .sch_flow      (sch_flow),
    .sch_bytes     (sch_bytes),
    .sch_tag       (sch_tag),
    .sch_pop       (sch_pop),
    .cnp_valid     (cnp_head_valid),
    .cnp_flow      (cnp_head_flow),
    .cnp_pop       (cnp_pop),
    .timer_valid   (timer_valid),
    .timer_set     (timer_set),
    .timer_way     (timer_way),
    .timer_urgent  (timer_urgent),
    .timer_pop     (timer_pop),
    .replay_valid  (replay_valid),
    .replay_entry  (replay_entry),
    .replay_info   (replay_info),
    .replay_grant  (replay_grant),
    .install_valid (install_valid),
    .install_entry (install_entry),
    .install_flow  (install_flow),
    .install_grant (install_grant),
    .mq_count      (mq_count),
    .mq_alloc      (alloc_valid),
    .mq_free       (c_replay),
    .cmu_count     (cmu_count),
    .x0_push       (x0_push),
    .c_push        (c_push),
    .t_slot        (t_slot),
    .c_slot        (c_slot),
    .c_read        (c_pass),
    .x0_valid      (x0_valid),
    .x0_bank       (x0_set[1:0]),
    .x1_valid      (x1_valid),
    .x1_bank       (x1_set[1:0]),
    .x2_valid      (x2_valid),
    .x2_bank       (x2_set[1:0]),
    .w_valid       (w_valid),
    .w_bank        (w_set[1:0]),
    .buffer_valid  (buffer_valid),
    .a_slot        (a_slot)
  );

  // T and C registers
  always_ff @(posedge clk) begin
    if (rst) begin
      t_slot.valid <= 1'b0;
      c_slot.valid <= 1'b0;
    end else begin
      t_slot.valid <= a_slot.valid;
      c_slot.valid <= t_slot.valid;
    end
    if (a_slot.valid) begin
      t_slot.info <= a_slot.info;
      t_slot.set <= a_slot.set;
      t_slot.way <= a_slot.way;
      t_slot.by_way <= a_slot.by_way;
      t_slot.replay <= a_slot.replay;
      t_slot.entry <= a_slot.entry;
    end
    if (t_slot.valid) begin
      c_slot.info <= t_slot.info;
      c_slot.set <= t_slot.set;
      c_slot.way <= t_slot.way;
      c_slot.by_way <= t_slot.by_way;
      c_slot.replay <= t_slot.replay;
      c_slot.entry <= t_slot.entry;
    end
  end

  rp_tag_store u_tag_store (
    .clk         (clk),
    .rst         (rst),
    .init_busy   (init_busy),
    .read_valid  (a_slot.valid),
    .read_set    (a_slot.set),
    .write_valid (install_done),
    .write_set   (c_slot.set),
    .write_way   (victim_way),
    .write_tag   (c_slot.info.flow[FLOW_W-1:SET_W]),
    .way_valid   (way_valid),
    .way_tag     (way_tag)
  );

  rp_miss_queue #(
    .DEPTH (MQ_DEPTH)
  ) u_miss_queue (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .replay_valid   (replay_valid),
    .replay_entry   (replay_entry),
    .replay_info    (replay_info),
    .replay_grant   (replay_grant),
    .install_valid  (install_valid),
    .install_entry  (install_entry),
    .install_flow   (install_flow),
    .install_grant  (install_grant),
    .count          (mq_count),
    .lookup_by_way  (t_slot.by_way),
    .lookup_flow    (t_slot.info.flow),
    .lookup_set     (t_slot.set),
    .lookup_way     (t_slot.way),
    .c_join         (c_join),
    .c_ready        (c_ready),
    .c_way          (c_way),
    .c_pinned       (c_pinned),
    .c_entry        (c_slot.entry),
    .c_fill_data    (c_fill_data),
    .alloc_valid    (alloc_valid),
    .alloc_info     (alloc_info),
    .alloc_fetcher  (miss),
    .alloc_ready    (c_ready),
    .alloc_way      (c_way),
    .free_valid     (c_replay),
    .install_done   (install_done),
    .install_cancel (install_cancel),
    .install_way    (victim_way),
    .fill_valid     (fill_valid),
    .fill_flow      (fill_flow),
    .fill_data      (fill_data)
  );

  // tag compare at C
  for (genvar w = 0; w < 4; w++) begin : gen_way
    logic busy;
    logic buffered;

    assign hit_vector[w] = way_valid[w] && way_tag[w] == c_slot.info.flow[FLOW_W-1:SET_W];

    // a victim must not have an event in X0 to W or a write in its bank pair's buffer
    assign busy = (x0_valid && x0_set == c_slot.set && x0_way == 2'(w))
               || (x1_valid && x1_set == c_slot.set && x1_way == 2'(w))
               || (x2_valid && x2_set == c_slot.set && x2_way == 2'(w))
               || (w_valid && w_set == c_slot.set && w_way == 2'(w));
    assign buffered = buffer_valid[c_slot.set[1:0]] && buffer_set[c_slot.set[1:0]] == c_slot.set && buffer_way[c_slot.set[1:0]] == 2'(w);
    assign blocked[w] = c_pinned[w] || busy || buffered;
  end

  assign hit = |hit_vector;

  always_comb begin
    hit_way = '0;
    for (int w = 3; w >= 0; w--) begin
      if (hit_vector[w]) begin
        hit_way = 2'(w);
      end
    end
  end

  assign c_new = c_slot.valid && !c_slot.replay && !c_slot.by_way && c_slot.info.kind != EV_INSTALL;
  assign c_timer = c_slot.valid && c_slot.by_way;
  assign c_install = c_slot.valid && c_slot.info.kind == EV_INSTALL;
  assign c_replay = c_slot.valid && c_slot.replay;

  // a sweeper event takes the flow of its way, and does nothing on an invalid way
  assign timer_live = way_valid[c_slot.way];
  assign c_flow = c_timer ? {way_tag[c_slot.way], c_slot.set} : c_slot.info.flow;

  // events of a flow with queued events join them, even on a hit
  assign join_queue = c_join && (c_new || (c_timer && timer_live));
  assign miss = c_new && !c_join && !hit;
  assign alloc_valid = join_queue || miss;

  always_comb begin
    alloc_info = c_slot.info;
    alloc_info.flow = c_flow;
  end

  rp_victim u_victim (
    .clk       (clk),
    .rst       (rst),
    .way_valid (way_valid),
    .blocked   (blocked),
    .found     (victim_found),
    .way       (victim_way)
  );

  assign install_done = c_install && victim_found;
  assign install_cancel = c_install && !victim_found;

  assign c_writeback = install_done && way_valid[victim_way];
  assign c_push = miss || c_writeback;

  assign c_pass = (c_replay && hit)
               || (c_new && hit && !c_join)
               || (c_timer && timer_live && !c_join)
               || install_done;

  always_comb begin
    if (c_install) begin
      c_way_select = victim_way;
    end else if (c_timer) begin
      c_way_select = c_slot.way;
    end else begin
      c_way_select = hit_way;
    end
  end

  // X0 register
  always_ff @(posedge clk) begin
    if (rst) begin
      x0_valid <= 1'b0;
      x0_fetch <= 1'b0;
      x0_writeback <= 1'b0;
    end else begin
      x0_valid <= c_pass;
      x0_fetch <= miss;
      x0_writeback <= c_writeback;
    end
    if (c_pass || miss) begin
      x0_info <= alloc_info;
      x0_set <= c_slot.set;
      x0_way <= c_way_select;
    end
    if (install_done) begin
      x0_victim_tag <= way_tag[victim_way];
    end
  end

  // fill context of an install
  rp_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (install_done),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    x0_fill <= c_fill_data;
  end

  rp_ctx_store u_ctx_store (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .read_valid   (c_pass),
    .read_set     (c_slot.set),
    .read_way     (c_way_select),
    .write_valid  (w_valid),
    .write_set    (w_set),
    .write_way    (w_way),
    .write_data   (w_context),
    .x0_set       (x0_set),
    .x0_way       (x0_way),
    .x0_data      (x0_data),
    .buffer_valid (buffer_valid),
    .buffer_set   (buffer_set),
    .buffer_way   (buffer_way)
  );

  assign x0_operand = (x0_info.kind == EV_INSTALL) ? x0_fill : x0_data;

  rp_rate_pipe u_rate_pipe (
    .clk        (clk),
    .rst        (rst),
    .x0_valid   (x0_valid),
    .x0_event   (x0_info),
    .x0_set     (x0_set),
    .x0_way     (x0_way),
    .x0_operand (x0_operand),
    .params     (params),
    .now        (now),
    .w_valid    (w_valid),
    .w_event    (w_event),
    .w_set      (w_set),
    .w_way      (w_way),
    .w_context  (w_context),
    .w_grant    (w_grant)
  );

  // location of the events in X1 and X2, for the victim rule and the bank check
  always_ff @(posedge clk) begin
    if (rst) begin
      x1_valid <= 1'b0;
      x2_valid <= 1'b0;
    end else begin
      x1_valid <= x0_valid;
      x2_valid <= x1_valid;
    end
    if (x0_valid) begin
      x1_set <= x0_set;
      x1_way <= x0_way;
    end
    if (x1_valid) begin
      x2_set <= x1_set;
      x2_way <= x1_way;
    end
  end

  // fetches and write-backs leave in the order they are queued
  assign x0_push = x0_fetch || x0_writeback;

  rp_cmu_if #(
    .DEPTH (CMU_DEPTH)
  ) u_cmu_if (
    .clk            (clk),
    .rst            (rst),
    .rst_early      (rst_early),
    .hold           (init_busy),
    .scan_en        (scan_en),
    .push_valid     (x0_push),
    .push_write     (x0_writeback),
    .push_flow      (x0_writeback ? {x0_victim_tag, x0_set} : x0_info.flow),
    .push_data      (x0_writeback ? x0_data : '0),
    .count          (cmu_count),
    .cmu_req_valid  (cmu_req_valid),
    .cmu_req_ready  (cmu_req_ready),
    .cmu_req_write  (cmu_req_write),
    .cmu_req_flow   (cmu_req_flow),
    .cmu_req_data   (cmu_req_data),
    .cmu_fill_valid (cmu_fill_valid),
    .cmu_fill_ready (cmu_fill_ready),
    .cmu_fill_flow  (cmu_fill_flow),
    .cmu_fill_data  (cmu_fill_data),
    .fill_valid     (fill_valid),
    .fill_flow      (fill_flow),
    .fill_data      (fill_data)
  );

  // response register and counters
  always_ff @(posedge clk) begin
    if (rst) begin
      sch_rsp_valid <= 1'b0;
      sch_rsp_flow <= '0;
      sch_rsp_tag <= '0;
      sch_rsp_grant <= 1'b0;
      counts <= '0;
    end else begin
      sch_rsp_valid <= w_valid && w_event.kind == EV_REQUEST;
      if (w_valid && w_event.kind == EV_REQUEST) begin
        sch_rsp_flow <= w_event.flow;
        sch_rsp_tag <= w_event.tag;
        sch_rsp_grant <= w_grant;
      end
      counts.requests <= w_valid && w_event.kind == EV_REQUEST;
      counts.grants <= w_valid && w_event.kind == EV_REQUEST && w_grant;
      counts.cnps <= w_valid && w_event.kind == EV_CNP;
      counts.timers <= w_valid && w_event.kind == EV_TIMER;
      counts.fetches <= x0_fetch;
      counts.writebacks <= x0_writeback;
    end
  end

  replay_miss: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(c_replay && !hit));

endmodule
