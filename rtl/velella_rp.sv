module velella_rp #(
  parameter int MQ_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tb_clk,
  input  logic         tb_rst_n,

  input  logic         sch0_req_valid,
  output logic         sch0_req_ready,
  input  logic [23:0]  sch0_req_flow,
  input  logic [13:0]  sch0_req_bytes,
  input  logic [7:0]   sch0_req_tag,
  output logic         sch0_rsp_valid,
  output logic [23:0]  sch0_rsp_flow,
  output logic [7:0]   sch0_rsp_tag,
  output logic         sch0_rsp_grant,

  input  logic         sch1_req_valid,
  output logic         sch1_req_ready,
  input  logic [23:0]  sch1_req_flow,
  input  logic [13:0]  sch1_req_bytes,
  input  logic [7:0]   sch1_req_tag,
  output logic         sch1_rsp_valid,
  output logic [23:0]  sch1_rsp_flow,
  output logic [7:0]   sch1_rsp_tag,
  output logic         sch1_rsp_grant,

  input  logic         cnp0_valid,
  output logic         cnp0_ready,
  input  logic [23:0]  cnp0_flow,

  input  logic         cnp1_valid,
  output logic         cnp1_ready,
  input  logic [23:0]  cnp1_flow,

  output logic         cmu0_req_valid,
  input  logic         cmu0_req_ready,
  output logic         cmu0_req_write,
  output logic [23:0]  cmu0_req_flow,
  output logic [127:0] cmu0_req_data,
  input  logic         cmu0_fill_valid,
  output logic         cmu0_fill_ready,
  input  logic [23:0]  cmu0_fill_flow,
  input  logic [127:0] cmu0_fill_data,

  output logic         cmu1_req_valid,
  input  logic         cmu1_req_ready,
  output logic         cmu1_req_write,
  output logic [23:0]  cmu1_req_flow,
  output logic [127:0] cmu1_req_data,
  input  logic         cmu1_fill_valid,
  output logic         cmu1_fill_ready,
  input  logic [23:0]  cmu1_fill_flow,
  input  logic [127:0] cmu1_fill_data,

  input  logic         cfg_in_valid,
  input  logic         cfg_in_last,
  output logic         cfg_in_ready,
  input  logic [63:0]  cfg_in_data,
  output logic         cfg_out_valid,
  output logic         cfg_out_last,
  input  logic         cfg_out_ready,
  output logic [63:0]  cfg_out_data,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import rp_pkg::*;

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic rst_early;
  logic rst;
  logic tb_rst;

  rp_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_early (rst_early),
    .rst_logic (rst)
  );

  rp_reset_sync u_tb_reset (
    .clk       (tb_clk),
    .rst_n_in  (tb_rst_n),
    .scan_mode (scan_mode),
    .rst_early (),
    .rst_logic (tb_rst)
  );

  // microsecond time
  logic        tb_toggle;
  logic [19:0] now;

  rp_timebase u_timebase (
    .tb_clk (tb_clk),
    .tb_rst (tb_rst),
    .toggle (tb_toggle)
  );

  rp_time u_time (
    .clk    (clk),
    .rst    (rst),
    .toggle (tb_toggle),
    .now    (now)
  );

  // configuration
  params_t      params;
  lane_counts_t lane0_counts;
  lane_counts_t lane1_counts;

  rp_cfg u_cfg (
    .clk           (clk),
    .rst           (rst),
    .rst_early     (rst_early),
    .scan_en       (scan_en),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_in_last   (cfg_in_last),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .cfg_out_last  (cfg_out_last),
    .cfg_out_data  (cfg_out_data),
    .counts0       (lane0_counts),
    .counts1       (lane1_counts),
    .params        (params)
  );

  // per-lane copies of parameters and time
  // kept apart in synthesis, which would otherwise merge the equal copies, because each is placed beside its lane
  (* keep *) params_t     lane0_params;
  (* keep *) params_t     lane1_params;
  (* keep *) logic [19:0] lane0_now;
  (* keep *) logic [19:0] lane1_now;

  always_ff @(posedge clk) begin
    lane0_params <= params;
    lane1_params <= params;
    lane0_now <= now;
    lane1_now <= now;
  end

  // lane 1 CNPs enter on the west edge and cross the die
  logic        lane1_cnp_valid;
  logic        lane1_cnp_ready;
  logic [23:0] lane1_cnp_flow;

  rp_relay #(
    .WIDTH (24)
  ) u_cnp1_relay (
    .clk       (clk),
    .rst       (rst),
    .rst_early (rst_early),
    .in_valid  (cnp1_valid),
    .in_ready  (cnp1_ready),
    .in_data   (cnp1_flow),
    .out_valid (lane1_cnp_valid),
    .out_ready (lane1_cnp_ready),
    .out_data  (lane1_cnp_flow)
  );

  // lanes
  rp_lane #(
    .MQ_DEPTH (MQ_DEPTH)
  ) u_lane0 (
    .clk            (clk),
    .rst            (rst),
    .rst_early      (rst_early),
    .params         (lane0_params),
    .now            (lane0_now),
    .sch_req_valid  (sch0_req_valid),
    .sch_req_ready  (sch0_req_ready),
    .sch_req_flow   (sch0_req_flow),
    .sch_req_bytes  (sch0_req_bytes),
    .sch_req_tag    (sch0_req_tag),
    .sch_rsp_valid  (sch0_rsp_valid),
    .sch_rsp_flow   (sch0_rsp_flow),
    .sch_rsp_tag    (sch0_rsp_tag),
    .sch_rsp_grant  (sch0_rsp_grant),
    .cnp_valid      (cnp0_valid),
    .cnp_ready      (cnp0_ready),
    .cnp_flow       (cnp0_flow),
    .cmu_req_valid  (cmu0_req_valid),
    .cmu_req_ready  (cmu0_req_ready),
    .cmu_req_write  (cmu0_req_write),
    .cmu_req_flow   (cmu0_req_flow),
    .cmu_req_data   (cmu0_req_data),
    .cmu_fill_valid (cmu0_fill_valid),
    .cmu_fill_ready (cmu0_fill_ready),
    .cmu_fill_flow  (cmu0_fill_flow),
    .cmu_fill_data  (cmu0_fill_data),
    .counts         (lane0_counts),
    .scan_en        (scan_en)
  );

  rp_lane #(
    .MQ_DEPTH (MQ_DEPTH)
  ) u_lane1 (
    .clk            (clk),
    .rst            (rst),
    .rst_early      (rst_early),
    .params         (lane1_params),
    .now            (lane1_now),
    .sch_req_valid  (sch1_req_valid),
    .sch_req_ready  (sch1_req_ready),
    .sch_req_flow   (sch1_req_flow),
    .sch_req_bytes  (sch1_req_bytes),
    .sch_req_tag    (sch1_req_tag),
    .sch_rsp_valid  (sch1_rsp_valid),
    .sch_rsp_flow   (sch1_rsp_flow),
    .sch_rsp_tag    (sch1_rsp_tag),
    .sch_rsp_grant  (sch1_rsp_grant),
    .cnp_valid      (lane1_cnp_valid),
    .cnp_ready      (lane1_cnp_ready),
    .cnp_flow       (lane1_cnp_flow),
    .cmu_req_valid  (cmu1_req_valid),
    .cmu_req_ready  (cmu1_req_ready),
    .cmu_req_write  (cmu1_req_write),
    .cmu_req_flow   (cmu1_req_flow),
    .cmu_req_data   (cmu1_req_data),
    .cmu_fill_valid (cmu1_fill_valid),
    .cmu_fill_ready (cmu1_fill_ready),
    .cmu_fill_flow  (cmu1_fill_flow),
    .cmu_fill_data  (cmu1_fill_data),
    .counts         (lane1_counts),
    .scan_en        (scan_en)
  );

endmodule
