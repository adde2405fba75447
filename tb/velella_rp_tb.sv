`timescale 1ns/1ps

module velella_rp_tb;

  import rp_pkg::*;
  import rp_ref_pkg::*;

  localparam int LANES = 2;
  // the top's default MQ_DEPTH, which the bench does not override
  localparam int MQ_ENTRIES = 16;
  localparam int RESET_SWEEP = 256;
  localparam int ERROR_LIMIT = 20;

  // clocks and resets

  logic clk = 1'b0;
  logic tb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic tb_rst_n = 1'b0;
  real  period_ns;
  real  clk_high;
  real  clk_low;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    clk_high = $floor(period_ns * 500.0) / 1000.0;
    clk_low = period_ns - clk_high;
    forever begin
      #(clk_low) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  // tb_clk runs freely at 6.4 ns, or is stopped and stepped by the tests. Steps take 1 ns so
  // that a microsecond costs few core cycles; the toggle still changes only every 156 steps.
  bit   tb_running = 1'b1;
  int   tb_steps = 0;
  bit   tb_idle = 1'b0;
  real  tb_step_half = 0.5;
  event tb_kick;

  initial begin
    forever begin
      if (tb_running) begin
        tb_idle = 1'b0;
        #3.2 tb_clk = 1'b1;
        #3.2 tb_clk = 1'b0;
      end else if (tb_steps > 0) begin
        tb_idle = 1'b0;
        #(tb_step_half) tb_clk = 1'b1;
        #(tb_step_half) tb_clk = 1'b0;
        tb_steps = tb_steps - 1;
      end else begin
        tb_idle = 1'b1;
        @(tb_kick);
      end
    end
  end

  // ports

  logic [1:0]         sch_req_valid;
  logic [1:0]         sch_req_ready;
  logic [1:0][23:0]   sch_req_flow;
  logic [1:0][13:0]   sch_req_bytes;
  logic [1:0][7:0]    sch_req_tag;
  logic [1:0]         sch_rsp_valid;
  logic [1:0][23:0]   sch_rsp_flow;
  logic [1:0][7:0]    sch_rsp_tag;
  logic [1:0]         sch_rsp_grant;
  logic [1:0]         cnp_valid;
  logic [1:0]         cnp_ready;
  logic [1:0][23:0]   cnp_flow;
  logic [1:0]         cmu_req_valid;
  logic [1:0]         cmu_req_ready;
  logic [1:0]         cmu_req_write;
  logic [1:0][23:0]   cmu_req_flow;
  logic [1:0][127:0]  cmu_req_data;
  logic [1:0]         cmu_fill_valid;
  logic [1:0]         cmu_fill_ready;
  logic [1:0][23:0]   cmu_fill_flow;
  logic [1:0][127:0]  cmu_fill_data;
  logic               cfg_in_valid;
  logic               cfg_in_last;
  logic               cfg_in_ready;
  logic [63:0]        cfg_in_data;
  logic               cfg_out_valid;
  logic               cfg_out_last;
  logic               cfg_out_ready;
  logic [63:0]        cfg_out_data;
  logic [15:0]        scan_out;

  // the context memory unit and the management sender share rst_n
  logic [1:0] cmu_ready_drive = '0;
  logic [1:0] fill_drive = '0;
  logic       cfg_in_drive = 1'b0;
  assign cmu_req_ready = cmu_ready_drive & {2{rst_n}};
  assign cmu_fill_valid = fill_drive & {2{rst_n}};
  assign cfg_in_valid = cfg_in_drive & rst_n;

  velella_rp dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .tb_clk         (tb_clk),
    .tb_rst_n       (tb_rst_n),
    .sch0_req_valid (sch_req_valid[0]),
    .sch0_req_ready (sch_req_ready[0]),
    .sch0_req_flow  (sch_req_flow[0]),
    .sch0_req_bytes (sch_req_bytes[0]),
    .sch0_req_tag   (sch_req_tag[0]),
    .sch0_rsp_valid (sch_rsp_valid[0]),
    .sch0_rsp_flow  (sch_rsp_flow[0]),
    .sch0_rsp_tag   (sch_rsp_tag[0]),
    .sch0_rsp_grant (sch_rsp_grant[0]),
    .sch1_req_valid (sch_req_valid[1]),
    .sch1_req_ready (sch_req_ready[1]),
    .sch1_req_flow  (sch_req_flow[1]),
    .sch1_req_bytes (sch_req_bytes[1]),
    .sch1_req_tag   (sch_req_tag[1]),
    .sch1_rsp_valid (sch_rsp_valid[1]),
    .sch1_rsp_flow  (sch_rsp_flow[1]),
    .sch1_rsp_tag   (sch_rsp_tag[1]),
    .sch1_rsp_grant (sch_rsp_grant[1]),
    .cnp0_valid     (cnp_valid[0]),
    .cnp0_ready     (cnp_ready[0]),
    .cnp0_flow      (cnp_flow[0]),
    .cnp1_valid     (cnp_valid[1]),
    .cnp1_ready     (cnp_ready[1]),
    .cnp1_flow      (cnp_flow[1]),
    .cmu0_req_valid (cmu_req_valid[0]),
    .cmu0_req_ready (cmu_req_ready[0]),
    .cmu0_req_write (cmu_req_write[0]),
    .cmu0_req_flow  (cmu_req_flow[0]),
    .cmu0_req_data  (cmu_req_data[0]),
    .cmu0_fill_valid(cmu_fill_valid[0]),
    .cmu0_fill_ready(cmu_fill_ready[0]),
    .cmu0_fill_flow (cmu_fill_flow[0]),
    .cmu0_fill_data (cmu_fill_data[0]),
    .cmu1_req_valid (cmu_req_valid[1]),
    .cmu1_req_ready (cmu_req_ready[1]),
    .cmu1_req_write (cmu_req_write[1]),
    .cmu1_req_flow  (cmu_req_flow[1]),
    .cmu1_req_data  (cmu_req_data[1]),
    .cmu1_fill_valid(cmu_fill_valid[1]),
    .cmu1_fill_ready(cmu_fill_ready[1]),
    .cmu1_fill_flow (cmu_fill_flow[1]),
    .cmu1_fill_data (cmu_fill_data[1]),
    .cfg_in_valid   (cfg_in_valid),
    .cfg_in_last    (cfg_in_last),
    .cfg_in_ready   (cfg_in_ready),
    .cfg_in_data    (cfg_in_data),
    .cfg_out_valid  (cfg_out_valid),
    .cfg_out_last   (cfg_out_last),
    .cfg_out_ready  (cfg_out_ready),
    .cfg_out_data   (cfg_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // pass and fail

  longint cycle = 0;
  string  test_name;
  bit     debug = 1'b0;
  int     errors = 0;
  bit     finished = 1'b0;

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    end
    $finish;
  endtask

  function automatic void fail(string message);
    if (finished) begin
      return;
    end
    errors++;
    $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
  endfunction

  always @(posedge clk) begin
    if (errors >= ERROR_LIMIT && !finished) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  end

  // random numbers, the same on every simulator

  // The helpers are static class methods because Verilator inlines module functions and, where a
  // call stands inside an expression, can lose its result; it always calls a class method. The
  // let declarations keep the old names, so every call site and the order of draws stay as they were.
  class random_source;
    static longint unsigned state = 64'h9E37_79B9_7F4A_7C15;

    static function int unsigned below(int unsigned bound);
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      if (bound == 0) begin
        return 0;
      end
      return int'(state % bound);
    endfunction

    static function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    static function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  let random_below(bound) = random_source::below(bound);
  let random_range(low, high) = random_source::range(low, high);
  let chance(percent) = random_source::chance(percent);

  // timebase models, one for each reset synchronizer depth from 2 to 5, because the
  // bench cannot see at which tb_clk edge the accumulator starts

  localparam int DEPTH_LOW = 2;
  localparam int DEPTH_HIGH = 5;

  bit          tb_level [0:7];
  int unsigned model_phase [DEPTH_LOW:DEPTH_HIGH];
  bit          model_toggle [DEPTH_LOW:DEPTH_HIGH];
  int          model_changes [DEPTH_LOW:DEPTH_HIGH];

  initial begin
    for (int i = 0; i < 8; i++) begin
      tb_level[i] = 1'b0;
    end
    for (int d = DEPTH_LOW; d <= DEPTH_HIGH; d++) begin
      model_phase[d] = 0;
      model_toggle[d] = 1'b0;
      model_changes[d] = 0;
    end
  end

  always @(posedge tb_clk) begin
    for (int i = 7; i > 0; i--) begin
      tb_level[i] = tb_level[i-1];
    end
    tb_level[0] = tb_rst_n;
    for (int d = DEPTH_LOW; d <= DEPTH_HIGH; d++) begin
      if (!tb_level[d]) begin
        if (model_toggle[d]) begin
          model_toggle[d] = 1'b0;
          model_changes[d]++;
        end
        model_phase[d] = 0;
      end else begin
        model_phase[d] += 4;
        if (model_phase[d] >= 625) begin
          model_phase[d] -= 625;
          model_toggle[d] = !model_toggle[d];
          model_changes[d]++;
        end
      end
    end
  end

  function automatic int changes_low();
    int value;
    value = model_changes[DEPTH_LOW];
    for (int d = DEPTH_LOW; d <= DEPTH_HIGH; d++) begin
      if (model_changes[d] < value) begin
        value = model_changes[d];
      end
    end
    return value;
  endfunction

  function automatic int changes_high();
    int value;
    value = model_changes[DEPTH_LOW];
    for (int d = DEPTH_LOW; d <= DEPTH_HIGH; d++) begin
      if (model_changes[d] > value) begin
        value = model_changes[d];
      end
    end
    return value;
  endfunction

  function automatic bit models_agree();
    for (int d = DEPTH_LOW; d <= DEPTH_HIGH; d++) begin
      if (model_changes[d] != model_changes[DEPTH_LOW] || model_toggle[d] != model_toggle[DEPTH_LOW]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // scoreboard state

  rp_timeline timeline = new();
  rp_flow     flows [int unsigned];
  context_t   cmu_memory [int unsigned];

  typedef struct {
    logic [23:0] flow;
    context_t    data;
    longint      due;
  } fill_t;

  typedef struct {
    logic [23:0] flow;
    logic [13:0] bytes;
    bit          isolated;
    longint      at;
  } send_t;

  send_t       sch_queue [LANES][$];
  logic [23:0] cnp_queue [LANES][$];
  fill_t       cmu_pending [LANES][$];

  // logs and counts since the last core reset, by lane
  longint response_log [LANES][$];
  longint grant_log [LANES][$];
  longint cnp_log [LANES][$];
  longint fetch_log [LANES][$];
  longint writeback_log [LANES][$];
  logic [23:0] writeback_flows [LANES][$];
  int     requests_open [LANES];
  int     fetches_open [LANES];
  int     fetches_peak [LANES];
  int     cnps_done [LANES];
  longint isolated_worst = 0;
  int     isolated_count = 0;
  int     totals [LANES][5];
  int     granted_count [int unsigned];
  int     same_cycle_pairs [LANES];
  bit     cfg_in_ready_fell = 1'b0;
  bit [1:0] first_ready_pending = '0;
  bit [1:0] first_ready_transfers = '0;
  longint tb_release_cycle = -10;
  bit     tb_first_access = 1'b0;

  // cycle plans of the directed cases: the CMU takes a request only in planned cycles, and
  // a planned fill is handed over in its cycle
  bit     serve_planned = 1'b0;
  bit     serve_plan [longint];
  longint fill_plan [int unsigned];
  bit     victim_rule = 1'b0;
  longint case_base = 0;
  string  case_name = "";
  int     serves_missed = 0;
  int     fills_late = 0;

  // knobs set by the tests
  int  sch_gap [LANES];
  int  cnp_gap [LANES];
  int  fill_gap [LANES];
  int  fill_delay_low [LANES];
  int  fill_delay_high [LANES];
  int  cmu_ready_percent [LANES];
  int  cfg_gap = 0;
  int  cfg_out_ready_percent = 100;
  bit  draining = 1'b0;
  bit  all_resident = 1'b0;

  function automatic int unsigned flow_key(int lane, logic [23:0] flow);
    return (lane << 24) | flow;
  endfunction

  function automatic logic [19:0] lane_time_now();
    return timeline.highest(cycle);
  endfunction

  // contexts that the context memory unit holds before the block first fetches them
  function automatic context_t random_context();
    context_t c;
    int unsigned kind;
    kind = random_below(8);
    if (kind < 3) begin
      c.rc = 19'(random_range(1000, 400000));
    end else if (kind < 5) begin
      c.rc = 19'(random_range(1, 3000));
    end else if (kind < 6) begin
      c.rc = 19'(random_range(380000, 400000));
    end else begin
      c.rc = 19'(random_range(10, 60000));
    end
    c.rt = 19'(c.rc + random_below(20000));
    if (c.rt > 400000) begin
      c.rt = 400000;
    end
    c.alpha = 16'(random_below(65536));
    c.credit = 24'(random_below(1048577));
    if (chance(25)) begin
      c.credit = 0;
    end
    if (chance(50)) begin
      c.last = lane_time_now() - 20'(random_below(8));
    end else begin
      c.last = 20'(random_below(1 << 20));
    end
    c.bytes = 17'(random_below(65536));
    c.tstage = 4'(random_below(16));
    c.bstage = 4'(random_below(16));
    c.phase = 4'(random_below(16));
    c.cnp_seen = 1'(random_below(2));
    return c;
  endfunction

  function automatic context_t memory_of(int lane, logic [23:0] flow);
    int unsigned key;
    key = flow_key(lane, flow);
    if (!cmu_memory.exists(key)) begin
      cmu_memory[key] = random_context();
    end
    return cmu_memory[key];
  endfunction

  function automatic rp_flow flow_of(int lane, logic [23:0] flow);
    int unsigned key;
    key = flow_key(lane, flow);
    if (!flows.exists(key)) begin
      flows[key] = new(lane, flow, memory_of(lane, flow));
    end
    return flows[key];
  endfunction

  localparam int LOG_RESPONSE = 0;
  localparam int LOG_GRANT = 1;
  localparam int LOG_CNP = 2;
  localparam int LOG_FETCH = 3;
  localparam int LOG_WRITEBACK = 4;

  // entries of one log up to a cycle; the logs are in cycle order
  function automatic int count_upto(int kind, int lane, longint last_cycle);
    int total;
    case (kind)
      LOG_RESPONSE: begin
        total = response_log[lane].size();
        while (total > 0 && response_log[lane][total-1] > last_cycle) total--;
      end
      LOG_GRANT: begin
        total = grant_log[lane].size();
        while (total > 0 && grant_log[lane][total-1] > last_cycle) total--;
      end
      LOG_CNP: begin
        total = cnp_log[lane].size();
        while (total > 0 && cnp_log[lane][total-1] > last_cycle) total--;
      end
      LOG_FETCH: begin
        total = fetch_log[lane].size();
        while (total > 0 && fetch_log[lane][total-1] > last_cycle) total--;
      end
      default: begin
        total = writeback_log[lane].size();
        while (total > 0 && writeback_log[lane][total-1] > last_cycle) total--;
      end
    endcase
    return total;
  endfunction

  // configuration model

  typedef struct {
    logic [63:0] header;
    bit          has_data;
    bit          counter;
    logic [63:0] data;
    int          lane;
    int          index;
    longint      asked;
    int          params_index;
    logic [15:0] register;
  } cfg_expect_t;

  class cfg_packet;
    logic [63:0] words[$];
    bit          lasts[$];
    cfg_expect_t answer;
    bit          writes;
    logic [15:0] register;
    logic [63:0] value;
    int          hold_at;
    longint      asked;
  endclass

  cfg_packet   cfg_queue[$];
  cfg_packet   cfg_current = null;
  int          cfg_word = 0;
  cfg_expect_t cfg_expected[$];
  bit          cfg_in_data_phase = 1'b0;
  logic [7:0]  cfg_sequence = 8'h00;
  logic [63:0] register_value [int];
  params_t     params_now;
  logic [63:0] cfg_last_read [int];
  int          cfg_responses = 0;
  int          timers_read [LANES];
  longint      timers_read_cycle [LANES];

  typedef struct {
    int          lane;
    int          index;
    logic [31:0] value;
  } deferred_t;
  deferred_t deferred_checks[$];

  function automatic bit register_known(logic [15:0] register);
    if (register == 16'h0000) begin
      return 1;
    end
    if (register >= 16'h0010 && register <= 16'h0019) begin
      return 1;
    end
    if (register >= 16'h0100 && register < 16'h0120 && register[3:0] < 6) begin
      return 1;
    end
    return 0;
  endfunction

  function automatic logic [63:0] register_mask(logic [15:0] register);
    case (register)
      16'h0010: return 64'hF;
      16'h0011: return 64'h7FFFF;
      16'h0012: return 64'h7FFFF;
      16'h0013: return 64'h7FFFF;
      16'h0014: return 64'h7FFFF;
      16'h0015: return 64'hF;
      16'h0016: return 64'h1FFFF;
      16'h0017: return 64'hFFFFFF;
      16'h0018: return 64'hFFFF;
      16'h0019: return 64'hF;
      default:  return 64'h0;
    endcase
  endfunction

  function automatic void registers_restart();
    register_value.delete();
    register_value[16'h0000] = 64'h0000_0000_5250_0001;
    register_value[16'h0010] = 64'(PARAMS_RESET.alpha_shift);
    register_value[16'h0011] = 64'(PARAMS_RESET.line_rate);
    register_value[16'h0012] = 64'(PARAMS_RESET.rate_ai);
    register_value[16'h0013] = 64'(PARAMS_RESET.rate_hai);
    register_value[16'h0014] = 64'(PARAMS_RESET.rate_min);
    register_value[16'h0015] = 64'(PARAMS_RESET.recovery_stages);
    register_value[16'h0016] = 64'(PARAMS_RESET.byte_threshold);
    register_value[16'h0017] = 64'(PARAMS_RESET.bucket);
    register_value[16'h0018] = 64'(PARAMS_RESET.timer_interval);
    register_value[16'h0019] = 64'(PARAMS_RESET.increase_divide);
    params_now = PARAMS_RESET;
  endfunction

  function automatic params_t params_from_registers();
    params_t p;
    p.alpha_shift = register_value[16'h0010][3:0];
    p.line_rate = register_value[16'h0011][18:0];
    p.rate_ai = register_value[16'h0012][18:0];
    p.rate_hai = register_value[16'h0013][18:0];
    p.rate_min = register_value[16'h0014][18:0];
    p.recovery_stages = register_value[16'h0015][3:0];
    p.byte_threshold = register_value[16'h0016][16:0];
    p.bucket = register_value[16'h0017][23:0];
    p.timer_interval = register_value[16'h0018][15:0];
    p.increase_divide = register_value[16'h0019][3:0];
    return p;
  endfunction

  function automatic logic [63:0] response_header(logic [7:0] opcode, logic [7:0] sequence_number,
                                                 logic [7:0] status, logic [15:0] register);
    return {opcode | 8'h80, sequence_number, status, 24'h000000, register};
  endfunction

  function automatic cfg_packet cfg_write_packet(logic [15:0] register, logic [63:0] value);
    cfg_packet packet;
    bit writable;
    packet = new();
    writable = register >= 16'h0010 && register <= 16'h0019;
    packet.words.push_back({8'h01, cfg_sequence, 32'h0, register});
    packet.lasts.push_back(1'b0);
    packet.words.push_back(value);
    packet.lasts.push_back(1'b1);
    packet.answer.header = response_header(8'h01, cfg_sequence, writable ? 8'd0 : 8'd1, register);
    packet.answer.has_data = 1'b0;
    packet.answer.counter = 1'b0;
    packet.answer.params_index = -1;
    packet.answer.register = register;
    packet.writes = writable;
    packet.register = register;
    packet.value = value;
    packet.hold_at = -1;
    cfg_sequence++;
    return packet;
  endfunction

  function automatic cfg_packet cfg_read_packet(logic [15:0] register);
    cfg_packet packet;
    bit known;
    packet = new();
    known = register_known(register);
    packet.words.push_back({8'h02, cfg_sequence, 32'h0, register});
    packet.lasts.push_back(1'b1);
    packet.answer.header = response_header(8'h02, cfg_sequence, known ? 8'd0 : 8'd1, register);
    packet.answer.has_data = 1'b1;
    packet.answer.counter = known && register >= 16'h0100;
    packet.answer.data = 64'h0;
    packet.answer.lane = register[4];
    packet.answer.index = register[3:0];
    packet.answer.params_index = -1;
    packet.answer.register = register;
    packet.writes = 1'b0;
    packet.register = register;
    packet.hold_at = -1;
    cfg_sequence++;
    return packet;
  endfunction

  // a malformed packet gets one header with status 2
  function automatic cfg_packet cfg_bad_packet(logic [7:0] opcode, logic [15:0] register, int length);
    cfg_packet packet;
    int unsigned upper;
    int unsigned lower;
    packet = new();
    packet.words.push_back({opcode, cfg_sequence, 32'h0, register});
    packet.lasts.push_back(length == 1);
    for (int i = 1; i < length; i++) begin
      upper = random_below(1 << 30);
      lower = random_below(1 << 30);
      packet.words.push_back({upper, lower});
      packet.lasts.push_back(i == length - 1);
    end
    packet.answer.header = response_header(opcode, cfg_sequence, 8'd2, register);
    packet.answer.has_data = 1'b0;
    packet.answer.counter = 1'b0;
    packet.answer.params_index = -1;
    packet.answer.register = register;
    packet.writes = 1'b0;
    packet.register = register;
    packet.hold_at = -1;
    cfg_sequence++;
    return packet;
  endfunction

  task automatic cfg_write(logic [15:0] register, logic [63:0] value);
    cfg_queue.push_back(cfg_write_packet(register, value));
  endtask

  task automatic cfg_read(logic [15:0] register);
    cfg_queue.push_back(cfg_read_packet(register));
  endtask

  task automatic cfg_wait();
    longint start;
    start = cycle;
    while (cfg_queue.size() != 0 || cfg_current != null || cfg_expected.size() != 0) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail("management responses did not all arrive within 20000 cycles");
        finish_run();
      end
    end
  endtask

  task automatic cfg_write_now(logic [15:0] register, logic [63:0] value);
    cfg_write(register, value);
    cfg_wait();
  endtask

  task automatic cfg_read_now(logic [15:0] register, output logic [63:0] value);
    cfg_read(register);
    cfg_wait();
    value = cfg_last_read[register];
  endtask

  // a counter read, checked against what the ports have shown
  function automatic void check_counter(cfg_expect_t answer, logic [63:0] data);
    int lane;
    int low;
    int high;
    int shortest;
    lane = answer.lane;
    low = 0;
    high = 0;
    case (answer.index)
      0: begin
        low = count_upto(LOG_RESPONSE, lane, answer.asked - 6);
        high = count_upto(LOG_RESPONSE, lane, cycle);
      end
      1: begin
        low = count_upto(LOG_GRANT, lane, answer.asked - 6);
        high = count_upto(LOG_GRANT, lane, cycle);
      end
      2: begin
        low = cnps_done[lane];
        high = count_upto(LOG_CNP, lane, cycle);
      end
      3: begin
        rp_choice spans;
        spans = new();
        low = timers_read[lane];
        timeline.params(timers_read_cycle[lane], cycle, spans);
        shortest = 0;
        foreach (spans.params[i]) begin
          if (spans.params[i].timer_interval != 0 && (shortest == 0 || spans.params[i].timer_interval < shortest)) begin
            shortest = spans.params[i].timer_interval;
          end
        end
        high = low + 2;
        if (shortest != 0) begin
          high = low + 2 + int'((cycle - timers_read_cycle[lane]) / shortest);
        end
        timers_read[lane] = data[31:0];
        timers_read_cycle[lane] = cycle;
      end
      4: begin
        low = count_upto(LOG_FETCH, lane, answer.asked - 6);
        high = 32'h7FFF_FFFF;
        deferred_checks.push_back('{lane, 4, data[31:0]});
      end
      default: begin
        low = count_upto(LOG_WRITEBACK, lane, answer.asked - 6);
        high = 32'h7FFF_FFFF;
        deferred_checks.push_back('{lane, 5, data[31:0]});
      end
    endcase
    if (debug) begin
      $display("counter lane %0d index %0d reads %0d, bounds %0d to %0d", lane, answer.index, data, low, high);
    end
    if (data[63:32] != 0 || int'(data[31:0]) < low || int'(data[31:0]) > high) begin
      fail($sformatf("lane %0d counter %0d reads %0d, expected %0d to %0d",
                     lane, answer.index, data, low, high));
    end
  endfunction

  // drivers, all on the falling edge

  send_t       sch_item [LANES];
  bit   [1:0]  sch_taken = '0;
  bit   [1:0]  cnp_taken = '0;
  bit   [1:0]  fill_taken = '0;
  bit          cfg_taken = 1'b0;
  logic [7:0]  next_tag [LANES];

  initial begin
    sch_req_valid = '0;
    sch_req_flow = '0;
    sch_req_bytes = '0;
    sch_req_tag = '0;
    cnp_valid = '0;
    cnp_flow = '0;
    cmu_fill_flow = '0;
    cmu_fill_data = '0;
    cfg_in_last = 1'b0;
    cfg_in_data = '0;
    cfg_out_ready = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      next_tag[lane] = 8'h00;
      same_cycle_pairs[lane] = 0;
      fetches_peak[lane] = 0;
      fetches_open[lane] = 0;
      requests_open[lane] = 0;
      cnps_done[lane] = 0;
      timers_read[lane] = 0;
      timers_read_cycle[lane] = 0;
      for (int i = 0; i < 5; i++) begin
        totals[lane][i] = 0;
      end
      sch_gap[lane] = 0;
      cnp_gap[lane] = 0;
      fill_gap[lane] = 0;
      fill_delay_low[lane] = 2;
      fill_delay_high[lane] = 20;
      cmu_ready_percent[lane] = 100;
    end
  end

  always @(negedge clk) begin
    int choices[$];
    int pick;
    for (int lane = 0; lane < LANES; lane++) begin

      // scheduler
      if (sch_taken[lane]) begin
        sch_taken[lane] = 1'b0;
        sch_req_valid[lane] = 1'b0;
      end
      if (!sch_req_valid[lane] && sch_queue[lane].size() != 0 && sch_queue[lane][0].at <= cycle + 1 &&
          !chance(sch_gap[lane])) begin
        sch_item[lane] = sch_queue[lane].pop_front();
        sch_req_flow[lane] = sch_item[lane].flow;
        sch_req_bytes[lane] = sch_item[lane].bytes;
        sch_req_tag[lane] = next_tag[lane];
        next_tag[lane] = next_tag[lane] + 1;
        sch_req_valid[lane] = 1'b1;
      end

      // receive parser
      if (cnp_taken[lane]) begin
        cnp_taken[lane] = 1'b0;
        cnp_valid[lane] = 1'b0;
      end
      if (!cnp_valid[lane] && cnp_queue[lane].size() != 0 && !chance(cnp_gap[lane])) begin
        cnp_flow[lane] = cnp_queue[lane].pop_front();
        cnp_valid[lane] = 1'b1;
      end

      // context memory unit
      cmu_ready_drive[lane] = serve_planned ? serve_plan.exists(cycle + 1) : chance(cmu_ready_percent[lane]);
      if (!rst_n) begin
        fill_drive[lane] = 1'b0;
        fill_taken[lane] = 1'b0;
      end else begin
        if (fill_taken[lane]) begin
          fill_taken[lane] = 1'b0;
          fill_drive[lane] = 1'b0;
        end
        if (!fill_drive[lane] && !chance(fill_gap[lane])) begin
          choices.delete();
          for (int i = 0; i < cmu_pending[lane].size(); i++) begin
            if (cmu_pending[lane][i].due <= cycle) begin
              choices.push_back(i);
            end
          end
          if (choices.size() != 0) begin
            pick = choices[random_below(choices.size())];
            cmu_fill_flow[lane] = cmu_pending[lane][pick].flow;
            cmu_fill_data[lane] = cmu_pending[lane][pick].data;
            cmu_pending[lane].delete(pick);
            fill_drive[lane] = 1'b1;
          end
        end
      end
    end

    // management sender
    cfg_out_ready = chance(cfg_out_ready_percent);
    if (!rst_n) begin
      cfg_in_drive = 1'b0;
      cfg_taken = 1'b0;
      cfg_current = null;
      cfg_word = 0;
    end else begin
      if (cfg_taken) begin
        cfg_taken = 1'b0;
        cfg_in_drive = 1'b0;
        cfg_word++;
        if (cfg_word == cfg_current.words.size()) begin
          cfg_current = null;
        end
      end
      if (!cfg_in_drive) begin
        if (cfg_current == null && cfg_queue.size() != 0) begin
          cfg_current = cfg_queue.pop_front();
          cfg_word = 0;
        end
        if (cfg_current != null && cfg_current.hold_at != cfg_word && !chance(cfg_gap)) begin
          cfg_in_data = cfg_current.words[cfg_word];
          cfg_in_last = cfg_current.lasts[cfg_word];
          cfg_in_drive = 1'b1;
        end
      end
    end
  end

  // monitor and scoreboard, on the rising edge

  bit     core_in_reset = 1'b0;
  longint reset_edge = 0;
  longint release_edge = -1000;
  longint first_check = 1 << 30;
  bit     seen_reset = 1'b0;

  logic [1:0]        prev_cmu_valid;
  logic [1:0]        prev_cmu_ready;
  logic [1:0]        prev_cmu_write;
  logic [1:0][23:0]  prev_cmu_flow;
  logic [1:0][127:0] prev_cmu_data;
  logic              prev_cfg_valid;
  logic              prev_cfg_ready;
  logic              prev_cfg_last;
  logic [63:0]       prev_cfg_data;
  logic [1:0]        prev_sch_valid;
  logic [1:0]        prev_sch_ready;
  logic [1:0][23:0]  prev_sch_flow;
  logic [1:0]        prev_cnp_valid;
  logic [1:0]        prev_cnp_ready;
  logic [1:0][23:0]  prev_cnp_flow;
  logic [1:0]        prev_fill_valid;
  logic [1:0]        prev_fill_ready;
  logic [1:0][23:0]  prev_fill_flow;
  bit                prev_quiet = 1'b0;

  initial begin
    timeline.record(0, 0);
    timeline.params_restart(0);
    registers_restart();
  end

  function automatic void core_reset_seen();
    int unsigned key;
    foreach (flows[key]) begin
      flows[key].restart(cmu_memory[key]);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      cmu_pending[lane].delete();
      response_log[lane].delete();
      grant_log[lane].delete();
      cnp_log[lane].delete();
      fetch_log[lane].delete();
      writeback_log[lane].delete();
      writeback_flows[lane].delete();
      requests_open[lane] = 0;
      fetches_open[lane] = 0;
      cnps_done[lane] = 0;
      timers_read[lane] = 0;
      timers_read_cycle[lane] = cycle;
    end
    cfg_expected.delete();
    cfg_in_data_phase = 1'b0;
    deferred_checks.delete();
    registers_restart();
    timeline.params_restart(cycle);
    if (timeline.count_low[cycle] != timeline.count_high[cycle]) begin
      fail("bench: time was moving at a core reset, so lane time cannot be predicted");
    end
    timeline.base = timeline.count_high[cycle];
  endfunction

  function automatic void on_response(int lane, logic [23:0] flow, logic [7:0] tag, logic grant);
    int unsigned key;
    rp_flow record;
    request_t request;
    longint latency;
    key = flow_key(lane, flow);
    if (!flows.exists(key) || flows[key].pending.size() == 0) begin
      fail($sformatf("lane %0d response for flow 0x%06h tag %0d with no request outstanding", lane, flow, tag));
      return;
    end
    record = flows[key];
    request = record.pending.pop_front();
    if (debug) begin
      $display("cycle %0d: lane %0d response flow 0x%06h tag %0d grant %0d (case cycle %0d)", cycle, lane, flow, tag,
               grant, cycle - case_base);
    end
    requests_open[lane]--;
    response_log[lane].push_back(cycle);
    totals[lane][LOG_RESPONSE]++;
    if (grant) begin
      grant_log[lane].push_back(cycle);
      totals[lane][LOG_GRANT]++;
      if (!granted_count.exists(key)) begin
        granted_count[key] = 0;
      end
      granted_count[key]++;
    end
    if (request.tag != tag) begin
      fail($sformatf("%s response has tag %0d, expected %0d (the oldest outstanding)", record.name(), tag, request.tag));
    end
    latency = cycle - request.cycle;
    if (latency < 9) begin
      fail($sformatf("%s response after %0d cycles, earlier than the pipeline allows", record.name(), latency));
    end
    if (request.isolated) begin
      isolated_count++;
      if (latency > isolated_worst) begin
        isolated_worst = latency;
      end
      if (latency != 9) begin
        fail($sformatf("%s uncontended hit answered after %0d cycles, expected 9", record.name(), latency));
      end
    end
    if (!record.cached) begin
      fail($sformatf("%s answered although its context was never filled since the last write-back", record.name()));
      record.lost = 1;
      return;
    end
    if (!record.lost && !record.observe_request(timeline, request, cycle - 3, grant)) begin
      fail(record.report);
      record.lost = 1;
    end
  endfunction

  // the memory unit stores a write-back and reads the context for a fetch when it takes the
  // request, so a core reset drops only the fills that it has not sent
  function automatic void on_cmu_request(int lane, logic write, logic [23:0] flow, context_t data);
    rp_flow record;
    fill_t fill;
    record = flow_of(lane, flow);
    if (write) begin
      writeback_log[lane].push_back(cycle);
      writeback_flows[lane].push_back(flow);
      totals[lane][LOG_WRITEBACK]++;
      if (victim_rule && record.pending.size() != 0 && record.pending[0].cycle + 4 < record.install_cycle) begin
        fail($sformatf("%s written back while its request tag %0d, queued before the fill, waits to replay",
                       record.name(), record.pending[0].tag));
      end
      if (!record.cached) begin
        fail($sformatf("%s written back although it is not cached", record.name()));
      end else if (!record.lost && !record.observe_context(timeline, cycle, data, draining)) begin
        fail(record.report);
        record.lost = 1;
      end
      record.cached = 0;
      cmu_memory[flow_key(lane, flow)] = data;
    end else begin
      fetch_log[lane].push_back(cycle);
      totals[lane][LOG_FETCH]++;
      if (data != '0) begin
        fail($sformatf("%s fetch carries data 0x%032h, expected 0", record.name(), data));
      end
      if (record.cached || record.fetching) begin
        fail($sformatf("%s fetched while %s", record.name(),
                       record.fetching ? "its fetch is outstanding" : "it is cached"));
      end
      if (record.pending.size() == 0 && record.unresolved() == 0) begin
        fail($sformatf("%s fetched with no request or CNP waiting for it", record.name()));
      end
      if (all_resident) begin
        fail($sformatf("%s fetched in a phase where every flow is resident", record.name()));
      end
      record.fetching = 1;
      fetches_open[lane]++;
      if (fetches_open[lane] > fetches_peak[lane]) begin
        fetches_peak[lane] = fetches_open[lane];
      end
      if (fetches_open[lane] > MQ_ENTRIES) begin
        fail($sformatf("lane %0d has %0d fetches outstanding, more than the %0d miss-queue entries",
                       lane, fetches_open[lane], MQ_ENTRIES));
      end
      fill.flow = flow;
      fill.data = memory_of(lane, flow);
      fill.due = cycle + random_range(fill_delay_low[lane], fill_delay_high[lane]);
      if (fill_plan.exists(flow_key(lane, flow))) begin
        fill.due = fill_plan[flow_key(lane, flow)] - 1;
        if (fill.due < cycle) begin
          fills_late++;
        end
        fill_plan.delete(flow_key(lane, flow));
      end
      cmu_pending[lane].push_back(fill);
    end
  endfunction

  function automatic void on_fill(int lane, logic [23:0] flow, context_t data);
    rp_flow record;
    record = flow_of(lane, flow);
    if (debug) begin
      $display("cycle %0d: lane %0d fill flow 0x%06h taken (case cycle %0d) %s", cycle, lane, flow, cycle - case_base,
               context_text(data));
    end
    fetches_open[lane]--;
    record.install(data, cycle);
  endfunction

  function automatic void on_request(int lane, logic [23:0] flow, logic [13:0] bytes, logic [7:0] tag);
    rp_flow record;
    request_t request;
    if (debug) begin
      $display("cycle %0d: lane %0d request flow 0x%06h tag %0d taken (case cycle %0d)", cycle, lane, flow, tag,
               cycle - case_base);
    end
    record = flow_of(lane, flow);
    request.tag = tag;
    request.bytes = bytes;
    request.cycle = cycle;
    request.isolated = sch_item[lane].isolated;
    record.pending.push_back(request);
    requests_open[lane]++;
  endfunction

  function automatic void on_cnp(int lane, logic [23:0] flow);
    rp_flow record;
    record = flow_of(lane, flow);
    if (debug) begin
      $display("cycle %0d: lane %0d CNP flow 0x%06h", cycle, lane, flow);
    end
    record.cnp_accept.push_back(cycle);
    cnp_log[lane].push_back(cycle);
    totals[lane][LOG_CNP]++;
  endfunction

  function automatic void on_cfg_word();
    cfg_packet packet;
    packet = cfg_current;
    if (packet == null) begin
      fail("bench: management word taken with no packet");
      return;
    end
    if (cfg_word == 0) begin
      packet.asked = cycle;
    end
    if (cfg_in_last) begin
      packet.answer.asked = packet.asked;
      if (packet.writes) begin
        register_value[packet.register] = packet.value & register_mask(packet.register);
        params_now = params_from_registers();
        packet.answer.params_index = timeline.params_write(cycle, params_now);
        if (debug) begin
          $display("cycle %0d: register 0x%04h written with %0d", cycle, packet.register, packet.value & register_mask(packet.register));
        end
      end
      if (packet.answer.has_data && !packet.answer.counter && packet.answer.header[47:40] == 0) begin
        packet.answer.data = register_value[packet.register];
      end
      cfg_expected.push_back(packet.answer);
    end
  endfunction

  function automatic void on_cfg_response(logic [63:0] data, logic last);
    cfg_expect_t answer;
    if (cfg_expected.size() == 0) begin
      fail($sformatf("management response word 0x%016h with no request outstanding", data));
      return;
    end
    answer = cfg_expected[0];
    if (!cfg_in_data_phase) begin
      if (data != answer.header || last != !answer.has_data) begin
        fail($sformatf("management response header 0x%016h last %0d, expected 0x%016h last %0d",
                       data, last, answer.header, !answer.has_data));
      end
      if (answer.params_index >= 0) begin
        timeline.params_settled(answer.params_index, cycle);
      end
      if (answer.has_data) begin
        cfg_in_data_phase = 1'b1;
      end else begin
        void'(cfg_expected.pop_front());
        cfg_responses++;
      end
    end else begin
      if (!last) begin
        fail("management read response data word without last");
      end
      if (answer.counter) begin
        check_counter(answer, data);
      end else if (data != answer.data) begin
        fail($sformatf("register 0x%04h reads 0x%016h, expected 0x%016h", answer.register, data, answer.data));
      end
      cfg_last_read[answer.register] = data;
      cfg_in_data_phase = 1'b0;
      void'(cfg_expected.pop_front());
      cfg_responses++;
    end
  endfunction

  always @(posedge clk) begin
    bit quiet;
    cycle++;
    timeline.record(changes_low(), changes_high());

    if (!rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        reset_edge = cycle;
        core_reset_seen();
        if (!seen_reset) begin
          seen_reset = 1'b1;
          first_check = cycle + 4;
        end
      end

      // the scheduler and parser may still be offering, and ready may fall late
      if (sch_req_valid[0] && sch_req_ready[0]) sch_taken[0] = 1'b1;
      if (sch_req_valid[1] && sch_req_ready[1]) sch_taken[1] = 1'b1;
      if (cnp_valid[0] && cnp_ready[0]) cnp_taken[0] = 1'b1;
      if (cnp_valid[1] && cnp_ready[1]) cnp_taken[1] = 1'b1;

      if (cycle >= reset_edge + 3) begin
        if (sch_req_ready != 2'b00 || cnp_ready != 2'b00 || cmu_fill_ready != 2'b00 || cfg_in_ready != 1'b0) begin
          fail($sformatf("a ready output is high %0d edges into a core reset (sch %b cnp %b fill %b cfg %b)",
                         cycle - reset_edge, sch_req_ready, cnp_ready, cmu_fill_ready, cfg_in_ready));
        end
      end
      if (cycle >= reset_edge + 4) begin
        if (sch_rsp_valid != 2'b00 || cmu_req_valid != 2'b00 || cfg_out_valid != 1'b0) begin
          fail($sformatf("a valid output is high %0d edges into a core reset (rsp %b cmu %b cfg %b)",
                         cycle - reset_edge, sch_rsp_valid, cmu_req_valid, cfg_out_valid));
        end
      end
    end else begin
      if (core_in_reset) begin
        core_in_reset = 1'b0;
        release_edge = cycle;
        first_ready_pending = 2'b11;
        first_ready_transfers = 2'b00;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (first_ready_pending[lane] && sch_req_ready[lane]) begin
          first_ready_pending[lane] = 1'b0;
          first_ready_transfers[lane] = sch_req_valid[lane];
        end
      end
      if (cycle > release_edge + RESET_SWEEP + 10 && !cfg_in_ready) begin
        cfg_in_ready_fell = 1'b1;
      end
      if (cycle == tb_release_cycle + 1) begin
        tb_first_access = |(sch_req_valid & sch_req_ready);
      end

      // every ready stays low through the logic's reset and the tag sweep
      if (cycle <= release_edge + RESET_SWEEP + 2) begin
        if (sch_req_ready != 2'b00 || cnp_ready != 2'b00 || cmu_fill_ready != 2'b00 || cfg_in_ready != 1'b0) begin
          fail($sformatf("a ready output is high %0d edges after the core reset was released", cycle - release_edge));
        end
      end
      if (cycle <= release_edge + 3) begin
        if (sch_rsp_valid != 2'b00 || cmu_req_valid != 2'b00 || cfg_out_valid != 1'b0) begin
          fail("a valid output is high before the logic has left reset");
        end
      end

      for (int lane = 0; lane < LANES; lane++) begin
        if (sch_rsp_valid[lane]) begin
          on_response(lane, sch_rsp_flow[lane], sch_rsp_tag[lane], sch_rsp_grant[lane]);
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (cmu_req_valid[lane] && cmu_req_ready[lane]) begin
          on_cmu_request(lane, cmu_req_write[lane], cmu_req_flow[lane], cmu_req_data[lane]);
        end
        if (debug && cmu_req_valid[lane] && !prev_cmu_valid[lane]) begin
          $display("cycle %0d: lane %0d CMU request (write %0d) of flow 0x%06h offered (case cycle %0d)", cycle, lane,
                   cmu_req_write[lane], cmu_req_flow[lane], cycle - case_base);
        end
        if (serve_planned && serve_plan.exists(cycle) && !cmu_req_valid[lane]) begin
          serves_missed++;
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (cmu_fill_valid[lane] && cmu_fill_ready[lane]) begin
          on_fill(lane, cmu_fill_flow[lane], cmu_fill_data[lane]);
          fill_taken[lane] = 1'b1;
        end
        if (sch_req_valid[lane] && sch_req_ready[lane]) begin
          on_request(lane, sch_req_flow[lane], sch_req_bytes[lane], sch_req_tag[lane]);
          sch_taken[lane] = 1'b1;
        end
        if (cnp_valid[lane] && cnp_ready[lane]) begin
          on_cnp(lane, cnp_flow[lane]);
          cnp_taken[lane] = 1'b1;
          if (sch_req_valid[lane] && sch_req_ready[lane] && sch_req_flow[lane] == cnp_flow[lane]) begin
            same_cycle_pairs[lane]++;
          end
        end
      end
      if (cfg_in_valid && cfg_in_ready) begin
        on_cfg_word();
        cfg_taken = 1'b1;
      end
      if (cfg_out_valid && cfg_out_ready) begin
        on_cfg_response(cfg_out_data, cfg_out_last);
      end
    end

    // no output unknown once reset has acted
    if (cycle >= first_check) begin
      if ($isunknown({sch_req_ready, sch_rsp_valid, cnp_ready, cmu_req_valid, cmu_fill_ready,
                      cfg_in_ready, cfg_out_valid})) begin
        fail("a valid or ready output is unknown after reset");
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (sch_rsp_valid[lane] === 1'b1 && $isunknown({sch_rsp_flow[lane], sch_rsp_tag[lane], sch_rsp_grant[lane]})) begin
          fail($sformatf("lane %0d response carries unknown bits", lane));
        end
        if (cmu_req_valid[lane] === 1'b1 && $isunknown({cmu_req_write[lane], cmu_req_flow[lane], cmu_req_data[lane]})) begin
          fail($sformatf("lane %0d CMU request carries unknown bits", lane));
        end
      end
      if (cfg_out_valid === 1'b1 && $isunknown({cfg_out_last, cfg_out_data})) begin
        fail("management response carries unknown bits");
      end
    end

    // held while valid and not ready, a core reset aside
    quiet = rst_n && !core_in_reset && cycle > release_edge + 3;
    if (quiet && prev_quiet) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (prev_cmu_valid[lane] && !prev_cmu_ready[lane]) begin
          if (!cmu_req_valid[lane] || cmu_req_write[lane] != prev_cmu_write[lane] ||
              cmu_req_flow[lane] != prev_cmu_flow[lane] || cmu_req_data[lane] != prev_cmu_data[lane]) begin
            fail($sformatf("lane %0d CMU request changed while waiting for ready", lane));
          end
        end
        if (prev_sch_valid[lane] && !prev_sch_ready[lane] && (!sch_req_valid[lane] || sch_req_flow[lane] != prev_sch_flow[lane])) begin
          fail($sformatf("bench: lane %0d scheduler request changed while waiting for ready", lane));
        end
        if (prev_cnp_valid[lane] && !prev_cnp_ready[lane] && (!cnp_valid[lane] || cnp_flow[lane] != prev_cnp_flow[lane])) begin
          fail($sformatf("bench: lane %0d CNP changed while waiting for ready", lane));
        end
        if (prev_fill_valid[lane] && !prev_fill_ready[lane] && (!cmu_fill_valid[lane] || cmu_fill_flow[lane] != prev_fill_flow[lane])) begin
          fail($sformatf("bench: lane %0d fill changed while waiting for ready", lane));
        end
      end
      if (prev_cfg_valid && !prev_cfg_ready) begin
        if (!cfg_out_valid || cfg_out_last != prev_cfg_last || cfg_out_data != prev_cfg_data) begin
          fail("management response changed while waiting for ready");
        end
      end
    end
    prev_quiet = quiet;
    prev_cmu_valid = cmu_req_valid;
    prev_cmu_ready = cmu_req_ready;
    prev_cmu_write = cmu_req_write;
    prev_cmu_flow = cmu_req_flow;
    prev_cmu_data = cmu_req_data;
    prev_cfg_valid = cfg_out_valid;
    prev_cfg_ready = cfg_out_ready;
    prev_cfg_last = cfg_out_last;
    prev_cfg_data = cfg_out_data;
    prev_sch_valid = sch_req_valid;
    prev_sch_ready = sch_req_ready;
    prev_sch_flow = sch_req_flow;
    prev_cnp_valid = cnp_valid;
    prev_cnp_ready = cnp_ready;
    prev_cnp_flow = cnp_flow;
    prev_fill_valid = cmu_fill_valid;
    prev_fill_ready = cmu_fill_ready;
    prev_fill_flow = cmu_fill_flow;
  end

  // watchdog: every request is answered, and every run ends

  longint run_limit = 400000;

  always @(posedge clk) begin
    if (cycle % 1024 == 0 && rst_n) begin
      foreach (flows[key]) begin
        if (flows[key].pending.size() != 0 && cycle - flows[key].pending[0].cycle > 30000) begin
          fail($sformatf("%s request tag %0d has had no response for 30000 cycles",
                         flows[key].name(), flows[key].pending[0].tag));
          finish_run();
        end
      end
    end
    if (cycle > run_limit && !finished) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, run_limit));
      finish_run();
    end
  end

  // test steps

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic set_lane_knobs(int lane, int request_gap, int cnp_gap_value, int fill_gap_value,
                                int delay_low, int delay_high, int ready_percent);
    sch_gap[lane] = request_gap;
    cnp_gap[lane] = cnp_gap_value;
    fill_gap[lane] = fill_gap_value;
    fill_delay_low[lane] = delay_low;
    fill_delay_high[lane] = delay_high;
    cmu_ready_percent[lane] = ready_percent;
  endtask

  task automatic random_knobs(int lane);
    int request_gap;
    int cnp_gap_value;
    int fill_gap_value;
    int delay_low;
    int delay_high;
    int ready_percent;

    request_gap = random_range(0, 50);
    cnp_gap_value = random_range(0, 70);
    fill_gap_value = random_range(0, 50);
    delay_low = random_range(1, 10);
    delay_high = random_range(20, 300);
    ready_percent = random_range(40, 100);
    set_lane_knobs(lane, request_gap, cnp_gap_value, fill_gap_value, delay_low, delay_high, ready_percent);
  endtask

  task automatic quiet_knobs();
    for (int lane = 0; lane < LANES; lane++) begin
      set_lane_knobs(lane, 0, 0, 0, 2, 12, 100);
    end
    cfg_gap = 0;
    cfg_out_ready_percent = 100;
  endtask

  task automatic tb_step();
    tb_steps = 1;
    ->tb_kick;
    while (tb_steps != 0 || !tb_idle) begin
      #(tb_step_half);
    end
  endtask

  // stop tb_clk where every timebase model agrees, then let the count settle
  task automatic freeze_time();
    tb_running = 1'b0;
    while (!tb_idle) begin
      #0.5;
    end
    while (!models_agree()) begin
      tb_step();
    end
    wait_cycles(12);
  endtask

  // advance lane time by exactly this many microseconds with tb_clk stepped
  task automatic step_time(int microseconds);
    int target;
    if (tb_running) begin
      freeze_time();
    end
    target = changes_high() + microseconds;
    while (changes_low() < target || !models_agree()) begin
      tb_step();
    end
    wait_cycles(12);
  endtask

  // stop where every model shows the toggle low, so that a core reset sees no toggle change
  task automatic freeze_time_even();
    freeze_time();
    if (model_toggle[DEPTH_LOW]) begin
      step_time(1);
    end
  endtask

  task automatic run_time();
    tb_running = 1'b1;
    ->tb_kick;
  endtask

  task automatic core_reset(int hold);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    wait_cycles(hold);
    #(period_ns * 0.45);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    longint start;
    start = cycle;
    while (!(sch_req_ready == 2'b11 && cnp_ready == 2'b11 && cmu_fill_ready == 2'b11 && cfg_in_ready)) begin
      @(posedge clk);
      if (cycle - start > RESET_SWEEP + 200) begin
        fail("ready outputs did not rise after the reset sweep");
        finish_run();
      end
    end
  endtask

  // both resets from power-up, tb_clk running
  task automatic power_up();
    quiet_knobs();
    rst_n = 1'b0;
    tb_rst_n = 1'b0;
    run_time();
    wait_cycles(24);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    wait_cycles(8);
    @(negedge tb_clk);
    tb_rst_n = 1'b1;
    wait_ready();
  endtask

  function automatic void send_request(int lane, logic [23:0] flow, int bytes, bit isolated = 1'b0, longint at = 0);
    send_t item;
    item.flow = flow;
    item.bytes = 14'(bytes);
    item.isolated = isolated;
    item.at = at;
    sch_queue[lane].push_back(item);
  endfunction

  function automatic void send_cnp(int lane, logic [23:0] flow);
    cnp_queue[lane].push_back(flow);
  endfunction

  function automatic int grants_to(int lane, logic [23:0] flow);
    return granted_count.exists(flow_key(lane, flow)) ? granted_count[flow_key(lane, flow)] : 0;
  endfunction

  // until no request of the flow is queued, offered or waiting for its response
  task automatic wait_answered(int lane, logic [23:0] flow);
    bit waiting;
    do begin
      @(posedge clk);
      waiting = (sch_req_valid[lane] && sch_req_flow[lane] == flow) || flow_of(lane, flow).pending.size() != 0;
      foreach (sch_queue[lane][i]) begin
        if (sch_queue[lane][i].flow == flow) begin
          waiting = 1'b1;
        end
      end
    end while (waiting);
  endtask

  // one-byte requests to a flow, one at a time, until one is denied
  task automatic spend_credit(int lane, logic [23:0] flow);
    int granted;
    wait_answered(lane, flow);
    for (int i = 0; i < 64; i++) begin
      granted = grants_to(lane, flow);
      send_request(lane, flow, 1);
      wait_answered(lane, flow);
      if (grants_to(lane, flow) == granted) begin
        return;
      end
    end
    fail($sformatf("lane %0d flow 0x%06h was granted 64 one-byte requests in a row", lane, flow));
  endtask

  function automatic bit lanes_busy();
    for (int lane = 0; lane < LANES; lane++) begin
      if (sch_queue[lane].size() != 0 || sch_req_valid[lane] || cnp_queue[lane].size() != 0 || cnp_valid[lane] ||
          requests_open[lane] != 0 || fetches_open[lane] != 0 || cmu_pending[lane].size() != 0 ||
          fill_drive[lane] || cmu_req_valid[lane]) begin
        return 1;
      end
    end
    return cfg_queue.size() != 0 || cfg_current != null || cfg_expected.size() != 0;
  endfunction

  // wait until nothing is queued or outstanding and the CMU link has been quiet a while;
  // a CNP taken 64 cycles before such a point is taken to be applied by then, because an
  // idle lane that holds one longer has starved it
  task automatic wait_idle(int settle = 40);
    longint start;
    longint calm;
    longint last_cnp;
    start = cycle;
    calm = 0;
    while (calm < settle) begin
      @(posedge clk);
      if (lanes_busy()) begin
        calm = 0;
      end else begin
        calm++;
      end
      if (cycle - start > 60000) begin
        fail("the lanes did not drain within 60000 cycles");
        finish_run();
      end
    end
    last_cnp = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (cnp_log[lane].size() != 0 && cnp_log[lane][cnp_log[lane].size()-1] > last_cnp) begin
        last_cnp = cnp_log[lane][cnp_log[lane].size()-1];
      end
    end
    while (cycle - last_cnp < 64 || calm < settle) begin
      @(posedge clk);
      if (lanes_busy()) begin
        calm = 0;
      end else begin
        calm++;
      end
    end
    timeline.settled(last_cnp, cycle);
    for (int lane = 0; lane < LANES; lane++) begin
      cnps_done[lane] = cnp_log[lane].size();
    end
  endtask

  logic [15:0] filler_tag [LANES];

  initial begin
    filler_tag[0] = 16'hF000;
    filler_tag[1] = 16'hF000;
  end

  function automatic logic [23:0] filler_flow(int lane, logic [7:0] set);
    rp_flow record;
    logic [23:0] flow;
    flow = {filler_tag[lane], set};
    filler_tag[lane] = filler_tag[lane] + 1;
    record = flow_of(lane, flow);
    record.filler = 1;
    return flow;
  endfunction

  // push flows out of the cache with requests to new flows of their sets, so that every
  // write-back is checked; the lanes are idle first, so every CNP must have been applied
  task automatic evict(bit everything, int lane_only = -1, logic [23:0] only_flow = '0);
    int waiting [int];
    int rounds;
    rp_flow record;
    rounds = 0;
    wait_idle();
    draining = 1'b1;
    forever begin
      waiting.delete();
      foreach (flows[key]) begin
        record = flows[key];
        if (record.cached && !record.filler &&
            (everything || (record.lane == lane_only && record.flow == only_flow))) begin
          if (!waiting.exists(record.lane * 256 + record.flow[7:0])) begin
            waiting[record.lane * 256 + record.flow[7:0]] = 0;
          end
          waiting[record.lane * 256 + record.flow[7:0]]++;
        end
      end
      if (waiting.num() == 0) begin
        break;
      end
      foreach (waiting[place]) begin
        for (int i = 0; i < waiting[place] && i < 4; i++) begin
          send_request(place / 256, filler_flow(place / 256, 8'(place % 256)), 1);
        end
      end
      rounds++;
      if (rounds > 60) begin
        fail("flows could not be evicted within 60 rounds of new installs");
        break;
      end
      wait_idle(8);
    end
    draining = 1'b0;
    if (everything) begin
      foreach (flows[key]) begin
        if (!flows[key].lost && !flows[key].settle()) begin
          fail(flows[key].report);
          flows[key].lost = 1;
        end
      end
    end
  endtask

  // the context of one flow, as written back
  task automatic probe(int lane, logic [23:0] flow, output context_t value);
    evict(1'b0, lane, flow);
    value = cmu_memory[flow_key(lane, flow)];
  endtask

  task automatic end_checks();
    int total;
    foreach (deferred_checks[i]) begin
      if (deferred_checks[i].index == 4) begin
        total = fetch_log[deferred_checks[i].lane].size();
      end else begin
        total = writeback_log[deferred_checks[i].lane].size();
      end
      if (deferred_checks[i].value > total) begin
        fail($sformatf("lane %0d counter %0d read %0d, more than the %0d seen on the CMU link",
                       deferred_checks[i].lane, deferred_checks[i].index, deferred_checks[i].value, total));
      end
    end
    deferred_checks.delete();
  endtask

  // traffic

  logic [23:0] pool [LANES][$];

  function automatic logic [23:0] make_flow(logic [15:0] tag, logic [7:0] set);
    return {tag, set};
  endfunction

  // flows over a number of sets, a few per set
  task automatic make_pool(int lane, int sets, int per_set, int first_set = 0, int set_step = 1);
    logic [15:0] tag;
    pool[lane].delete();
    for (int s = 0; s < sets; s++) begin
      for (int k = 0; k < per_set; k++) begin
        tag = 16'(random_below(16'hE000));
        pool[lane].push_back(make_flow(tag, 8'(first_set + s * set_step)));
      end
    end
  endtask

  function automatic int packet_bytes();
    int unsigned kind;
    kind = random_below(10);
    if (kind < 3) begin
      return 64;
    end else if (kind < 6) begin
      return random_range(64, 1500);
    end else if (kind < 8) begin
      return random_range(1, 9000);
    end else if (kind < 9) begin
      return 0;
    end
    return random_range(9000, 16383);
  endfunction

  // background traffic over the pools; percentages per cycle and lane
  bit traffic_on = 1'b0;
  int traffic_request_percent = 0;
  int traffic_cnp_percent = 0;
  int traffic_cnp_depth = 2;
  // largest request in bytes, or -1 for the packet mix
  int traffic_largest = -1;

  function automatic void offer_traffic();
    logic [23:0] flow;
    rp_flow record;
    for (int lane = 0; lane < LANES; lane++) begin
      if (pool[lane].size() == 0) begin
        continue;
      end
      if (sch_queue[lane].size() < 3 && chance(traffic_request_percent)) begin
        flow = pool[lane][random_below(pool[lane].size())];
        if (traffic_largest < 0) begin
          send_request(lane, flow, packet_bytes());
        end else begin
          send_request(lane, flow, random_range(0, traffic_largest));
        end
      end
      if (cnp_queue[lane].size() < 2 && chance(traffic_cnp_percent)) begin
        flow = pool[lane][random_below(pool[lane].size())];
        record = flow_of(lane, flow);
        if (record.unresolved() < traffic_cnp_depth) begin
          send_cnp(lane, flow);
        end
      end
    end
  endfunction

  always @(negedge clk) begin
    #0;
    if (traffic_on) begin
      offer_traffic();
    end
  end

  task automatic traffic(int duration, int request_percent, int cnp_percent, int cnp_depth = 2);
    traffic_request_percent = request_percent;
    traffic_cnp_percent = cnp_percent;
    traffic_cnp_depth = cnp_depth;
    traffic_on = 1'b1;
    wait_cycles(duration);
    traffic_on = 1'b0;
  endtask

  // one request to every flow of the pools, so that they are all resident
  task automatic warm_pools();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < pool[lane].size(); i++) begin
        send_request(lane, pool[lane][i], 0);
      end
    end
    wait_idle();
  endtask

  // per-lane random changes of the parameters, kept to values that keep flows moving
  task automatic random_parameter_write();
    int unsigned which;
    which = random_below(10);
    case (which)
      0: cfg_write(16'h0010, random_below(16));
      1: cfg_write(16'h0011, random_range(50000, 480000));
      2: cfg_write(16'h0012, random_range(1, 2000));
      3: cfg_write(16'h0013, random_range(1, 20000));
      4: cfg_write(16'h0014, random_range(1, 1000));
      5: cfg_write(16'h0015, random_below(16));
      6: cfg_write(16'h0016, chance(20) ? 0 : random_range(1000, 131071));
      7: cfg_write(16'h0017, random_range(20000, 16777215));
      8: cfg_write(16'h0018, random_range(8, 64));
      default: cfg_write(16'h0019, random_below(16));
    endcase
  endtask

  task automatic counters_read(int lane);
    for (int i = 0; i < 6; i++) begin
      cfg_read(16'(16'h0100 + 16 * lane + i));
    end
  endtask

  // directed contexts

  function automatic context_t plain_context(int rc, int rt, int alpha, int credit, int since);
    context_t c;
    c = '0;
    c.rc = 19'(rc);
    c.rt = 19'(rt);
    c.alpha = 16'(alpha);
    c.credit = 24'(credit);
    c.last = lane_time_now() - 20'(since);
    return c;
  endfunction

  function automatic void preset(int lane, logic [23:0] flow, context_t c);
    cmu_memory[flow_key(lane, flow)] = c;
    if (flows.exists(flow_key(lane, flow))) begin
      flows[flow_key(lane, flow)].restart(c);
    end
  endfunction

  task automatic expect_field(string what, longint seen, longint expected);
    if (seen != expected) begin
      fail($sformatf("%s is %0d, expected %0d", what, seen, expected));
    end
  endtask

  task automatic exact_time_check();
    if (timeline.lowest(cycle) != timeline.highest(cycle)) begin
      fail("bench: lane time is not settled for a directed case");
    end
  endtask

  // figures and activity

  task automatic test_workload();
    logic [63:0] value;
    int at_start [LANES][3];
    int at_end [LANES][3];
    longint window_start;
    longint window_end;
    real lane_rate [LANES];
    real flow_rate [LANES];
    real lowest_lane;
    real lowest_flow;
    int responses_before [LANES];
    int counted;
    logic [23:0] single [LANES];
    logic [23:0] resident [LANES][$];
    longint single_start;

    run_limit = 120000;
    power_up();

    // random-resident phase: two flows in every set, all resident, sweeper at its reset interval
    for (int lane = 0; lane < LANES; lane++) begin
      make_pool(lane, 256, 2);
    end
    warm_pools();
    all_resident = 1'b1;
    traffic_request_percent = 100;
    traffic_cnp_percent = 30;
    traffic_cnp_depth = 2;
    traffic_on = 1'b1;
    wait_cycles(300);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < 3; i++) begin
        cfg_read(16'(16'h0100 + 16 * lane + (i == 0 ? 0 : i + 1)));
      end
    end
    cfg_wait();
    window_start = cycle;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < 3; i++) begin
        at_start[lane][i] = cfg_last_read[16'(16'h0100 + 16 * lane + (i == 0 ? 0 : i + 1))];
      end
      responses_before[lane] = response_log[lane].size();
    end
    wait_cycles(6000);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < 3; i++) begin
        cfg_read(16'(16'h0100 + 16 * lane + (i == 0 ? 0 : i + 1)));
      end
    end
    cfg_wait();
    window_end = cycle;
    traffic_on = 1'b0;
    lowest_lane = 1.0e9;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < 3; i++) begin
        at_end[lane][i] = cfg_last_read[16'(16'h0100 + 16 * lane + (i == 0 ? 0 : i + 1))];
      end
      counted = (at_end[lane][0] - at_start[lane][0]) + (at_end[lane][1] - at_start[lane][1]) + (at_end[lane][2] - at_start[lane][2]);
      lane_rate[lane] = 1000.0 * counted / (window_end - window_start);
      $display("lane %0d: %0d requests, %0d CNPs, %0d timer events in %0d cycles (%.1f per 1000)", lane,
               at_end[lane][0] - at_start[lane][0], at_end[lane][1] - at_start[lane][1], at_end[lane][2] - at_start[lane][2],
               window_end - window_start, lane_rate[lane]);
      if (lane_rate[lane] < lowest_lane) begin
        lowest_lane = lane_rate[lane];
      end
    end
    wait_idle();
    $display("FIGURE lane_events_per_kcycle %.1f", lowest_lane);

    // single-flow phase, sweeper running
    for (int lane = 0; lane < LANES; lane++) begin
      resident[lane] = pool[lane];
      single[lane] = pool[lane][lane * 7];
      pool[lane].delete();
      pool[lane].push_back(single[lane]);
    end
    traffic_request_percent = 100;
    traffic_cnp_percent = 0;
    traffic_on = 1'b1;
    wait_cycles(200);
    single_start = cycle;
    for (int lane = 0; lane < LANES; lane++) begin
      responses_before[lane] = response_log[lane].size();
    end
    wait_cycles(3000);
    lowest_flow = 1.0e9;
    for (int lane = 0; lane < LANES; lane++) begin
      counted = response_log[lane].size() - responses_before[lane];
      flow_rate[lane] = 1000.0 * counted / (cycle - single_start);
      $display("lane %0d: flow 0x%06h answered %0d requests in %0d cycles", lane, single[lane], counted, cycle - single_start);
      if (flow_rate[lane] < lowest_flow) begin
        lowest_flow = flow_rate[lane];
      end
    end
    traffic_on = 1'b0;
    wait_idle();
    $display("FIGURE flow_events_per_kcycle %.1f", lowest_flow);

    // uncontended hits, with the sweeper stopped
    cfg_write_now(16'h0018, 0);
    wait_idle(100);
    make_pool(0, 0, 0);
    for (int i = 0; i < 24; i++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        send_request(lane, resident[lane][(i * 37) % resident[lane].size()], 64, 1'b1);
      end
      wait_idle(6);
    end
    if (isolated_count == 0) begin
      fail("no uncontended hit was measured");
    end
    $display("FIGURE response_cycles %0d", isolated_worst);
    all_resident = 1'b0;
  endtask

  // cycles of a load phase in which a lane offered no request, or no CNP while CNPs are loaded
  bit load_watch = 1'b0;
  bit load_cnps = 1'b0;
  int load_gaps [LANES];

  always @(posedge clk) begin
    if (load_watch) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (!sch_req_valid[lane] || (load_cnps && !cnp_valid[lane])) begin
          load_gaps[lane]++;
        end
      end
    end
  end

  // one load phase on both lanes
  task automatic sweep_phase(int interval, bit with_cnps, int duration);
    int start_count [LANES];
    int rise;
    int bound;
    longint first_done;
    longint second_asked;
    longint span;
    string load;

    load = with_cnps ? "requests and CNPs" : "requests alone";
    traffic_request_percent = 100;
    traffic_cnp_percent = with_cnps ? 100 : 0;
    traffic_on = 1'b1;

    // the queues fill before the watch starts
    wait_cycles(16);
    for (int lane = 0; lane < LANES; lane++) begin
      load_gaps[lane] = 0;
    end
    load_cnps = with_cnps;
    load_watch = 1'b1;

    for (int lane = 0; lane < LANES; lane++) begin
      cfg_read(16'(16'h0103 + 16 * lane));
    end
    cfg_wait();
    first_done = cycle;
    for (int lane = 0; lane < LANES; lane++) begin
      start_count[lane] = cfg_last_read[16'(16'h0103 + 16 * lane)];
    end

    wait_cycles(duration);
    second_asked = cycle;
    for (int lane = 0; lane < LANES; lane++) begin
      cfg_read(16'(16'h0103 + 16 * lane));
    end
    cfg_wait();
    load_watch = 1'b0;
    traffic_on = 1'b0;

    // A counter is sampled at some cycle between the read's request and its response. The span runs
    // from the first read's response to the second read's request, and the samples are no closer than that.
    span = second_asked - first_done;
    bound = int'(span / interval) - 3;
    for (int lane = 0; lane < LANES; lane++) begin
      rise = cfg_last_read[16'(16'h0103 + 16 * lane)] - start_count[lane];
      $display("lane %0d: %0d timer events in %0d cycles at an interval of %0d under %s, at least %0d required",
               lane, rise, span, interval, load, bound);
      if (load_gaps[lane] != 0) begin
        fail($sformatf("bench: lane %0d load of %s left %0d cycles without an offer", lane, load, load_gaps[lane]));
      end
      if (rise < bound) begin
        fail($sformatf("lane %0d: counter 3 rose by %0d in %0d cycles at a timer interval of %0d under %s, expected at least %0d",
                       lane, rise, span, interval, load, bound));
      end
    end
    wait_idle();
  endtask

  // A flow takes CNPs until eight are unresolved. CNPs resolve only once the lanes are idle, so with the
  // usual two the pool runs out halfway through a phase and the CNP port goes quiet.
  localparam int LOAD_CNP_DEPTH = 8;

  // timer events with every way valid and both lanes saturated, at the reset interval and at 16
  task automatic test_sweep_load();
    run_limit = cycle + 150000;
    power_up();

    // four flows in every set, so that every timer event finds a valid way
    for (int lane = 0; lane < LANES; lane++) begin
      pool[lane].delete();
      for (int s = 0; s < 256; s++) begin
        for (int k = 0; k < 4; k++) begin
          pool[lane].push_back(make_flow(16'(16'h2000 + k), 8'(s)));
        end
      end
    end
    warm_pools();
    all_resident = 1'b1;
    traffic_largest = 1499;

    // Lane time is held through the load. CNPs and timer events that may fall in any microsecond of a
    // residency would otherwise give the reference model more states than it can follow.
    freeze_time();
    traffic_cnp_depth = LOAD_CNP_DEPTH;

    sweep_phase(48, 1'b0, 8000);
    sweep_phase(48, 1'b1, 8000);
    cfg_write_now(16'h0018, 16);
    sweep_phase(16, 1'b0, 8000);
    sweep_phase(16, 1'b1, 8000);

    all_resident = 1'b0;
    evict(1'b1);
  endtask

  localparam int LFSR_PERIOD = 255;
  localparam int INSTALL_GAP = 52;

  // installs into one full set at a fixed gap prime to the LFSR period meet every LFSR state
  // once, so each way must be the victim 63 or 64 times
  task automatic victim_spread(logic [7:0] set);
    logic [23:0] resident [LANES][4];
    int          taken [LANES][4];
    int          logged [LANES];
    logic [23:0] newcomer;
    logic [23:0] evicted;
    longint      first_fill;
    longint      lag;
    longint      first_lag;
    int          way;
    bit          traced;

    // the sweeper is stopped, so that no timer event blocks a way
    cfg_write_now(16'h0018, 0);
    quiet_knobs();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int w = 0; w < 4; w++) begin
        resident[lane][w] = {16'(16'h8000 + w), set};
        taken[lane][w] = 0;
        send_request(lane, resident[lane][w], 64);
      end
    end
    wait_idle();

    for (int lane = 0; lane < LANES; lane++) begin
      logged[lane] = writeback_flows[lane].size();
    end
    first_fill = cycle + 40;
    for (int k = 0; k < LFSR_PERIOD; k++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        newcomer = {16'(16'h8100 + k), set};
        fill_plan[flow_key(lane, newcomer)] = first_fill + k * INSTALL_GAP;
        send_request(lane, newcomer, 64, 1'b0, first_fill + k * INSTALL_GAP - 30);
      end
    end
    wait_idle();

    // the newcomer takes the way of the flow written back
    for (int lane = 0; lane < LANES; lane++) begin
      if (writeback_flows[lane].size() - logged[lane] != LFSR_PERIOD) begin
        fail($sformatf("lane %0d wrote back %0d flows for %0d installs into a full set",
                       lane, writeback_flows[lane].size() - logged[lane], LFSR_PERIOD));
        continue;
      end
      first_lag = writeback_log[lane][logged[lane]] - first_fill;
      traced = 1'b1;
      for (int k = 0; k < LFSR_PERIOD; k++) begin
        lag = writeback_log[lane][logged[lane] + k] - (first_fill + k * INSTALL_GAP);
        if (lag != first_lag) begin
          fail($sformatf("lane %0d install %0d wrote back %0d cycles after its fill, the first one %0d, so the gap is not fixed",
                         lane, k, lag, first_lag));
          traced = 1'b0;
          break;
        end
        evicted = writeback_flows[lane][logged[lane] + k];
        way = -1;
        for (int w = 0; w < 4; w++) begin
          if (resident[lane][w] == evicted) begin
            way = w;
          end
        end
        if (way < 0) begin
          fail($sformatf("lane %0d install %0d wrote back flow 0x%06h, which does not hold a way of set %0d",
                         lane, k, evicted, set));
          traced = 1'b0;
          break;
        end
        taken[lane][way]++;
        resident[lane][way] = {16'(16'h8100 + k), set};
      end
      if (!traced) begin
        continue;
      end
      $display("lane %0d: %0d installs %0d cycles apart took the four ways %0d, %0d, %0d and %0d times", lane,
               LFSR_PERIOD, INSTALL_GAP, taken[lane][0], taken[lane][1], taken[lane][2], taken[lane][3]);
      for (int w = 0; w < 4; w++) begin
        if (taken[lane][w] < LFSR_PERIOD / 4 || taken[lane][w] > LFSR_PERIOD / 4 + 1) begin
          fail($sformatf("lane %0d: a way of the full set was the victim of %0d of %0d installs, expected %0d or %0d",
                         lane, taken[lane][w], LFSR_PERIOD, LFSR_PERIOD / 4, LFSR_PERIOD / 4 + 1));
        end
      end
    end
  endtask

  // misses, evictions, a full miss queue and the install hazards
  task automatic test_miss();
    logic [23:0] first;
    logic [23:0] second;
    logic [23:0] victims [4];
    logic [23:0] newcomer;
    logic [23:0] queued;
    int fetch_count;

    run_limit = 200000;
    power_up();

    // capacity misses, fills out of order after varied delays
    for (int lane = 0; lane < LANES; lane++) begin
      set_lane_knobs(lane, 10, 30, 20, 1, 300, 100);
      make_pool(lane, 32, 7);
    end
    traffic(5000, 60, 8);
    wait_idle();

    // a full miss queue: distinct new flows behind long fills
    for (int lane = 0; lane < LANES; lane++) begin
      set_lane_knobs(lane, 0, 0, 0, 600, 900, 100);
      fetches_peak[lane] = 0;
      for (int i = 0; i < 40; i++) begin
        send_request(lane, {16'(16'h4000 + i), 8'(i * 5)}, 64);
      end
    end
    wait_idle();
    for (int lane = 0; lane < LANES; lane++) begin
      $display("lane %0d: %0d fetches outstanding at most", lane, fetches_peak[lane]);
      if (fetches_peak[lane] != MQ_ENTRIES) begin
        fail($sformatf("lane %0d reached %0d outstanding fetches under a miss burst, expected %0d",
                       lane, fetches_peak[lane], MQ_ENTRIES));
      end
    end

    // two fills of one empty set arrive on consecutive cycles
    for (int lane = 0; lane < LANES; lane++) begin
      set_lane_knobs(lane, 0, 0, 0, 60, 60, 100);
    end
    for (int round = 0; round < 4; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        first = {16'(16'h5000 + round), 8'(200 + round)};
        second = {16'(16'h5100 + round), 8'(200 + round)};
        preset(lane, first, plain_context(1000, 1000, 0, 1048576, 0));
        preset(lane, second, plain_context(1000, 1000, 0, 0, 0));
        send_request(lane, first, 1000);
        send_request(lane, second, 1000);
      end
      wait_idle();
      for (int lane = 0; lane < LANES; lane++) begin
        for (int i = 0; i < 6; i++) begin
          send_request(lane, {16'(16'h5000 + round), 8'(200 + round)}, 1000);
          send_request(lane, {16'(16'h5100 + round), 8'(200 + round)}, 1000);
        end
      end
      wait_idle();
    end

    // an event of the victim flow right after its install
    for (int lane = 0; lane < LANES; lane++) begin
      set_lane_knobs(lane, 0, 0, 0, 2, 2, 100);
    end
    for (int i = 0; i < 4; i++) begin
      victims[i] = {16'(16'h6000 + i), 8'd210};
      send_request(0, victims[i], 64);
      send_request(1, victims[i], 64);
    end
    wait_idle();
    for (int round = 0; round < 8; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        set_lane_knobs(lane, 0, 0, 0, 30, 30, 100);
        newcomer = {16'(16'h6100 + round), 8'd210};
        send_request(lane, newcomer, 64);
      end
      wait_cycles(20);
      for (int k = 0; k < 12; k++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          send_request(lane, victims[k % 4], 64);
        end
      end
      wait_idle();
    end

    // a new install beside a flow whose queued events are replaying
    for (int round = 0; round < 4; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        set_lane_knobs(lane, 0, 0, 0, 40, 40, 100);
        for (int k = 0; k < 8; k++) begin
          send_request(lane, {16'(16'h7000 + round), 8'd211}, 64);
        end
        send_request(lane, {16'(16'h7100 + round), 8'd211}, 64);
        send_request(lane, {16'(16'h7200 + round), 8'd211}, 64);
      end
      wait_idle();
    end

    // a miss between a fill and its install must not fetch again
    for (int round = 0; round < 12; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        set_lane_knobs(lane, 0, 0, 0, 30, 30, 100);
        send_request(lane, {16'(16'h7800 + round), 8'(100 + round)}, 64);
      end
      fetch_count = fetch_log[0].size();
      while (fetch_log[0].size() == fetch_count) begin
        @(posedge clk);
      end
      wait_cycles(24 + round % 8);
      for (int k = 0; k < 10; k++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          send_request(lane, {16'(16'h7800 + round), 8'(100 + round)}, 64);
          if (k % 3 == 0) begin
            send_cnp(lane, {16'(16'h7800 + round), 8'(100 + round)});
          end
        end
      end
      wait_idle();
    end

    // one flow queued in falling entry order
    // Other flows' fills return from entry 14 down, and each freed entry takes the flow's next request, so its
    // newest event ends in entry 0 and the replays must follow age, not entry number. The sweeper is stopped
    // because a timer event would take a freed entry too.
    cfg_write_now(16'h0018, 0);
    quiet_knobs();
    queued = {16'h7b00, 8'd170};
    for (int k = 0; k < MQ_ENTRIES - 1; k++) begin
      hold_fill({16'(16'h7a00 + k), 8'(150 + k)});
      send_both({16'(16'h7a00 + k), 8'(150 + k)});
    end
    hold_fill(queued);
    send_both(queued);
    wait_fetches(MQ_ENTRIES);
    for (int k = 1; k < MQ_ENTRIES; k++) begin
      send_both(queued);
    end
    for (int k = MQ_ENTRIES - 2; k >= 0; k--) begin
      release_fill({16'(16'h7a00 + k), 8'(150 + k)}, 1);
      for (int lane = 0; lane < LANES; lane++) begin
        wait_answered(lane, {16'(16'h7a00 + k), 8'(150 + k)});
      end
      wait_cycles(8);
    end
    release_fill(queued, 1);
    wait_idle();

    // victim choice in a full set
    victim_spread(8'd230);

    quiet_knobs();
    evict(1'b1);
  endtask

  // ready low on the CMU request and management output, gaps on every valid
  task automatic test_backpressure();
    run_limit = 200000;
    power_up();
    for (int lane = 0; lane < LANES; lane++) begin
      set_lane_knobs(lane, 40, 60, 50, 1, 120, 35);
      make_pool(lane, 24, 6);
    end
    cfg_gap = 40;
    cfg_out_ready_percent = 30;
    traffic_request_percent = 70;
    traffic_cnp_percent = 15;
    traffic_cnp_depth = 2;
    traffic_on = 1'b1;
    for (int round = 0; round < 8; round++) begin
      for (int i = 0; i < 6; i++) begin
        if (chance(40)) begin
          random_parameter_write();
        end else begin
          cfg_read(16'(random_range(16'h0010, 16'h0019)));
        end
      end
      counters_read(round % 2);
      wait_cycles(500);

      // the CMU stops taking requests for a while
      for (int lane = 0; lane < LANES; lane++) begin
        cmu_ready_percent[lane] = 0;
      end
      wait_cycles(random_range(100, 400));
      for (int lane = 0; lane < LANES; lane++) begin
        cmu_ready_percent[lane] = random_range(20, 80);
      end

      // the management receiver stops with packets waiting
      cfg_out_ready_percent = 0;
      for (int i = 0; i < 12; i++) begin
        cfg_read(16'(random_range(16'h0010, 16'h0019)));
      end
      wait_cycles(300);
      cfg_out_ready_percent = 30;
      wait_cycles(300);
    end
    traffic_on = 1'b0;
    if (!cfg_in_ready_fell) begin
      fail("cfg_in_ready never fell while responses could not leave");
    end
    quiet_knobs();
    evict(1'b1);
  endtask

  // rst_n alone, asserted between edges with traffic and fetches outstanding
  task automatic test_core_reset();
    logic [63:0] value;
    cfg_packet partial;
    logic [23:0] outstanding [LANES][$];
    rp_flow record;

    run_limit = 200000;
    power_up();
    for (int lane = 0; lane < LANES; lane++) begin
      set_lane_knobs(lane, 10, 30, 10, 100, 400, 90);
      make_pool(lane, 32, 6);
    end
    cfg_write_now(16'h0010, 7);
    for (int round = 0; round < 3; round++) begin
      traffic_request_percent = 60;
      traffic_cnp_percent = 10;
      traffic_on = 1'b1;
      wait_cycles(2500);

      // a write packet cut after its header, and a response held on cfg_out
      partial = cfg_write_packet(16'h0012, 77);
      partial.hold_at = 1;
      cfg_queue.push_back(partial);
      if (round == 1) begin
        cfg_out_ready_percent = 0;
        cfg_read(16'h0000);
      end
      wait_cycles(40);
      for (int lane = 0; lane < LANES; lane++) begin
        outstanding[lane].delete();
        foreach (flows[key]) begin
          record = flows[key];
          if (record.lane == lane && record.fetching) begin
            outstanding[lane].push_back(record.flow);
          end
        end
        if (outstanding[lane].size() == 0) begin
          fail($sformatf("lane %0d has no fetch outstanding at the core reset", lane));
        end
      end

      // the scheduler and parser keep offering through the reset
      freeze_time_even();
      core_reset(round == 2 ? 4 : 20);
      cfg_out_ready_percent = 100;
      wait_ready();
      if (first_ready_transfers != 2'b11) begin
        fail($sformatf("scheduler requests offered through the reset were not taken in the first ready cycle (%b)",
                       first_ready_transfers));
      end
      run_time();

      // parameters and counters are back at reset, and the sender starts a new packet
      cfg_read_now(16'h0010, value);
      cfg_read_now(16'h0012, value);
      counters_read(0);
      counters_read(1);
      cfg_write_now(16'h0010, 7);

      // flows whose fetches were dropped are fetched again
      for (int lane = 0; lane < LANES; lane++) begin
        for (int i = 0; i < outstanding[lane].size(); i++) begin
          send_request(lane, outstanding[lane][i], 64);
        end
      end
    end
    traffic_on = 1'b0;
    quiet_knobs();
    evict(1'b1);
  endtask

  // tb_rst_n alone, with traffic running
  task automatic test_tb_reset();
    logic [23:0] slow;
    int rate;
    int alpha;
    int credit;
    int since;
    int grants_before;
    int hold_grants;

    run_limit = 200000;
    power_up();
    for (int lane = 0; lane < LANES; lane++) begin
      set_lane_knobs(lane, 10, 30, 10, 2, 60, 100);
      make_pool(lane, 16, 6);
      for (int i = 0; i < pool[lane].size(); i++) begin
        rate = random_range(500, 4000);
        alpha = random_below(65536);
        credit = random_below(20000);
        since = random_below(4);
        preset(lane, pool[lane][i], plain_context(rate, 4000, alpha, credit, since));
      end
    end
    slow = {16'h0ABC, 8'd99};
    preset(0, slow, plain_context(8, 8, 0, 0, 0));
    traffic_request_percent = 50;
    traffic_cnp_percent = 3;
    traffic_on = 1'b1;
    for (int round = 0; round < 3; round++) begin
      wait_cycles(3000);

      // assert once with the toggle high, which may add one microsecond, and once with it low
      if (round == 0) begin
        while (!(models_agree() && model_toggle[DEPTH_LOW])) begin
          @(posedge clk);
        end
      end else begin
        while (!(models_agree() && !model_toggle[DEPTH_LOW])) begin
          @(posedge clk);
        end
      end
      @(negedge tb_clk);
      #1.0;
      tb_rst_n = 1'b0;

      // requests while the reset crosses
      for (int i = 0; i < 4; i++) begin
        send_request(0, slow, 1);
      end

      // Spend the credit only after every synchronizer depth has taken the reset. The credit
      // from before the reset may be any size, and after that point lane time stands still, so
      // a flow at 8 Mb/s that has been denied once is never granted again.
      repeat (DEPTH_HIGH + 1) @(posedge tb_clk);
      wait_cycles(12);
      spend_credit(0, slow);
      grants_before = grants_to(0, slow);
      for (int i = 0; i < 10; i++) begin
        wait_cycles(220);
        send_request(0, slow, 1);
      end
      wait_answered(0, slow);
      hold_grants = grants_to(0, slow) - grants_before;
      if (hold_grants != 0) begin
        fail($sformatf("a flow at 8 Mb/s was granted %0d one-byte packets after its credit ran out, with the timebase in reset",
                       hold_grants));
      end

      // release just after a clk edge, with a request presented at the next falling edge
      traffic_on = 1'b0;
      wait_cycles(100);
      sch_gap[0] = 100;
      sch_gap[1] = 100;
      send_request(0, pool[0][0], 64);
      send_request(1, pool[1][0], 64);
      @(negedge tb_clk);
      @(posedge clk);
      #0.1;
      tb_rst_n = 1'b1;
      tb_release_cycle = cycle;
      sch_gap[0] = 0;
      sch_gap[1] = 0;
      wait_cycles(4);
      traffic_on = 1'b1;
      if (!tb_first_access) begin
        fail("no scheduler request was taken in the first cycle after the timebase reset ended");
      end
    end
    traffic_on = 1'b0;
    quiet_knobs();
    evict(1'b1);
  endtask

  // management packets, registers and counters
  task automatic test_config();
    context_t seen;
    int unsigned upper;
    int unsigned lower;
    int unsigned counter_lane;
    int unsigned counter_index;
    logic [63:0] value;
    logic [63:0] again;
    logic [15:0] register;
    cfg_packet packet;

    run_limit = 200000;
    power_up();

    // reset values, identity, unknown registers
    cfg_read(16'h0000);
    for (int r = 16'h0010; r <= 16'h0019; r++) begin
      cfg_read(16'(r));
    end
    counters_read(0);
    counters_read(1);
    cfg_read(16'h0001);
    cfg_read(16'h000F);
    cfg_read(16'h001A);
    cfg_read(16'h00FF);
    cfg_read(16'h0106);
    cfg_read(16'h010F);
    cfg_read(16'h0116);
    cfg_read(16'h0120);
    cfg_read(16'h8000);
    cfg_read(16'hFFFF);
    cfg_wait();

    // the sweeper finds only invalid ways after a reset, so no timer event completes
    wait_cycles(3000);
    cfg_read_now(16'h0103, value);
    expect_field("lane 0 timer events with an empty cache", value, 0);
    cfg_read_now(16'h0113, value);
    expect_field("lane 1 timer events with an empty cache", value, 0);

    // every writable register, with unused bits set
    for (int r = 16'h0010; r <= 16'h0019; r++) begin
      cfg_write(16'(r), 64'hFFFF_FFFF_FFFF_FFFF);
      cfg_read(16'(r));
      upper = random_below(1 << 30);
      lower = random_below(1 << 30);
      cfg_write(16'(r), {upper, lower});
      cfg_read(16'(r));
    end
    cfg_wait();
    for (int r = 16'h0010; r <= 16'h0019; r++) begin
      cfg_write(16'(r), register_mask(16'(r)) & (r == 16'h0010 ? 4 : r == 16'h0011 ? 400000 : r == 16'h0012 ? 40 :
                r == 16'h0013 ? 400 : r == 16'h0014 ? 10 : r == 16'h0015 ? 5 : r == 16'h0016 ? 65536 :
                r == 16'h0017 ? 1048576 : r == 16'h0018 ? 48 : 4));
    end

    // read-only and unknown registers are not written
    cfg_write(16'h0000, 64'h1234);
    cfg_write(16'h0100, 64'h55);
    cfg_write(16'h0113, 64'h55);
    cfg_write(16'h0020, 64'h1);
    cfg_write(16'h0106, 64'h1);
    cfg_read(16'h0000);
    cfg_read(16'h0100);

    // malformed packets, each followed by a good one
    cfg_queue.push_back(cfg_bad_packet(8'h01, 16'h0012, 1));
    cfg_read(16'h0012);
    cfg_queue.push_back(cfg_bad_packet(8'h01, 16'h0012, 3));
    cfg_read(16'h0012);
    cfg_queue.push_back(cfg_bad_packet(8'h02, 16'h0011, 2));
    cfg_read(16'h0011);
    cfg_queue.push_back(cfg_bad_packet(8'h02, 16'h0000, 3));
    cfg_read(16'h0000);
    cfg_queue.push_back(cfg_bad_packet(8'h00, 16'h0010, 1));
    cfg_queue.push_back(cfg_bad_packet(8'h03, 16'h0010, 2));
    cfg_queue.push_back(cfg_bad_packet(8'hFF, 16'h0017, 3));
    cfg_queue.push_back(cfg_bad_packet(8'h81, 16'h0013, 2));
    cfg_queue.push_back(cfg_bad_packet(8'h82, 16'h0013, 1));
    cfg_read(16'h0013);
    cfg_wait();

    // a parameter write meets CNPs in flight, some of them replaying after a miss: each
    // CNP uses the old or the new shift whole
    freeze_time();
    for (int round = 0; round < 48; round++) begin
      for (int k = 0; k < 4; k++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          for (int f = 0; f < 4; f++) begin
            if (round == 0 && k == 0) begin
              preset(lane, {16'(16'h0900 + f), 8'(60 + f)}, plain_context(300000, 300000, 14911, 0, 0));
            end
            send_cnp(lane, {16'(16'h0900 + f), 8'(60 + f)});
          end
        end
      end
      wait_cycles((round * 5) % 48);
      cfg_write(16'h0010, (round % 2 == 0) ? 12 : 11);
      wait_idle();
      for (int lane = 0; lane < LANES; lane++) begin
        for (int f = 0; f < 4; f++) begin
          probe(lane, {16'(16'h0900 + f), 8'(60 + f)}, seen);
        end
      end
    end
    cfg_write_now(16'h0010, 4);
    run_time();

    // under traffic, with gaps and a slow receiver
    for (int lane = 0; lane < LANES; lane++) begin
      set_lane_knobs(lane, 20, 40, 20, 2, 80, 80);
      make_pool(lane, 20, 6);
    end
    cfg_gap = 30;
    cfg_out_ready_percent = 50;
    traffic_request_percent = 60;
    traffic_cnp_percent = 10;
    traffic_cnp_depth = 2;
    traffic_on = 1'b1;
    for (int i = 0; i < 160; i++) begin
      case (random_below(4))
        0: random_parameter_write();
        1: cfg_read(16'(random_range(16'h0010, 16'h0019)));
        2: counters_read(random_below(2));
        default: begin
          counter_lane = random_below(2);
          counter_index = random_below(6);
          cfg_read(16'(16'h0100 + 16 * counter_lane + counter_index));
        end
      endcase
      wait_cycles(random_range(0, 60));
    end
    cfg_wait();

    // responses that cannot leave hold up the input
    cfg_out_ready_percent = 0;
    cfg_in_ready_fell = 1'b0;
    for (int i = 0; i < 30; i++) begin
      cfg_read(16'h0000);
    end
    wait_cycles(400);
    if (!cfg_in_ready_fell) begin
      fail("cfg_in_ready never fell while responses could not leave");
    end
    cfg_out_ready_percent = 60;
    cfg_wait();
    traffic_on = 1'b0;

    // counters at rest agree with the ports, and timer events stop with the sweeper
    cfg_write_now(16'h0018, 0);
    wait_idle(100);
    counters_read(0);
    counters_read(1);
    cfg_wait();
    cfg_read_now(16'h0103, value);
    wait_cycles(1000);
    cfg_read_now(16'h0103, again);
    expect_field("lane 0 timer events with the sweeper stopped", again, value);
    quiet_knobs();
    evict(1'b1);
    counters_read(0);
    counters_read(1);
    cfg_wait();
  endtask

  // DR-1, same-flow events every cycle, bank conflicts and bypass
  task automatic test_hazards();
    logic [23:0] flow;
    logic [63:0] value;
    int timers_before [LANES];
    int timers_after [LANES];
    context_t seen;
    rp_flow record;
    logic [23:0] bank_flows [LANES][$];

    run_limit = 200000;
    power_up();
    freeze_time();

    // a request and a timer event on one context, within two cycles of each other
    cfg_write_now(16'h0018, 0);
    flow = {16'h0123, 8'd17};
    for (int lane = 0; lane < LANES; lane++) begin
      preset(lane, flow, plain_context(100000, 120000, 60000, 1048576, 0));
      send_request(lane, flow, 1);
    end
    wait_idle();
    cfg_read_now(16'h0103, value);
    timers_before[0] = value;
    cfg_read_now(16'h0113, value);
    timers_before[1] = value;
    cfg_write_now(16'h0018, 1);
    for (int i = 0; i < 8192; i++) begin
      @(negedge clk);
      for (int lane = 0; lane < LANES; lane++) begin
        if (sch_queue[lane].size() < 2 && chance(35)) begin
          send_request(lane, flow, 1);
        end
      end
    end
    // with nothing else to issue, one sweep takes exactly 1024 cycles at an interval of 1
    wait_idle(16);
    cfg_read_now(16'h0103, value);
    timers_after[0] = value;
    cfg_read_now(16'h0113, value);
    timers_after[1] = value;
    wait_cycles(8192);
    for (int lane = 0; lane < LANES; lane++) begin
      cfg_read_now(16'(16'h0103 + 16 * lane), value);
      if (value - timers_after[lane] < 7 || value - timers_after[lane] > 9) begin
        fail($sformatf("lane %0d completed %0d timer events on its one valid way in 8192 idle cycles at an interval of 1, expected 8",
                       lane, value - timers_after[lane]));
      end
    end

    cfg_write_now(16'h0018, 0);
    wait_idle(100);
    cfg_read_now(16'h0103, value);
    timers_after[0] = value;
    cfg_read_now(16'h0113, value);
    timers_after[1] = value;
    for (int lane = 0; lane < LANES; lane++) begin
      probe(lane, flow, seen);
      record = flow_of(lane, flow);
      $display("lane %0d: %0d timer events counted, the context shows %0d to %0d", lane,
               timers_after[lane] - timers_before[lane], record.timers_low, record.timers_high);
      if (record.timers_low != timers_after[lane] - timers_before[lane] ||
          record.timers_high != timers_after[lane] - timers_before[lane]) begin
        fail($sformatf("lane %0d: %0d timer events completed on the flow, but its context shows %0d to %0d",
                       lane, timers_after[lane] - timers_before[lane], record.timers_low, record.timers_high));
      end
      if (timers_after[lane] - timers_before[lane] < 3) begin
        fail($sformatf("lane %0d: only %0d timer events reached the flow in eight sweeps", lane,
                       timers_after[lane] - timers_before[lane]));
      end
    end
    cfg_write_now(16'h0018, 48);

    // same-flow events every cycle, a burst at a time
    for (int round = 0; round < 10; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        flow = {16'h0200, 8'd33};
        for (int k = 0; k < 8; k++) begin
          send_request(lane, flow, 64 * (k + 1));
          send_cnp(lane, flow);
        end
      end
      wait_idle();
      for (int lane = 0; lane < LANES; lane++) begin
        probe(lane, {16'h0200, 8'd33}, seen);
      end
    end

    // a request and a CNP for one flow offered in the same cycle
    flow = {16'h0300, 8'd44};
    for (int round = 0; round < 20; round++) begin
      wait_idle(4);
      @(negedge clk);
      for (int lane = 0; lane < LANES; lane++) begin
        send_request(lane, flow, 100);
        send_cnp(lane, flow);
      end
      if (round % 5 == 4) begin
        wait_idle();
        for (int lane = 0; lane < LANES; lane++) begin
          probe(lane, flow, seen);
        end
      end
    end
    if (same_cycle_pairs[0] == 0 || same_cycle_pairs[1] == 0) begin
      fail($sformatf("a request and a CNP for one flow were never taken in one cycle (%0d, %0d)",
                     same_cycle_pairs[0], same_cycle_pairs[1]));
    end

    // bank-pair conflicts and bypass: flows of one bank pair back to back, with little credit
    for (int lane = 0; lane < LANES; lane++) begin
      bank_flows[lane].delete();
      for (int s = 0; s < 6; s++) begin
        flow = {16'(16'h0400 + s), 8'(s * 4)};
        bank_flows[lane].push_back(flow);
        preset(lane, flow, plain_context(1000, 1000, 0, 64 * 8 * 20, 0));
      end
      for (int s = 0; s < 3; s++) begin
        flow = {16'(16'h0500 + s), 8'(s * 4 + 1)};
        bank_flows[lane].push_back(flow);
        preset(lane, flow, plain_context(1000, 1000, 0, 64 * 8 * 20, 0));
      end
      for (int i = 0; i < bank_flows[lane].size(); i++) begin
        send_request(lane, bank_flows[lane][i], 0);
      end
    end
    wait_idle();
    for (int pattern = 0; pattern < 3; pattern++) begin
      for (int k = 0; k < 120; k++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          case (pattern)
            0: send_request(lane, bank_flows[lane][k % 3], 64);
            1: send_request(lane, bank_flows[lane][k % 6], 64);
            default: send_request(lane, bank_flows[lane][random_below(9)], 64);
          endcase
        end
      end
      wait_idle();
    end
    // the first six flows asked for more than their credit; the empty first request is granted too
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < 6; i++) begin
        if (granted_count[flow_key(lane, bank_flows[lane][i])] != 21) begin
          fail($sformatf("lane %0d flow 0x%06h was granted %0d packets of 64 bytes on a credit of 20",
                         lane, bank_flows[lane][i], granted_count[flow_key(lane, bank_flows[lane][i])] - 1));
        end
      end
    end

    evict(1'b1);
  endtask

  // the rate arithmetic on directed contexts, checked against figures worked by hand
  task automatic test_rate();
    context_t seen;
    context_t c;
    logic [23:0] flow;
    logic [19:0] now;

    run_limit = 200000;
    power_up();
    cfg_write_now(16'h0018, 0);
    freeze_time();
    step_time(3);
    exact_time_check();

    // DR-2: 7 and 5 Mb/s retried every microsecond with one-byte packets
    preset(0, {16'h0001, 8'd1}, plain_context(7, 7, 0, 0, 0));
    preset(0, {16'h0002, 8'd2}, plain_context(5, 5, 0, 0, 0));
    preset(1, {16'h0001, 8'd1}, plain_context(5, 5, 0, 0, 0));
    preset(1, {16'h0002, 8'd2}, plain_context(7, 7, 0, 0, 0));
    for (int k = 0; k < 40; k++) begin
      step_time(1);
      for (int lane = 0; lane < LANES; lane++) begin
        send_request(lane, {16'h0001, 8'd1}, 1);
        send_request(lane, {16'h0002, 8'd2}, 1);
      end
      wait_idle(4);
    end
    expect_field("grants at 7 Mb/s in 40 us (lane 0)", granted_count[flow_key(0, {16'h0001, 8'd1})], 35);
    expect_field("grants at 5 Mb/s in 40 us (lane 0)", granted_count[flow_key(0, {16'h0002, 8'd2})], 25);
    expect_field("grants at 5 Mb/s in 40 us (lane 1)", granted_count[flow_key(1, {16'h0001, 8'd1})], 25);
    expect_field("grants at 7 Mb/s in 40 us (lane 1)", granted_count[flow_key(1, {16'h0002, 8'd2})], 35);

    // DR-3: 64-byte packets step the byte stage at exactly the threshold
    preset(0, {16'h0003, 8'd3}, plain_context(400000, 400000, 0, 1048576, 0));
    preset(1, {16'h0003, 8'd3}, plain_context(400000, 400000, 0, 1048576, 0));
    for (int k = 0; k < 1024; k++) begin
      if (k < 1023) begin
        send_request(0, {16'h0003, 8'd3}, 64);
      end
      send_request(1, {16'h0003, 8'd3}, 64);
    end
    probe(0, {16'h0003, 8'd3}, seen);
    expect_field("bytes after 1023 packets of 64 bytes", seen.bytes, 65472);
    expect_field("byte stage after 1023 packets of 64 bytes", seen.bstage, 0);
    probe(1, {16'h0003, 8'd3}, seen);
    expect_field("bytes after 1024 packets of 64 bytes", seen.bytes, 0);
    expect_field("byte stage after 1024 packets of 64 bytes", seen.bstage, 1);
    expect_field("credit after 1024 packets of 64 bytes", seen.credit, 524288);
    expect_field("current rate after a fast-recovery step at line rate", seen.rc, 400000);

    // DR-4: a context away for 70,000 us, and one away for 2^20 - 1 us
    now = lane_time_now();
    c = plain_context(10, 10, 0, 0, 70000);
    preset(0, {16'h0004, 8'd4}, c);
    c = plain_context(10, 10, 0, 0, 0);
    c.last = now + 1;
    preset(1, {16'h0004, 8'd4}, c);
    send_request(0, {16'h0004, 8'd4}, 16383);
    send_request(1, {16'h0004, 8'd4}, 100);
    probe(0, {16'h0004, 8'd4}, seen);
    expect_field("credit after 70,000 us at 10 Mb/s and 16383 bytes", seen.credit, 568936);
    expect_field("refill time", seen.last, now);
    probe(1, {16'h0004, 8'd4}, seen);
    expect_field("credit after 2^20 - 1 us at 10 Mb/s and 100 bytes", seen.credit, 1047776);

    // DR-8: alpha saturates
    preset(0, {16'h0005, 8'd5}, plain_context(200000, 200000, 0, 0, 0));
    preset(1, {16'h0005, 8'd5}, plain_context(200000, 200000, 0, 0, 0));
    for (int k = 0; k < 150; k++) begin
      if (k < 139) begin
        send_cnp(0, {16'h0005, 8'd5});
      end
      send_cnp(1, {16'h0005, 8'd5});
    end
    wait_idle();
    probe(0, {16'h0005, 8'd5}, seen);
    expect_field("alpha after 139 CNPs", seen.alpha, 65535);
    expect_field("current rate after 139 CNPs", seen.rc, 10);
    probe(1, {16'h0005, 8'd5}, seen);
    expect_field("alpha after 150 CNPs", seen.alpha, 65535);

    // DR-11: a CNP refills at the old rate before the cut
    preset(0, {16'h0006, 8'd6}, plain_context(100000, 100000, 32768, 0, 10));
    preset(1, {16'h0006, 8'd6}, plain_context(100000, 100000, 32768, 0, 10));
    send_cnp(0, {16'h0006, 8'd6});
    send_cnp(1, {16'h0006, 8'd6});
    wait_idle();
    for (int lane = 0; lane < LANES; lane++) begin
      probe(lane, {16'h0006, 8'd6}, seen);
      expect_field("credit after a CNP 10 us after the last refill at 100 Gb/s", seen.credit, 1000000);
      expect_field("current rate after the cut", seen.rc, 75000);
      expect_field("target rate after the cut", seen.rt, 100000);
      expect_field("alpha after the cut", seen.alpha, 34816);
      expect_field("CNP seen", seen.cnp_seen, 1);
    end

    // the alpha gain at other shifts, and its saturation at a shift of 0
    for (int i = 0; i < 4; i++) begin
      cfg_write_now(16'h0010, i == 0 ? 0 : i == 1 ? 11 : i == 2 ? 12 : 15);
      for (int lane = 0; lane < LANES; lane++) begin
        preset(lane, {16'(16'h0020 + i), 8'(32 + i)}, plain_context(828, 909, 14911, 0, 0));
        send_cnp(lane, {16'(16'h0020 + i), 8'(32 + i)});
      end
      wait_idle();
      for (int lane = 0; lane < LANES; lane++) begin
        probe(lane, {16'(16'h0020 + i), 8'(32 + i)}, seen);
        expect_field($sformatf("alpha after a CNP at shift %0d", i == 0 ? 0 : i == 1 ? 11 : i == 2 ? 12 : 15), seen.alpha,
                     i == 0 ? 65535 : i == 1 ? 14936 : i == 2 ? 14924 : 14913);
        expect_field("current rate after the cut from 828 at alpha 14911", seen.rc, 733);
      end
    end
    cfg_write_now(16'h0010, 4);

    // increase steps from the byte stage, with a threshold of 1000 bytes
    cfg_write_now(16'h0016, 1000);
    for (int lane = 0; lane < LANES; lane++) begin
      c = plain_context(100000, 300000, 0, 1048576, 0);
      c.bytes = 999;
      preset(lane, {16'h0011, 8'd11}, c);
      c.tstage = 2;
      c.bstage = 4;
      preset(lane, {16'h0012, 8'd12}, c);
      c.tstage = 5;
      preset(lane, {16'h0013, 8'd13}, c);
      c.rt = 399900;
      c.rc = 420000;
      preset(lane, {16'h0014, 8'd14}, c);
      c.rt = 100;
      c.rc = 50;
      c.tstage = 15;
      c.bstage = 15;
      preset(lane, {16'h0015, 8'd15}, c);
      c = plain_context(12, 12, 60000, 0, 0);
      preset(lane, {16'h0016, 8'd16}, c);
      c = plain_context(1000, 1000, 0, 100, 0);
      c.bytes = 500;
      preset(lane, {16'h0017, 8'd17}, c);
      c = plain_context(1000, 1000, 0, 100, 0);
      preset(lane, {16'h0018, 8'd18}, c);
      send_request(lane, {16'h0011, 8'd11}, 1);
      send_request(lane, {16'h0012, 8'd12}, 1);
      send_request(lane, {16'h0013, 8'd13}, 1);
      send_request(lane, {16'h0014, 8'd14}, 1);
      send_request(lane, {16'h0015, 8'd15}, 1);
      send_cnp(lane, {16'h0016, 8'd16});
      send_request(lane, {16'h0017, 8'd17}, 13);
      send_request(lane, {16'h0018, 8'd18}, 0);
    end
    wait_idle();
    for (int lane = 0; lane < LANES; lane++) begin
      probe(lane, {16'h0011, 8'd11}, seen);
      expect_field("fast recovery: target rate", seen.rt, 300000);
      expect_field("fast recovery: current rate", seen.rc, 200000);
      expect_field("fast recovery: byte stage", seen.bstage, 1);
      expect_field("fast recovery: bytes", seen.bytes, 0);
      probe(lane, {16'h0012, 8'd12}, seen);
      expect_field("additive increase: target rate", seen.rt, 300040);
      expect_field("additive increase: current rate", seen.rc, 200020);
      probe(lane, {16'h0013, 8'd13}, seen);
      expect_field("hyper increase: target rate", seen.rt, 300400);
      expect_field("hyper increase: current rate", seen.rc, 200200);
      probe(lane, {16'h0014, 8'd14}, seen);
      expect_field("line-rate clamp: target rate", seen.rt, 400000);
      expect_field("line-rate clamp: current rate", seen.rc, 400000);
      probe(lane, {16'h0015, 8'd15}, seen);
      expect_field("saturated stages: byte stage", seen.bstage, 15);
      expect_field("saturated stages: target rate", seen.rt, 500);
      expect_field("saturated stages: current rate", seen.rc, 275);
      probe(lane, {16'h0016, 8'd16}, seen);
      expect_field("minimum-rate clamp: current rate", seen.rc, 10);
      expect_field("minimum-rate clamp: target rate", seen.rt, 12);
      probe(lane, {16'h0017, 8'd17}, seen);
      expect_field("denied request: credit", seen.credit, 100);
      expect_field("denied request: bytes", seen.bytes, 500);
      probe(lane, {16'h0018, 8'd18}, seen);
      expect_field("zero-byte request: credit", seen.credit, 100);
    end
    expect_field("denied one-byte-short request (lane 0)", granted_count.exists(flow_key(0, {16'h0017, 8'd17})), 0);

    // byte counter capped with the byte stage off
    cfg_write_now(16'h0016, 0);
    for (int lane = 0; lane < LANES; lane++) begin
      c = plain_context(1000, 1000, 0, 1048576, 0);
      c.bytes = 131000;
      c.bstage = 3;
      preset(lane, {16'h0019, 8'd19}, c);
      send_request(lane, {16'h0019, 8'd19}, 100);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      probe(lane, {16'h0019, 8'd19}, seen);
      expect_field("byte counter cap", seen.bytes, 131071);
      expect_field("byte stage with the threshold off", seen.bstage, 3);
    end

    // timer events: alpha decay and the increase on the divided phase
    cfg_write_now(16'h0016, 65536);
    for (int lane = 0; lane < LANES; lane++) begin
      c = plain_context(100000, 300000, 40000, 0, 0);
      c.phase = 4;
      preset(lane, {16'h001A, 8'd26}, c);
      c.phase = 1;
      c.cnp_seen = 1;
      preset(lane, {16'h001B, 8'd27}, c);
      send_request(lane, {16'h001A, 8'd26}, 0);
      send_request(lane, {16'h001B, 8'd27}, 0);
    end
    wait_idle();
    cfg_write_now(16'h0018, 2);
    wait_cycles(2200);
    cfg_write_now(16'h0018, 0);
    for (int lane = 0; lane < LANES; lane++) begin
      probe(lane, {16'h001A, 8'd26}, seen);
      if (flow_of(lane, {16'h001A, 8'd26}).timers_low == 1) begin
        expect_field("timer event: alpha", seen.alpha, 37500);
        expect_field("timer event: timer stage", seen.tstage, 1);
        expect_field("timer event: current rate", seen.rc, 200000);
        expect_field("timer event: phase", seen.phase, 0);
      end
      probe(lane, {16'h001B, 8'd27}, seen);
      if (flow_of(lane, {16'h001B, 8'd27}).timers_low == 1) begin
        expect_field("timer event after a CNP: alpha", seen.alpha, 40000);
        expect_field("timer event after a CNP: phase", seen.phase, 2);
        expect_field("timer event after a CNP: CNP seen", seen.cnp_seen, 0);
      end
    end
    evict(1'b1);
  endtask

  // counterexamples of the protocol models as directed cases. Cycle n is the model's
  // arbitration cycle: a request numbered n is taken at the port in cycle n - 2 + shift. A
  // fetch reaches the port one cycle later than in the model, because the port is a register,
  // so a serve numbered n lets the CMU take its oldest request in cycle n + 1 and a fill
  // numbered n is handed over in cycle n (or the cycle after its fetch is taken, if later).
  // The shift sweeps the requests against the CMU's cycles. Both lanes run each case. The
  // model's sets have two ways; where a case needs a full set, two more flows (F4, F5) are
  // installed first.

  int request_shift = 0;

  localparam logic [23:0] F0 = 24'h000000;
  localparam logic [23:0] F1 = 24'h000100;
  localparam logic [23:0] F2 = 24'h000200;
  localparam logic [23:0] F3 = 24'h000004;
  localparam logic [23:0] F4 = 24'h000300;
  localparam logic [23:0] F5 = 24'h000400;


  task automatic case_start(string name, bit full_set);
    if (case_name != "") begin
      $display("case %s: %0d planned serves found no request, %0d fills came after their planned cycle",
               case_name, serves_missed, fills_late);
    end
    serves_missed = 0;
    fills_late = 0;
    case_name = name;
    serve_planned = 1'b0;
    fill_plan.delete();
    freeze_time_even();
    core_reset(8);
    wait_ready();
    for (int lane = 0; lane < LANES; lane++) begin
      preset(lane, F0, plain_context(1000, 1200, 20000, 64 * 8 * 3, 0));
      preset(lane, F1, plain_context(2000, 2400, 30000, 64 * 8 * 2, 0));
      preset(lane, F2, plain_context(3000, 3600, 40000, 64 * 8 * 1, 0));
      preset(lane, F3, plain_context(4000, 4800, 50000, 64 * 8 * 4, 0));
      preset(lane, F4, plain_context(5000, 5000, 1000, 64 * 8 * 9, 0));
      preset(lane, F5, plain_context(6000, 6000, 1000, 64 * 8 * 9, 0));
      if (full_set) begin
        send_request(lane, F4, 0);
        send_request(lane, F5, 0);
      end
    end
    wait_idle(16);
    case_base = cycle + 8;
    serve_plan.delete();
    serve_planned = 1'b1;
  endtask

  function automatic void at_request(int n, logic [23:0] flow, int bytes = 64);
    for (int lane = 0; lane < LANES; lane++) begin
      send_request(lane, flow, bytes, 1'b0, case_base + n - 2 + request_shift);
    end
  endfunction

  function automatic void at_serve(int n);
    serve_plan[case_base + n + 1] = 1'b1;
  endfunction

  function automatic void at_fill(int n, logic [23:0] flow);
    for (int lane = 0; lane < LANES; lane++) begin
      fill_plan[flow_key(lane, flow)] = case_base + n;
    end
  endfunction

  logic [23:0] case_flows [5] = '{F2, F1, F4, F5, F0};

  function automatic void send_both(logic [23:0] flow);
    for (int lane = 0; lane < LANES; lane++) begin
      send_request(lane, flow, 64);
    end
  endfunction

  function automatic void hold_fill(logic [23:0] flow);
    for (int lane = 0; lane < LANES; lane++) begin
      fill_plan[flow_key(lane, flow)] = NEVER;
    end
  endfunction

  function automatic void release_fill(logic [23:0] flow, int delay);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < cmu_pending[lane].size(); i++) begin
        if (cmu_pending[lane][i].flow == flow) begin
          cmu_pending[lane][i].due = cycle + delay - 1;
        end
      end
    end
  endfunction

  task automatic wait_fetches(int count);
    longint start;
    start = cycle;
    while (fetches_open[0] < count || fetches_open[1] < count) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        fail($sformatf("%s: %0d fetches did not appear", case_name, count));
        finish_run();
      end
    end
  endtask

  // let the plan run out, then serve and fill everything at once
  task automatic case_finish(int last);
    while (cycle < case_base + last + 4) begin
      @(posedge clk);
    end
    serve_planned = 1'b0;
    fill_plan.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < cmu_pending[lane].size(); i++) begin
        cmu_pending[lane][i].due = cycle;
      end
    end
    wait_idle(16);
  endtask

  function automatic int writebacks_since(longint first);
    return count_upto(LOG_WRITEBACK, 0, cycle) - count_upto(LOG_WRITEBACK, 0, first - 1) +
           count_upto(LOG_WRITEBACK, 1, cycle) - count_upto(LOG_WRITEBACK, 1, first - 1);
  endfunction

  // request the flow of the first write-back waiting on each lane's CMU port at once
  task automatic request_victims(int last);
    bit [1:0] done;
    done = 2'b00;
    while (done != 2'b11 && cycle < case_base + last) begin
      @(negedge clk);
      for (int lane = 0; lane < LANES; lane++) begin
        if (!done[lane] && cmu_req_valid[lane] && cmu_req_write[lane]) begin
          send_request(lane, cmu_req_flow[lane], 64);
          done[lane] = 1'b1;
        end
      end
    end
    if (done != 2'b11) begin
      fail($sformatf("%s: no write-back appeared on a lane (%b)", case_name, done));
    end
  endtask

  task automatic test_model_cases();
    longint start;
    context_t seen;

    run_limit = 200000;
    power_up();
    quiet_knobs();
    cfg_write_now(16'h0018, 0);
    freeze_time();
    victim_rule = 1'b1;

    // MC-L1 victim with queued events: F2 and F0 fill back to back while F2 waits to replay
    case_start("MC-L1", 1'b1);
    serve_planned = 1'b0;
    at_request(0, F1);
    wait_idle(16);
    send_both(F1);
    wait_idle(16);
    hold_fill(F2);
    hold_fill(F0);
    send_both(F2);
    send_both(F0);
    wait_fetches(2);
    release_fill(F2, 1);
    release_fill(F0, 2);
    wait_idle(16);

    // MC-L2 miss between fill and install, with the second request at C around the install
    for (int second = 1; second <= 12; second++) begin
      case_start($sformatf("MC-L2, second request %0d cycles after the first", second), 1'b0);
      serve_planned = 1'b0;
      fill_delay_low[0] = 4;
      fill_delay_high[0] = 4;
      fill_delay_low[1] = 4;
      fill_delay_high[1] = 4;
      at_request(0, F1);
      at_request(second, F1);
      wait_idle(16);
    end
    quiet_knobs();

    // MC-L3 write-back ahead of a later fetch of the victim, which is requested at once
    case_start("MC-L3", 1'b1);
    serve_planned = 1'b0;
    at_request(0, F1);
    at_request(1, F1);
    at_request(2, F1);
    wait_idle(16);
    send_both(F0);
    wait_idle(16);
    hold_fill(F2);
    send_both(F2);
    wait_fetches(1);
    serve_plan.delete();
    serve_planned = 1'b1;
    release_fill(F2, 1);
    case_base = cycle;
    request_victims(60);
    case_finish(60);

    // MC-L4 write-back of a valid victim
    case_start("MC-L4", 1'b1);
    serve_planned = 1'b0;
    start = cycle;
    hold_fill(F1);
    hold_fill(F0);
    send_both(F1);
    send_both(F0);
    wait_fetches(2);
    release_fill(F1, 1);
    wait_cycles(20);
    hold_fill(F2);
    send_both(F2);
    wait_fetches(2);
    release_fill(F0, 1);
    wait_cycles(40);
    release_fill(F2, 1);
    wait_idle(16);
    if (writebacks_since(start) != 2) begin
      fail($sformatf("MC-L4: %0d write-backs on the two lanes, expected one each", writebacks_since(start)));
    end

    // MC-L5 hit behind queued events
    case_start("MC-L5", 1'b0);
    serve_planned = 1'b0;
    hold_fill(F1);
    send_both(F1);
    wait_fetches(1);
    send_both(F1);
    wait_cycles(8);
    release_fill(F1, 1);
    wait_idle(16);

    // MC-L6 install with no eligible victim: every way holds a flow with queued events
    case_start("MC-L6", 1'b0);
    serve_planned = 1'b0;
    foreach (case_flows[i]) begin
      hold_fill(case_flows[i]);
      send_both(case_flows[i]);
      if (case_flows[i] != F0) begin
        send_both(case_flows[i]);
      end
    end
    wait_fetches(5);
    foreach (case_flows[i]) begin
      release_fill(case_flows[i], i + 1);
    end
    wait_idle(16);

    // MC-L7 fetch across a core reset
    case_start("MC-L7", 1'b0);
    at_request(0, F1);
    at_serve(3);
    while (cycle < case_base + 12) begin
      @(posedge clk);
    end
    serve_planned = 1'b0;
    freeze_time_even();
    core_reset(10);
    wait_ready();
    for (int lane = 0; lane < LANES; lane++) begin
      send_request(lane, F1, 64);
    end
    wait_idle(16);

    for (int shift = -2; shift <= 0; shift++) begin
      request_shift = shift;
      // MC-P1 install ahead of replays
      case_start($sformatf("MC-P1, shift %0d", shift), 1'b1);
      at_request(0, F0);
      at_request(3, F1);
      at_serve(5);
      at_request(6, F2);
      at_fill(6, F0);
      at_serve(8);
      at_fill(9, F1);
      at_serve(11);
      at_fill(12, F2);
      case_finish(30);

      // MC-P2 miss in the fill's arrival cycle, with the fill one cycle either side too
      for (int fill = 5; fill <= 7; fill++) begin
        case_start($sformatf("MC-P2, F0 filled at %0d, shift %0d", fill, shift), 1'b0);
        at_request(0, F3);
        at_request(1, F0);
        at_serve(3);
        at_request(4, F0);
        at_fill(4, F3);
        at_serve(5);
        at_fill(fill, F0);
        case_finish(20);
      end

      // MC-P3 read two cycles behind a write
      case_start($sformatf("MC-P3, shift %0d", shift), 1'b0);
      at_request(0, F1);
      at_request(1, F3);
      at_serve(3);
      at_fill(4, F1);
      at_request(10, F1);
      case_finish(24);

      // MC-P4 bypass from the write buffer
      case_start($sformatf("MC-P4, shift %0d", shift), 1'b0);
      at_request(0, F3);
      at_request(1, F1);
      at_serve(3);
      at_fill(4, F3);
      at_serve(4);
      at_fill(5, F1);
      case_finish(24);

      // MC-P5 full write buffer with a write arriving
      case_start($sformatf("MC-P5, shift %0d", shift), 1'b0);
      at_request(0, F3);
      at_request(1, F0);
      at_serve(3);
      at_request(4, F0);
      at_serve(4);
      at_fill(5, F0);
      at_fill(6, F3);
      case_finish(24);

      // MC-P6 install with no eligible victim, then everything served at once
      case_start($sformatf("MC-P6, shift %0d", shift), 1'b0);
      start = case_base + 6;
      at_request(0, F0);
      at_request(3, F1);
      at_serve(5);
      at_request(6, F2);
      at_fill(6, F0);
      case_finish(7);
      for (int lane = 0; lane < LANES; lane++) begin
        if (response_log[lane].size() < 3 || response_log[lane][response_log[lane].size()-1] > start + 64) begin
          fail($sformatf("MC-P6: lane %0d answered the three requests %0d cycles after cycle 6",
                         lane, response_log[lane][response_log[lane].size()-1] - start));
        end
      end

      // MC-P7 two installs in one set, with no write-back
      case_start($sformatf("MC-P7, shift %0d", shift), 1'b0);
      start = cycle;
      at_request(0, F3);
      at_request(1, F2);
      at_serve(3);
      at_request(4, F0);
      at_fill(4, F3);
      at_serve(6);
      at_fill(7, F2);
      at_serve(7);
      at_fill(8, F0);
      case_finish(24);
      if (writebacks_since(start) != 0) begin
        fail($sformatf("MC-P7: %0d write-backs, expected none with free ways in the set", writebacks_since(start)));
      end

      // MC-P8 replay order
      case_start($sformatf("MC-P8, shift %0d", shift), 1'b0);
      at_request(0, F3);
      at_request(1, F0);
      at_serve(3);
      at_request(4, F0);
      at_fill(4, F3);
      at_serve(5);
      at_fill(6, F0);
      case_finish(24);

      // MC-P11 write buffer order
      case_start($sformatf("MC-P11, shift %0d", shift), 1'b0);
      at_request(0, F3);
      at_request(1, F0);
      at_serve(3);
      at_fill(4, F3);
      at_serve(4);
      at_fill(5, F0);
      at_request(12, F3);
      at_request(14, F0);
      at_request(17, F3);
      case_finish(30);

      // MC-P12 missed event applied once
      case_start($sformatf("MC-P12, shift %0d", shift), 1'b0);
      at_request(0, F3);
      at_request(1, F2);
      at_serve(3);
      at_fill(4, F3);
      case_finish(20);

      // MC-P13 write-back ahead of a later fetch
      case_start($sformatf("MC-P13, shift %0d", shift), 1'b1);
      at_request(0, F3);
      at_request(1, F0);
      at_serve(3);
      at_request(4, F1);
      at_fill(4, F3);
      at_serve(4);
      at_fill(5, F0);
      at_request(15, F2);
      at_serve(16);
      at_fill(17, F1);
      at_serve(22);
      at_fill(23, F2);
      at_request(30, F0);
      at_serve(33);
      case_finish(40);
    end
    request_shift = 0;

    // MC-P9 write-back and fetch queued in one cycle, with the CMU queue filled by misses in
    // other sets; the queue's depth is not seen from the ports, so fills and offsets are swept
    for (int filled = 1; filled <= 6; filled++) begin
      for (int offset = 21; offset <= 26; offset++) begin
        case_start($sformatf("MC-P9, %0d fetches waiting, F3 at %0d", filled, offset), 1'b1);
        at_request(0, F0);
        at_serve(3);
        at_fill(4, F0);
        at_request(11, F1);
        at_serve(14);
        at_request(15, F2);
        at_fill(15, F1);
        at_serve(18);
        at_fill(19, F2);
        for (int k = 0; k < filled; k++) begin
          at_request(19 + k, {16'(16'h0A00 + k), 8'(100 + k)});
        end
        at_request(offset, F3);
        case_finish(40);
      end
    end

    // MC-P10 miss queue full: fourteen misses elsewhere hold entries with their fills withheld
    case_start("MC-P10", 1'b0);
    serve_planned = 1'b0;
    for (int k = 0; k < MQ_ENTRIES - 2; k++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        fill_plan[flow_key(lane, {16'(16'h0B00 + k), 8'(120 + k)})] = NEVER;
        send_request(lane, {16'(16'h0B00 + k), 8'(120 + k)}, 64);
      end
    end
    while (fetches_open[0] < MQ_ENTRIES - 2 || fetches_open[1] < MQ_ENTRIES - 2) begin
      @(posedge clk);
    end
    wait_cycles(8);
    case_base = cycle + 8;
    serve_plan.delete();
    serve_planned = 1'b1;
    at_request(0, F3);
    at_request(1, F2);
    at_serve(3);
    at_request(4, F0);
    at_serve(4);
    at_request(5, F3);
    at_fill(5, F2);
    at_fill(6, F3);
    case_finish(30);

    victim_rule = 1'b0;
    evict(1'b1);
  endtask

  // random mix of every event kind, misses and backpressure; the pools overfill their sets,
  // and the lanes are drained now and then so that every flow is written back and checked
  task automatic test_random();
    int sets;
    int per_set;
    int first_set;

    run_limit = 300000;
    power_up();
    for (int lane = 0; lane < LANES; lane++) begin
      random_knobs(lane);
      sets = random_range(8, 40);
      per_set = random_range(5, 7);
      first_set = random_below(200);
      make_pool(lane, sets, per_set, first_set, 1);
    end
    cfg_gap = random_range(0, 40);
    cfg_out_ready_percent = random_range(30, 100);
    cfg_write(16'h0018, random_range(8, 64));
    if (chance(50)) begin
      freeze_time();
    end
    traffic_request_percent = random_range(30, 90);
    traffic_cnp_percent = random_range(2, 20);
    traffic_cnp_depth = 2;
    traffic_on = 1'b1;
    for (int round = 0; round < 24; round++) begin
      case (random_below(6))
        0: random_parameter_write();
        1: counters_read(random_below(2));
        2: begin
          for (int lane = 0; lane < LANES; lane++) begin
            cmu_ready_percent[lane] = random_range(0, 100);
            fill_gap[lane] = random_range(0, 60);
          end
        end
        3: begin
          if (!tb_running) begin
            step_time(random_range(1, 3));
          end
        end
        4: cfg_read(16'(random_range(16'h0010, 16'h0019)));
        default: begin
          traffic_request_percent = random_range(30, 100);
          traffic_cnp_percent = random_range(0, 25);
        end
      endcase
      wait_cycles(random_range(200, 900));
      if (round % 6 == 5) begin
        traffic_on = 1'b0;
        quiet_knobs();
        evict(1'b1);
        for (int lane = 0; lane < LANES; lane++) begin
          random_knobs(lane);
        end
        traffic_on = 1'b1;
      end
    end
    traffic_on = 1'b0;
    quiet_knobs();
    evict(1'b1);
  endtask

  task automatic run_test(string name);
    test_name = name;
    $display("velella_rp_tb: test %s", name);
    case (name)
      "workload":      test_workload();
      "sweep_load":    test_sweep_load();
      "miss":          test_miss();
      "backpressure":  test_backpressure();
      "core_reset":    test_core_reset();
      "tb_reset":      test_tb_reset();
      "config":        test_config();
      "hazards":       test_hazards();
      "rate":          test_rate();
      "model_cases":   test_model_cases();
      "random":        test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  string then_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) begin
        random_source::state = random_source::state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
        void'(random_source::below(1));
      end
    end
    debug = $test$plusargs("debug");
    run_test(test_name);
    // A second test may follow in the same run, from the power-up that it begins with, so that a
    // description keeps to the sign-off's number of runs.
    if ($value$plusargs("then=%s", then_name)) begin
      run_test(then_name);
    end
    end_checks();
    for (int lane = 0; lane < LANES; lane++) begin
      $display("lane %0d: %0d responses (%0d granted), %0d CNPs, %0d fetches, %0d write-backs, at most %0d fetches outstanding",
               lane, totals[lane][LOG_RESPONSE], totals[lane][LOG_GRANT], totals[lane][LOG_CNP],
               totals[lane][LOG_FETCH], totals[lane][LOG_WRITEBACK], fetches_peak[lane]);
    end
    $display("%0d cycles, %0d management responses, %0d flows followed, at most %0d states in one", cycle, cfg_responses,
             flows.num(), candidates_peak);
    finish_run();
  end

endmodule
