`timescale 1ns/1ps

module velella_rp_scan_tb;

  localparam real SHIFT_PERIOD = 10.0;
  localparam int EXTRA_SHIFTS = 32;
  localparam int PEEKS = 16;
  localparam int REPORT_LIMIT = 12;

  logic         clk = 1'b0;
  logic         tb_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         tb_rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // functional inputs rest at zero
  logic         sch0_req_valid = 1'b0;
  logic [23:0]  sch0_req_flow = '0;
  logic [13:0]  sch0_req_bytes = '0;
  logic [7:0]   sch0_req_tag = '0;
  logic         sch1_req_valid = 1'b0;
  logic [23:0]  sch1_req_flow = '0;
  logic [13:0]  sch1_req_bytes = '0;
  logic [7:0]   sch1_req_tag = '0;
  logic         cnp0_valid = 1'b0;
  logic [23:0]  cnp0_flow = '0;
  logic         cnp1_valid = 1'b0;
  logic [23:0]  cnp1_flow = '0;
  logic         cmu0_req_ready = 1'b0;
  logic         cmu0_fill_valid = 1'b0;
  logic [23:0]  cmu0_fill_flow = '0;
  logic [127:0] cmu0_fill_data = '0;
  logic         cmu1_req_ready = 1'b0;
  logic         cmu1_fill_valid = 1'b0;
  logic [23:0]  cmu1_fill_flow = '0;
  logic [127:0] cmu1_fill_data = '0;
  logic         cfg_in_valid = 1'b0;
  logic         cfg_in_last = 1'b0;
  logic [63:0]  cfg_in_data = '0;
  logic         cfg_out_ready = 1'b0;

  wire          sch0_req_ready;
  wire          sch0_rsp_valid;
  wire [23:0]   sch0_rsp_flow;
  wire [7:0]    sch0_rsp_tag;
  wire          sch0_rsp_grant;
  wire          sch1_req_ready;
  wire          sch1_rsp_valid;
  wire [23:0]   sch1_rsp_flow;
  wire [7:0]    sch1_rsp_tag;
  wire          sch1_rsp_grant;
  wire          cnp0_ready;
  wire          cnp1_ready;
  wire          cmu0_req_valid;
  wire          cmu0_req_write;
  wire [23:0]   cmu0_req_flow;
  wire [127:0]  cmu0_req_data;
  wire          cmu0_fill_ready;
  wire          cmu1_req_valid;
  wire          cmu1_req_write;
  wire [23:0]   cmu1_req_flow;
  wire [127:0]  cmu1_req_data;
  wire          cmu1_fill_ready;
  wire          cfg_in_ready;
  wire          cfg_out_valid;
  wire          cfg_out_last;
  wire [63:0]   cfg_out_data;

  velella_rp dut (.*);

  `include "scan_chains.svh"

  // bits shifted into each chain, newest last
  bit history [CHAINS][$];
  int errors = 0;
  int flop_errors = 0;
  int chain_errors [CHAINS];

  function automatic void report(string message);
    if (errors < REPORT_LIMIT) begin
      $display("scan: %s", message);
    end
    errors++;
  endfunction

  // Every scan flop has only QN, so each stage inverts. The flop at position p holds
  // the bit shifted p cycles before the last one, inverted p + 1 times.
  function automatic logic expected_state(int chain, int position);
    int shifted;
    shifted = history[chain].size();
    if (position >= shifted) begin
      return 1'bx;
    end
    return history[chain][shifted - 1 - position] ^ ((position + 1) % 2);
  endfunction

  function automatic void check_flop(int chain, int position, string name, logic value);
    logic expected;
    expected = expected_state(chain, position);
    if (expected !== 1'bx && value !== expected) begin
      report($sformatf("chain %0d position %0d (%s) holds %b, %b expected", chain, position, name, value, expected));
      flop_errors++;
      chain_errors[chain]++;
    end
  endfunction

  // one shift on one clock, checking the chains that it moves at their outputs
  task automatic shift(bit timebase);
    #(SHIFT_PERIOD / 2);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_ON_TIMEBASE[chain] == timebase) begin
        scan_in[chain] = 1'($urandom);
      end
    end
    #(SHIFT_PERIOD / 2);
    if (timebase) begin
      tb_clk = 1'b1;
    end else begin
      clk = 1'b1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_ON_TIMEBASE[chain] == timebase) begin
        history[chain].push_back(scan_in[chain]);
      end
    end
    #(SHIFT_PERIOD / 4);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic expected;
      expected = expected_state(chain, CHAIN_LENGTH[chain] - 1);
      if (expected !== 1'bx && scan_out[chain] !== expected) begin
        report($sformatf("scan_out[%0d] is %b after %0d shifts, %b expected", chain, scan_out[chain],
                         history[chain].size(), expected));
        chain_errors[chain]++;
      end
    end
    #(SHIFT_PERIOD / 4);
    clk = 1'b0;
    tb_clk = 1'b0;
  endtask

  // Every flop is compared with the list after each of the last shifts, because two
  // swapped flops hold equal bits half of the time.
  task automatic shift_domain(bit timebase, int count, string name);
    int earlier;
    earlier = flop_errors;
    for (int i = 0; i < count; i++) begin
      shift(timebase);
      if (i >= count - PEEKS) begin
        check_flops();
      end
    end
    $display("scan: %0d shifts on %s, %0d differences from the chain list in the last %0d", count, name,
             flop_errors - earlier, PEEKS);
  endtask

  initial begin
    int longest [2];
    longest = '{0, 0};
    foreach (chain_errors[chain]) begin
      chain_errors[chain] = 0;
      longest[CHAIN_ON_TIMEBASE[chain]] = CHAIN_LENGTH[chain] > longest[CHAIN_ON_TIMEBASE[chain]]
                                          ? CHAIN_LENGTH[chain] : longest[CHAIN_ON_TIMEBASE[chain]];
    end
    $display("scan: %0d chains, longest %0d on clk and %0d on tb_clk", CHAINS, longest[0], longest[1]);

    // The timebase chains are filled first, then the core chains, then the timebase
    // chains move again, so that every chain is seen to hold while the other clock runs.
    shift_domain(1'b1, longest[1] + EXTRA_SHIFTS, "tb_clk");
    shift_domain(1'b0, longest[0] + EXTRA_SHIFTS, "clk");
    shift_domain(1'b1, PEEKS, "tb_clk");

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flops on %s, %0d shifts, %s", chain, CHAIN_LENGTH[chain],
               CHAIN_ON_TIMEBASE[chain] ? "tb_clk" : "clk", history[chain].size(),
               chain_errors[chain] == 0 ? "passed" : $sformatf("%0d mismatches", chain_errors[chain]));
    end
    if (errors != 0) begin
      $error("scan: %0d mismatches", errors);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
