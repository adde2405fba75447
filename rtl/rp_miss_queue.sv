module rp_miss_queue
  import rp_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  output logic                        replay_valid,
  output logic [MQ_INDEX_W-1:0]       replay_entry,
  output event_t                      replay_info,
  input  logic                        replay_grant,
  output logic                        install_valid,
  output logic [MQ_INDEX_W-1:0]       install_entry,
  output logic [FLOW_W-1:0]           install_flow,
  input  logic                        install_grant,
  output logic [$clog2(DEPTH+1)-1:0]  count,
  input  logic                        lookup_by_way,
  input  logic [FLOW_W-1:0]           lookup_flow,
  input  logic [SET_W-1:0]            lookup_set,
  input  logic [WAY_W-1:0]            lookup_way,
  output logic                        c_join,
  output logic                        c_ready,
  output logic [WAY_W-1:0]            c_way,
  output logic [3:0]                  c_pinned,
  input  logic [MQ_INDEX_W-1:0]       c_entry,
  output context_t                    c_fill_data,
  input  logic                        alloc_valid,
  input  event_t                      alloc_info,
  input  logic                        alloc_fetcher,
  input  logic                        alloc_ready,
  input  logic [WAY_W-1:0]            alloc_way,
  input  logic                        free_valid,
  input  logic                        install_done,
  input  logic                        install_cancel,
  input  logic [WAY_W-1:0]            install_way,
  input  logic                        fill_valid,
  input  logic [FLOW_W-1:0]           fill_flow,
  input  context_t                    fill_data
);

  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;

  // position of the age bit of entries i < j
  function automatic int pair(int i, int j);
    return i * (DEPTH - 1) - i * (i - 1) / 2 + j - i - 1;
  endfunction

  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] fetcher;
  logic [DEPTH-1:0] filled;
  logic [DEPTH-1:0] ready;
  logic [DEPTH-1:0] issued;
  event_t [DEPTH-1:0] info;
  logic [DEPTH-1:0][WAY_W-1:0] way;
  context_t [DEPTH-1:0] fill_store;
  logic [PAIRS-1:0] age;
  logic [DEPTH-1:0][DEPTH-1:0] older;

  logic [DEPTH-1:0] replay_candidate;
  logic [DEPTH-1:0] install_candidate;
  logic replay_load;
  logic install_load;
  logic [MQ_INDEX_W-1:0] replay_next_entry;
  event_t replay_next_info;
  logic [MQ_INDEX_W-1:0] install_next_entry;
  logic [FLOW_W-1:0] install_next_flow;
  logic [DEPTH-1:0] replay_beaten;
  logic [DEPTH-1:0] install_beaten;
  logic [DEPTH-1:0] replay_pick;
  logic [DEPTH-1:0] install_pick;
  logic [DEPTH-1:0] same_set;
  logic [DEPTH-1:0] lookup_match;
  logic [DEPTH-1:0] match;
  logic [3:0] lookup_pinned;
  logic [DEPTH-1:0] fill_hit;
  logic [MQ_INDEX_W-1:0] alloc_entry;

  // the arbiter sees one registered candidate of each kind and keeps it until it is
  // granted, so the candidate on offer is left out of the next choice
  for (genvar i = 0; i < DEPTH; i++) begin : gen_candidate
    logic replay_offered;
    logic install_offered;

    assign replay_offered = replay_valid && replay_entry == MQ_INDEX_W'(i);
    assign install_offered = install_valid && install_entry == MQ_INDEX_W'(i);
    assign replay_candidate[i] = valid[i] && ready[i] && !issued[i] && !replay_offered;
    assign install_candidate[i] = valid[i] && filled[i] && !ready[i] && !issued[i] && !install_offered;
  end

  // older[i][j] is set when entry i was allocated before entry j
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (i < j) begin
          older[i][j] = age[pair(i, j)];
        end else if (i > j) begin
          older[i][j] = !age[pair(j, i)];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  // oldest candidate of each kind
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      replay_beaten[i] = 1'b0;
      install_beaten[i] = 1'b0;
      for (int j = 0; j < DEPTH; j++) begin
        replay_beaten[i] = replay_beaten[i] || (replay_candidate[j] && older[j][i]);
        install_beaten[i] = install_beaten[i] || (install_candidate[j] && older[j][i]);
      end
    end
  end

  assign replay_pick = replay_candidate & ~replay_beaten;
  assign install_pick = install_candidate & ~install_beaten;

  always_comb begin
    replay_next_entry = '0;
    replay_next_info = '0;
    install_next_entry = '0;
    install_next_flow = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (replay_pick[i]) begin
        replay_next_entry = replay_next_entry | MQ_INDEX_W'(i);
        replay_next_info = replay_next_info | info[i];
      end
      if (install_pick[i]) begin
        install_next_entry = install_next_entry | MQ_INDEX_W'(i);
        install_next_flow = install_next_flow | info[i].flow;
      end
    end
  end

  assign replay_load = !replay_valid || replay_grant;
  assign install_load = !install_valid || install_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_valid <= 1'b0;
      install_valid <= 1'b0;
    end else begin
      if (replay_load) begin
        replay_valid <= |replay_candidate;
      end
      if (install_load) begin
        install_valid <= |install_candidate;
      end
    end
    if (replay_load) begin
      replay_entry <= replay_next_entry;
      replay_info <= replay_next_info;
    end
    if (install_load) begin
      install_entry <= install_next_entry;
      install_flow <= install_next_flow;
    end
  end

  // lookup for the event in T, used at C
  for (genvar i = 0; i < DEPTH; i++) begin : gen_lookup
    assign same_set[i] = info[i].flow[SET_W-1:0] == lookup_set;
  end

  always_comb begin
    lookup_pinned = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (lookup_by_way) begin
        lookup_match[i] = valid[i] && ready[i] && same_set[i] && way[i] == lookup_way;
      end else begin
        lookup_match[i] = valid[i] && info[i].flow == lookup_flow;
      end
      if (valid[i] && ready[i] && same_set[i]) begin
        lookup_pinned[way[i]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    match <= lookup_match;
    c_pinned <= lookup_pinned;
  end

  always_comb begin
    c_ready = 1'b0;
    c_way = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (match[i] && ready[i]) begin
        c_ready = 1'b1;
        c_way = c_way | way[i];
      end
    end
  end

  assign c_join = |match;

  // free entry for an allocation at C
  always_comb begin
    alloc_entry = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        alloc_entry = MQ_INDEX_W'(i);
      end
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      fetcher <= '0;
      filled <= '0;
      ready <= '0;
      issued <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (alloc_valid && alloc_entry == MQ_INDEX_W'(i)) begin
          valid[i] <= 1'b1;
          fetcher[i] <= alloc_fetcher;
          filled[i] <= 1'b0;
          ready[i] <= alloc_ready;
          issued[i] <= 1'b0;
        end else begin
          if (free_valid && c_entry == MQ_INDEX_W'(i)) begin
            valid[i] <= 1'b0;
          end
          if (fill_hit[i]) begin
            filled[i] <= 1'b1;
          end
          if (install_done && match[i]) begin
            ready[i] <= 1'b1;
          end
          if ((replay_grant && replay_entry == MQ_INDEX_W'(i)) || (install_grant && install_entry == MQ_INDEX_W'(i))) begin
            issued[i] <= 1'b1;
          end else if ((install_done || install_cancel) && c_entry == MQ_INDEX_W'(i)) begin
            issued[i] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (alloc_valid && alloc_entry == MQ_INDEX_W'(i)) begin
        info[i] <= alloc_info;
        way[i] <= alloc_way;
      end else if (install_done && match[i]) begin
        way[i] <= install_way;
      end
    end
  end

  // age order
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = i + 1; j < DEPTH; j++) begin
        if (alloc_valid && alloc_entry == MQ_INDEX_W'(j)) begin
          age[pair(i, j)] <= 1'b1;
        end else if (alloc_valid && alloc_entry == MQ_INDEX_W'(i)) begin
          age[pair(i, j)] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (alloc_valid && !free_valid) begin
      count <= count + COUNT_W'(1);
    end else if (free_valid && !alloc_valid) begin
      count <= count - COUNT_W'(1);
    end
  end

  // fill storage, one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : gen_fill
    logic fill_clk;
    context_t store;

    assign fill_hit[i] = fill_valid && valid[i] && fetcher[i] && !filled[i] && info[i].flow == fill_flow;

    rp_clock_gate u_fill_gate (
      .clk         (clk),
      .enable      (fill_hit[i]),
      .test_enable (scan_en),
      .gated_clk   (fill_clk)
    );

    always_ff @(posedge fill_clk) begin
      store <= fill_data;
    end

    assign fill_store[i] = store;

    second_fetch: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(alloc_valid && alloc_fetcher && valid[i] && info[i].flow == alloc_info.flow));
  end

  always_comb begin
    c_fill_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (c_entry == MQ_INDEX_W'(i)) begin
        c_fill_data = fill_store[i];
      end
    end
  end

  alloc_full: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(alloc_valid && &valid));

  fill_orphan: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(fill_valid && fill_hit == '0));

  fill_twice: assert property (@(posedge clk) disable iff (rst !== 1'b0) (fill_hit & (fill_hit - 1'b1)) == '0);

endmodule
