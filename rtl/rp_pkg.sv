package rp_pkg;

  localparam int FLOW_W = 24;
  localparam int TAG_W = 16;
  localparam int SET_W = 8;
  localparam int WAY_W = 2;
  localparam int RATE_W = 19;
  localparam int ALPHA_W = 16;
  localparam int CREDIT_W = 24;
  localparam int TIME_W = 20;
  localparam int BYTES_W = 17;
  localparam int PKT_W = 14;
  localparam int RSP_TAG_W = 8;
  localparam int CONTEXT_W = 128;

  // context word, also the layout on the context memory link
  typedef struct packed {
    logic             cnp_seen;
    logic [3:0]       phase;
    logic [3:0]       bstage;
    logic [3:0]       tstage;
    logic [BYTES_W-1:0]  bytes;
    logic [TIME_W-1:0]   last;
    logic [CREDIT_W-1:0] credit;
    logic [ALPHA_W-1:0]  alpha;
    logic [RATE_W-1:0]   rt;
    logic [RATE_W-1:0]   rc;
  } context_t;

  typedef enum logic [2:0] {
    EV_REQUEST = 3'd0,
    EV_CNP     = 3'd1,
    EV_TIMER   = 3'd2,
    EV_INSTALL = 3'd3
  } event_kind_t;

  // one event as it moves down the lane
  typedef struct packed {
    event_kind_t          kind;
    logic [FLOW_W-1:0]    flow;
    logic [PKT_W-1:0]     bytes;
    logic [RSP_TAG_W-1:0] tag;
  } event_t;

  // rate parameters, one registered copy per lane
  typedef struct packed {
    logic [3:0]          alpha_shift;
    logic [RATE_W-1:0]   line_rate;
    logic [RATE_W-1:0]   rate_ai;
    logic [RATE_W-1:0]   rate_hai;
    logic [RATE_W-1:0]   rate_min;
    logic [3:0]          recovery_stages;
    logic [BYTES_W-1:0]  byte_threshold;
    logic [CREDIT_W-1:0] bucket;
    logic [15:0]         timer_interval;
    logic [3:0]          increase_divide;
  } params_t;

  localparam params_t PARAMS_RESET = '{
    alpha_shift:     4'd4,
    line_rate:       19'd400000,
    rate_ai:         19'd40,
    rate_hai:        19'd400,
    rate_min:        19'd10,
    recovery_stages: 4'd5,
    byte_threshold:  17'd65536,
    bucket:          24'd1048576,
    timer_interval:  16'd48,
    increase_divide: 4'd4
  };

  // status counters of one lane
  typedef struct packed {
    logic requests;
    logic grants;
    logic cnps;
    logic timers;
    logic fetches;
    logic writebacks;
  } lane_counts_t;

  // miss-queue entry numbers are this wide for every legal depth
  localparam int MQ_INDEX_W = 5;

  // one event between the arbiter and the C stage
  typedef struct packed {
    logic                  valid;
    event_t                info;
    logic [SET_W-1:0]      set;
    logic [WAY_W-1:0]      way;
    logic                  by_way;
    logic                  replay;
    logic [MQ_INDEX_W-1:0] entry;
  } lane_slot_t;

endpackage
