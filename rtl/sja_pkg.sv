// Shared sizes, field positions and encodings of the Putney-SJA unit.
package sja_pkg;

  // LANES AND ROWS
  localparam int LANES = 8;
  localparam int KEY_W = 32;
  localparam int GROUP_W = 14;
  localparam int VALUE_W = 32;
  localparam int PAYLOAD_W = GROUP_W + VALUE_W;
  localparam int RING_DEPTH = 32;
  localparam int TAG_W = 5;
  localparam int KEY_QUEUE_DEPTH = 8;

  // BIT FILTER
  localparam int SECTIONS = 4;
  localparam int BANKS = 8;
  localparam int HALF_BANKS = BANKS / 2;
  localparam int INDEX_W = 17;
  localparam int BANK_W = 3;
  localparam int WORD_W = 8;
  localparam int BIT_W = 6;
  localparam int WORDS = 256;
  localparam int WORD_BITS = 64;
  localparam int SEED_ROWS = KEY_W;
  localparam int LANE_QUEUE_DEPTH = 10;  // accepted range 4 to 12

  // AGGREGATION
  localparam int AGG_BANKS = 4;
  localparam int SLOTS = 128;
  localparam int SLOT_W = 7;
  localparam int GROUP_TAG_W = GROUP_W - 2 - SLOT_W;
  localparam int COUNT_W = 32;
  localparam int SUM_W = 64;
  localparam int RESULT_W = 128;

  // RESULT RECORD KINDS
  localparam logic [1:0] RECORD_EVICT = 2'd1;
  localparam logic [1:0] RECORD_DRAIN = 2'd2;
  localparam logic [1:0] RECORD_MARKER = 2'd3;

  // OPERATIONS AND MODES
  localparam logic OP_PROBE = 1'b0;
  localparam logic OP_BUILD = 1'b1;
  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_BUILD = 2'd1;
  localparam logic [1:0] MODE_PROBE = 2'd2;

  // PARTITION CONFIGURATION COMMANDS
  localparam logic [1:0] CFG_SEED_WRITE = 2'd0;
  localparam logic [1:0] CFG_SEED_READ = 2'd1;
  localparam logic [1:0] CFG_CLEAR = 2'd2;

  // REGISTER RING
  localparam int RING_W = 32;

  // SCAN CHAINS
  localparam int SECTION_SCAN_CHAINS = 8;
  localparam int AGG_SCAN_CHAINS = 8;
  localparam int TOP_CORE_SCAN_CHAINS = 10;
  localparam int TOP_SCAN_CHAINS = TOP_CORE_SCAN_CHAINS + 1;
  localparam int UNIT_SCAN_CHAINS = TOP_SCAN_CHAINS + SECTIONS * SECTION_SCAN_CHAINS + AGG_SCAN_CHAINS;

endpackage
