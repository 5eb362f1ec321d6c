package tb_pkg;

  // FILE LIMITS
  localparam int MAX_STIMULUS = 1 << 20;
  localparam int MAX_RECORDS  = 1 << 20;
  localparam int MAX_BEATS    = 1 << 20;
  localparam int MAX_SEGMENTS = 1 << 16;
  localparam int MAX_RING     = 4096;
  localparam int MAX_PICTURES = 4096;
  localparam int MAX_REGISTERS = 256;
  localparam int META_WORDS   = 16;
  localparam int NONE         = 32'h7fffffff;

  // Counted as well as raised, so that a run with a raised error limit still ends in a failure.
  int bench_failures = 0;

  // RECORD TYPES
  localparam logic [5:0] RECORD_SLICE       = 6'h01;
  localparam logic [5:0] RECORD_CTU         = 6'h02;
  localparam logic [5:0] RECORD_END_SEGMENT = 6'h0B;
  localparam logic [5:0] RECORD_ERROR       = 6'h3F;
  localparam int ERROR_EARLY_PARAM = 1;

  // RING COMMANDS
  localparam logic [1:0] CMD_READ_RESPONSE  = 2'd0;
  localparam logic [1:0] CMD_WRITE          = 2'd1;
  localparam logic [1:0] CMD_READ           = 2'd2;
  localparam logic [1:0] CMD_WRITE_RESPONSE = 2'd3;

  // RING REGISTERS
  localparam logic [7:0] REG_NODE_INFO     = 8'h00;
  localparam logic [7:0] REG_PIC_WIDTH     = 8'h01;
  localparam logic [7:0] REG_PIC_HEIGHT    = 8'h02;
  localparam logic [7:0] REG_CTB_SIZE      = 8'h03;
  localparam logic [7:0] REG_ERROR_STATUS  = 8'h04;
  localparam logic [7:0] REG_ERROR_CLEAR   = 8'h05;
  localparam logic [7:0] REG_SNAPSHOT      = 8'h06;
  localparam logic [7:0] REG_STATUS        = 8'h07;
  localparam logic [7:0] REG_BIN_COUNT     = 8'h08;
  localparam logic [7:0] REG_BUSY_COUNT    = 8'h09;
  localparam logic [7:0] REG_BUBBLE_COUNT  = 8'h0A;
  localparam logic [7:0] REG_SEGMENT_COUNT = 8'h0B;
  localparam logic [7:0] REG_CTU_COUNT     = 8'h0C;
  localparam int COUNTERS = 5;  // BIN_COUNT to CTU_COUNT

  localparam logic [31:0] NODE_INFO_BASE = 32'h26500100;
  localparam logic [31:0] RESET_PIC_WIDTH  = 32'd7680;
  localparam logic [31:0] RESET_PIC_HEIGHT = 32'd4320;
  localparam logic [31:0] RESET_CTB_SIZE   = 32'd6;

  // REGISTER TABLE FLAGS
  localparam int MAP_READABLE     = 40;
  localparam int MAP_WRITABLE     = 41;
  localparam int MAP_FOLLOWS_CORE = 42;
  localparam int MAP_NODE_ID      = 43;

  // STATUS BITS
  localparam int STATUS_SNAPSHOT = 0;
  localparam int STATUS_COPY     = 1;
  localparam int STATUS_CORE_RESET = 2;
  localparam int STATUS_CLEAR    = 3;

  // RING ANSWER RULES
  localparam int RULE_ANSWER  = 0;  // own requests are answered
  localparam int RULE_PASS    = 1;  // own requests pass unchanged
  localparam int RULE_CLOSING = 2;  // answered, then passed
  localparam int RULE_OPENING = 3;  // passed, then answered

  // Generator of the bench's own random numbers, so a run repeats whatever the simulator's seed.
  function automatic logic [63:0] advance(input logic [63:0] state);
    logic [63:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

  function automatic int below(input logic [63:0] state, input int limit);
    return (limit <= 1) ? 0 : int'(state[63:32] % 32'(limit));
  endfunction

  function automatic logic [63:0] seed_state(input int seed, input int stream);
    logic [63:0] state;
    state = 64'h9E3779B97F4A7C15 ^ (64'(seed) << 20) ^ 64'(stream);
    for (int i = 0; i < 8; i++)
      state = advance(state);
    return state;
  endfunction

  function automatic int run_seed();
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    return seed;
  endfunction

  function automatic string case_folder();
    string name;
    if (!$value$plusargs("case=%s", name))
      name = "workload";
    return {"tests/cases/", name, "/"};
  endfunction

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

endpackage
