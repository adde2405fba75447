`timescale 1ns/1ps

module velella_rp_xprop_tb;

  localparam real CLK_PERIOD = 1.111;
  localparam real TB_PERIOD = 6.4;
  localparam int RESET_CYCLES = 32;
  localparam int RESET_ACTS = 6;
  localparam int TB_RESET_ACTS = 4;
  localparam int READY_LIMIT = 400;
  localparam int TRAFFIC_CYCLES = 400;
  localparam int DRAIN_CYCLES = 100;
  localparam int REPORT_LIMIT = 10;
  localparam real DRIVE_DELAY = 0.2;

  // clocks and resets

  logic clk = 1'b0;
  logic tb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic tb_rst_n = 1'b0;

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(TB_PERIOD / 2) tb_clk = !tb_clk;

  // ports

  logic         sch0_req_valid;
  logic         sch0_req_ready;
  logic [23:0]  sch0_req_flow;
  logic [13:0]  sch0_req_bytes;
  logic [7:0]   sch0_req_tag;
  logic         sch0_rsp_valid;
  logic [23:0]  sch0_rsp_flow;
  logic [7:0]   sch0_rsp_tag;
  logic         sch0_rsp_grant;
  logic         sch1_req_valid;
  logic         sch1_req_ready;
  logic [23:0]  sch1_req_flow;
  logic [13:0]  sch1_req_bytes;
  logic [7:0]   sch1_req_tag;
  logic         sch1_rsp_valid;
  logic [23:0]  sch1_rsp_flow;
  logic [7:0]   sch1_rsp_tag;
  logic         sch1_rsp_grant;
  logic         cnp0_valid;
  logic         cnp0_ready;
  logic [23:0]  cnp0_flow;
  logic         cnp1_valid;
  logic         cnp1_ready;
  logic [23:0]  cnp1_flow;
  logic         cmu0_req_valid;
  logic         cmu0_req_ready;
  logic         cmu0_req_write;
  logic [23:0]  cmu0_req_flow;
  logic [127:0] cmu0_req_data;
  logic         cmu0_fill_valid;
  logic         cmu0_fill_ready;
  logic [23:0]  cmu0_fill_flow;
  logic [127:0] cmu0_fill_data;
  logic         cmu1_req_valid;
  logic         cmu1_req_ready;
  logic         cmu1_req_write;
  logic [23:0]  cmu1_req_flow;
  logic [127:0] cmu1_req_data;
  logic         cmu1_fill_valid;
  logic         cmu1_fill_ready;
  logic [23:0]  cmu1_fill_flow;
  logic [127:0] cmu1_fill_data;
  logic         cfg_in_valid;
  logic         cfg_in_last;
  logic         cfg_in_ready;
  logic [63:0]  cfg_in_data;
  logic         cfg_out_valid;
  logic         cfg_out_last;
  logic         cfg_out_ready;
  logic [63:0]  cfg_out_data;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  velella_rp dut (.*);

  // control outputs, every one checked at every clk edge once reset has acted

  localparam int CONTROLS = 33;

  logic [CONTROLS-1:0] control;
  string control_name [CONTROLS];

  assign control = {scan_out,
                    sch0_req_ready, sch0_rsp_valid, sch0_rsp_grant,
                    sch1_req_ready, sch1_rsp_valid, sch1_rsp_grant,
                    cnp0_ready, cnp1_ready,
                    cmu0_req_valid, cmu0_req_write, cmu0_fill_ready,
                    cmu1_req_valid, cmu1_req_write, cmu1_fill_ready,
                    cfg_in_ready, cfg_out_valid, cfg_out_last};

  initial begin
    string names [$];
    names = '{"cfg_out_last", "cfg_out_valid", "cfg_in_ready",
              "cmu1_fill_ready", "cmu1_req_write", "cmu1_req_valid",
              "cmu0_fill_ready", "cmu0_req_write", "cmu0_req_valid",
              "cnp1_ready", "cnp0_ready",
              "sch1_rsp_grant", "sch1_rsp_valid", "sch1_req_ready",
              "sch0_rsp_grant", "sch0_rsp_valid", "sch0_req_ready"};
    for (int i = 0; i < 16; i++) begin
      names.push_back($sformatf("scan_out[%0d]", i));
    end
    foreach (names[i]) begin
      control_name[i] = names[i];
    end
  end

  int  cycle = 0;
  int  checked_edges = 0;
  int  unknown_count = 0;
  int  first_unknown [CONTROLS];
  int  last_unknown [CONTROLS];
  int  unknown_edges [CONTROLS];
  bit  checking = 1'b0;

  initial begin
    foreach (first_unknown[i]) begin
      first_unknown[i] = -1;
      unknown_edges[i] = 0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (checking) begin
      checked_edges <= checked_edges + 1;
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(control[i])) begin
          if (first_unknown[i] < 0) begin
            first_unknown[i] = cycle;
          end
          last_unknown[i] = cycle;
          unknown_edges[i]++;
          if (unknown_count < REPORT_LIMIT) begin
            $display("xprop: %s is %b at clk edge %0d (%.3f ns)", control_name[i], control[i], cycle, $realtime);
          end
          unknown_count = unknown_count + 1;
        end
      end
    end
  end

  // context memory unit, one per lane

  typedef struct {
    logic [23:0] flow;
    int          due;
  } fill_t;

  fill_t fills [2][$];
  bit    random_ready = 1'b0;
  int    fetches [2] = '{0, 0};
  int    writebacks [2] = '{0, 0};
  int    fills_sent [2] = '{0, 0};

  function automatic logic [127:0] fill_context(logic [23:0] flow);
    logic [18:0] rate;
    rate = 19'd20000 + 19'(flow[7:0]);
    return {1'b0, 4'd0, 4'd0, 4'd0, 17'd0, 20'd0, 24'd20000, 16'h0800, rate, rate};
  endfunction

  // scheduler, CNP and configuration traffic

  // six flows share set 1, so that installs evict and write back
  logic [23:0] flows [10] = '{24'h000101, 24'h010101, 24'h020101, 24'h030101, 24'h040101, 24'h050101,
                              24'h000202, 24'h000303, 24'h000446, 24'h000587};
  bit          traffic = 1'b0;
  int          responses [2] = '{0, 0};
  int          grants [2] = '{0, 0};
  int          requests [2] = '{0, 0};
  int          cnps [2] = '{0, 0};
  int          cfg_words_out = 0;
  logic [63:0] cfg_words [$];
  logic        cfg_lasts [$];

  task automatic cfg_write(logic [15:0] register, logic [7:0] sequence_number, logic [63:0] value);
    cfg_words.push_back({8'h01, sequence_number, 32'h0, register});
    cfg_lasts.push_back(1'b0);
    cfg_words.push_back(value);
    cfg_lasts.push_back(1'b1);
  endtask

  task automatic cfg_read(logic [15:0] register, logic [7:0] sequence_number);
    cfg_words.push_back({8'h02, sequence_number, 32'h0, register});
    cfg_lasts.push_back(1'b1);
  endtask

  // Data inputs are unknown whenever their valid is low, so that no control
  // output can depend on a bus that its handshake does not qualify.
  task automatic idle_inputs();
    sch0_req_valid = 1'b0;
    sch0_req_flow = 'x;
    sch0_req_bytes = 'x;
    sch0_req_tag = 'x;
    sch1_req_valid = 1'b0;
    sch1_req_flow = 'x;
    sch1_req_bytes = 'x;
    sch1_req_tag = 'x;
    cnp0_valid = 1'b0;
    cnp0_flow = 'x;
    cnp1_valid = 1'b0;
    cnp1_flow = 'x;
    cmu0_req_ready = 1'b0;
    cmu0_fill_valid = 1'b0;
    cmu0_fill_flow = 'x;
    cmu0_fill_data = 'x;
    cmu1_req_ready = 1'b0;
    cmu1_fill_valid = 1'b0;
    cmu1_fill_flow = 'x;
    cmu1_fill_data = 'x;
    cfg_in_valid = 1'b0;
    cfg_in_last = 'x;
    cfg_in_data = 'x;
    cfg_out_ready = 1'b0;
  endtask

  initial begin
    idle_inputs();
  end

  // Outputs are sampled at the edge and the next inputs driven shortly after it.
  always @(posedge clk) begin
    logic       sch_taken [2];
    logic       cnp_taken [2];
    logic       fill_taken [2];
    logic       cfg_taken;
    logic [1:0] sch_valid_now;
    logic [1:0] cnp_valid_now;
    logic [1:0] fill_valid_now;

    sch_taken[0] = sch0_req_valid && sch0_req_ready === 1'b1;
    sch_taken[1] = sch1_req_valid && sch1_req_ready === 1'b1;
    cnp_taken[0] = cnp0_valid && cnp0_ready === 1'b1;
    cnp_taken[1] = cnp1_valid && cnp1_ready === 1'b1;
    fill_taken[0] = cmu0_fill_valid && cmu0_fill_ready === 1'b1;
    fill_taken[1] = cmu1_fill_valid && cmu1_fill_ready === 1'b1;
    cfg_taken = cfg_in_valid && cfg_in_ready === 1'b1;
    sch_valid_now = {sch1_req_valid, sch0_req_valid};
    cnp_valid_now = {cnp1_valid, cnp0_valid};
    fill_valid_now = {cmu1_fill_valid, cmu0_fill_valid};

    // what the block sent at this edge
    if (sch0_rsp_valid === 1'b1) begin
      responses[0]++;
      grants[0] += (sch0_rsp_grant === 1'b1);
    end
    if (sch1_rsp_valid === 1'b1) begin
      responses[1]++;
      grants[1] += (sch1_rsp_grant === 1'b1);
    end
    if (cmu0_req_valid === 1'b1 && cmu0_req_ready) begin
      if (cmu0_req_write === 1'b0) begin
        fills[0].push_back('{cmu0_req_flow, cycle + 4 + $urandom_range(12)});
        fetches[0]++;
      end else begin
        writebacks[0]++;
      end
    end
    if (cmu1_req_valid === 1'b1 && cmu1_req_ready) begin
      if (cmu1_req_write === 1'b0) begin
        fills[1].push_back('{cmu1_req_flow, cycle + 4 + $urandom_range(12)});
        fetches[1]++;
      end else begin
        writebacks[1]++;
      end
    end
    if (cfg_out_valid === 1'b1 && cfg_out_ready) begin
      cfg_words_out++;
    end
    for (int lane = 0; lane < 2; lane++) begin
      requests[lane] += sch_taken[lane];
      cnps[lane] += cnp_taken[lane];
      if (fill_taken[lane]) begin
        void'(fills[lane].pop_front());
        fills_sent[lane]++;
      end
    end
    if (cfg_taken) begin
      void'(cfg_words.pop_front());
      void'(cfg_lasts.pop_front());
    end

    #(DRIVE_DELAY);

    // scheduler requests and CNPs, held until taken
    for (int lane = 0; lane < 2; lane++) begin
      logic        sch_next;
      logic        cnp_next;
      logic [23:0] flow;
      sch_next = sch_valid_now[lane] && !sch_taken[lane];
      if (!sch_next && traffic && $urandom_range(99) < 25) begin
        sch_next = 1'b1;
        flow = flows[$urandom_range(9)];
        if (lane == 0) begin
          sch0_req_flow = flow;
          sch0_req_bytes = 14'(64 + $urandom_range(1400));
          sch0_req_tag = 8'($urandom);
        end else begin
          sch1_req_flow = flow ^ 24'h000010;
          sch1_req_bytes = 14'(64 + $urandom_range(1400));
          sch1_req_tag = 8'($urandom);
        end
      end
      cnp_next = cnp_valid_now[lane] && !cnp_taken[lane];
      if (!cnp_next && traffic && $urandom_range(99) < 8) begin
        cnp_next = 1'b1;
        flow = flows[$urandom_range(9)];
        if (lane == 0) begin
          cnp0_flow = flow;
        end else begin
          cnp1_flow = flow ^ 24'h000010;
        end
      end
      if (lane == 0) begin
        sch0_req_valid = sch_next;
        cnp0_valid = cnp_next;
        if (!sch_next) begin
          sch0_req_flow = 'x;
          sch0_req_bytes = 'x;
          sch0_req_tag = 'x;
        end
        if (!cnp_next) begin
          cnp0_flow = 'x;
        end
      end else begin
        sch1_req_valid = sch_next;
        cnp1_valid = cnp_next;
        if (!sch_next) begin
          sch1_req_flow = 'x;
          sch1_req_bytes = 'x;
          sch1_req_tag = 'x;
        end
        if (!cnp_next) begin
          cnp1_flow = 'x;
        end
      end
    end

    // context memory unit: fills in order of their fetches, once due
    for (int lane = 0; lane < 2; lane++) begin
      logic        valid_next;
      logic [23:0] flow;
      logic        ready_next;
      valid_next = fills[lane].size() != 0 && fills[lane][0].due <= cycle;
      flow = valid_next ? fills[lane][0].flow : 'x;
      ready_next = random_ready ? ($urandom_range(99) < 70) : 1'b1;
      if (lane == 0) begin
        cmu0_req_ready = ready_next;
        cmu0_fill_valid = valid_next;
        cmu0_fill_flow = flow;
        cmu0_fill_data = valid_next ? fill_context(flow) : 'x;
      end else begin
        cmu1_req_ready = ready_next;
        cmu1_fill_valid = valid_next;
        cmu1_fill_flow = flow;
        cmu1_fill_data = valid_next ? fill_context(flow) : 'x;
      end
    end

    // management stream
    cfg_in_valid = cfg_words.size() != 0;
    cfg_in_data = cfg_in_valid ? cfg_words[0] : 'x;
    cfg_in_last = cfg_in_valid ? cfg_lasts[0] : 1'bx;
    cfg_out_ready = random_ready ? ($urandom_range(99) < 80) : 1'b1;
  end

  // sequence

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic fail(string message);
    $error("xprop: %s", message);
    $display("XPROP FAIL");
    $finish;
  endtask

  initial begin
    int waited;
    $display("xprop: both resets asserted from an unknown start");

    // The design's own assertions read reset, which is unknown until the synchronizer has filled.
    $assertoff(0, dut);

    // both resets at power-up with both clocks running, checked once both synchronizers have acted
    fork
      wait_cycles(RESET_ACTS);
      repeat (TB_RESET_ACTS) @(posedge tb_clk);
    join
    checking = 1'b1;
    $asserton(0, dut);
    while (cycle < RESET_CYCLES) begin
      @(posedge clk);
    end
    #(CLK_PERIOD * 0.4);
    rst_n = 1'b1;
    wait_cycles(8);
    @(negedge tb_clk);
    tb_rst_n = 1'b1;

    // ready outputs rise after the tag sweep
    waited = 0;
    while (!(sch0_req_ready === 1'b1 && sch1_req_ready === 1'b1 && cnp0_ready === 1'b1 && cnp1_ready === 1'b1
             && cmu0_fill_ready === 1'b1 && cmu1_fill_ready === 1'b1 && cfg_in_ready === 1'b1)) begin
      @(posedge clk);
      waited++;
      if (waited > READY_LIMIT) begin
        fail($sformatf("ready outputs not all high %0d cycles after reset release", READY_LIMIT));
      end
    end
    $display("xprop: ready outputs high %0d cycles after the release of rst_n", waited + 8);

    // light traffic on every port
    cfg_write(16'h0018, 8'd1, 64'd8);
    cfg_read(16'h0000, 8'd2);
    traffic = 1'b1;
    random_ready = 1'b1;
    wait_cycles(TRAFFIC_CYCLES / 2);
    cfg_write(16'h0010, 8'd3, 64'd3);
    cfg_read(16'h0100, 8'd4);
    cfg_read(16'h0114, 8'd5);
    wait_cycles(TRAFFIC_CYCLES / 2);
    traffic = 1'b0;
    random_ready = 1'b0;
    wait_cycles(DRAIN_CYCLES);

    // summary
    $display("xprop: %0d clk edges checked, %0d unknown control values", checked_edges, unknown_count);
    for (int lane = 0; lane < 2; lane++) begin
      $display("xprop: lane %0d: %0d requests, %0d responses (%0d granted), %0d CNPs, %0d fetches, %0d fills, %0d write-backs",
               lane, requests[lane], responses[lane], grants[lane], cnps[lane], fetches[lane], fills_sent[lane],
               writebacks[lane]);
    end
    $display("xprop: %0d management response words", cfg_words_out);
    for (int i = 0; i < CONTROLS; i++) begin
      if (first_unknown[i] >= 0) begin
        $display("xprop: %s unknown at %0d edges, first %0d, last %0d", control_name[i], unknown_edges[i],
                 first_unknown[i], last_unknown[i]);
      end
    end
    if (unknown_count != 0) begin
      fail("control outputs were unknown after reset");
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (responses[lane] == 0 || fetches[lane] == 0 || fills_sent[lane] == 0 || cnps[lane] == 0) begin
        fail($sformatf("lane %0d saw too little traffic to judge", lane));
      end
    end
    if (cfg_words_out != 8) begin
      fail($sformatf("%0d management response words, 8 expected", cfg_words_out));
    end
    $display("XPROP PASS");
    $finish;
  end

  // watchdog
  initial begin
    #((RESET_CYCLES + READY_LIMIT + TRAFFIC_CYCLES + DRAIN_CYCLES + 200) * CLK_PERIOD);
    fail("watchdog");
  end

endmodule
