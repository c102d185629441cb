package sja_tb_pkg;

  // SIZES
  localparam int LANES = 8;
  localparam int SECTIONS = 4;
  localparam int SEED_ROWS = 32;
  localparam int LANE_CREDITS = 8;       // key-queue entries per lane
  localparam int EVICT_LATENCY = 4;      // survivor register of the aggregation to res_valid

  // REGISTER MAP
  localparam logic [15:0] REG_MODE = 16'h0000;
  localparam logic [15:0] REG_COMMAND = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_ROWS_IN = 16'h0010;
  localparam logic [15:0] REG_ROWS_OUT = 16'h0011;
  localparam logic [15:0] REG_SURVIVORS = 16'h0012;
  localparam logic [15:0] REG_RECORDS = 16'h0013;
  localparam logic [15:0] REG_SEED = 16'h0100;
  localparam logic [15:0] REG_SNAPSHOT = 16'h8000;
  localparam logic [15:0] REG_NODE_STATUS = 16'h8001;

  // MODES AND COMMANDS
  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_BUILD = 2'd1;
  localparam logic [1:0] MODE_PROBE = 2'd2;
  localparam logic [31:0] COMMAND_CLEAR = 32'd1;
  localparam logic [31:0] COMMAND_FLUSH = 32'd2;

  // STATUS BITS
  localparam int STATUS_PENDING = 0;
  localparam int STATUS_DRAINED = 1;
  localparam int STATUS_AGG_READY = 2;

  // RING STATUS AND CORE ACCESS OUTCOME
  localparam logic [1:0] RING_UNTAKEN = 2'd0;
  localparam logic [1:0] RING_DONE = 2'd1;
  localparam logic [1:0] RING_BUSY = 2'd2;
  localparam logic [1:0] RING_ERROR = 2'd3;
  localparam logic [1:0] OUTCOME_NONE = 2'd0;
  localparam logic [1:0] OUTCOME_DONE = 2'd1;
  localparam logic [1:0] OUTCOME_REFUSED = 2'd2;
  localparam logic [1:0] OUTCOME_ABANDONED = 2'd3;

  // RECORD KINDS
  localparam logic [1:0] KIND_EVICT = 2'd1;
  localparam logic [1:0] KIND_DRAIN = 2'd2;
  localparam logic [1:0] KIND_MARKER = 2'd3;

  // ROWS
  typedef struct packed {
    int unsigned gap;                    // idle cycles before the row
    logic [31:0] key;
    logic [13:0] group;
    logic [31:0] value;
    logic        survive;
  } lane_row_t;

  typedef struct packed {
    longint      cycle;                  // cycle in which lane_valid was high
    logic [2:0]  lane;
    logic [31:0] key;
    logic [13:0] group;
    logic [31:0] value;
    logic        survive;
  } accepted_row_t;

  typedef struct packed {
    longint       first_cycle;           // first cycle with res_valid high
    longint       cycle;                 // cycle of the transfer
    logic [127:0] data;
  } record_t;

  // ERRORS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR at %t: %s", $realtime, message);
    if (errors == 40) $display("ERROR further errors are counted but not printed");
  endfunction

  // RANDOM NUMBERS
  // A local generator keeps every run repeatable across simulators.
  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] next;
    next = (state == 0) ? 32'h6d2b79f5 : state;
    next ^= next << 13;
    next ^= next >> 17;
    next ^= next << 5;
    return next;
  endfunction

  // RING HEADERS
  function automatic logic [31:0] header(logic [3:0] hop, logic write, logic [1:0] status,
                                         logic [15:0] address);
    return {hop, write, status, 9'd0, address};
  endfunction

  function automatic logic [15:0] seed_address(int section, int row);
    return REG_SEED + 16'(32 * section + row);
  endfunction

  // RESULT RECORDS
  function automatic logic [1:0] record_kind(logic [127:0] record);
    return record[1:0];
  endfunction

  function automatic logic [13:0] record_group(logic [127:0] record);
    return record[31:18];
  endfunction

  function automatic logic [31:0] record_count(logic [127:0] record);
    return record[63:32];
  endfunction

  function automatic logic [63:0] record_sum(logic [127:0] record);
    return record[127:64];
  endfunction

endpackage
