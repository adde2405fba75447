module rp_cfg (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  rst_early,
  input  logic                  scan_en,

  input  logic                  cfg_in_valid,
  output logic                  cfg_in_ready,
  input  logic                  cfg_in_last,
  input  logic [63:0]           cfg_in_data,

  output logic                  cfg_out_valid,
  input  logic                  cfg_out_ready,
  output logic                  cfg_out_last,
  output logic [63:0]           cfg_out_data,

  input  rp_pkg::lane_counts_t  counts0,
  input  rp_pkg::lane_counts_t  counts1,
  output rp_pkg::params_t       params
);

  import rp_pkg::*;

  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_REGISTER = 2'd1;
  localparam logic [1:0] STATUS_MALFORMED = 2'd2;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_ALPHA_SHIFT = 16'h0010;
  localparam logic [15:0] REG_LINE_RATE = 16'h0011;
  localparam logic [15:0] REG_RATE_AI = 16'h0012;
  localparam logic [15:0] REG_RATE_HAI = 16'h0013;
  localparam logic [15:0] REG_RATE_MIN = 16'h0014;
  localparam logic [15:0] REG_RECOVERY_STAGES = 16'h0015;
  localparam logic [15:0] REG_BYTE_THRESHOLD = 16'h0016;
  localparam logic [15:0] REG_BUCKET = 16'h0017;
  localparam logic [15:0] REG_TIMER_INTERVAL = 16'h0018;
  localparam logic [15:0] REG_INCREASE_DIVIDE = 16'h0019;
  localparam logic [15:0] REG_COUNTERS = 16'h0100;

  localparam logic [31:0] ID_VALUE = 32'h5250_0001;

  localparam int COUNTERS = 6;

  typedef enum logic [1:0] {
    ST_HEADER,
    ST_WRITE_DATA,
    ST_DISCARD
  } parse_state_t;

  // reset hold, as long as the lanes' tag sweep
  logic [8:0] hold_count;
  logic       hold_done;

  assign hold_done = hold_count[8];

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_count <= '0;
    end else if (!hold_done) begin
      hold_count <= hold_count + 9'd1;
    end
  end

  // input queue, two entries so that ready can be a register
  // only the header fields and the widest parameter are kept: bits 63:48 and 23:0
  logic [1:0]  in_count;
  logic [39:0] in_word [2];
  logic        in_last [2];
  logic        in_push;
  logic        in_pop;
  logic [1:0]  in_count_popped;
  logic [1:0]  in_count_next;

  assign in_push = cfg_in_valid && cfg_in_ready;
  assign in_count_popped = in_count - {1'b0, in_pop};
  assign in_count_next = in_count_popped + {1'b0, in_push};

  always_ff @(posedge clk) begin
    if (rst) begin
      in_count <= '0;
    end else begin
      in_count <= in_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (in_pop) begin
      in_word[0] <= in_word[1];
      in_last[0] <= in_last[1];
    end
    if (in_push && in_count_popped == 2'd0) begin
      in_word[0] <= {cfg_in_data[63:48], cfg_in_data[23:0]};
      in_last[0] <= cfg_in_last;
    end
    if (in_push && in_count_popped != 2'd0) begin
      in_word[1] <= {cfg_in_data[63:48], cfg_in_data[23:0]};
      in_last[1] <= cfg_in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_early || rst || !hold_done) begin
      cfg_in_ready <= 1'b0;
    end else begin
      cfg_in_ready <= in_count_next != 2'd2;
    end
  end

  // head word fields
  logic        head_valid;
  logic        head_last;
  logic [7:0]  head_opcode;
  logic [7:0]  head_sequence;
  logic [15:0] head_register;
  logic [23:0] head_value;

  assign head_valid = in_count != 2'd0;
  assign head_last = in_last[0];
  assign head_opcode = in_word[0][39:32];
  assign head_sequence = in_word[0][31:24];
  assign head_register = in_word[0][15:0];
  assign head_value = in_word[0][23:0];

  // packet parser
  parse_state_t state;
  parse_state_t state_next;
  logic [7:0]   packet_opcode;
  logic [7:0]   packet_sequence;
  logic [15:0]  packet_register;
  logic         job_free;
  logic         job_create;
  logic [1:0]   job_status_next;
  logic         job_read_next;
  logic         write_fire;
  logic         packet_writable;
  logic         head_readable;
  logic [31:0]  head_read_value;

  assign in_pop = head_valid && (!head_last || job_free);

  always_comb begin
    state_next = state;
    job_create = 1'b0;
    job_status_next = STATUS_MALFORMED;
    job_read_next = 1'b0;
    write_fire = 1'b0;
    if (in_pop) begin
      case (state)
        ST_HEADER: begin
          if (head_last) begin
            job_create = 1'b1;
            if (head_opcode == OP_READ) begin
              job_read_next = 1'b1;
              job_status_next = head_readable ? STATUS_OK : STATUS_REGISTER;
            end
          end else if (head_opcode == OP_WRITE) begin
            state_next = ST_WRITE_DATA;
          end else begin
            state_next = ST_DISCARD;
          end
        end
        ST_WRITE_DATA: begin
          if (head_last) begin
            state_next = ST_HEADER;
            job_create = 1'b1;
            job_status_next = packet_writable ? STATUS_OK : STATUS_REGISTER;
            write_fire = packet_writable;
          end else begin
            state_next = ST_DISCARD;
          end
        end
        default: begin
          if (head_last) begin
            state_next = ST_HEADER;
            job_create = 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ST_HEADER;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (in_pop && state == ST_HEADER) begin
      packet_opcode <= head_opcode;
      packet_sequence <= head_sequence;
      packet_register <= head_register;
    end
  end

  // register map
  assign packet_writable = packet_register >= REG_ALPHA_SHIFT && packet_register <= REG_INCREASE_DIVIDE;

  logic [31:0] counter [2][COUNTERS];
  logic [1:0]  counter_lane;
  logic [3:0]  counter_index;
  logic        counter_hit;

  assign counter_lane = head_register[5:4];
  assign counter_index = head_register[3:0];
  assign counter_hit = head_register[15:6] == REG_COUNTERS[15:6] && counter_lane < 2'd2 && counter_index < 4'(COUNTERS);

  always_comb begin
    head_readable = 1'b1;
    head_read_value = '0;
    case (head_register)
      REG_ID: head_read_value = ID_VALUE;
      REG_ALPHA_SHIFT: head_read_value = 32'(params.alpha_shift);
      REG_LINE_RATE: head_read_value = 32'(params.line_rate);
      REG_RATE_AI: head_read_value = 32'(params.rate_ai);
      REG_RATE_HAI: head_read_value = 32'(params.rate_hai);
      REG_RATE_MIN: head_read_value = 32'(params.rate_min);
      REG_RECOVERY_STAGES: head_read_value = 32'(params.recovery_stages);
      REG_BYTE_THRESHOLD: head_read_value = 32'(params.byte_threshold);
      REG_BUCKET: head_read_value = 32'(params.bucket);
      REG_TIMER_INTERVAL: head_read_value = 32'(params.timer_interval);
      REG_INCREASE_DIVIDE: head_read_value = 32'(params.increase_divide);
      default: begin
        head_readable = counter_hit;
        for (int i = 0; i < COUNTERS; i++) begin
          if (counter_hit && counter_index == 4'(i)) begin
            head_read_value = counter[counter_lane[0]][i];
          end
        end
      end
    endcase
  end

  // parameter registers, clocked only on reset and writes
  logic params_clk;

  rp_clock_gate u_params_gate (
    .clk         (clk),
    .enable      (rst || write_fire),
    .test_enable (scan_en),
    .gated_clk   (params_clk)
  );

  always_ff @(posedge params_clk) begin
    if (rst) begin
      params <= PARAMS_RESET;
    end else if (write_fire) begin
      case (packet_register)
        REG_ALPHA_SHIFT: params.alpha_shift <= head_value[3:0];
        REG_LINE_RATE: params.line_rate <= head_value[18:0];
        REG_RATE_AI: params.rate_ai <= head_value[18:0];
        REG_RATE_HAI: params.rate_hai <= head_value[18:0];
        REG_RATE_MIN: params.rate_min <= head_value[18:0];
        REG_RECOVERY_STAGES: params.recovery_stages <= head_value[3:0];
        REG_BYTE_THRESHOLD: params.byte_threshold <= head_value[16:0];
        REG_BUCKET: params.bucket <= head_value[23:0];
        REG_TIMER_INTERVAL: params.timer_interval <= head_value[15:0];
        REG_INCREASE_DIVIDE: params.increase_divide <= head_value[3:0];
        default: ;
      endcase
    end
  end

  // status counters, pulses registered first because lane 0 is across the die
  logic [COUNTERS-1:0] count_pulse [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      count_pulse[0] <= '0;
      count_pulse[1] <= '0;
    end else begin
      count_pulse[0] <= {counts0.writebacks, counts0.fetches, counts0.timers, counts0.cnps, counts0.grants, counts0.requests};
      count_pulse[1] <= {counts1.writebacks, counts1.fetches, counts1.timers, counts1.cnps, counts1.grants, counts1.requests};
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (rst) begin
          counter[lane][i] <= '0;
        end else if (count_pulse[lane][i]) begin
          counter[lane][i] <= counter[lane][i] + 32'd1;
        end
      end
    end
  end

  // response job, one packet's answer waiting for the output register
  logic [1:0]  job_count;
  logic        job_header;
  logic [7:0]  job_opcode;
  logic [7:0]  job_sequence;
  logic [1:0]  job_status;
  logic [15:0] job_register;
  logic [31:0] job_value;
  logic        out_load;

  assign job_free = job_count == 2'd0;
  assign out_load = !job_free && (!cfg_out_valid || cfg_out_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      job_count <= '0;
    end else if (job_create) begin
      job_count <= job_read_next ? 2'd2 : 2'd1;
    end else if (out_load) begin
      job_count <= job_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (job_create) begin
      job_header <= 1'b1;
      job_status <= job_status_next;
      job_value <= head_read_value;
      if (state == ST_HEADER) begin
        job_opcode <= head_opcode;
        job_sequence <= head_sequence;
        job_register <= head_register;
      end else begin
        job_opcode <= packet_opcode;
        job_sequence <= packet_sequence;
        job_register <= packet_register;
      end
    end else if (out_load) begin
      job_header <= 1'b0;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_out_valid <= 1'b0;
      cfg_out_last <= 1'b0;
    end else if (out_load) begin
      cfg_out_valid <= 1'b1;
      cfg_out_last <= job_count == 2'd1;
    end else if (cfg_out_ready) begin
      cfg_out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      if (job_header) begin
        cfg_out_data <= {job_opcode | 8'h80, job_sequence, 6'd0, job_status, 24'd0, job_register};
      end else begin
        cfg_out_data <= {32'd0, job_value};
      end
    end
  end

endmodule
